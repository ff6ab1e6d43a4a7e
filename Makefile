# Aracari-WQU: RTL checks, implementation flow and sign-off
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
LEVELS := wqu_bank wqu_refill wqu
CI_OUT := build/ci

.PHONY: help test check-function check-coverage check-mutants check-flow check-early check-floorplan signoff release

help:
	@echo "make test        the CI checks (function, coverage, mutants, flow through global placement, early sign-off, floorplan)"
	@echo "make model       the Murphi protocol models"
	@echo "make signoff     every level of both revisions to GDS, sign-off, own checks and hand-off (hours)"
	@echo "make release     the release bars on every configuration, after make signoff"

-include flow/flow.mk
-include flow/handoff.mk
-include model/model.mk
-include checks/sim/sim.mk
-include checks/sta/sta.mk
-include checks/ir/ir.mk
-include eco/eco.mk
-include eco/b0_phys.mk

# Function: lock, design.json and the testbench at every level
check-function:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench --out $(CI_OUT)/$$level-function || exit 1; \
	done

# Line and branch coverage of the bench at every level
check-coverage:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only coverage --out $(CI_OUT)/$$level-coverage || exit 1; \
	done

check-mutants:
	signoff run signoff/wqu.toml --only mutants -j 6 --out $(CI_OUT)/wqu-mutants

# Flow through global placement of the main partition, with the checks that
# stop it, each seen to stop on its own bad input
check-flow: bank-gpl flow-checks-bad

# Constraints and taps of every level before routing
check-early: bank-gpl refill-gpl top-synth bank-early-abstract refill-early-abstract
	signoff run signoff/wqu_bank.toml --early build/wqu_bank/4_1_gpl.odb -j 4 --out $(CI_OUT)/wqu_bank-early
	signoff run signoff/wqu_refill.toml --early build/wqu_refill/4_1_gpl.odb -j 4 --out $(CI_OUT)/wqu_refill-early
	signoff run signoff/wqu.toml --early build/wqu/1_synth.v -D views=early -j 4 --out $(CI_OUT)/wqu-early

# Floorplan and scan targets on the placed bank, and the check's bad input
check-floorplan: bank-check floorplan-check-bad

test: check-function check-coverage check-mutants check-flow check-early check-floorplan check-ir-top-bad

# Every level of both revisions to GDS, the sign-off command on each
# configuration, the own checks on both revisions and the hand-off views.
# The partitions build side by side (their detailed routes pinned at 10 and
# 5 threads). The top's detailed route holds up to 36.7 GB and the b0 bank's
# ECO route about 13.5 GB (run r28), together more than the machine's 47 GB:
# revision b0's bank ECO runs beside the top's synthesis to global route and
# the partitions' sign-off runs, and the top's route after it. The top's
# route, routed ECO, final stage and GDS go beside the b0 bank's sign-off
# run; then revision b0's top, the sign-off runs of both tops side by side,
# and the own checks of both revisions and the hand-off views after them.
# A failed partition build stops the run. After it, a failed step or a
# verdict short of SIGNOFF PASS lets the run go on, so that every
# configuration that can be judged is, and the run then ends with an error,
# listing each verdict. Each step's wall time goes to
# build/signoff/times.txt. RUN (flow/handoff.mk) names the run in the
# hand-off views: RUN=rNN for a run that the records name, else the
# checkout's commit.
SIGNOFF_CONFIGS := wqu_bank wqu_refill wqu wqu_bank_b0 wqu_b0
SIGNOFF_JOBS_wqu_bank := 4
SIGNOFF_JOBS_wqu_refill := 4
SIGNOFF_JOBS_wqu_bank_b0 := 4
# Both tops' sign-off runs take 6 jobs each, and the own checks come after
# them: at 7 each, with the own checks' flat timing beside them, they needed
# more than the machine's 47 GB (run r23).
SIGNOFF_JOBS_wqu := 6
SIGNOFF_JOBS_wqu_b0 := 6
B0_CHECKS := STA_NETLIST_wqu_bank=build/wqu_bank_b0/6_final.v \
  STA_SPEF_wqu_bank_slow=build/wqu_bank_b0/6_final.spef STA_SPEF_wqu_bank_fast=build/wqu_bank_b0/6_final.spef \
  STA_ODB_wqu_bank=build/wqu_bank_b0/6_final.odb STA_OUT=build/checks-sta-b0 \
  SIM_NETLIST_wqu_bank=build/wqu_bank_b0/6_final.v SIM_CHAINS_wqu_bank=build/wqu_bank_b0/scan_chains.txt \
  SIM_OUT=build/checks-sim-b0 IR_DIR=build/signoff/wqu_b0/ir
OWN_CHECKS := check-flat-timing check-clock-tree check-vt-share check-utilization check-scan-shift \
  check-four-state check-ir-top
timed = start=$$(date +%s); $(2); status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" >> build/signoff/times.txt; [ $$status -eq 0 ]

.PHONY: signoff-top-grt signoff-top-build signoff-b0-bank signoff-own-a0 signoff-own-b0 signoff-handoff
# SIGNOFF_RECORD=--record has each run write its figures to runs/signoff.csv
SIGNOFF_RECORD ?=
signoff-run-%:
	@$(call timed,signoff-$*,signoff run signoff/$*.toml -j $(SIGNOFF_JOBS_$*) $(SIGNOFF_RECORD) --out build/signoff/$* > build/signoff/$*.log 2>&1)
	@tail -1 build/signoff/$*.log
signoff-top-grt:
	@$(call timed,top-grt,$(MAKE) top-grt)
signoff-top-build:
	@$(call timed,top,$(MAKE) top-gds)
signoff-b0-bank:
	@$(call timed,b0-bank,$(MAKE) b0-bank b0-bank-abstract)
signoff-own-a0:
	@$(call timed,own-a0,$(MAKE) -k $(OWN_CHECKS) > build/signoff/own-a0.log 2>&1)
signoff-own-b0:
	@$(call timed,own-b0,$(MAKE) -k $(OWN_CHECKS) $(B0_CHECKS) > build/signoff/own-b0.log 2>&1)
signoff-handoff:
	@$(call timed,handoff,$(MAKE) handoff-a0 handoff-b0 > build/signoff/handoff.log 2>&1)

signoff:
	@echo "make signoff: run $(RUN)"
	@mkdir -p build/signoff && : > build/signoff/times.txt
	@$(call timed,partitions,$(MAKE) -j2 bank-abstract refill-abstract bank-gds refill-gds)
	-@$(MAKE) -k -j4 signoff-top-grt signoff-run-wqu_bank signoff-run-wqu_refill signoff-b0-bank
	-@$(MAKE) -k -j2 signoff-top-build signoff-run-wqu_bank_b0
	-@$(call timed,b0-top,$(MAKE) b0-top-gds)
	-@$(MAKE) -k -j2 signoff-run-wqu signoff-run-wqu_b0
	-@$(MAKE) -k -j3 signoff-own-a0 signoff-own-b0 signoff-handoff
	@cat build/signoff/times.txt
	@failed=0; for config in $(SIGNOFF_CONFIGS); do \
	  verdict=$$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['verdict'])" \
	    build/signoff/$$config/report.json 2>/dev/null || echo "no verdict"); \
	  echo "$$config: $$verdict"; case "$$verdict" in *PASS*) ;; *) failed=1;; esac; \
	done; grep -q "exit [1-9]" build/signoff/times.txt && failed=1; exit $$failed

# The release bars, once every configuration of make signoff has passed:
# the three partition-level runs side by side, then both tops, at the jobs
# of their sign-off runs; each verdict is the last line of its log
release:
	-@$(MAKE) -k -j3 release-wqu_bank release-wqu_refill release-wqu_bank_b0
	-@$(MAKE) -k -j2 release-wqu release-wqu_b0
	@failed=0; for config in $(SIGNOFF_CONFIGS); do \
	  echo "$$config: $$(tail -1 build/signoff/$$config-release.log 2>/dev/null || echo 'no verdict')"; \
	  tail -1 build/signoff/$$config-release.log 2>/dev/null | grep -q "SIGNOFF PASS" || failed=1; \
	done; exit $$failed
release-%:
	@mkdir -p build/signoff
	@$(call timed,release-$*,signoff run signoff/$*.toml --release -j $(SIGNOFF_JOBS_$*) --out build/signoff/$*-release > build/signoff/$*-release.log 2>&1)
	@tail -1 build/signoff/$*-release.log
