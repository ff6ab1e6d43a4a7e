# Work queue unit, top level. The partitions are hardened macros: synthesis
# takes them as black boxes from the early views of their placed layouts.
WQU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = wqu
export DESIGN_NICKNAME = wqu
export PLATFORM = asap7

PARTITIONS = wqu_bank wqu_refill
export VERILOG_FILES = $(wildcard $(WQU_ROOT)/rtl/top/*.sv $(WQU_ROOT)/rtl/common/*.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(WQU_ROOT)/constraints/wqu/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

export ADDITIONAL_LEFS = $(foreach p,$(PARTITIONS),$(WQU_ROOT)/build/$(p)/early/$(p).lef)
export ADDITIONAL_LIBS = $(foreach p,$(PARTITIONS),$(WQU_ROOT)/build/$(p)/early/$(p)_slow.lib)

include $(WQU_ROOT)/flow/synth.mk
