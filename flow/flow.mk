# Implementation flow through placement, for each level:
#   make bank-synth bank-floorplan bank-pdn bank-gpl bank-place bank-abstract
# and the same for refill and top. A stage reruns when the content of its
# inputs changes.

WQU_ROOT := $(patsubst %/flow/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
FLOW_DIR := $(WQU_ROOT)/flow
BUILD := $(WQU_ROOT)/build
STAMP := $(FLOW_DIR)/stamp.sh
export FLOW_HOME ?= /opt/orfs/flow

# The platform sets DONT_USE_CELLS itself, so it goes on the command line.
# DFFHQx4 has no scan twin.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS_ARGS := NUM_CORES=4 DONT_USE_CELLS='$(ORFS_DONT_USE)'

BANK_RTL := $(or $(wildcard $(WQU_ROOT)/rtl/bank/*.sv),$(BUILD)/wqu_bank/stub/wqu_bank.sv)
COMMON_RTL := $(wildcard $(WQU_ROOT)/rtl/common/*.sv)
RTL_wqu_bank := $(BANK_RTL) $(COMMON_RTL)
RTL_wqu_refill := $(wildcard $(WQU_ROOT)/rtl/refill/*.sv) $(COMMON_RTL)
RTL_wqu := $(wildcard $(WQU_ROOT)/rtl/top/*.sv) $(COMMON_RTL)

PARTITION_VIEWS = $(foreach p,wqu_bank wqu_refill,$(BUILD)/$p/final/$p.lef $(BUILD)/$p/final/$p_slow.lib $(BUILD)/$p/final/$p_fast.lib)
EARLY_VIEWS = $(foreach p,wqu_bank wqu_refill,$(BUILD)/$p/early/$p.lef $(BUILD)/$p/early/$p_slow.lib)
VIEWS_wqu := $(PARTITION_VIEWS)
SYNTH_VIEWS_wqu := $(EARLY_VIEWS)

COMMON_TCL := $(FLOW_DIR)/common.tcl
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON_EXE ?= python3
CELL_LEFS := $(foreach vt,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS_wqu_bank := $(foreach m,fakeregfile_128x64 fakeram7_128x64 fakeram_256x64,$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LEFS_wqu_refill := $(foreach m,fakeram7_256x34 fakeregfile_64x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LEFS_wqu := $(foreach p,wqu_bank wqu_refill,$(BUILD)/$p/final/$p.lef)
GDS_VIEWS_wqu := $(foreach p,wqu_bank wqu_refill,$(BUILD)/$p/6_final.gds)

# Detailed routing takes its own thread count, pinned per level, since runs
# repeat only at a fixed one. The two partitions route side by side on the
# machine's 15 cores (run r11; r09 routed on 5 and 4 threads).
ROUTE_THREADS_wqu_bank := 10
ROUTE_THREADS_wqu_refill := 5
ROUTE_THREADS_wqu := 8
# Scripts that only some levels source in their placement stage
PLACE_HOOKS_wqu := $(FLOW_DIR)/band_repeaters.tcl
# A level whose global route, route or ECO stage runs a script of its own,
# which then runs the common one (grt.tcl, route.tcl, eco.tcl), with the
# files that those scripts source: the top's closures to the global router
# (flow/wqu/routes.tcl says why)
GRT_WRAPPER_wqu := wqu/grt
ROUTE_WRAPPER_wqu := wqu/route
ECO_WRAPPER_wqu := wqu/eco
WRAPPER_SOURCES_wqu := $(FLOW_DIR)/wqu/routes.tcl
# $(1) stage, $(2) level: the wrapper and its sources, if the level has one
wrapper_inputs = $(if $($(1)_WRAPPER_$(2)),$(FLOW_DIR)/$($(1)_WRAPPER_$(2)).tcl $(WRAPPER_SOURCES_$(2)))

# $(1) level, $(2) script, $(3) result
define openroad_stage
	@echo "$(1): $(3)"
	@cd $(WQU_ROOT) && LEVEL=$(1) ROUTE_THREADS=$(ROUTE_THREADS_$(1)) openroad -exit -no_init -threads 4 $(FLOW_DIR)/$(2).tcl \
	  > $(BUILD)/$(1)/$(3).log 2>&1 || { tail -30 $(BUILD)/$(1)/$(3).log; exit 1; }
endef

# $(1) short name, $(2) level
define level_rules
$(BUILD)/$(2)/.synth.inputs: $$(SYNTH_VIEWS_$(2)) FORCE
	@mkdir -p $(BUILD)/$(2)/reports
	@printf '%s\n' "$(ORFS_ARGS)" > $(BUILD)/$(2)/.synth.args
	@$(STAMP) $$@ $$(RTL_$(2)) $$(SYNTH_VIEWS_$(2)) $(FLOW_DIR)/$(2)/config.mk \
	  $(FLOW_DIR)/synth.mk $(FLOW_DIR)/synth.tcl $(BUILD)/$(2)/.synth.args

$(BUILD)/$(2)/1_synth.v: $(BUILD)/$(2)/.synth.inputs
	@echo "$(2): synthesis"
	@rm -rf $(BUILD)/$(2)/orfs
	@env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(FLOW_DIR)/$(2)/config.mk WORK_HOME=$(BUILD)/$(2)/orfs \
	  $(ORFS_ARGS) do-yosys-canonicalize do-yosys \
	  > $(BUILD)/$(2)/1_synth.log 2>&1 || { tail -30 $(BUILD)/$(2)/1_synth.log; exit 1; }
	@cp $(BUILD)/$(2)/orfs/reports/asap7/$(2)/base/synth_stat.txt $(BUILD)/$(2)/reports/
	@cp $(BUILD)/$(2)/orfs/results/asap7/$(2)/base/1_2_yosys.v $$@

$(BUILD)/$(2)/.floorplan.inputs: $(BUILD)/$(2)/1_synth.v $$(VIEWS_$(2)) FORCE
	@$(STAMP) $$@ $$< $$(VIEWS_$(2)) $(COMMON_TCL) $(FLOW_DIR)/floorplan.tcl \
	  $(FLOW_DIR)/$(2)/settings.tcl $(FLOW_DIR)/$(2)/floorplan.tcl $(wildcard $(WQU_ROOT)/constraints/$(2)/*.sdc)

$(BUILD)/$(2)/2_floorplan.odb: $(BUILD)/$(2)/.floorplan.inputs
	$(call openroad_stage,$(2),floorplan,2_floorplan)

$(BUILD)/$(2)/.pdn.inputs: $(BUILD)/$(2)/2_floorplan.odb FORCE
	@$(STAMP) $$@ $$< $(COMMON_TCL) $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/partition_pdn.tcl \
	  $(FLOW_DIR)/$(2)/settings.tcl $(FLOW_DIR)/$(2)/pdn.tcl

$(BUILD)/$(2)/3_pdn.odb: $(BUILD)/$(2)/.pdn.inputs
	$(call openroad_stage,$(2),pdn,3_pdn)

$(BUILD)/$(2)/.gpl.inputs: $(BUILD)/$(2)/3_pdn.odb FORCE
	@$(STAMP) $$@ $$< $(COMMON_TCL) $(FLOW_DIR)/gpl.tcl $(FLOW_DIR)/scan.tcl \
	  $(FLOW_DIR)/$(2)/settings.tcl $(wildcard $(WQU_ROOT)/constraints/$(2)/*.sdc)

$(BUILD)/$(2)/4_1_gpl.odb: $(BUILD)/$(2)/.gpl.inputs
	$(call openroad_stage,$(2),gpl,4_1_gpl)

$(BUILD)/$(2)/.place.inputs: $(BUILD)/$(2)/4_1_gpl.odb FORCE
	@$(STAMP) $$@ $$< $(COMMON_TCL) $(FLOW_DIR)/place.tcl $(FLOW_DIR)/report.tcl $$(PLACE_HOOKS_$(2)) \
	  $(FLOW_DIR)/$(2)/settings.tcl $(wildcard $(WQU_ROOT)/constraints/$(2)/*.sdc)

$(BUILD)/$(2)/4_place.odb: $(BUILD)/$(2)/.place.inputs
	$(call openroad_stage,$(2),place,4_place)
	@cat $(BUILD)/$(2)/reports/place_timing.txt

$(BUILD)/$(2)/.cts.inputs: $(BUILD)/$(2)/4_place.odb $$(VIEWS_$(2)) FORCE
	@$(STAMP) $$@ $$< $$(VIEWS_$(2)) $(COMMON_TCL) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/$(2)/settings.tcl \
	  $(wildcard $(WQU_ROOT)/constraints/$(2)/*.sdc)

$(BUILD)/$(2)/5_1_cts.odb: $(BUILD)/$(2)/.cts.inputs
	$(call openroad_stage,$(2),cts,5_1_cts)

$(BUILD)/$(2)/.cts_repair.inputs: $(BUILD)/$(2)/5_1_cts.odb FORCE
	@$(STAMP) $$@ $$< $(COMMON_TCL) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/cts_repair.tcl $(FLOW_DIR)/report.tcl \
	  $(FLOW_DIR)/$(2)/settings.tcl $(wildcard $(WQU_ROOT)/constraints/$(2)/*.sdc)

$(BUILD)/$(2)/5_cts.odb: $(BUILD)/$(2)/.cts_repair.inputs
	$(call openroad_stage,$(2),cts_repair,5_cts)
	@cat $(BUILD)/$(2)/reports/cts_timing.txt

$(BUILD)/$(2)/.grt.inputs: $(BUILD)/$(2)/5_cts.odb FORCE
	@$(STAMP) $$@ $$< $(COMMON_TCL) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/grt.tcl $(FLOW_DIR)/report.tcl \
	  $(FLOW_DIR)/$(2)/settings.tcl $(wildcard $(WQU_ROOT)/constraints/$(2)/*.sdc) $(call wrapper_inputs,GRT,$(2))

$(BUILD)/$(2)/6_1_grt.odb: $(BUILD)/$(2)/.grt.inputs
	$(call openroad_stage,$(2),$(or $(GRT_WRAPPER_$(2)),grt),6_1_grt)
	@cat $(BUILD)/$(2)/reports/grt_timing.txt

$(BUILD)/$(2)/.route.inputs: $(BUILD)/$(2)/6_1_grt.odb FORCE
	@$(STAMP) $$@ $$< $(COMMON_TCL) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/route.tcl $(FLOW_DIR)/$(2)/settings.tcl \
	  $(call wrapper_inputs,ROUTE,$(2))

$(BUILD)/$(2)/6_2_route.odb: $(BUILD)/$(2)/.route.inputs
	$(call openroad_stage,$(2),$(or $(ROUTE_WRAPPER_$(2)),route),6_2_route)

$(BUILD)/$(2)/.eco.inputs: $(BUILD)/$(2)/6_2_route.odb FORCE
	@$(STAMP) $$@ $$< $(COMMON_TCL) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_mend.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/$(2)/settings.tcl \
	  $(wildcard $(WQU_ROOT)/constraints/$(2)/*.sdc) $(call wrapper_inputs,ECO,$(2))

$(BUILD)/$(2)/6_3_eco.odb: $(BUILD)/$(2)/.eco.inputs
	$(call openroad_stage,$(2),$(or $(ECO_WRAPPER_$(2)),eco),6_3_eco)

$(BUILD)/$(2)/.final.inputs: $(BUILD)/$(2)/6_3_eco.odb FORCE
	@$(STAMP) $$@ $$< $(COMMON_TCL) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/final.tcl $(FLOW_DIR)/report.tcl \
	  $(FLOW_DIR)/$(2)/settings.tcl $(wildcard $(WQU_ROOT)/constraints/$(2)/*.sdc)

$(BUILD)/$(2)/6_final.odb: $(BUILD)/$(2)/.final.inputs
	$(call openroad_stage,$(2),final,6_final)
	@cat $(BUILD)/$(2)/reports/final_timing.txt

$(BUILD)/$(2)/6_final.gds: $(BUILD)/$(2)/6_final.odb $$(GDS_VIEWS_$(2))
	@echo "$(2): GDS"
	@cd $(BUILD)/$(2) && $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output klayout.lyt --reference-dir . \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $$(MACRO_LEFS_$(2)) \
	  > gds.log 2>&1
	@cd $(BUILD)/$(2) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(2) -rd in_def=6_final.def \
	  -rd in_files="$(CELL_GDS) $$(GDS_VIEWS_$(2))" -rd seal_file= -rd out_file=6_final.gds \
	  -rd tech_file=klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  >> gds.log 2>&1 || { tail -20 gds.log; rm -f 6_final.gds; exit 1; }

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-final $(1)-gds
$(1)-cts: $(BUILD)/$(2)/5_cts.odb
$(1)-grt: $(BUILD)/$(2)/6_1_grt.odb
$(1)-route: $(BUILD)/$(2)/6_2_route.odb
$(1)-final: $(BUILD)/$(2)/6_final.odb
$(1)-gds: $(BUILD)/$(2)/6_final.gds

.PHONY: $(1)-synth $(1)-floorplan $(1)-pdn $(1)-gpl $(1)-place $(1)-check
$(1)-synth: $(BUILD)/$(2)/1_synth.v
$(1)-floorplan: $(BUILD)/$(2)/2_floorplan.odb
$(1)-pdn: $(BUILD)/$(2)/3_pdn.odb
$(1)-gpl: $(BUILD)/$(2)/4_1_gpl.odb
$(1)-place: $(BUILD)/$(2)/4_place.odb

$(1)-check: $(BUILD)/$(2)/4_place.odb
	@cd $(WQU_ROOT) && LEVEL=$(2) openroad -exit -no_init -threads 4 $(FLOW_DIR)/check_floorplan.tcl
endef

$(eval $(call level_rules,bank,wqu_bank))
$(eval $(call level_rules,refill,wqu_refill))
$(eval $(call level_rules,top,wqu))

# Timing views of a partition for the top, one corner a session. The early
# views come from the placed partition and serve the top's synthesis and its
# early sign-off. The top's layout, sign-off and hand-off take the views of
# the routed partition. The views of the globally routed partition (make
# bank-grt-abstract) let a trial top start before detailed routing, but their
# clock tree paths read 13 to 14 ps longer than the routed ones (run r10), and
# the top's tree is balanced to those paths.
define abstract_rules
$(BUILD)/$(2)/.abstract.inputs: $(BUILD)/$(2)/6_final.odb FORCE
	@$(STAMP) $$@ $$< $(COMMON_TCL) $(FLOW_DIR)/abstract.tcl $(wildcard $(WQU_ROOT)/constraints/$(2)/*.sdc)

$(BUILD)/$(2)/final/$(2).lef $(foreach c,slow typical fast,$(BUILD)/$(2)/final/$(2)_$(c).lib) &: $(BUILD)/$(2)/.abstract.inputs
	$(call abstract_views,$(2),final,$(BUILD)/$(2)/final)

$(BUILD)/$(2)/.grt_abstract.inputs: $(BUILD)/$(2)/6_1_grt.odb FORCE
	@$(STAMP) $$@ $$< $(COMMON_TCL) $(FLOW_DIR)/abstract.tcl $(wildcard $(WQU_ROOT)/constraints/$(2)/*.sdc)

$(BUILD)/$(2)/$(2).lef $(foreach c,slow typical fast,$(BUILD)/$(2)/$(2)_$(c).lib) &: $(BUILD)/$(2)/.grt_abstract.inputs
	$(call abstract_views,$(2),grt,$(BUILD)/$(2))

$(BUILD)/$(2)/.early_abstract.inputs: $(BUILD)/$(2)/4_place.odb FORCE
	@$(STAMP) $$@ $$< $(COMMON_TCL) $(FLOW_DIR)/abstract.tcl $(wildcard $(WQU_ROOT)/constraints/$(2)/*.sdc)

$(BUILD)/$(2)/early/$(2).lef $(foreach c,slow typical fast,$(BUILD)/$(2)/early/$(2)_$(c).lib) &: $(BUILD)/$(2)/.early_abstract.inputs
	$(call abstract_views,$(2),early,$(BUILD)/$(2)/early)

.PHONY: $(1)-abstract $(1)-grt-abstract $(1)-early-abstract
$(1)-abstract: $(BUILD)/$(2)/final/$(2).lef
$(1)-grt-abstract: $(BUILD)/$(2)/$(2).lef
$(1)-early-abstract: $(BUILD)/$(2)/early/$(2).lef
endef

# $(1) level, $(2) early, grt or final, $(3) folder
define abstract_views
	@mkdir -p $(3)
	@for corner in slow typical fast; do \
	  echo "$(1): $(2) $$$$corner view"; \
	  cd $(WQU_ROOT) && LEVEL=$(1) CORNER=$$$$corner VIEWS=$(2) VIEW_DIR=$(3) \
	    openroad -exit -no_init -threads 4 $(FLOW_DIR)/abstract.tcl \
	    > $(3)/abstract_$(2)_$$$$corner.log 2>&1 || { tail -30 $(3)/abstract_$(2)_$$$$corner.log; exit 1; }; \
	done
endef

$(eval $(call abstract_rules,bank,wqu_bank))
$(eval $(call abstract_rules,refill,wqu_refill))

.PHONY: flow-place floorplan-check-bad flow-checks-bad
flow-place: bank-place refill-place top-place

# The floorplan check must reject a database damaged on purpose, by its own
# findings rather than by a crash.
floorplan-check-bad: $(BUILD)/wqu_bank/4_place.odb
	@cd $(WQU_ROOT) && for case in tests/cases/floorplan_check_*.tcl; do \
	  log=$(BUILD)/wqu_bank/check_$$(basename $$case .tcl).log; \
	  LEVEL=wqu_bank FLOORPLAN_DAMAGE=$$case openroad -exit -no_init -threads 4 \
	    $(FLOW_DIR)/check_floorplan.tcl > $$log 2>&1; \
	  if grep -q "^floorplan check: [0-9]* failed" $$log; then \
	    echo "$$case: rejected as expected"; grep "^FAIL" $$log; \
	  else \
	    echo "$$case: not rejected"; tail -5 $$log; exit 1; \
	  fi; \
	done

# Each check that stops the flow through global placement must stop it on a
# database damaged to break that check alone.
flow-checks-bad: $(BUILD)/wqu_bank/4_1_gpl.odb
	@cd $(WQU_ROOT) && for case in tests/cases/floorplan_stage_*.tcl; do \
	  log=$(BUILD)/wqu_bank/check_$$(basename $$case .tcl).log; \
	  expected=$$(sed -n 's/^# Expected: //p' $$case); \
	  LEVEL=wqu_bank CHECK_DAMAGE=$$case openroad -exit -no_init -threads 4 \
	    $(FLOW_DIR)/stage_checks.tcl > $$log 2>&1; \
	  if grep -q "stage checks: passed" $$log; then \
	    echo "$$case: passed the checks"; exit 1; \
	  elif grep -q "$$expected" $$log; then \
	    echo "$$case: stopped as expected ($$expected)"; \
	  else \
	    echo "$$case: stopped for another reason"; tail -5 $$log; exit 1; \
	  fi; \
	done

.PHONY: FORCE
FORCE:
