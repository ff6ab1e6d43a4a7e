# Revision b0 of the bank, made on the signed-off routed a0 bank:
#   make b0-bank            the ECO to GDS, in build/wqu_bank_b0
#   make b0-bank-abstract   its LEF and Liberty views, in build/wqu_bank_b0/final
#   make b0-top-gds         the a0 top's GDS with the b0 bank, in build/wqu_bank_b0/top
# Every step reruns when the content of its inputs changes, the a0 database
# and the RTL patch among them. The a0 database is read by its content only:
# as a prerequisite, make would rebuild the a0 bank.
#
# The patch is the hand-mapped one of eco/b0/cones.v. B0_BANK_PATCH_FROM =
# synthesis takes instead the difference between the a0 and b0 syntheses
# (run r19), which maps the cursor module anew and adds about 530 cells.
B0_BANK_PATCH_FROM ?= cones
B0_BANK_CONES ?= $(WQU_ROOT)/eco/b0/cones.v

B0_BANK_DIR := $(BUILD)/wqu_bank_b0
B0_BANK_START := $(BUILD)/wqu_bank/6_final.odb
B0_BANK_A0_SYNTH := $(BUILD)/wqu_bank/1_synth.v
B0_BANK_START_VIEW := $(BUILD)/wqu_bank/final/wqu_bank.lef
B0_BANK_PATCH ?= $(WQU_ROOT)/eco/b0/rtl.patch
B0_BANK_RTL ?= $(BUILD)/b0/rtl
B0_BANK_SOURCES ?= b0-sources
B0_BANK_RTL_FILES = $$(echo $(B0_BANK_RTL)/bank/*.sv $(B0_BANK_RTL)/common/*.sv)
B0_BANK_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE,$(foreach vt,LVT SLVT,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))
B0_BANK_SDC = $(wildcard $(WQU_ROOT)/constraints/wqu_bank/*.sdc)

# $(1) what, $(2) log
define b0_bank_openroad
	@cd $(WQU_ROOT) && LEVEL=wqu_bank ROUTE_THREADS=4 $(1) > $(2) 2>&1 || { tail -30 $(2); exit 1; }
endef

# Synthesis of the b0 RTL, with the settings of a0
$(B0_BANK_DIR)/.synth.inputs: $(B0_BANK_SOURCES) FORCE
	@mkdir -p $(B0_BANK_DIR)/reports $(B0_BANK_DIR)/eco
	@printf '%s\n' "$(ORFS_ARGS)" > $(B0_BANK_DIR)/.synth.args
	@$(STAMP) $@ $(B0_BANK_PATCH) $(B0_BANK_RTL_FILES) $(FLOW_DIR)/wqu_bank/config.mk \
	  $(FLOW_DIR)/synth.mk $(FLOW_DIR)/synth.tcl $(B0_BANK_DIR)/.synth.args

$(B0_BANK_DIR)/1_synth.v: $(B0_BANK_DIR)/.synth.inputs
	@echo "wqu_bank_b0: synthesis"
	@rm -rf $(B0_BANK_DIR)/orfs
	@env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -C $(FLOW_HOME) --no-print-directory \
	  DESIGN_CONFIG=$(FLOW_DIR)/wqu_bank/config.mk WORK_HOME=$(B0_BANK_DIR)/orfs \
	  VERILOG_FILES="$(B0_BANK_RTL_FILES)" $(ORFS_ARGS) do-yosys-canonicalize do-yosys \
	  > $(B0_BANK_DIR)/1_synth.log 2>&1 || { tail -30 $(B0_BANK_DIR)/1_synth.log; exit 1; }
	@cp $(B0_BANK_DIR)/orfs/reports/asap7/wqu_bank/base/synth_stat.txt $(B0_BANK_DIR)/reports/
	@cp $(B0_BANK_DIR)/orfs/results/asap7/wqu_bank/base/1_2_yosys.v $@

# The netlists as plain connectivity, and the patch between them. The a0
# netlist gives the RTL names of the signals that b0 changes.
$(B0_BANK_DIR)/.start.inputs: FORCE
	@mkdir -p $(B0_BANK_DIR)/reports $(B0_BANK_DIR)/eco
	@$(STAMP) $@ $(B0_BANK_START) $(FLOW_DIR)/eco_b0_dump.tcl $(COMMON_TCL)

$(B0_BANK_DIR)/.a0_synth.inputs: FORCE
	@mkdir -p $(B0_BANK_DIR)/reports $(B0_BANK_DIR)/eco
	@$(STAMP) $@ $(B0_BANK_A0_SYNTH) $(FLOW_DIR)/eco_b0_dump.tcl $(COMMON_TCL)

$(B0_BANK_DIR)/eco/a0_synth.txt: $(B0_BANK_DIR)/.a0_synth.inputs
	@echo "wqu_bank_b0: connectivity of the a0 netlist"
	$(call b0_bank_openroad,DUMP_SOURCE=$(B0_BANK_A0_SYNTH) DUMP_OUT=$@ \
	  openroad -exit -no_init -threads 4 $(FLOW_DIR)/eco_b0_dump.tcl,$(B0_BANK_DIR)/eco/a0_synth.log)

$(B0_BANK_DIR)/eco/a0_routed.txt: $(B0_BANK_DIR)/.start.inputs
	@echo "wqu_bank_b0: connectivity of the routed a0 bank"
	$(call b0_bank_openroad,DUMP_SOURCE=$(B0_BANK_START) DUMP_OUT=$@ \
	  openroad -exit -no_init -threads 4 $(FLOW_DIR)/eco_b0_dump.tcl,$(B0_BANK_DIR)/eco/a0_routed.log)

$(B0_BANK_DIR)/eco/b0_synth.txt: $(B0_BANK_DIR)/1_synth.v $(FLOW_DIR)/eco_b0_dump.tcl
	@echo "wqu_bank_b0: connectivity of the b0 netlist"
	$(call b0_bank_openroad,DUMP_SOURCE=$< DUMP_OUT=$@ \
	  openroad -exit -no_init -threads 4 $(FLOW_DIR)/eco_b0_dump.tcl,$(B0_BANK_DIR)/eco/b0_synth.log)

$(B0_BANK_DIR)/.plan.inputs: FORCE
	@mkdir -p $(B0_BANK_DIR)/reports $(B0_BANK_DIR)/eco
	@printf '%s\n' "$(B0_BANK_PATCH_FROM)" > $(B0_BANK_DIR)/.plan.from
	@$(STAMP) $@ $(B0_BANK_DIR)/.plan.from $(B0_BANK_CONES) $(FLOW_DIR)/eco_b0_cones.py $(FLOW_DIR)/eco_b0_patch.py

ifeq ($(B0_BANK_PATCH_FROM),synthesis)
$(B0_BANK_DIR)/eco/plan.txt: $(B0_BANK_DIR)/eco/a0_routed.txt $(B0_BANK_DIR)/eco/a0_synth.txt \
  $(B0_BANK_DIR)/eco/b0_synth.txt $(B0_BANK_DIR)/.plan.inputs
	@echo "wqu_bank_b0: patch from the syntheses"
	@$(PYTHON_EXE) $(FLOW_DIR)/eco_b0_patch.py --routed $(B0_BANK_DIR)/eco/a0_routed.txt \
	  --a0 $(B0_BANK_DIR)/eco/a0_synth.txt --b0 $(B0_BANK_DIR)/eco/b0_synth.txt --liberty $(B0_BANK_LIBERTY) --work $(B0_BANK_DIR)/eco \
	  --plan $@ --report $(B0_BANK_DIR)/reports/eco_b0_patch.txt
else
# The hand-mapped cones, proved equal to the b0 netlist before they are used
$(B0_BANK_DIR)/eco/plan.txt: $(B0_BANK_DIR)/eco/a0_routed.txt $(B0_BANK_DIR)/eco/b0_synth.txt $(B0_BANK_DIR)/.plan.inputs
	@echo "wqu_bank_b0: patch from $(notdir $(B0_BANK_CONES))"
	@$(PYTHON_EXE) $(FLOW_DIR)/eco_b0_cones.py --cones $(B0_BANK_CONES) --routed $(B0_BANK_DIR)/eco/a0_routed.txt \
	  --b0 $(B0_BANK_DIR)/eco/b0_synth.txt --liberty $(B0_BANK_LIBERTY) --work $(B0_BANK_DIR)/eco \
	  --plan $@ --report $(B0_BANK_DIR)/reports/eco_b0_patch.txt \
	  > $(B0_BANK_DIR)/eco/cones.log 2>&1 || { tail -30 $(B0_BANK_DIR)/eco/cones.log; rm -f $@; exit 1; }
	@cat $(B0_BANK_DIR)/eco/cones.log
endif

# The proof must refuse cones with one wrong gate (claim 2's partial flag
# reading claim 1's fit)
.PHONY: b0-cones-check-bad
b0-cones-check-bad: $(B0_BANK_DIR)/eco/a0_routed.txt $(B0_BANK_DIR)/eco/b0_synth.txt
	@mkdir -p $(B0_BANK_DIR)/eco/bad
	@if $(PYTHON_EXE) $(FLOW_DIR)/eco_b0_cones.py --cones $(WQU_ROOT)/tests/cases/eco_b0_cones_partial_wrong_fits.v \
	    --routed $(B0_BANK_DIR)/eco/a0_routed.txt --b0 $(B0_BANK_DIR)/eco/b0_synth.txt --liberty $(B0_BANK_LIBERTY) \
	    --work $(B0_BANK_DIR)/eco/bad --plan $(B0_BANK_DIR)/eco/bad/plan.txt --report $(B0_BANK_DIR)/eco/bad/report.txt \
	    > $(B0_BANK_DIR)/eco/bad/cones.log 2>&1; then \
	  echo "b0 cones: the wrong cones passed the proof"; exit 1; \
	fi
	@grep -q 'differs: register u_cursor/g3_partial' $(B0_BANK_DIR)/eco/bad/cones.log \
	  || { tail -5 $(B0_BANK_DIR)/eco/bad/cones.log; echo "b0 cones: failed for another reason"; exit 1; }
	@echo "b0 cones: the wrong cones fail the proof at g3_partial, as they must"

# The patch placed and routed, then filled and extracted
$(B0_BANK_DIR)/.eco.inputs: $(B0_BANK_DIR)/eco/plan.txt FORCE
	@$(STAMP) $@ $< $(B0_BANK_START) $(B0_BANK_START_VIEW) $(COMMON_TCL) $(FLOW_DIR)/corners.tcl \
	  $(FLOW_DIR)/eco_b0.tcl $(FLOW_DIR)/wqu_bank/settings.tcl $(B0_BANK_SDC)

$(B0_BANK_DIR)/6_2_eco.odb: $(B0_BANK_DIR)/.eco.inputs
	@echo "wqu_bank_b0: ECO, placed and routed"
	$(call b0_bank_openroad,ECO_START=$(B0_BANK_START) ECO_START_VIEW=$(B0_BANK_START_VIEW) ECO_PLAN=$(B0_BANK_DIR)/eco/plan.txt \
	  ECO_BUILD=$(B0_BANK_DIR) openroad -exit -no_init -threads 4 $(FLOW_DIR)/eco_b0.tcl,$(B0_BANK_DIR)/6_2_eco.log)
	@cat $(B0_BANK_DIR)/reports/eco_b0_route.txt

$(B0_BANK_DIR)/.final.inputs: $(B0_BANK_DIR)/6_2_eco.odb FORCE
	@$(STAMP) $@ $< $(COMMON_TCL) $(FLOW_DIR)/corners.tcl $(FLOW_DIR)/report.tcl \
	  $(FLOW_DIR)/eco_b0_final.tcl $(FLOW_DIR)/wqu_bank/settings.tcl $(B0_BANK_SDC)

$(B0_BANK_DIR)/6_final.odb: $(B0_BANK_DIR)/.final.inputs
	@echo "wqu_bank_b0: fill and extraction"
	$(call b0_bank_openroad,ECO_BUILD=$(B0_BANK_DIR) \
	  openroad -exit -no_init -threads 4 $(FLOW_DIR)/eco_b0_final.tcl,$(B0_BANK_DIR)/6_final.log)
	@cat $(B0_BANK_DIR)/reports/eco_b0_timing.txt

# GDS as the a0 bank streams it
$(B0_BANK_DIR)/6_final.gds: $(B0_BANK_DIR)/6_final.odb
	@echo "wqu_bank_b0: GDS"
	@cd $(B0_BANK_DIR) && $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output klayout.lyt --reference-dir . \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS_wqu_bank) \
	  > gds.log 2>&1
	@cd $(B0_BANK_DIR) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=wqu_bank -rd in_def=6_final.def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd out_file=6_final.gds \
	  -rd tech_file=klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  >> gds.log 2>&1 || { tail -20 gds.log; rm -f 6_final.gds; exit 1; }

# The frozen a0 top streamed with the b0 bank, for the b0 top's sign-off. Its
# DEF is copied beside the GDS, since the .lyt finds its LEFs from the DEF's
# folder. The b0 top's database is the a0 top's DEF read on the b0 bank's
# view (flow/eco_b0_top.tcl), which its sign-off's [frozen] table compares
# with the a0 top's database as its start: a copy of that database was
# refused as the start itself (run r23).
B0_TOP_DIR := $(B0_BANK_DIR)/top
B0_TOP_LEFS = $(B0_BANK_DIR)/final/wqu_bank.lef $(BUILD)/wqu_refill/final/wqu_refill.lef
B0_TOP_GDS = $(B0_BANK_DIR)/6_final.gds $(BUILD)/wqu_refill/6_final.gds

$(B0_TOP_DIR)/.gds.inputs: $(B0_BANK_DIR)/6_final.gds $(B0_BANK_DIR)/final/wqu_bank.lef FORCE
	@mkdir -p $(B0_TOP_DIR)
	@$(STAMP) $@ $(BUILD)/wqu/6_final.def $(FLOW_DIR)/eco_b0_top.tcl $(B0_TOP_LEFS) $(B0_TOP_GDS)

$(B0_TOP_DIR)/6_final.gds: $(B0_TOP_DIR)/.gds.inputs
	@echo "wqu_b0: GDS of the a0 top with the b0 bank"
	@cp $(BUILD)/wqu/6_final.def $(B0_TOP_DIR)/6_final.def
	@cd $(WQU_ROOT) && LEVEL=wqu B0_BANK_VIEW=$(B0_BANK_DIR)/final/wqu_bank.lef B0_TOP_OUT=$(B0_TOP_DIR)/6_final.odb \
	  openroad -exit -no_init -threads 4 $(FLOW_DIR)/eco_b0_top.tcl > $(B0_TOP_DIR)/6_final_odb.log 2>&1 \
	  || { tail -20 $(B0_TOP_DIR)/6_final_odb.log; rm -f $(B0_TOP_DIR)/6_final.odb; exit 1; }
	@cd $(B0_TOP_DIR) && $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output klayout.lyt --reference-dir . \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(B0_TOP_LEFS) \
	  > gds.log 2>&1
	@cd $(B0_TOP_DIR) && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=wqu -rd in_def=6_final.def \
	  -rd in_files="$(CELL_GDS) $(B0_TOP_GDS)" -rd seal_file= -rd out_file=6_final.gds \
	  -rd tech_file=klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  >> gds.log 2>&1 || { tail -20 gds.log; rm -f 6_final.gds; exit 1; }

# Views for the top, one corner a session
$(B0_BANK_DIR)/.abstract.inputs: $(B0_BANK_DIR)/6_final.odb FORCE
	@$(STAMP) $@ $< $(B0_BANK_DIR)/6_final.spef $(B0_BANK_START_VIEW) $(COMMON_TCL) $(FLOW_DIR)/eco_b0_abstract.tcl $(B0_BANK_SDC)

$(B0_BANK_DIR)/final/wqu_bank.lef $(foreach c,slow typical fast,$(B0_BANK_DIR)/final/wqu_bank_$(c).lib) &: $(B0_BANK_DIR)/.abstract.inputs
	@mkdir -p $(B0_BANK_DIR)/final
	@for corner in slow typical fast; do \
	  echo "wqu_bank_b0: $$corner view"; \
	  cd $(WQU_ROOT) && LEVEL=wqu_bank CORNER=$$corner ECO_BUILD=$(B0_BANK_DIR) ECO_START_VIEW=$(B0_BANK_START_VIEW) \
	    openroad -exit -no_init -threads 4 $(FLOW_DIR)/eco_b0_abstract.tcl \
	    > $(B0_BANK_DIR)/final/abstract_$$corner.log 2>&1 || { tail -30 $(B0_BANK_DIR)/final/abstract_$$corner.log; exit 1; }; \
	done

.PHONY: b0-bank b0-bank-abstract b0-top-gds
b0-bank: $(B0_BANK_DIR)/6_final.gds
b0-bank-abstract: $(B0_BANK_DIR)/final/wqu_bank.lef
b0-top-gds: $(B0_TOP_DIR)/6_final.gds
