# Static IR drop over the top's own cells, from the top's sign-off run
# (checks/ir/top_cells.py). signoff's ir check draws each partition's current
# at the centres of its supply pin shapes; this check leaves the partitions'
# terminals out and judges the top's cells against the top's 2% share.
#   make check-ir-top        after `signoff run signoff/wqu.toml`
#   make check-ir-top-bad    the same check on a hot cell: it must fail

IR_ROOT := $(patsubst %/checks/ir/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
IR_DIR ?= $(IR_ROOT)/build/signoff/wqu/ir
IR_CHECK := python3 $(IR_ROOT)/checks/ir/top_cells.py --supply 0.7 --limit-pct 2.0

.PHONY: check-ir-top check-ir-top-bad
check-ir-top:
	@$(IR_CHECK) $(foreach b,u_bank0 u_bank1 u_bank2 u_bank3 u_refill,--block $(b)) \
	  VDD=$(IR_DIR)/VDD.voltage.csv VSS=$(IR_DIR)/VSS.voltage.csv

# One cell 20 mV below the supply (2.9%) must fail the check.
check-ir-top-bad:
	@out=$$($(IR_CHECK) --block u_refill VDD=$(IR_ROOT)/tests/cases/ir_top_cells_hot_cell.csv); rc=$$?; \
	echo "$$out"; \
	if [ $$rc -ne 0 ] && echo "$$out" | grep -q "at hot_cell .*: over"; \
	then echo "check-ir-top-bad: PASS"; else echo "check-ir-top-bad: FAIL (the hot cell was not found over the limit)"; exit 1; fi
