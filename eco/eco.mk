# Revision b0 sources: rtl/ and tb/ copied to build/b0/ with the ECO's patches
# applied, made again when the content of the sources or of the patches changes:
#   make b0-sources

ECO_ROOT := $(patsubst %/eco/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
B0_DIR := $(ECO_ROOT)/build/b0
B0_PATCHES = $(ECO_ROOT)/eco/b0/rtl.patch $(wildcard $(ECO_ROOT)/eco/b0/tb.patch)
B0_COPIED = $(shell find $(ECO_ROOT)/rtl $(ECO_ROOT)/tb -type f | LC_ALL=C sort)

.PHONY: b0-sources
b0-sources: $(B0_DIR)/.sources

# A copy removed by hand is made again.
$(B0_DIR)/.sources.inputs: FORCE
	@mkdir -p $(B0_DIR)
	@[ -d $(B0_DIR)/rtl ] && [ -d $(B0_DIR)/tb ] || rm -f $@
	@$(ECO_ROOT)/flow/stamp.sh $@ $(B0_COPIED) $(B0_PATCHES) $(ECO_ROOT)/eco/eco.mk

# Every hunk must apply exactly, without fuzz, or no copy is left.
$(B0_DIR)/.sources: $(B0_DIR)/.sources.inputs
	@echo "b0: sources"
	@rm -rf $@ $(B0_DIR)/rtl $(B0_DIR)/tb
	@cp -R $(ECO_ROOT)/rtl $(ECO_ROOT)/tb $(B0_DIR)/
	@cd $(B0_DIR) && for patch in $(B0_PATCHES); do \
	  patch -p1 -s -N --fuzz=0 --no-backup-if-mismatch < $$patch \
	    || { rm -rf $(B0_DIR)/rtl $(B0_DIR)/tb; exit 1; }; \
	done
	@touch $@

FORCE:
