# Sign-off checks of the finished layout in OpenSTA and OpenROAD

STA_ROOT := $(patsubst %/checks/sta/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
STA_DIR := $(STA_ROOT)/checks/sta
STA_CASES := $(STA_ROOT)/tests/cases
STA_OUT ?= $(STA_ROOT)/build/checks-sta
STA_RUN := $(STA_DIR)/run.sh
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Inputs
STA_FINAL ?= $(STA_ROOT)/build
STA_NETLIST_wqu ?= $(STA_FINAL)/wqu/6_final.v
STA_NETLIST_wqu_bank ?= $(STA_FINAL)/wqu_bank/6_final.v
STA_NETLIST_wqu_refill ?= $(STA_FINAL)/wqu_refill/6_final.v
STA_SPEF_wqu_slow ?= $(STA_FINAL)/wqu/6_final.spef
STA_SPEF_wqu_fast ?= $(STA_FINAL)/wqu/6_final.spef
STA_SPEF_wqu_bank_slow ?= $(STA_FINAL)/wqu_bank/6_final.spef
STA_SPEF_wqu_bank_fast ?= $(STA_FINAL)/wqu_bank/6_final.spef
STA_SPEF_wqu_refill_slow ?= $(STA_FINAL)/wqu_refill/6_final.spef
STA_SPEF_wqu_refill_fast ?= $(STA_FINAL)/wqu_refill/6_final.spef
STA_ODB_wqu_bank ?= $(STA_FINAL)/wqu_bank/6_final.odb
STA_ODB_wqu_refill ?= $(STA_FINAL)/wqu_refill/6_final.odb
STA_SDC_func ?= $(STA_ROOT)/constraints/wqu/func.sdc
STA_SDC_shift ?= $(STA_ROOT)/constraints/wqu/shift.sdc
STA_PLAN ?= $(STA_ROOT)/doc/plan.rst

# Limits
STA_LATENCY_LIMIT_PS := 600
STA_SKEW_LIMIT_PS := 100
STA_SLVT_LIMIT_PCT := 32

# One session at a time, each with at most four threads and an hour
STA_THREADS ?= 4
STA_TIMEOUT ?= 3600
export STA_TIMEOUT
STA := sta -no_init -no_splash -threads $(STA_THREADS) -exit
STA_OPENROAD := openroad -no_init -no_splash -threads $(STA_THREADS) -exit

STA_FLAT_RUNS := func-slow func-fast shift-slow shift-fast
STA_NETLISTS = NETLIST_wqu=$(STA_NETLIST_wqu) NETLIST_wqu_bank=$(STA_NETLIST_wqu_bank) \
  NETLIST_wqu_refill=$(STA_NETLIST_wqu_refill)
sta_spefs = SPEF_wqu_$(1)=$(STA_SPEF_wqu_$(1)) SPEF_wqu_bank_$(1)=$(STA_SPEF_wqu_bank_$(1)) \
  SPEF_wqu_refill_$(1)=$(STA_SPEF_wqu_refill_$(1))
sta_expected = $$(sed -nE 's/^(\#|\.\.) Expected: //p' $(1))

# $(1) mode, $(2) corner, $(3) output folder, $(4) options of run.sh, $(5) more environment
sta_flat = $(STA_RUN) $(4) $(3)/$(1)_$(2).log env $(STA_NETLISTS) $(call sta_spefs,$(2)) \
  SDC=$(STA_SDC_$(1)) MODE=$(1) CORNER=$(2) REPORT_DIR=$(3)/$(1)_$(2) $(5) \
  $(STA) $(STA_DIR)/flat_timing.tcl

# $(1) output folder, $(2) options of run.sh, $(3) more environment
sta_clock_tree = $(STA_RUN) $(2) $(1)/clock_tree.log env $(STA_NETLISTS) $(call sta_spefs,slow) \
  SDC=$(STA_SDC_func) LATENCY_LIMIT_PS=$(STA_LATENCY_LIMIT_PS) SKEW_LIMIT_PS=$(STA_SKEW_LIMIT_PS) \
  REPORT_DIR=$(1) $(3) $(STA) $(STA_DIR)/clock_tree.tcl

# $(1) level, $(2) log, $(3) options of run.sh, $(4) more environment
sta_utilization = $(STA_RUN) $(3) $(2) env LEVEL=$(1) ODB=$(STA_ODB_$(1)) PLAN=$(STA_PLAN) $(4) \
  $(STA_OPENROAD) $(STA_DIR)/utilization.tcl

# $(1) log, $(2) options of run.sh, $(3) more environment
sta_vt_share = $(STA_RUN) $(2) $(1) env $(STA_NETLISTS) SLVT_LIMIT_PCT=$(STA_SLVT_LIMIT_PCT) $(3) \
  $(STA) $(STA_DIR)/vt_share.tcl

.PHONY: check-flat-timing check-clock-tree check-utilization check-vt-share sta-checks
.PHONY: check-flat-timing-bad check-clock-tree-bad check-utilization-bad check-vt-share-bad
.PHONY: sta-checks-bad sta-standin

sta-checks: check-flat-timing check-clock-tree check-utilization check-vt-share
sta-checks-bad: check-flat-timing-bad check-clock-tree-bad check-utilization-bad check-vt-share-bad

# Every run goes ahead, so that all four sets of figures are printed.
check-flat-timing:
	@cd $(STA_ROOT) && failed=""; \
	$(foreach run,$(STA_FLAT_RUNS),echo "flat timing, $(subst -, mode at ,$(run)) corner"; \
	  $(call sta_flat,$(word 1,$(subst -, ,$(run))),$(word 2,$(subst -, ,$(run))),$(STA_OUT)/flat) \
	  || failed="$$failed $(run)";) \
	if [ -n "$$failed" ]; then echo "check-flat-timing: FAIL ($${failed# })"; exit 1; fi; \
	echo "check-flat-timing: PASS"

check-clock-tree:
	@cd $(STA_ROOT) && if $(call sta_clock_tree,$(STA_OUT)/clock_tree); then \
	  echo "check-clock-tree: PASS"; else echo "check-clock-tree: FAIL"; exit 1; fi

check-utilization:
	@cd $(STA_ROOT) && failed=""; \
	$(foreach level,wqu_bank wqu_refill, \
	  $(call sta_utilization,$(level),$(STA_OUT)/utilization/$(level).log) || failed="$$failed $(level)";) \
	if [ -n "$$failed" ]; then echo "check-utilization: FAIL ($${failed# })"; exit 1; fi; \
	echo "check-utilization: PASS"

check-vt-share:
	@cd $(STA_ROOT) && if $(call sta_vt_share,$(STA_OUT)/vt_share.log); then \
	  echo "check-vt-share: PASS"; else echo "check-vt-share: FAIL"; exit 1; fi

# Bad inputs: each target passes only when its check rejects every case for
# the reason on the case's "Expected:" line.
STA_BAD := $(STA_OUT)/bad

check-flat-timing-bad:
	@cd $(STA_ROOT) && case=$(STA_CASES)/sta_flat_timing_slow_net.tcl; \
	$(call sta_flat,func,slow,$(STA_BAD),--expect "$(call sta_expected,$$case)",DAMAGE=$$case) \
	  && echo "check-flat-timing-bad: PASS" || { echo "check-flat-timing-bad: FAIL"; exit 1; }

check-clock-tree-bad:
	@cd $(STA_ROOT) && case=$(STA_CASES)/sta_clock_tree_late_refill.tcl; \
	$(call sta_clock_tree,$(STA_BAD),--expect "$(call sta_expected,$$case)",DAMAGE=$$case) \
	  && echo "check-clock-tree-bad: PASS" || { echo "check-clock-tree-bad: FAIL"; exit 1; }

check-utilization-bad:
	@cd $(STA_ROOT) && failed=""; \
	case=$(STA_CASES)/sta_utilization_added_cells.tcl; \
	$(call sta_utilization,wqu_refill,$(STA_BAD)/utilization_added_cells.log,--expect "$(call sta_expected,$$case)",DAMAGE=$$case) \
	  || failed="$$failed added_cells"; \
	case=$(STA_CASES)/sta_utilization_no_limit.rst; \
	$(call sta_utilization,wqu_refill,$(STA_BAD)/utilization_no_limit.log,--expect "$(call sta_expected,$$case)",PLAN=$$case) \
	  || failed="$$failed no_limit"; \
	if [ -n "$$failed" ]; then echo "check-utilization-bad: FAIL ($${failed# })"; exit 1; fi; \
	echo "check-utilization-bad: PASS"

check-vt-share-bad:
	@cd $(STA_ROOT) && case=$(STA_CASES)/sta_vt_share_slvt_refill.tcl; \
	$(call sta_vt_share,$(STA_BAD)/vt_share.log,--expect "$(call sta_expected,$$case)",DAMAGE=$$case) \
	  && echo "check-vt-share-bad: PASS" || { echo "check-vt-share-bad: FAIL"; exit 1; }

# Stand-in inputs from the placed databases, for work before routing:
#   make sta-standin
#   make check-flat-timing STA_FINAL=build/checks-sta/standin
sta-standin:
	@cd $(STA_ROOT) && for level in wqu_bank wqu_refill wqu; do \
	  test -f build/$$level/4_place.odb || { echo "sta-standin: no build/$$level/4_place.odb"; exit 1; }; \
	  echo "$$level: stand-in inputs"; \
	  mkdir -p $(STA_OUT)/standin; \
	  LEVEL=$$level STANDIN_DIR=$(STA_OUT)/standin $(STA_OPENROAD) $(STA_DIR)/standin.tcl \
	    > $(STA_OUT)/standin/$$level.log 2>&1 || { tail -20 $(STA_OUT)/standin/$$level.log; exit 1; }; \
	done
