# Hand-off views of both revisions, in build/handoff/REVISION/LEVEL

HANDOFF ?= $(BUILD)/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_THREADS ?= 2
# The run whose sign-off made the views, named in each view's header: RUN=rNN
# for a run that the records name, and otherwise the commit of the checkout
# (git describe, marked -dirty when tracked files differ from it)
ifeq ($(origin RUN),undefined)
RUN := $(or $(shell git -C $(WQU_ROOT) describe --always --dirty 2>/dev/null),unnamed)
endif

HANDOFF_LEVELS_a0 := wqu_bank wqu_refill wqu
HANDOFF_LEVELS_b0 := wqu_bank_b0 wqu_b0

# Revision b0 is the ECO'd bank and the frozen a0 top around it. The b0 bank
# keeps the cell name wqu_bank, since the top's database places that master.
HANDOFF_CELL_wqu_bank := wqu_bank
HANDOFF_CELL_wqu_refill := wqu_refill
HANDOFF_CELL_wqu := wqu
HANDOFF_CELL_wqu_bank_b0 := wqu_bank
HANDOFF_CELL_wqu_b0 := wqu

HANDOFF_LAYOUT_wqu_bank := $(BUILD)/wqu_bank
HANDOFF_LAYOUT_wqu_refill := $(BUILD)/wqu_refill
HANDOFF_LAYOUT_wqu := $(BUILD)/wqu
HANDOFF_LAYOUT_wqu_bank_b0 := $(BUILD)/wqu_bank_b0
HANDOFF_LAYOUT_wqu_b0 := $(BUILD)/wqu

HANDOFF_CONSTRAINTS_wqu_bank := wqu_bank
HANDOFF_CONSTRAINTS_wqu_refill := wqu_refill
HANDOFF_CONSTRAINTS_wqu := wqu
HANDOFF_CONSTRAINTS_wqu_bank_b0 := wqu_bank
HANDOFF_CONSTRAINTS_wqu_b0 := wqu

HANDOFF_RUN_wqu_bank = $(RUN)
HANDOFF_RUN_wqu_refill = $(RUN)
HANDOFF_RUN_wqu = $(RUN)
HANDOFF_RUN_wqu_bank_b0 = $(RUN)
HANDOFF_RUN_wqu_b0 = $(RUN)

HANDOFF_MAKER_wqu_bank := the bank's flow (make bank-gds bank-abstract)
HANDOFF_MAKER_wqu_refill := the refill's flow (make refill-gds refill-abstract)
HANDOFF_MAKER_wqu := the top's flow (make top-gds)
HANDOFF_MAKER_wqu_bank_b0 := the bank's b0 ECO stage
HANDOFF_MAKER_wqu_b0 := the top's flow (make top-gds)

HANDOFF_SRAMS_wqu_bank := fakeregfile_128x64 fakeram7_128x64 fakeram_256x64
HANDOFF_SRAMS_wqu_refill := fakeram7_256x34 fakeregfile_64x64 fakeram7_64x256
HANDOFF_SRAMS_wqu_bank_b0 := $(HANDOFF_SRAMS_wqu_bank)

# Partition views, and the partitions that each top places
HANDOFF_ABSTRACT_wqu_bank := $(BUILD)/wqu_bank/final
HANDOFF_ABSTRACT_wqu_refill := $(BUILD)/wqu_refill/final
HANDOFF_ABSTRACT_wqu_bank_b0 := $(BUILD)/wqu_bank_b0/final
HANDOFF_PARTITIONS_wqu := wqu_bank wqu_refill
HANDOFF_PARTITIONS_wqu_b0 := wqu_bank_b0 wqu_refill

# The a0 top's GDS holds the a0 bank, so b0's top is streamed again from the
# frozen DEF with the b0 bank's GDS.
HANDOFF_STREAMED := wqu_b0

handoff_cell = $(HANDOFF_CELL_$(1))
handoff_lef = $(HANDOFF_ABSTRACT_$(1))/$(call handoff_cell,$(1)).lef
handoff_lib = $(HANDOFF_ABSTRACT_$(1))/$(call handoff_cell,$(1))_$(2).lib
handoff_views = $(if $(HANDOFF_ABSTRACT_$(1)),$(call handoff_lef,$(1)) $(foreach c,slow typical fast,$(call handoff_lib,$(1),$(c))))
handoff_partition_libs = $(foreach p,$(HANDOFF_PARTITIONS_$(1)),$(call handoff_lib,$(p),slow))
handoff_sram_libs = $(foreach m,$(HANDOFF_SRAMS_$(1)),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
handoff_spef = $(BUILD)/signoff/$(1)/parasitics/$(2).spef
handoff_layout = $(foreach f,odb v def $(if $(filter $(1),$(HANDOFF_STREAMED)),,gds),$(HANDOFF_LAYOUT_$(1))/6_final.$(f))

# $(1) files, $(2) where they come from
handoff_require = for file in $(1); do \
  [ -f $$file ] || { echo "hand-off $(revision) $(level): $$file is missing; it comes from $(2)"; exit 1; }; \
  done

# $(1) files that must not be older than the level's database
handoff_fresh = for file in $(1); do \
  if [ $(HANDOFF_LAYOUT_$(level))/6_final.odb -nt $$file ]; then \
    echo "hand-off $(revision) $(level): $$file is older than $(HANDOFF_LAYOUT_$(level))/6_final.odb"; exit 1; \
  fi; \
  done

# $(1) level, $(2) SDC, $(3) original figures, $(4) damage case, $(5) log.
# Any warning in the log, from the netlist or the parasitics too, fails it.
handoff_check = LIBS="$(call handoff_sram_libs,$(1)) $(call handoff_partition_libs,$(1))" \
  NETLIST=$(HANDOFF_LAYOUT_$(1))/6_final.v TOP=$(call handoff_cell,$(1)) \
  SPEF=$(call handoff_spef,$(1),SS) SDC=$(2) FIGURES=$(3) SDC_DAMAGE=$(4) \
  sta -threads $(HANDOFF_THREADS) -exit $(FLOW_DIR)/handoff_check.tcl > $(5) 2>&1 \
  && ! grep "^Warning" $(5)

# The top's DEF with its partitions' GDS, as the top's GDS stage streams it.
# KLayout finds the technology's LEF files from the DEF's folder, and a
# partition whose LEF it misses becomes an empty box placed without its
# orientation's offset, so that stops the stream.
handoff_stream = cd $(out_log) && $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output klayout.lyt --reference-dir $(HANDOFF_LAYOUT_$(level)) \
  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) \
  $(foreach p,$(HANDOFF_PARTITIONS_$(level)),$(call handoff_lef,$(p))) > gds.log 2>&1 \
  && GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(cell) -rd in_def=$(HANDOFF_LAYOUT_$(level))/6_final.def \
  -rd in_files="$(CELL_GDS) $(foreach p,$(HANDOFF_PARTITIONS_$(level)),$(HANDOFF_LAYOUT_$(p))/6_final.gds)" \
  -rd seal_file= -rd out_file=$(out)/$(cell).gds -rd tech_file=klayout.lyt -rd layer_map= \
  -r $(FLOW_HOME)/util/def2stream.py >> gds.log 2>&1 && ! grep "Macro not found" gds.log \
  || { tail -20 gds.log; rm -f $(out)/$(cell).gds; exit 1; }

HANDOFF_TARGETS := $(foreach r,a0 b0,$(foreach l,$(HANDOFF_LEVELS_$(r)),handoff-$(r)-$(l)))
.PHONY: handoff handoff-a0 handoff-b0 handoff-check-bad $(HANDOFF_TARGETS)
handoff: handoff-a0 handoff-b0
handoff-a0: $(foreach l,$(HANDOFF_LEVELS_a0),handoff-a0-$(l))
handoff-b0: $(foreach l,$(HANDOFF_LEVELS_b0),handoff-b0-$(l))

# Each level's views are gathered from its routed database, its views and its
# sign-off run's parasitics, which no rule here rebuilds: a file that is
# missing or older than the level's database stops the hand-off instead.
$(HANDOFF_TARGETS): revision = $(word 2,$(subst -, ,$@))
$(HANDOFF_TARGETS): level = $(word 3,$(subst -, ,$@))
$(HANDOFF_TARGETS): cell = $(call handoff_cell,$(level))
$(HANDOFF_TARGETS): out = $(HANDOFF)/$(revision)/$(level)
$(HANDOFF_TARGETS): out_log = $(HANDOFF_LOGS)/$(revision)/$(level)
$(HANDOFF_TARGETS):
	@echo "hand-off $(revision) $(level)"
	@$(call handoff_require,$(call handoff_layout,$(level)),$(HANDOFF_MAKER_$(level)))
	@$(call handoff_require,$(call handoff_views,$(level)),$(HANDOFF_MAKER_$(level)))
	@$(foreach p,$(HANDOFF_PARTITIONS_$(level)),$(call handoff_require,$(call handoff_views,$(p)) $(HANDOFF_LAYOUT_$(p))/6_final.gds,$(HANDOFF_MAKER_$(p))) &&) true
	@$(call handoff_require,$(foreach c,SS TT FF,$(call handoff_spef,$(level),$(c))),its sign-off run (signoff run signoff/$(level).toml --out build/signoff/$(level)))
	@$(call handoff_fresh,$(call handoff_layout,$(level)) $(call handoff_views,$(level)) $(foreach c,SS TT FF,$(call handoff_spef,$(level),$(c))))
	@if [ -z "$(HANDOFF_RUN_$(level))" ]; then \
	  echo "hand-off $(revision) $(level): RUN is empty; name the sign-off run of these views (RUN=rNN)"; exit 1; \
	fi

	@rm -rf $(out) $(out_log)
	@mkdir -p $(out) $(out_log)
	@cp $(HANDOFF_LAYOUT_$(level))/6_final.v $(out)/$(cell).v
	@cp $(HANDOFF_LAYOUT_$(level))/6_final.def $(out)/$(cell).def
	@for corner in SS TT FF; do \
	  cp $(BUILD)/signoff/$(level)/parasitics/$$corner.spef $(out)/$(cell)_$$corner.spef; \
	done
	@$(if $(HANDOFF_ABSTRACT_$(level)),cp $(call handoff_lef,$(level)) $(out)/ && \
	  $(foreach pair,slow:SS typical:TT fast:FF,cp $(call handoff_lib,$(level),$(word 1,$(subst :, ,$(pair)))) $(out)/$(cell)_$(word 2,$(subst :, ,$(pair))).lib &&)) true
	@$(if $(filter $(level),$(HANDOFF_STREAMED)),$(handoff_stream),cp $(HANDOFF_LAYOUT_$(level))/6_final.gds $(out)/$(cell).gds)

	@for mode in func shift; do \
	  (cd $(WQU_ROOT) && LEVEL=$(HANDOFF_CONSTRAINTS_$(level)) MODE=$$mode REVISION=$(revision) RUN=$(HANDOFF_RUN_$(level)) \
	    ODB=$(HANDOFF_LAYOUT_$(level))/6_final.odb SPEF=$(call handoff_spef,$(level),SS) \
	    PARTITION_LIBS="$(call handoff_partition_libs,$(level))" \
	    SDC_OUT=$(out)/$(cell)_$$mode.sdc FIGURES_OUT=$(out_log)/$$mode.figures \
	    openroad -exit -no_init -threads $(HANDOFF_THREADS) $(FLOW_DIR)/handoff_sdc.tcl) \
	    > $(out_log)/$${mode}_sdc.log 2>&1 || { tail -20 $(out_log)/$${mode}_sdc.log; exit 1; }; \
	  $(call handoff_check,$(level),$(out)/$(cell)_$$mode.sdc,$(out_log)/$$mode.figures,,$(out_log)/$${mode}_check.log) \
	    || { echo "hand-off $(revision) $(level): the $$mode SDC failed its read-back"; tail -12 $(out_log)/$${mode}_check.log; exit 1; }; \
	  grep -E "^(setup|hold|input|output)" $(out_log)/$${mode}_check.log | sed "s/^/  $$mode /"; \
	done

	@cd $(out) && sha256sum * > SHA256SUMS
	@echo "hand-off $(revision) $(level): $(out)"

# The read-back must reject the refill's hand-off SDC with a damage case read
# after it, by the finding that the case names.
handoff-check-bad:
	@sdc=$(HANDOFF)/a0/wqu_refill/wqu_refill_func.sdc; \
	if [ ! -f $$sdc ]; then echo "no hand-off SDC of the refill: make handoff-a0-wqu_refill first"; exit 1; fi; \
	for case in $(WQU_ROOT)/tests/cases/handoff_sdc_*.sdc; do \
	  log=$(HANDOFF_LOGS)/a0/wqu_refill/check_$$(basename $$case .sdc).log; \
	  expected=$$(sed -n 's/^# Expected: //p' $$case); \
	  if $(call handoff_check,wqu_refill,$$sdc,$(HANDOFF_LOGS)/a0/wqu_refill/func.figures,$$case,$$log); then \
	    echo "$$case: passed the read-back"; exit 1; \
	  elif grep -q "$$expected" $$log; then \
	    echo "$$case: rejected as expected ($$expected)"; grep "^FAIL" $$log; \
	  else \
	    echo "$$case: rejected for another reason"; tail -5 $$log; exit 1; \
	  fi; \
	done
