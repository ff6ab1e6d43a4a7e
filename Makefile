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
# The partitions build and sign off side by side at four threads each. Each
# step's wall time goes to build/signoff/times.txt.
SIGNOFF_CONFIGS := wqu_bank wqu_refill wqu wqu_bank_b0 wqu_b0
B0_CHECKS := STA_NETLIST_wqu_bank=build/wqu_bank_b0/6_final.v \
  STA_SPEF_wqu_bank_slow=build/wqu_bank_b0/6_final.spef STA_SPEF_wqu_bank_fast=build/wqu_bank_b0/6_final.spef \
  STA_ODB_wqu_bank=build/wqu_bank_b0/6_final.odb STA_OUT=build/checks-sta-b0 \
  SIM_NETLIST_wqu_bank=build/wqu_bank_b0/6_final.v SIM_CHAINS_wqu_bank=build/wqu_bank_b0/scan_chains.txt \
  SIM_OUT=build/checks-sim-b0 IR_DIR=build/signoff/wqu_b0/ir
OWN_CHECKS := check-flat-timing check-clock-tree check-vt-share check-utilization check-scan-shift \
  check-four-state check-ir-top
timed = start=$$(date +%s); $(2); status=$$?; \
  echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" >> build/signoff/times.txt; [ $$status -eq 0 ]

signoff:
	@mkdir -p build/signoff && : > build/signoff/times.txt
	@$(call timed,partitions,$(MAKE) -j2 bank-abstract refill-abstract)
	@$(call timed,top,$(MAKE) top-gds)
	@$(call timed,b0,$(MAKE) b0-bank b0-bank-abstract b0-top-gds)
	@$(call timed,signoff-partitions,( signoff run signoff/wqu_bank.toml -j 4 --out build/signoff/wqu_bank & \
	  signoff run signoff/wqu_refill.toml -j 4 --out build/signoff/wqu_refill & wait ))
	@for config in wqu wqu_bank_b0 wqu_b0; do \
	  $(call timed,signoff-$$config,signoff run signoff/$$config.toml -j 8 --out build/signoff/$$config); \
	done
	@$(call timed,own-a0,$(MAKE) -k $(OWN_CHECKS))
	@$(call timed,own-b0,$(MAKE) -k $(OWN_CHECKS) $(B0_CHECKS))
	@$(call timed,handoff,$(MAKE) handoff-a0 handoff-b0)
	@grep -H "SIGNOFF" build/signoff/*/report.json > /dev/null || true
	@for config in $(SIGNOFF_CONFIGS); do \
	  python3 -c "import json,sys; print(sys.argv[1], json.load(open(sys.argv[2]))['verdict'])" \
	    $$config build/signoff/$$config/report.json; \
	done

# The release bars, once every configuration of make signoff has passed
release:
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml --release -j 8 --out build/signoff/$$config-release || exit 1; \
	done
