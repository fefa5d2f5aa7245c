# Flat timing of the routed hierarchy

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

# Levels as module=folder, top first. Each folder holds 6_final.v and 6_final_<corner>.spef.
# For one level alone, give only that level (FLAT_LEVELS=dar_desc=<folder>).
# The top and the descriptor partition have one database, which the final revision shares, and only the lane
# follows the revision. The SDC sees the revision as REV.
FLAT_REV ?= $(or $(REV),base)
FLAT_RESULTS ?= $(FLAT_ROOT)/build/flow/results/asap7
FLAT_TOP_DIR ?= $(FLAT_RESULTS)/dar_top/base
FLAT_LANE_DIR ?= $(FLAT_RESULTS)/dar_lane/$(FLAT_REV)
FLAT_DESC_DIR ?= $(FLAT_RESULTS)/dar_desc/base
FLAT_LEVELS ?= dar_top=$(FLAT_TOP_DIR) dar_lane=$(FLAT_LANE_DIR) dar_desc=$(FLAT_DESC_DIR)
FLAT_DESIGN = $(firstword $(subst =, ,$(firstword $(FLAT_LEVELS))))
FLAT_OUT ?= $(FLAT_ROOT)/build/flat/$(FLAT_DESIGN)-$(FLAT_REV)
FLAT_JOBS ?= 2

# Libraries: the platform's cell lists for the flow's Vt flavours, and the typical SRAM views
FLAT_SRAMS = fakeram7_64x256 fakeram7_64x21 fakeram_256x128
FLAT_SRAM_LIBS ?= $(foreach name,$(FLAT_SRAMS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(name).lib)
flat_platform = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLAT_ROOT)/flow/dar_desc/config.mk WORK_HOME=$(FLAT_ROOT)/build/flow print-$(1) \
	| sed -n 's/^$(1): //p')
FLAT_SLOW_LIBS ?= $(call flat_platform,WC_NLDM_LIB_FILES) $(FLAT_SRAM_LIBS)
FLAT_FAST_LIBS ?= $(call flat_platform,BC_NLDM_LIB_FILES) $(FLAT_SRAM_LIBS)

flat_run = REV=$(FLAT_REV) FLAT_JOBS=$(FLAT_JOBS) FLAT_SLOW_LIBS='$(FLAT_SLOW_LIBS)' \
	FLAT_FAST_LIBS='$(FLAT_FAST_LIBS)' $(FLAT_ROOT)/scripts/flat_timing.sh

# Both modes at both corners
.PHONY: flat-timing
flat-timing:
	@FLAT_LEVELS='$(FLAT_LEVELS)' FLAT_OUT=$(FLAT_OUT) $(flat_run)

# The same check with the last level's parasitics missing, then cut short, at one mode and corner.
# Each must fail, and on the parasitics, since the design may fail on slack as well.
# Then the top's first clock gate has its clock input cut, in the shift mode, where the held gates are released.
# That run must fail on the registers behind the gate.
# Last, the top's first design scan flop has its clock moved onto a spare cluster's tie net, where the spare flops'
# clocks are. That run must fail on the one register, because only a flop named as a spare is counted apart.
FLAT_BAD_LEVEL = $(lastword $(FLAT_LEVELS))
FLAT_BAD_MODULE = $(firstword $(subst =, ,$(FLAT_BAD_LEVEL)))
FLAT_BAD_FOLDER = $(lastword $(subst =, ,$(FLAT_BAD_LEVEL)))
FLAT_BAD ?= $(FLAT_ROOT)/build/flat/negative
FLAT_CUT_LEVEL = $(firstword $(FLAT_LEVELS))
FLAT_CUT_MODULE = $(firstword $(subst =, ,$(FLAT_CUT_LEVEL)))
FLAT_CUT_FOLDER = $(lastword $(subst =, ,$(FLAT_CUT_LEVEL)))
FLAT_CUT = $(FLAT_BAD)/ungated
FLAT_TIED = $(FLAT_BAD)/tied

.PHONY: flat-timing-negative
flat-timing-negative:
	@rm -rf $(FLAT_BAD) && mkdir -p $(FLAT_BAD)/missing $(FLAT_BAD)/truncated
	@ln -s $(FLAT_BAD_FOLDER)/6_final.v $(FLAT_BAD)/missing/6_final.v
	@ln -s $(FLAT_BAD_FOLDER)/6_final.v $(FLAT_BAD)/truncated/6_final.v
	@size=$$(stat -c %s $(FLAT_BAD_FOLDER)/6_final_slow.spef) && \
		head -c $$((size / 2)) $(FLAT_BAD_FOLDER)/6_final_slow.spef > $(FLAT_BAD)/truncated/6_final_slow.spef
	@for case in missing truncated; do \
		echo "flat-timing-negative: $(FLAT_BAD_MODULE) parasitics $$case"; \
		reason='FAIL parasitics: (spef_.*/truncated/6_final_slow.spef|[1-9][0-9]* unannotated)'; \
		if [ $$case = missing ]; then reason='FAIL input: missing .*/6_final_slow.spef'; fi; \
		levels='$(filter-out $(FLAT_BAD_LEVEL),$(FLAT_LEVELS)) $(FLAT_BAD_MODULE)='$(FLAT_BAD)/$$case; \
		if FLAT_LEVELS="$$levels" FLAT_OUT=$(FLAT_BAD)/$$case/run FLAT_MODES=func FLAT_CORNERS=slow \
			$(flat_run); then \
			echo "flat-timing-negative: the check passed with $$case parasitics"; exit 1; \
		fi; \
		if ! grep -Eq "$$reason" $(FLAT_BAD)/$$case/run/func_slow/flat_timing.log; then \
			echo "flat-timing-negative: the check failed, but not on the $$case parasitics"; exit 1; \
		fi; \
		echo "flat-timing-negative: the check failed on the $$case parasitics, as it must"; \
	done

# Cut the clock input of the top's first clock gate, then time the shift mode
	@mkdir -p $(FLAT_CUT) && ln -s $(FLAT_CUT_FOLDER)/6_final_slow.spef $(FLAT_CUT)/6_final_slow.spef
	@awk '/ ICGx/ && !done { gate = $$2 } \
		gate != "" && sub(/\.CLK\([^)]*\)/, ".CLK()") { print "flat-timing-negative: cut the clock of " gate; \
		gate = ""; done = 1 } { print > "$(FLAT_CUT)/6_final.v" }' $(FLAT_CUT_FOLDER)/6_final.v
	@if cmp -s $(FLAT_CUT_FOLDER)/6_final.v $(FLAT_CUT)/6_final.v; then \
		echo "flat-timing-negative: no clock gate to cut in $(FLAT_CUT_MODULE)"; exit 1; \
	fi
	@levels='$(FLAT_CUT_MODULE)=$(FLAT_CUT) $(filter-out $(FLAT_CUT_LEVEL),$(FLAT_LEVELS))'; \
	if FLAT_LEVELS="$$levels" FLAT_OUT=$(FLAT_CUT)/run FLAT_MODES=shift FLAT_CORNERS=slow $(flat_run); then \
		echo "flat-timing-negative: the check passed with a clock gate cut"; exit 1; \
	fi; \
	if ! grep -Eq 'FAIL clocks: [1-9][0-9]* of [0-9]+ registers' $(FLAT_CUT)/run/shift_slow/flat_timing.log; then \
		echo "flat-timing-negative: the check failed, but not on the unclocked registers"; exit 1; \
	fi; \
	echo "flat-timing-negative: the check failed on the registers behind the cut gate, as it must"

# Tie the clock of the top's first design scan flop low, then time the function mode
	@mkdir -p $(FLAT_TIED) && ln -s $(FLAT_CUT_FOLDER)/6_final_slow.spef $(FLAT_TIED)/6_final_slow.spef
	@tie=$$(grep -m 1 -o -E 'spare_[0-9]+_tie\b' $(FLAT_CUT_FOLDER)/6_final.v); \
	if [ -z "$$tie" ]; then echo "flat-timing-negative: no spare tie net in $(FLAT_CUT_MODULE)"; exit 1; fi; \
	awk -v tie=$$tie '/ SDFH/ && $$2 !~ /^spare_/ && !done { flop = $$2 } \
		flop != "" && sub(/\.CLK\([^)]*\)/, ".CLK(" tie ")") { print "flat-timing-negative: moved the clock of " \
		flop " onto " tie; flop = ""; done = 1 } { print > "$(FLAT_TIED)/6_final.v" }' $(FLAT_CUT_FOLDER)/6_final.v
	@if cmp -s $(FLAT_CUT_FOLDER)/6_final.v $(FLAT_TIED)/6_final.v; then \
		echo "flat-timing-negative: no design scan flop to tie in $(FLAT_CUT_MODULE)"; exit 1; \
	fi
	@levels='$(FLAT_CUT_MODULE)=$(FLAT_TIED) $(filter-out $(FLAT_CUT_LEVEL),$(FLAT_LEVELS))'; \
	if FLAT_LEVELS="$$levels" FLAT_OUT=$(FLAT_TIED)/run FLAT_MODES=func FLAT_CORNERS=slow $(flat_run); then \
		echo "flat-timing-negative: the check passed with a design flop's clock tied low"; exit 1; \
	fi; \
	if ! grep -Eq 'FAIL clocks: 1 of [0-9]+ registers' $(FLAT_TIED)/run/func_slow/flat_timing.log; then \
		echo "flat-timing-negative: the check failed, but not on the register with its clock tied low"; exit 1; \
	fi; \
	echo "flat-timing-negative: the check failed on the design register with its clock tied low, as it must"
