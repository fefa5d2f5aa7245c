# Block targets outside sign-off

TARGETS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TARGETS_FLOW ?= $(TARGETS_ROOT)/build/flow
TARGETS_OUT ?= $(TARGETS_ROOT)/build/targets
TARGETS_FILE ?= $(TARGETS_ROOT)/scripts/targets.toml

# Revision of the top. Its lane, counted four times in the block's figures, is the final lane in the checked top
# and the lowpower lane in the lowpower top.
TARGETS_REVISION ?= base

# Routed databases and final summaries
TARGETS_LANE_BASE_ODB ?= $(TARGETS_FLOW)/results/asap7/dar_lane/base/6_final.odb
TARGETS_LANE_FINAL_ODB ?= $(TARGETS_FLOW)/results/asap7/dar_lane/final/6_final.odb
TARGETS_DESC_ODB ?= $(TARGETS_FLOW)/results/asap7/dar_desc/base/6_final.odb
TARGETS_TOP_ODB ?= $(TARGETS_FLOW)/results/asap7/dar_top/$(TARGETS_REVISION)/6_final.odb
TARGETS_LANE_BASE_SUMMARY ?= $(TARGETS_FLOW)/reports/asap7/dar_lane/base/final_summary.txt
TARGETS_LANE_FINAL_SUMMARY ?= $(TARGETS_FLOW)/reports/asap7/dar_lane/final/final_summary.txt
TARGETS_DESC_SUMMARY ?= $(TARGETS_FLOW)/reports/asap7/dar_desc/base/final_summary.txt

# Lowpower state: its own lane and dar_desc, the top's summary for the block clock latency, and each level's
# sign-off run for its power
TARGETS_LANE_LOWPOWER_ODB ?= $(TARGETS_FLOW)/results/asap7/dar_lane/lowpower/6_final.odb
TARGETS_DESC_LOWPOWER_ODB ?= $(TARGETS_FLOW)/results/asap7/dar_desc/lowpower/6_final.odb
TARGETS_LANE_LOWPOWER_SUMMARY ?= $(TARGETS_FLOW)/reports/asap7/dar_lane/lowpower/final_summary.txt
TARGETS_DESC_LOWPOWER_SUMMARY ?= $(TARGETS_FLOW)/reports/asap7/dar_desc/lowpower/final_summary.txt
TARGETS_TOP_SUMMARY ?= $(TARGETS_FLOW)/reports/asap7/dar_top/$(TARGETS_REVISION)/final_summary.txt
TARGETS_SIGNOFF ?= $(TARGETS_ROOT)/build/signoff
TARGETS_LANE_LOWPOWER_SIGNOFF ?= $(TARGETS_SIGNOFF)/dar_lane-lowpower/report.json
TARGETS_DESC_LOWPOWER_SIGNOFF ?= $(TARGETS_SIGNOFF)/dar_desc-lowpower/report.json
TARGETS_TOP_LOWPOWER_SIGNOFF ?= $(TARGETS_SIGNOFF)/dar_top-lowpower/report.json

# Spares that a metal-only change in the top used, which count as design cells. None unless named.
TARGETS_SPARES_USED ?=
TARGETS_CHECKED_SPARES_USED ?= $(TARGETS_FLOW)/objects/asap7/dar_top/checked/eco/spares_used.txt

# Levels of the revision
targets_release_levels = --lane-base $(TARGETS_LANE_BASE_ODB) --lane-final $(TARGETS_LANE_FINAL_ODB) \
	--desc $(TARGETS_DESC_ODB) --top $(TARGETS_TOP_ODB) --lane-base-summary $(TARGETS_LANE_BASE_SUMMARY) \
	--lane-final-summary $(TARGETS_LANE_FINAL_SUMMARY) --desc-summary $(TARGETS_DESC_SUMMARY)
targets_lowpower_levels = --lane-lowpower $(TARGETS_LANE_LOWPOWER_ODB) --desc-lowpower $(TARGETS_DESC_LOWPOWER_ODB) \
	--top $(TARGETS_TOP_ODB) --lane-lowpower-summary $(TARGETS_LANE_LOWPOWER_SUMMARY) \
	--desc-lowpower-summary $(TARGETS_DESC_LOWPOWER_SUMMARY) --top-summary $(TARGETS_TOP_SUMMARY) \
	--lane-signoff $(TARGETS_LANE_LOWPOWER_SIGNOFF) --desc-signoff $(TARGETS_DESC_LOWPOWER_SIGNOFF) \
	--top-signoff $(TARGETS_TOP_LOWPOWER_SIGNOFF)

# Check against a targets file: $(1) targets, $(2) report
check_targets = openroad -python -exit $(TARGETS_ROOT)/scripts/check_targets.py --targets $(1) --report $(2) \
	--revision $(TARGETS_REVISION) \
	$(if $(filter lowpower,$(TARGETS_REVISION)),$(targets_lowpower_levels),$(targets_release_levels)) \
	$(if $(TARGETS_SPARES_USED),--spares-used $(TARGETS_SPARES_USED))

.PHONY: check-targets
check-targets:
	@mkdir -p $(TARGETS_OUT)
	$(call check_targets,$(TARGETS_FILE),$(TARGETS_OUT)/report.txt)

# The same databases against targets that no design meets, so that every check must fail on a measured figure
TARGETS_NEGATIVE := $(TARGETS_OUT)/negative
TARGETS_IMPOSSIBLE := \
	-e '/^\[utilization.dar_desc\]/,/^$$/ s/^window = .*/window = [0.10, 0.20]/' \
	-e 's/^max_um = .*/max_um = 5.0/' \
	-e 's/^max_share = .*/max_share = 0.05/' \
	-e '/^\[aspect\]/,/^$$/ s/^window = .*/window = [2.5, 3.0]/' \
	-e 's/^side = "west"/side = "east"/' \
	-e 's/^ratio_window = .*/ratio_window = [1.5, 2.0]/' \
	-e 's/^total = .*/total = 13/' \
	-e 's/^lane_insertion_ps = .*/lane_insertion_ps = { slow = 100.0, fast = 50.0 }/' \
	-e 's/^desc_insertion_ps = .*/desc_insertion_ps = { slow = 100.0, fast = 50.0 }/'

# Expect a failure on a measured figure: $(1) check, $(2) report line
targets_expect = @if grep -qE '$(2)' $(TARGETS_NEGATIVE)/report.txt; then \
		echo "$@: $(1) failed, as it must"; \
	else echo "$@: $(1) did not fail on a measured figure"; exit 1; fi

.PHONY: check-targets-negative
check-targets-negative:
	@mkdir -p $(TARGETS_NEGATIVE)
	sed $(TARGETS_IMPOSSIBLE) $(TARGETS_FILE) > $(TARGETS_NEGATIVE)/targets.toml
	@if $(call check_targets,$(TARGETS_NEGATIVE)/targets.toml,$(TARGETS_NEGATIVE)/report.txt) \
		> $(TARGETS_NEGATIVE)/check.log 2>&1; then \
		echo "check-targets-negative: the check passed targets that no design meets"; exit 1; fi
	$(call targets_expect,utilization,^  FAIL dar_desc: free-core [0-9.]+% .*core-less-SRAM [0-9.]+%)
	$(call targets_expect,channels,^  FAIL u_[a-z0-9]+ to u_[a-z0-9]+: [0-9.]+ um)
	$(call targets_expect,slvt,^  FAIL block: [0-9.]+%)
	$(call targets_expect,aspect,^  FAIL die aspect: [0-9.]+ .[0-9.]+ x [0-9.]+ um)
	$(call targets_expect,pins,^  FAIL pin sides: [0-9]+ pins by rule)
	$(call targets_expect,cells,^  FAIL placed cells: [0-9])
	$(call targets_expect,srams,^  FAIL block: [0-9]+ SRAMs)
	$(call targets_expect,insertion,^  FAIL dar_lane-base slow: mean)
	$(call targets_expect,desc insertion,^  FAIL dar_desc slow: mean)

# The checked top with a used list that also names a spare the top lacks, then with a named list that is not there.
# Each must fail on the placed cells and name its fault.
TARGETS_CHECKED_NEGATIVE ?= $(TARGETS_ROOT)/build/targets/checked/negative
TARGETS_ABSENT_SPARE := spare_99_nand20
TARGETS_ABSENT_REASON := ^  FAIL placed cells: not measured, used spares: .*$(TARGETS_ABSENT_SPARE) is not in dar_top
TARGETS_MISSING_REASON := ^  FAIL placed cells: not measured, used spares: .*no list of used spares at .*/missing.txt

.PHONY: check-targets-checked-negative
check-targets-checked-negative:
	@mkdir -p $(TARGETS_CHECKED_NEGATIVE)
	@{ grep -v '^#' $(TARGETS_CHECKED_SPARES_USED) 2>/dev/null; \
		echo "$(TARGETS_ABSENT_SPARE) NAND2x1_ASAP7_75t_L 1.000 1.000 absent_gate descriptor_check_absent_gate"; \
	} > $(TARGETS_CHECKED_NEGATIVE)/absent.txt
	@rm -f $(TARGETS_CHECKED_NEGATIVE)/missing.txt
	@for case in absent missing; do \
		reason='$(TARGETS_ABSENT_REASON)'; \
		if [ $$case = missing ]; then reason='$(TARGETS_MISSING_REASON)'; fi; \
		echo "check-targets-checked-negative: used list $$case.txt"; \
		if $(MAKE) --no-print-directory TARGETS_REVISION=checked TARGETS_OUT=$(TARGETS_CHECKED_NEGATIVE)/$$case \
			TARGETS_SPARES_USED=$(TARGETS_CHECKED_NEGATIVE)/$$case.txt check-targets \
			> $(TARGETS_CHECKED_NEGATIVE)/$$case.log 2>&1; then \
			echo "check-targets-checked-negative: the check passed with $$case.txt"; exit 1; \
		fi; \
		if ! grep -qE "$$reason" $(TARGETS_CHECKED_NEGATIVE)/$$case/report.txt; then \
			echo "check-targets-checked-negative: the check failed, but not on $$case.txt"; exit 1; \
		fi; \
		echo "check-targets-checked-negative: the check failed on $$case.txt, as it must"; \
	done

# Lowpower state: four lowpower lanes, the lowpower dar_desc and the lowpower top, with the block clock latency and
# the standard-cell power beside the other targets
TARGETS_LOWPOWER_OUT ?= $(TARGETS_ROOT)/build/targets/lowpower

.PHONY: check-targets-lowpower
check-targets-lowpower:
	$(MAKE) --no-print-directory TARGETS_REVISION=lowpower TARGETS_OUT=$(TARGETS_LOWPOWER_OUT) check-targets

# The lowpower state against targets that no design meets, the block clock latency and power among them. Its
# report has a folder of its own, which targets_expect reads as TARGETS_NEGATIVE.
TARGETS_LOWPOWER_IMPOSSIBLE := $(TARGETS_IMPOSSIBLE) \
	-e '/^\[utilization.dar_desc-lowpower\]/,/^$$/ s/^window = .*/window = [0.10, 0.20]/' \
	-e 's/^block_latency_ps = .*/block_latency_ps = { slow = 100.0, fast = 50.0 }/' \
	-e 's/^max_ratio = .*/max_ratio = 0.10/'

.PHONY: check-targets-lowpower-negative
check-targets-lowpower-negative: TARGETS_NEGATIVE := $(TARGETS_LOWPOWER_OUT)/negative
check-targets-lowpower-negative:
	@mkdir -p $(TARGETS_NEGATIVE)
	sed $(TARGETS_LOWPOWER_IMPOSSIBLE) $(TARGETS_FILE) > $(TARGETS_NEGATIVE)/targets.toml
	@if $(MAKE) --no-print-directory TARGETS_REVISION=lowpower TARGETS_FILE=$(TARGETS_NEGATIVE)/targets.toml \
		TARGETS_OUT=$(TARGETS_NEGATIVE) check-targets > $(TARGETS_NEGATIVE)/check.log 2>&1; then \
		echo "$@: the check passed targets that no design meets"; exit 1; fi
	$(call targets_expect,utilization,^  FAIL dar_desc-lowpower: free-core [0-9.]+% .*core-less-SRAM [0-9.]+%)
	$(call targets_expect,channels,^  FAIL u_[a-z0-9]+ to u_[a-z0-9]+: [0-9.]+ um)
	$(call targets_expect,slvt,^  FAIL block: [0-9.]+%)
	$(call targets_expect,aspect,^  FAIL die aspect: [0-9.]+ .[0-9.]+ x [0-9.]+ um)
	$(call targets_expect,pins,^  FAIL pin sides: [0-9]+ pins by rule)
	$(call targets_expect,cells,^  FAIL placed cells: [0-9])
	$(call targets_expect,srams,^  FAIL block: [0-9]+ SRAMs)
	$(call targets_expect,insertion,^  FAIL dar_lane-lowpower slow: mean)
	$(call targets_expect,desc insertion,^  FAIL dar_desc-lowpower slow: mean)
	$(call targets_expect,latency,^  FAIL dar_top-lowpower slow: mean)
	$(call targets_expect,power,^  FAIL block: standard cells [0-9.]+ mW)
