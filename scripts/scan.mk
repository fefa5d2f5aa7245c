# Scan shift flush on the final netlists

PYTHON ?= python3
SCAN_FLUSH = $(PYTHON) scripts/scan_flush.py
SCAN_REV ?= base
SCAN_NETLIST_dar_lane ?= build/flow/results/asap7/dar_lane/$(SCAN_REV)/6_final.v
SCAN_NETLIST_dar_desc ?= build/flow/results/asap7/dar_desc/base/6_final.v
SCAN_NETLIST_dar_top ?= build/flow/results/asap7/dar_top/base/6_final.v
SCAN_OUT ?= build/scan/$(SCAN_REV)

# The final revision changes only the lane
.PHONY: scan-flush-final
scan-flush-final:
	$(MAKE) --no-print-directory SCAN_REV=final scan-flush-dar_lane scan-flush-dar_top

# The checked top has a netlist of its own, with the final lane and dar_desc unchanged
SCAN_CHECKED_NETLIST ?= build/flow/results/asap7/dar_top/checked/6_final.v
SCAN_CHECKED_OUT ?= build/scan/checked

.PHONY: scan-flush-checked
scan-flush-checked:
	$(MAKE) --no-print-directory SCAN_REV=final SCAN_NETLIST_dar_top=$(SCAN_CHECKED_NETLIST) \
		SCAN_OUT=$(SCAN_CHECKED_OUT) scan-flush-dar_top

# The top's netlist instantiates both partitions, so their netlists follow it
SCAN_NETLISTS_dar_lane = $(SCAN_NETLIST_dar_lane)
SCAN_NETLISTS_dar_desc = $(SCAN_NETLIST_dar_desc)
SCAN_NETLISTS_dar_top = $(SCAN_NETLIST_dar_top) $(SCAN_NETLIST_dar_lane) $(SCAN_NETLIST_dar_desc)

.PHONY: scan-flush scan-flush-dar_lane scan-flush-dar_desc scan-flush-dar_top scan-flush-negative
scan-flush: scan-flush-dar_desc scan-flush-dar_lane scan-flush-dar_top

scan-flush-dar_lane scan-flush-dar_desc scan-flush-dar_top: scan-flush-%:
	$(SCAN_FLUSH) flush --top $* $(addprefix --netlist ,$(SCAN_NETLISTS_$*)) --out $(SCAN_OUT)/$*

# Break one SI pin and one SE pin in copies of the descriptor partition, and rename a chained flop in a third into
# the spare pattern. Pass only if all three flushes miss, the third on the flop named as a spare.
scan-flush-negative:
	$(SCAN_FLUSH) negative --top dar_desc --netlist $(SCAN_NETLIST_dar_desc) --out build/scan/negative

# The lowpower state has a netlist of its own at every level
SCAN_LOWPOWER_OUT ?= build/scan/lowpower
SCAN_LOWPOWER_NETLISTS = SCAN_NETLIST_dar_lane=build/flow/results/asap7/dar_lane/lowpower/6_final.v \
	SCAN_NETLIST_dar_desc=build/flow/results/asap7/dar_desc/lowpower/6_final.v \
	SCAN_NETLIST_dar_top=build/flow/results/asap7/dar_top/lowpower/6_final.v

.PHONY: scan-flush-lowpower
scan-flush-lowpower:
	$(MAKE) --no-print-directory $(SCAN_LOWPOWER_NETLISTS) SCAN_OUT=$(SCAN_LOWPOWER_OUT) scan-flush
