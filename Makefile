# Aracari-WQU: RTL checks, implementation flow and sign-off
SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
LEVELS := wqu_bank wqu_refill wqu
CI_OUT := build/ci

.PHONY: help test check-function check-coverage check-mutants check-flow check-early check-floorplan signoff

help:
	@echo "make test        the CI checks (function, coverage, mutants, flow through global placement, early sign-off, floorplan)"
	@echo "make model       the Murphi protocol models"
	@echo "make signoff     every level to GDS and a full sign-off run (hours)"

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

# Every level to GDS, a full sign-off run of each, partitions first, and
# then the hand-off views, whose SDC and SPEF come from the sign-off runs
signoff: top-gds bank-abstract refill-abstract
	for level in wqu_bank wqu_refill wqu; do \
	  signoff run signoff/$$level.toml -j 4 --out build/signoff/$$level; \
	done
	$(MAKE) handoff-a0
