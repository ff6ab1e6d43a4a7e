# Gate-level simulation checks of the final netlists:
#   make check-scan-shift check-four-state
# and each one's -bad target. SIM_FROM=placed runs them on netlists written
# from the placed databases instead.

SIM_ROOT := $(patsubst %/checks/sim/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
SIM_DIR := $(SIM_ROOT)/checks/sim
SIM_CASES := $(SIM_ROOT)/tests/cases
SIM_OUT ?= $(SIM_ROOT)/build/checks-sim
SIM_PYTHON ?= python3 -B
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Inputs
SIM_FROM ?= final
ifeq ($(SIM_FROM),placed)
SIM_NETLIST_wqu ?= $(SIM_OUT)/placed/wqu.v
SIM_NETLIST_wqu_bank ?= $(SIM_OUT)/placed/wqu_bank.v
SIM_NETLIST_wqu_refill ?= $(SIM_OUT)/placed/wqu_refill.v
SIM_INPUTS := $(SIM_OUT)/placed/wqu.v $(SIM_OUT)/placed/wqu_bank.v $(SIM_OUT)/placed/wqu_refill.v
else
SIM_NETLIST_wqu ?= $(SIM_ROOT)/build/wqu/6_final.v
SIM_NETLIST_wqu_bank ?= $(SIM_ROOT)/build/wqu_bank/6_final.v
SIM_NETLIST_wqu_refill ?= $(SIM_ROOT)/build/wqu_refill/6_final.v
endif
SIM_NETLISTS = $(SIM_NETLIST_wqu_bank) $(SIM_NETLIST_wqu_refill) $(SIM_NETLIST_wqu)
SIM_CHAINS_wqu ?= $(SIM_ROOT)/build/wqu/scan_chains.txt
SIM_CHAINS_wqu_bank ?= $(SIM_ROOT)/build/wqu_bank/scan_chains.txt
SIM_CHAINS_wqu_refill ?= $(SIM_ROOT)/build/wqu_refill/scan_chains.txt
SIM_MODELS := $(wildcard $(SIM_ROOT)/rtl/models/*.sv)

# Icarus runs single-threaded, so three runs side by side stay within four threads.
SIM_JOBS ?= 3
SIM_TIMEOUT ?= 900

sim_cells = $(SIM_PYTHON) $(SIM_DIR)/cells.py --out $(1) $(2) --models $(SIM_MODELS)
SIM_SCAN = $(SIM_PYTHON) $(SIM_DIR)/scan_shift.py --models $(SIM_MODELS) \
  --jobs $(SIM_JOBS) --timeout $(SIM_TIMEOUT)
SIM_FOUR_STATE = $(SIM_PYTHON) $(SIM_DIR)/four_state.py --models $(SIM_MODELS) --timeout $(SIM_TIMEOUT)
sim_expected = $$(sed -n 's/^\# Expected: //p' $(1))

.PHONY: check-scan-shift check-four-state check-scan-shift-bad check-four-state-bad sim-placed

# The cell models are written again only when the netlists use other cells.
check-scan-shift: $(SIM_INPUTS)
	@$(call sim_cells,$(SIM_OUT)/cells.v,$(SIM_NETLISTS))
	@$(SIM_SCAN) --cells $(SIM_OUT)/cells.v --work $(SIM_OUT)/scan-shift \
	  --bank $(SIM_NETLIST_wqu_bank) --bank-chains $(SIM_CHAINS_wqu_bank) \
	  --refill $(SIM_NETLIST_wqu_refill) --refill-chains $(SIM_CHAINS_wqu_refill) \
	  --top $(SIM_NETLIST_wqu) --top-chains $(SIM_CHAINS_wqu)

check-four-state: $(SIM_INPUTS)
	@$(call sim_cells,$(SIM_OUT)/cells.v,$(SIM_NETLISTS))
	@$(SIM_FOUR_STATE) --cells $(SIM_OUT)/cells.v --work $(SIM_OUT)/four-state \
	  --top $(SIM_NETLIST_wqu) --bank $(SIM_NETLIST_wqu_bank) --refill $(SIM_NETLIST_wqu_refill)

# Each check must reject a netlist damaged on purpose, for the reason that the
# case names and on nothing else.
check-scan-shift-bad: $(SIM_INPUTS)
	@mkdir -p $(SIM_OUT)/scan-shift-bad
	@case=$(SIM_CASES)/scan_shift_open_chain.py; work=$(SIM_OUT)/scan-shift-bad; \
	$(SIM_PYTHON) $$case $(SIM_NETLIST_wqu_bank) $(SIM_CHAINS_wqu_bank) $$work/wqu_bank.v || exit 1; \
	$(call sim_cells,$$work/cells.v,$$work/wqu_bank.v) || exit 1; \
	$(SIM_SCAN) --runs wqu_bank --cells $$work/cells.v --work $$work \
	  --bank $$work/wqu_bank.v --bank-chains $(SIM_CHAINS_wqu_bank) > $$work/check.log 2>&1; \
	status=$$?; expected="$(call sim_expected,$(SIM_CASES)/scan_shift_open_chain.py)"; \
	if [ $$status -eq 0 ]; then \
	  echo "$$case: passed the check"; exit 1; \
	elif grep -qE "$$expected" $$work/check.log && grep -q "^scan shift: 1 of [0-9]* chains failed" $$work/check.log; then \
	  echo "$$case: rejected as expected"; grep -E "$$expected" $$work/check.log; \
	else \
	  echo "$$case: rejected for another reason"; grep -E "FAIL" $$work/check.log | head -5; exit 1; \
	fi

check-four-state-bad: $(SIM_INPUTS)
	@mkdir -p $(SIM_OUT)/four-state-bad
	@case=$(SIM_CASES)/four_state_unreset_flop.py; work=$(SIM_OUT)/four-state-bad; \
	$(SIM_PYTHON) $$case $(SIM_NETLIST_wqu) $$work/wqu.v || exit 1; \
	$(call sim_cells,$$work/cells.v,$$work/wqu.v $(SIM_NETLIST_wqu_bank) $(SIM_NETLIST_wqu_refill)) || exit 1; \
	$(SIM_FOUR_STATE) --cells $$work/cells.v --work $$work \
	  --top $$work/wqu.v --bank $(SIM_NETLIST_wqu_bank) --refill $(SIM_NETLIST_wqu_refill) \
	  > $$work/check.log 2>&1; \
	status=$$?; expected="$(call sim_expected,$(SIM_CASES)/four_state_unreset_flop.py)"; \
	if [ $$status -eq 0 ]; then \
	  echo "$$case: passed the check"; exit 1; \
	elif grep -qE "^four-state: [0-9]* control outputs? unknown after reset: .*\b$$expected\b" $$work/check.log; then \
	  echo "$$case: rejected as expected"; grep "^four-state: [0-9]* control" $$work/check.log; \
	else \
	  echo "$$case: rejected for another reason"; tail -5 $$work/check.log; exit 1; \
	fi

# Netlists of the placed databases. They are written when missing, and again
# by sim-placed. The databases are not prerequisites, so that a check never
# starts the implementation flow.
sim_placed_netlist = test -f $(SIM_ROOT)/build/$(1)/4_place.odb || { echo "no $(SIM_ROOT)/build/$(1)/4_place.odb"; exit 1; }; \
  mkdir -p $(SIM_OUT)/placed; echo "$(1): netlist of the placed database"; \
  ODB=$(SIM_ROOT)/build/$(1)/4_place.odb OUT=$(SIM_OUT)/placed/$(1).v \
  openroad -no_init -no_splash -threads 4 -exit $(SIM_DIR)/write_netlist.tcl > $(SIM_OUT)/placed/$(1).log 2>&1 \
  || { tail -20 $(SIM_OUT)/placed/$(1).log; rm -f $(SIM_OUT)/placed/$(1).v; exit 1; }

sim-placed:
	@$(call sim_placed_netlist,wqu_bank)
	@$(call sim_placed_netlist,wqu_refill)
	@$(call sim_placed_netlist,wqu)

$(SIM_OUT)/placed/%.v:
	@$(call sim_placed_netlist,$*)
