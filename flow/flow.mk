# Implementation flow through placement

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
BUILD_DIR := $(PROJECT_ROOT)/build
FLOW_WORK := $(BUILD_DIR)/flow
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
REV ?= base

# The platform overwrites DONT_USE_CELLS from a design's configuration, so the flow passes it on the command line.
# DFFHQx4 has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS for one level: $(1) design, $(2) revision
# ORFS's do- steps of one call must run in order, so its make never takes jobs from a parallel make above it.
orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk WORK_HOME=$(FLOW_WORK) REV=$(2) FLOW_VARIANT=$(2) \
	DONT_USE_CELLS='$(DONT_USE)'

# Rewrite a stamp only when its content changes, so that make sees content, not dates
define update_stamp
	@mkdir -p $(dir $(1))
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "flow: $(notdir $(1)) changed"; fi
endef

.PHONY: FORCE
FORCE:

# Settings of the stages after placement, given on the command line so that the placed stages keep their
# fingerprints. Slack margins are in ps.
# Slew is repaired 20% and capacitance 10% inside the limits. At a 10% slew margin, two routed pins came out 2 and
# 3% over the limit, 13 to 15% above the global route's estimate.
REPAIR_SETTINGS = SETUP_SLACK_MARGIN=5 HOLD_SLACK_MARGIN=15 SLEW_MARGIN=20 CAP_MARGIN=10
CTS_TCL = $(addprefix $(FLOW_DIR)/tcl/,cts_prepare.tcl cts_repair.tcl cts_leaves.tcl clock_tools.tcl \
	cts_root_delay.tcl cts_trunk.tcl port_scan.tcl report_stage.tcl)
CTS_SETTINGS = $(REPAIR_SETTINGS) SKIP_CTS_REPAIR_TIMING=1 CTS_BUF_LIST=BUFx12_ASAP7_75t_L \
	CTS_DETACH='fakeram* clk' PRE_CTS_TCL=$(FLOW_DIR)/tcl/cts_prepare.tcl POST_CTS_TCL=$(FLOW_DIR)/tcl/cts_repair.tcl \
	CTS_LEAF_REACH=30 CTS_LEAF_SINKS=32 CTS_ROOT_PORT=clk CTS_DELAY_CELL=BUFx4_ASAP7_75t_L

# The cells' Liberty slew limit (ps), which the routed ECO keeps 5% inside
ECO_MAX_SLEW_PS = 320

# Insertion delay targets of the partitions, per corner (ps), from the targets file
insertion_target = $(shell $(PYTHON) -c "import tomllib; t = tomllib.load(open('$(PROJECT_ROOT)/scripts/targets.toml', 'rb'))['$(1)_insertion_ps']; print(t['slow'], t['fast'])")
LANE_INSERTION := $(call insertion_target,lane)
DESC_INSERTION := $(call insertion_target,desc)

# The slow targets, which the trees are built to, as a stamp that changes only with them, so that other edits of
# the targets file rerun no tree
INSERTION_STAMP := $(FLOW_WORK)/objects/insertion_targets
$(INSERTION_STAMP): FORCE
	@mkdir -p $(dir $@)
	@echo "lane $(firstword $(LANE_INSERTION)) desc $(firstword $(DESC_INSERTION))" > $@.new
	$(call update_stamp,$@)

# Each partition pads its tree to its slow target. The top drives each partition's clock pin by a trunk of its
# own and balances its registers against the partitions' targets.
CTS_LEVEL_dar_lane = CTS_INSERTION_TARGET=$(firstword $(LANE_INSERTION))
CTS_LEVEL_dar_desc = CTS_INSERTION_TARGET=$(firstword $(DESC_INSERTION)) CTS_INNER_SPAN=120 \
	CTS_PORT_BALANCE=$(FLOW_DIR)/tcl/cts_port_balance.tcl CTS_PORT_TOLERANCE=25
# Scripts that only one level's tree reads
CTS_EXTRA_dar_desc = $(FLOW_DIR)/tcl/cts_port_balance.tcl
# The final lane brings every register within CTS_LEAF_REACH of its leaf before the tree repair (cts_reach.tcl):
# its first routed run had 15 registers 32 to 54 um from one leaf buffer and 86.7 ps of clock slew at TT. The
# signed-off base levels had none past 41 um and keep their tree stage as it was.
CTS_LEVEL_dar_lane_final = POST_CTS_TCL=$(FLOW_DIR)/tcl/cts_reach.tcl
CTS_EXTRA_dar_lane_final = $(FLOW_DIR)/tcl/cts_reach.tcl
CTS_LEVEL_dar_top = CTS_TRUNK_PINS='dar_* clk' CTS_TRUNK_CELL=BUFx16f_ASAP7_75t_L CTS_TRUNK_SPACING=80 \
	CTS_PARTITION_INSERTION='dar_lane $(LANE_INSERTION) dar_desc $(DESC_INSERTION)'

# An SRAM farther than this (um) from an ungated register gets a clock buffer of its own. The descriptor
# partition's leaves are heavily loaded, so every SRAM there gets one, which clocks it about 30 ps earlier.
CTS_SRAM_REACH_dar_lane = 20
CTS_SRAM_REACH_dar_desc = 0
CTS_SRAM_REACH_dar_top = 0
GRT_TCL = $(FLOW_DIR)/tcl/grt_prepare.tcl $(FLOW_DIR)/tcl/grt_report.tcl $(FLOW_DIR)/tcl/report_stage.tcl
GRT_SETTINGS = $(REPAIR_SETTINGS) PRE_GLOBAL_ROUTE_TCL=$(FLOW_DIR)/tcl/grt_prepare.tcl \
	POST_GLOBAL_ROUTE_TCL=$(FLOW_DIR)/tcl/grt_report.tcl

# Delay cells at global route for one level only (grt_hold.tcl): the final lane, whose root clock wire came out
# slower on the global route than in the tree's estimate, so that the resizer's hold repair left scan inputs
# 33 ps under hold at the fast corner. The other levels met hold there and keep their stage as it was.
GRT_LEVEL_dar_lane_final = POST_GLOBAL_ROUTE_TCL=$(FLOW_DIR)/tcl/grt_hold.tcl GRT_HOLD_MARGIN_PS=15 GRT_HOLD_SETUP_PS=20
GRT_EXTRA_dar_lane_final = $(FLOW_DIR)/tcl/grt_hold.tcl

# Port skew trim on the routed database for one level only (eco_port_skew.tcl): in the final lane, one branch of
# eight leaves came 46.5 to 50.9 ps before the mean register arrival at SS, past sign-off's 46.85 ps on port
# registers. Leaves whose earliest register is more than the tolerance (ps) early get an RVT leaf buffer.
ECO_PORT_TOLERANCE_dar_lane_final = 40
# Insertion-delay trim by cuts of the routed tree for one level only (eco_cut_trim.tcl): the final lane's routed
# tree came out 375.0 ps slow and 234.8 ps fast with both root buffers SLVT already, past its fast target.
ECO_CUT_TARGETS_dar_lane_final = $(LANE_INSERTION)
ECO_EXTRA_dar_lane_final = $(addprefix $(FLOW_DIR)/tcl/,eco_session.tcl eco_cut_trim.tcl eco_port_skew.tcl)
# Setup margin (ps) of the paths from the top's data inputs on the routed database, for the top only
# (eco_input_setup.tcl): flat timing with the partitions counts port budgets from a register 28.6 ps later at SS
# than the top's own run, and the rebuilt base top's first routed run missed there by 14.3 ps on axi_rdata[85].
ECO_INPUT_MARGIN_dar_top_base = 40
ECO_EXTRA_dar_top_base = $(FLOW_DIR)/tcl/eco_input_setup.tcl

ROUTE_SETTINGS =

# Stages of one level: $(1) short name, $(2) design, $(3) revision, $(4) views of the hardened partitions
define level_rules
$(1)_RES := $(FLOW_WORK)/results/asap7/$(2)/$(3)
$(1)_OBJ := $(FLOW_WORK)/objects/asap7/$(2)/$(3)
$(1)_REP := $(FLOW_WORK)/reports/asap7/$(2)/$(3)
$(1)_LOG := $(FLOW_WORK)/logs/asap7/$(2)/$(3)
$(1)_ORFS = $(call orfs,$(2),$(3))
$(1)_STAMP := $(FLOW_WORK)/objects/asap7/$(2)/$(3)/stamps

$$($(1)_OBJ)/vars.sh: FORCE
	@$$($(1)_ORFS) vars >/dev/null

# Fingerprint each stage from its ORFS variables, the files they name and the stage before
# The clock period file that ORFS derives from the SDC is made first: a fingerprint taken before it existed
# differed from every later one, so a second make in a new build folder started again from synthesis.
$$($(1)_STAMP)/synth: $$($(1)_OBJ)/vars.sh FORCE
	@mkdir -p $$(dir $$@)
	@$$($(1)_ORFS) $$($(1)_RES)/clock_period.txt >/dev/null
	@$(PYTHON) $(FLOW_DIR)/stage_hash.py synth $$< --list $$@.inputs > $$@.new
	$$(call update_stamp,$$@)

# The floorplan is fingerprinted by the Tcl that floorplan.py writes for this level, so a change that moves
# nothing here reruns nothing here.
$$($(1)_STAMP)/floorplan: $$($(1)_STAMP)/synth $$($(1)_OBJ)/vars.sh $$($(1)_RES)/1_2_yosys.v $(4) FORCE
	@$(PYTHON) $(FLOW_DIR)/floorplan.py $(2) tcl --netlist $$($(1)_RES)/1_2_yosys.v --out $$($(1)_OBJ)/plan
	@if [ -f $(FLOW_DIR)/$(2)/pins.tcl ] && ! cmp -s $(FLOW_DIR)/$(2)/pins.tcl $$($(1)_OBJ)/plan/pins.tcl; then \
		echo "flow: $(2) pins differ from flow/$(2)/pins.tcl, which the final revision uses"; fi
	@$(PYTHON) $(FLOW_DIR)/stage_hash.py floorplan $$($(1)_OBJ)/vars.sh --list $$@.inputs \
		--with $$< $(FLOW_DIR)/tcl/place_macros.tcl > $$@.new
	$$(call update_stamp,$$@)

$$($(1)_STAMP)/place: $$($(1)_STAMP)/floorplan $$($(1)_OBJ)/vars.sh FORCE
	@$(PYTHON) $(FLOW_DIR)/stage_hash.py place $$($(1)_OBJ)/vars.sh --list $$@.inputs --with $$< > $$@.new
	$$(call update_stamp,$$@)

# Synthesis
$$($(1)_RES)/1_2_yosys.v: $$($(1)_STAMP)/synth
	rm -f $$($(1)_RES)/1_*
	$$($(1)_ORFS) $$($(1)_RES)/clock_period.txt
	$$($(1)_ORFS) do-yosys-canonicalize do-yosys
	@grep -E "Chip area|cells$$$$" $$($(1)_REP)/synth_stat.txt | tail -3

.PHONY: $(1)-synth
$(1)-synth: $$($(1)_RES)/1_2_yosys.v

# Floorplan, macros, taps and power grid
$$($(1)_RES)/2_floorplan.odb: $$($(1)_STAMP)/floorplan | $$($(1)_RES)/1_2_yosys.v
	rm -f $$($(1)_RES)/2_* $$($(1)_RES)/3_*
	$$($(1)_ORFS) do-1_synth do-floorplan

.PHONY: $(1)-floorplan
$(1)-floorplan: $$($(1)_RES)/2_floorplan.odb

# Global placement with the scan chains stitched
$$($(1)_RES)/3_3_place_gp.odb: $$($(1)_STAMP)/place | $$($(1)_RES)/2_floorplan.odb
	rm -f $$($(1)_RES)/3_*
	$$($(1)_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

.PHONY: $(1)-gpl
$(1)-gpl: $$($(1)_RES)/3_3_place_gp.odb

# Repair and detailed placement
$$($(1)_RES)/3_place.odb: $$($(1)_STAMP)/place | $$($(1)_RES)/3_3_place_gp.odb
	$$($(1)_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Timing, size and picture of the placed level
$$($(1)_REP)/place_summary.txt: $$($(1)_RES)/3_place.odb $(FLOW_DIR)/tcl/report_place.tcl \
		$(wildcard $(PROJECT_ROOT)/constraints/$(2)_shift.sdc)
	$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/report_place.tcl RUN_LOG_NAME_STEM=report_place_shift \
		PLACE_MODE=shift
	$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/report_place.tcl RUN_LOG_NAME_STEM=report_place
	$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/save_layout.tcl RUN_LOG_NAME_STEM=save_layout \
		LAYOUT_IMAGE=$(BUILD_DIR)/images/$(2)-$(3)-placed.png

.PHONY: $(1)-place
$(1)-place: $$($(1)_REP)/place_summary.txt
	@cat $$< $$($(1)_REP)/place_summary_shift.txt

# Clock tree with the SRAM clock pins on the register tree, then setup and hold repair against the built tree
$$($(1)_RES)/4_cts.odb: $$($(1)_RES)/3_place.odb $(CTS_TCL) $(CTS_EXTRA_$(2)) $(CTS_EXTRA_$(2)_$(3)) \
		$(INSERTION_STAMP)
	rm -f $$($(1)_RES)/4_* $$($(1)_RES)/5_* $$($(1)_RES)/6_*
	$$($(1)_ORFS) $(CTS_SETTINGS) $(CTS_LEVEL_$(2)) $(CTS_LEVEL_$(2)_$(3)) CTS_SRAM_REACH=$(CTS_SRAM_REACH_$(2)) \
		FUNC_SDC=$(PROJECT_ROOT)/constraints/$(2)_func.sdc do-4_1_cts do-4_cts

.PHONY: $(1)-cts
$(1)-cts: $$($(1)_RES)/4_cts.odb
	@cat $$($(1)_REP)/cts_summary.txt

# Global route with repair on its parasitics
$$($(1)_RES)/5_1_grt.odb: $$($(1)_RES)/4_cts.odb $(GRT_TCL) $(GRT_EXTRA_$(2)_$(3))
	rm -f $$($(1)_RES)/5_* $$($(1)_RES)/6_*
	$$($(1)_ORFS) $(GRT_SETTINGS) $(GRT_LEVEL_$(2)_$(3)) FUNC_SDC=$(PROJECT_ROOT)/constraints/$(2)_func.sdc do-5_1_grt

.PHONY: $(1)-grt
$(1)-grt: $$($(1)_RES)/5_1_grt.odb
	@cat $$($(1)_REP)/grt_summary.txt
	@grep -h -E "Total|overflow" $$($(1)_LOG)/5_1_grt.log | tail -4

# Detailed route and fill
$$($(1)_RES)/6_1_routed.odb: $$($(1)_RES)/5_1_grt.odb
	rm -f $$($(1)_RES)/5_2_* $$($(1)_RES)/5_3_* $$($(1)_RES)/5_route* $$($(1)_RES)/6_*
	$$($(1)_ORFS) $(ROUTE_SETTINGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc
	cp $$($(1)_RES)/6_1_fill.odb $$@

# Timing repair on the extracted routed database, then the final database and GDS
# Hold buffers go in only where a level's extracted hold is under 3 ps after the swaps, and then to 6 ps: flat
# timing reads hold inside a partition a few ps worse than the partition's own run, whose clock port has an
# ideal edge.
$$($(1)_RES)/6_final.gds: $$($(1)_RES)/6_1_routed.odb $(FLOW_DIR)/tcl/eco_repair.tcl $(FLOW_DIR)/tcl/eco_vt.tcl \
		$(FLOW_DIR)/tcl/eco_apply.tcl \
		$(FLOW_DIR)/tcl/eco_trim.tcl $(FLOW_DIR)/tcl/eco_hold.tcl $(FLOW_DIR)/tcl/clock_tools.tcl \
		$(ECO_EXTRA_$(2)_$(3))
	rm -f $$($(1)_RES)/6_final* $$($(1)_RES)/6_1_merged.gds $$($(1)_RES)/6_eco_trim.txt $$($(1)_RES)/6_eco_hold_swaps.txt \
		$$($(1)_RES)/6_eco_input_swaps.txt
	$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/eco_trim.tcl RUN_LOG_NAME_STEM=6_eco_trim \
		FUNC_SDC=$(PROJECT_ROOT)/constraints/$(2)_func.sdc CTS_ROOT_PORT=clk $(CTS_LEVEL_$(2))
	$(if $(ECO_CUT_TARGETS_$(2)_$(3)),$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/eco_cut_trim.tcl \
		RUN_LOG_NAME_STEM=6_eco_cut FUNC_SDC=$(PROJECT_ROOT)/constraints/$(2)_func.sdc CTS_ROOT_PORT=clk \
		ECO_CUT_TARGETS='$(ECO_CUT_TARGETS_$(2)_$(3))')
	$(if $(ECO_PORT_TOLERANCE_$(2)_$(3)),$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/eco_port_skew.tcl \
		RUN_LOG_NAME_STEM=6_eco_port FUNC_SDC=$(PROJECT_ROOT)/constraints/$(2)_func.sdc CTS_ROOT_PORT=clk \
		ECO_PORT_TOLERANCE=$(ECO_PORT_TOLERANCE_$(2)_$(3)))
	$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/eco_repair.tcl RUN_LOG_NAME_STEM=6_eco \
		FUNC_SDC=$(PROJECT_ROOT)/constraints/$(2)_func.sdc ECO_MAX_SLEW_PS=$(ECO_MAX_SLEW_PS)
	$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/eco_apply.tcl RUN_LOG_NAME_STEM=6_eco_apply \
		ECO_APPLY_DB=6_1_routed.odb ECO_APPLY_SWAPS=6_eco_swaps.txt
	$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/eco_hold.tcl RUN_LOG_NAME_STEM=6_eco_hold \
		FUNC_SDC=$(PROJECT_ROOT)/constraints/$(2)_func.sdc ECO_HOLD_TRIGGER_PS=3 ECO_HOLD_MARGIN_PS=6
	$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/eco_apply.tcl RUN_LOG_NAME_STEM=6_eco_apply_hold \
		ECO_APPLY_DB=6_1_fill.odb ECO_APPLY_SWAPS=6_eco_hold_swaps.txt
	$(if $(ECO_INPUT_MARGIN_$(2)_$(3)),$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/eco_input_setup.tcl \
		RUN_LOG_NAME_STEM=6_eco_input FUNC_SDC=$(PROJECT_ROOT)/constraints/$(2)_func.sdc \
		ECO_INPUT_MARGIN_PS=$(ECO_INPUT_MARGIN_$(2)_$(3)))
	$(if $(ECO_INPUT_MARGIN_$(2)_$(3)),$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/eco_apply.tcl \
		RUN_LOG_NAME_STEM=6_eco_apply_input ECO_APPLY_DB=6_1_fill.odb ECO_APPLY_SWAPS=6_eco_input_swaps.txt)
	$$($(1)_ORFS) $(ROUTE_SETTINGS) do-6_final.sdc do-6_report do-gds

# Timing on extracted parasitics at each corner, and a picture of the routed level
$$($(1)_REP)/final_summary.txt: $$($(1)_RES)/6_final.gds $(FLOW_DIR)/tcl/report_final.tcl \
		$(FLOW_DIR)/tcl/report_stage.tcl $(FLOW_DIR)/gds_image.py
	$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/report_final.tcl RUN_LOG_NAME_STEM=report_final \
		FUNC_SDC=$(PROJECT_ROOT)/constraints/$(2)_func.sdc
	mkdir -p $(BUILD_DIR)/images
	$(PYTHON_EXE) $(FLOW_DIR)/gds_image.py $$($(1)_RES)/6_final.gds $(BUILD_DIR)/images/$(2)-$(3)-routed.png \
		--spares $$($(1)_REP)/spares.txt

.PHONY: $(1)-route
$(1)-route: $$($(1)_REP)/final_summary.txt
	@cat $$<

# Plan check on the placed level
.PHONY: $(1)-check-plan
$(1)-check-plan: $$($(1)_RES)/3_place.odb
	$$($(1)_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_plan.py RUN_LOG_NAME_STEM=check_plan \
		CHECK_ODB=$$<

.PHONY: $(1)-clean
$(1)-clean:
	rm -rf $$($(1)_RES) $$($(1)_OBJ) $$($(1)_REP) $$($(1)_LOG)
endef

# Final revision of the lane: a copy of the RTL with the wrap patches applied
FINAL_PATCHES ?= $(PROJECT_ROOT)/eco/dar_lane_wrap.patch
FINAL_ROOT := $(BUILD_DIR)/final
FINAL_RTL := $(FINAL_ROOT)/rtl

# Patches name files from the repository root (a/rtl/...)
$(FINAL_RTL)/.patched: $(wildcard $(PROJECT_ROOT)/rtl/*.sv) $(FINAL_PATCHES)
	@test -n "$(FINAL_PATCHES)" || { echo "flow: no patches for the final revision"; exit 1; }
	rm -rf $(FINAL_RTL)
	mkdir -p $(FINAL_ROOT)
	cp -r $(PROJECT_ROOT)/rtl $(FINAL_RTL)
	for patch in $(FINAL_PATCHES); do patch -d $(FINAL_ROOT) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

ifeq ($(REV),final)
$(FLOW_WORK)/objects/asap7/dar_lane/final/vars.sh: $(FINAL_RTL)/.patched
endif

# Checked state: a copy of the final RTL with the descriptor check (eco/dar_top_check.patch)
CHECKED_PATCH := $(PROJECT_ROOT)/eco/dar_top_check.patch
CHECKED_ROOT := $(BUILD_DIR)/checked
CHECKED_RTL := $(CHECKED_ROOT)/rtl

$(CHECKED_RTL)/.patched: $(FINAL_RTL)/.patched $(CHECKED_PATCH)
	rm -rf $(CHECKED_RTL)
	mkdir -p $(CHECKED_ROOT)
	cp -r $(FINAL_RTL) $(CHECKED_RTL)
	rm $(CHECKED_RTL)/.patched
	patch -d $(CHECKED_ROOT) -p1 --no-backup-if-mismatch < $(CHECKED_PATCH)
	touch $@

.PHONY: checked-rtl
checked-rtl: $(CHECKED_RTL)/.patched

$(eval $(call level_rules,lane,dar_lane,$(REV),))
$(eval $(call level_rules,desc,dar_desc,base,))
$(eval $(call level_rules,top,dar_top,base,$(BUILD_DIR)/abstract/dar_lane-base/dar_lane.lef \
	$(BUILD_DIR)/abstract/dar_desc-base/dar_desc.lef))

# The top's GDS merges the partitions' layouts
$(top_RES)/6_final.gds: $(BUILD_DIR)/dar_lane-base/final.gds $(BUILD_DIR)/dar_desc-base/final.gds

# Final top: the routed base top with the final lane in place of the base lane
# Nothing of the top is built again. Its database is read from the base top's DEF against the final lane's
# abstract, and its GDS is merged again with the final lane's layout.
TOP_BASE_RES := $(FLOW_WORK)/results/asap7/dar_top/base
DROPIN_RES := $(FLOW_WORK)/results/asap7/dar_top/final
DROPIN_COPY := 1_2_yosys.v 6_final.def 6_final.v 6_final.sdc 6_final_slow.spef 6_final_typical.spef 6_final_fast.spef

$(DROPIN_RES)/6_final.gds: $(TOP_BASE_RES)/6_final.gds $(BUILD_DIR)/abstract/dar_lane-final/dar_lane.lef \
		$(BUILD_DIR)/dar_lane-final/final.gds $(BUILD_DIR)/dar_desc-base/final.gds $(FLOW_DIR)/tcl/dropin.tcl
	rm -rf $(DROPIN_RES)
	mkdir -p $(DROPIN_RES)
	cp $(addprefix $(TOP_BASE_RES)/,$(DROPIN_COPY)) $(DROPIN_RES)/
	$(call orfs,dar_top,final) run RUN_SCRIPT=$(FLOW_DIR)/tcl/dropin.tcl RUN_LOG_NAME_STEM=dropin
	$(call orfs,dar_top,final) do-gds

.PHONY: top-final-dropin
top-final-dropin: $(DROPIN_RES)/6_final.gds

# Lane pins for both revisions, written from the base netlist
LANE_PINS := $(FLOW_DIR)/dar_lane/pins.tcl

.PHONY: lane-pins
lane-pins: $(FLOW_WORK)/objects/asap7/dar_lane/base/stamps/floorplan
	cp $(FLOW_WORK)/objects/asap7/dar_lane/base/plan/pins.tcl $(LANE_PINS)
	@echo "flow: wrote $(LANE_PINS); commit it so that the final lane keeps these pins"

# Abstracts of a routed partition, one corner a session, from its extracted parasitics and built tree
# The views come from the func SDC without set_driving_cell (abstract.tcl), and sign-off reads the GDS beside them.
# $(1) short name, $(2) design, $(3) revision
define abstract_rules
$(foreach view,.lef _slow.lib _typical.lib _fast.lib,$(BUILD_DIR)/abstract/$(2)-$(3)/$(2)$(view)) &: \
		$$($(1)_REP)/final_summary.txt $(FLOW_DIR)/tcl/abstract.tcl
	mkdir -p $$(dir $$@)
	$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow CORNERS=slow \
		ABSTRACT_DIR=$$(dir $$@) ABSTRACT_LEF=0 ABSTRACT_ROUTED=1 SDC_FILE=$(PROJECT_ROOT)/constraints/$(2)_func.sdc
	$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical CORNERS=typical \
		ABSTRACT_DIR=$$(dir $$@) ABSTRACT_LEF=0 ABSTRACT_ROUTED=1 SDC_FILE=$(PROJECT_ROOT)/constraints/$(2)_func.sdc
	$$($(1)_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast CORNERS=fast \
		ABSTRACT_DIR=$$(dir $$@) ABSTRACT_LEF=1 ABSTRACT_ROUTED=1 SDC_FILE=$(PROJECT_ROOT)/constraints/$(2)_func.sdc

$(BUILD_DIR)/$(2)-$(3)/final.gds: $$($(1)_RES)/6_final.gds
	mkdir -p $$(dir $$@)
	cp $$< $$@

.PHONY: $(1)-abstract
$(1)-abstract: $(BUILD_DIR)/abstract/$(2)-$(3)/$(2).lef $(BUILD_DIR)/$(2)-$(3)/final.gds
endef

$(eval $(call abstract_rules,lane,dar_lane,$(REV)))
$(eval $(call abstract_rules,desc,dar_desc,base))
$(eval $(call abstract_rules,top,dar_top,base))

# Hand-off views of one routed level in build/<level>-<rev>/: $(1) short name, $(2) design, $(3) revision
define view_rules
.PHONY: $(1)-netlist $(1)-spef $(1)-sdc
$(1)-netlist: $$($(1)_REP)/final_summary.txt
	mkdir -p $(BUILD_DIR)/$(2)-$(3)
	cp $$($(1)_RES)/6_final.v $(BUILD_DIR)/$(2)-$(3)/final.v

$(1)-spef: $$($(1)_REP)/final_summary.txt
	mkdir -p $(BUILD_DIR)/$(2)-$(3)
	for corner in slow typical fast; do cp $$($(1)_RES)/6_final_$$$$corner.spef $(BUILD_DIR)/$(2)-$(3)/final_$$$$corner.spef; done

$(1)-sdc:
	mkdir -p $(BUILD_DIR)/$(2)-$(3)
	cp $(PROJECT_ROOT)/constraints/$(2)_func.sdc $(PROJECT_ROOT)/constraints/$(2)_shift.sdc $(BUILD_DIR)/$(2)-$(3)/
endef

$(eval $(call view_rules,lane,dar_lane,$(REV)))
$(eval $(call view_rules,desc,dar_desc,base))
$(eval $(call view_rules,top,dar_top,base))

VIEW_LEVELS := lane desc top
.PHONY: gds lef lib netlist spef sdc views
gds lef lib: $(addsuffix -abstract,$(VIEW_LEVELS))
netlist: $(addsuffix -netlist,$(VIEW_LEVELS))
spef: $(addsuffix -spef,$(VIEW_LEVELS))
sdc: $(addsuffix -sdc,$(VIEW_LEVELS))
views: gds lef lib netlist spef sdc

# All levels
.PHONY: synth floorplan place route
synth: lane-synth desc-synth top-synth
floorplan: lane-floorplan desc-floorplan top-floorplan
place: lane-place desc-place top-place
route: lane-route desc-route top-route

# CI: the lane through global placement, its constraints, macros and supplies, and the plan check
CI_LEGAL_ODB := $(BUILD_DIR)/ci/dar_lane-gpl-legal.odb
CI_BAD_ODB := $(BUILD_DIR)/ci/dar_lane-rotated.odb
CI_BAD_SDC := $(BUILD_DIR)/ci/dar_lane-unmatched.sdc
CI_SPARE_BAD_ODB := $(BUILD_DIR)/ci/dar_lane-spare-bad.odb

.PHONY: ci-lane-gpl
ci-lane-gpl: lane-gpl
	@mkdir -p $(dir $(CI_LEGAL_ODB))
	$(lane_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/check_gpl.tcl RUN_LOG_NAME_STEM=check_gpl LEGAL_ODB=$(CI_LEGAL_ODB)
	@mkdir -p $(dir $(CI_BAD_SDC))
	@{ cat $(PROJECT_ROOT)/constraints/dar_lane_func.sdc; \
		echo "set_false_path -from [get_ports no_such_port]"; } > $(CI_BAD_SDC)
	@if $(lane_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/check_gpl.tcl RUN_LOG_NAME_STEM=check_gpl_bad \
		SDC_FILE=$(CI_BAD_SDC) >/dev/null 2>&1; then \
		echo "ci-lane-gpl: the check passed a constraint that matches nothing"; exit 1; \
	else echo "ci-lane-gpl: the check failed the unmatched constraint, as it must"; fi
	$(lane_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_plan.py RUN_LOG_NAME_STEM=check_plan_gpl \
		CHECK_ODB=$(CI_LEGAL_ODB)
	$(lane_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/spare_bad.tcl RUN_LOG_NAME_STEM=spare_bad \
		CHECK_ODB=$(CI_LEGAL_ODB) BAD_ODB=$(CI_SPARE_BAD_ODB)
	@if $(lane_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/check_gpl.tcl RUN_LOG_NAME_STEM=check_gpl_spare_bad \
		CHECK_ODB=$(CI_SPARE_BAD_ODB) >/dev/null 2>&1; then \
		echo "ci-lane-gpl: the check passed a design flop with its clock tied like a spare"; exit 1; \
	else echo "ci-lane-gpl: the check failed a design flop with its clock tied like a spare, as it must"; fi
	@if $(lane_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_plan.py RUN_LOG_NAME_STEM=check_plan_spare_bad \
		CHECK_ODB=$(CI_SPARE_BAD_ODB) >/dev/null 2>&1; then \
		echo "ci-lane-gpl: the plan check passed a chained flop named as a spare"; exit 1; \
	else echo "ci-lane-gpl: the plan check failed a chained flop named as a spare, as it must"; fi
	$(lane_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/tcl/rotate_macro.tcl RUN_LOG_NAME_STEM=rotate_macro \
		CHECK_ODB=$(CI_LEGAL_ODB) BAD_ODB=$(CI_BAD_ODB)
	@if $(lane_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_plan.py RUN_LOG_NAME_STEM=check_plan_bad \
		CHECK_ODB=$(CI_BAD_ODB); then \
		echo "ci-lane-gpl: the plan check passed a rotated macro"; exit 1; \
	else echo "ci-lane-gpl: the plan check failed the rotated macro, as it must"; fi

# Metal-only change on a scratch variant of the routed final lane
# Two spare inverters in series go into one data net of an address register, routed with every other net held
# (metal_eco_route.py), so that the cells, the fill and the clock nets stay as routed. The variant is not released.
METAL_START_RES := $(FLOW_WORK)/results/asap7/dar_lane/final
METAL_VARIANT := final_metal
METAL_RES := $(FLOW_WORK)/results/asap7/dar_lane/$(METAL_VARIANT)
METAL_REP := $(FLOW_WORK)/reports/asap7/dar_lane/$(METAL_VARIANT)
METAL_LOG := $(FLOW_WORK)/logs/asap7/dar_lane/$(METAL_VARIANT)
METAL_DIR := $(FLOW_WORK)/objects/asap7/dar_lane/$(METAL_VARIANT)/eco
# The register by its RTL name: the output copy of the first address bit, whose data comes straight from the
# adder stage's register with more than 700 ps of setup slack at SS
METAL_ECO_REGISTER ?= u_out.tail_address[0]
METAL_ECO_PIN ?= D
metal_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/dar_lane/config.mk WORK_HOME=$(FLOW_WORK) REV=final FLOW_VARIANT=$(METAL_VARIANT) \
	DONT_USE_CELLS='$(DONT_USE)'
# Route, splice and run the router's DRC on the spliced wiring; a violation with a rerouted net becomes a routing
# blockage, grown by METAL_ECO_BLOCK_GROW_DBU, for the next of at most three routing sessions (metal_eco_check.tcl)
METAL_ECO_BLOCK_GROW_DBU ?= 4
# $(1) the variant's ORFS call, $(2) its stage folder
define metal_route
	for attempt in 1 2 3; do \
		$(1) run RUN_SCRIPT=$(FLOW_DIR)/metal_eco_route.py RUN_LOG_NAME_STEM=metal_route_$$attempt \
			METAL_ECO_DIR=$(2) || exit 1; \
		$(PYTHON) $(FLOW_DIR)/metal_eco_splice.py --patched $(2)/patched.def --routed $(2)/routed.def \
			--nets $(2)/touched_nets.txt --out $(2)/spliced.def || exit 1; \
		$(1) run RUN_SCRIPT=$(FLOW_DIR)/tcl/metal_eco_check.tcl RUN_LOG_NAME_STEM=metal_check_$$attempt \
			METAL_ECO_DIR=$(2) METAL_ECO_BLOCK_GROW_DBU=$(METAL_ECO_BLOCK_GROW_DBU) || exit 1; \
		if [ ! -s $(2)/new_blocks.txt ]; then break; fi; \
		if [ $$attempt = 3 ]; then echo "metal_eco: FAIL violations left after 3 routing sessions"; exit 1; fi; \
		cat $(2)/new_blocks.txt >> $(2)/blocks.txt; \
	done
endef
METAL_SCRIPTS := $(addprefix $(FLOW_DIR)/,tcl/metal_eco_patch.tcl metal_eco_route.py metal_eco_splice.py \
	tcl/metal_eco_check.tcl tcl/metal_eco_load.tcl)

$(METAL_RES)/6_final.gds: $(METAL_START_RES)/6_final.gds $(METAL_SCRIPTS)
	rm -rf $(METAL_RES) $(METAL_REP) $(METAL_LOG) $(METAL_DIR)
	mkdir -p $(METAL_RES) $(METAL_DIR)
	$(metal_orfs) run RUN_SCRIPT=$(FLOW_DIR)/tcl/metal_eco_patch.tcl RUN_LOG_NAME_STEM=metal_patch \
		METAL_ECO_START=$(METAL_START_RES)/6_final.odb METAL_ECO_REGISTER='$(METAL_ECO_REGISTER)' \
		METAL_ECO_PIN=$(METAL_ECO_PIN) METAL_ECO_DIR=$(METAL_DIR)
	$(call metal_route,$(metal_orfs),$(METAL_DIR))
	$(metal_orfs) run RUN_SCRIPT=$(FLOW_DIR)/tcl/metal_eco_load.tcl RUN_LOG_NAME_STEM=metal_load METAL_ECO_DIR=$(METAL_DIR)
	cp $(METAL_START_RES)/6_final.sdc $(METAL_RES)/6_1_fill.sdc
	cp $(METAL_START_RES)/6_final.sdc $(METAL_RES)/5_route.sdc
	$(metal_orfs) do-6_final.sdc do-6_report do-gds

# Extracted timing, the comparison with the start and a picture
$(METAL_REP)/metal_eco.txt: $(METAL_RES)/6_final.gds $(FLOW_DIR)/tcl/report_final.tcl $(FLOW_DIR)/metal_eco_compare.py
	$(metal_orfs) run RUN_SCRIPT=$(FLOW_DIR)/tcl/report_final.tcl RUN_LOG_NAME_STEM=report_final \
		FUNC_SDC=$(PROJECT_ROOT)/constraints/dar_lane_func.sdc
	openroad -python -exit $(FLOW_DIR)/metal_eco_compare.py --start $(METAL_START_RES)/6_final.odb \
		--changed $(METAL_RES)/6_final.odb --report $@.new
	mv $@.new $@
	mkdir -p $(BUILD_DIR)/images
	$(PYTHON_EXE) $(FLOW_DIR)/gds_image.py $(METAL_RES)/6_final.gds $(BUILD_DIR)/images/dar_lane-$(METAL_VARIANT)-routed.png \
		--spares $(FLOW_WORK)/reports/asap7/dar_lane/final/spares.txt

.PHONY: metal-eco-lane
metal-eco-lane: $(METAL_REP)/metal_eco.txt
	@cat $< $(METAL_REP)/final_summary.txt

# The comparison must fail on a copy of the variant with one clock net's wires taken off
.PHONY: metal-eco-negative
metal-eco-negative: $(METAL_REP)/metal_eco.txt
	openroad -python -exit $(FLOW_DIR)/metal_eco_compare.py --break-clock $(METAL_DIR)/broken.odb \
		--start $(METAL_START_RES)/6_final.odb --changed $(METAL_RES)/6_final.odb --report $(METAL_DIR)/broken.txt \
		> $(METAL_DIR)/broken.log 2>&1; \
	if grep -q "FAIL [0-9]* clock nets changed" $(METAL_DIR)/broken.txt; then \
		echo "metal-eco-negative: the comparison failed a clock net taken off, as it must"; \
	else echo "metal-eco-negative: the comparison did not fail on a clock net taken off"; exit 1; fi

# Checked top: synthesis of the checked RTL, the netlist patch on spare cells and the metal-only stage
# The start is the final top, built in this folder from the same inputs as the final revision. The checked top has
# a configuration of its own (flow/dar_top_checked/config.mk), so that no fingerprint of the base or final top
# changes.
CHECKED_VARIANT := checked
CHECKED_RES := $(FLOW_WORK)/results/asap7/dar_top/$(CHECKED_VARIANT)
CHECKED_OBJ := $(FLOW_WORK)/objects/asap7/dar_top/$(CHECKED_VARIANT)
CHECKED_REP := $(FLOW_WORK)/reports/asap7/dar_top/$(CHECKED_VARIANT)
CHECKED_LOG := $(FLOW_WORK)/logs/asap7/dar_top/$(CHECKED_VARIANT)
CHECKED_STAMP := $(CHECKED_OBJ)/stamps
CHECKED_DIR := $(CHECKED_OBJ)/eco
checked_orfs = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/dar_top_checked/config.mk WORK_HOME=$(FLOW_WORK) REV=final \
	FLOW_VARIANT=$(CHECKED_VARIANT) DONT_USE_CELLS='$(DONT_USE)'

$(CHECKED_OBJ)/vars.sh: $(CHECKED_RTL)/.patched FORCE
	@$(checked_orfs) vars >/dev/null

$(CHECKED_STAMP)/synth: $(CHECKED_OBJ)/vars.sh FORCE
	@mkdir -p $(dir $@)
	@$(checked_orfs) $(CHECKED_RES)/clock_period.txt >/dev/null
	@$(PYTHON) $(FLOW_DIR)/stage_hash.py synth $< --list $@.inputs > $@.new
	$(call update_stamp,$@)

# Synthesis of the checked top, which sign-off takes as files.synth
$(CHECKED_RES)/1_2_yosys.v: $(CHECKED_STAMP)/synth
	rm -f $(CHECKED_RES)/1_*
	$(checked_orfs) $(CHECKED_RES)/clock_period.txt
	$(checked_orfs) do-yosys-canonicalize do-yosys
	@grep -E "Chip area|cells$$" $(CHECKED_REP)/synth_stat.txt | tail -3

.PHONY: checked-synth
checked-synth: $(CHECKED_RES)/1_2_yosys.v

# Netlist patch on the routed final top: the template of flow/metal_eco_top.py, checked against the final and
# checked syntheses, on the nearest free spares, then the path from the reply registers through the spares'
# places at SS on placement estimates, before routing
CHECKED_START_RES := $(DROPIN_RES)
CHECKED_SCRIPTS := $(addprefix $(FLOW_DIR)/,metal_eco_top.py tcl/metal_eco_budget.tcl metal_eco_route.py \
	metal_eco_splice.py tcl/metal_eco_check.tcl tcl/metal_eco_load.tcl)

$(CHECKED_DIR)/patched.def: $(CHECKED_START_RES)/6_final.gds $(CHECKED_RES)/1_2_yosys.v $(CHECKED_SCRIPTS)
	rm -rf $(CHECKED_DIR) $(CHECKED_RES)/[2-6]_*
	mkdir -p $(CHECKED_DIR)
	$(checked_orfs) run RUN_SCRIPT=$(FLOW_DIR)/metal_eco_top.py RUN_LOG_NAME_STEM=metal_patch \
		METAL_ECO_START=$(CHECKED_START_RES)/6_final.odb METAL_ECO_DIR=$(CHECKED_DIR) \
		METAL_ECO_FINAL_SYNTH=$(CHECKED_START_RES)/1_2_yosys.v METAL_ECO_CHECKED_SYNTH=$(CHECKED_RES)/1_2_yosys.v
	$(checked_orfs) run RUN_SCRIPT=$(FLOW_DIR)/tcl/metal_eco_budget.tcl RUN_LOG_NAME_STEM=metal_budget \
		METAL_ECO_DIR=$(CHECKED_DIR) METAL_ECO_SDC=$(CHECKED_START_RES)/6_final.sdc

.PHONY: checked-patch
checked-patch: $(CHECKED_DIR)/patched.def

# The template check must fail on a template that decodes only the low nibble of the format
.PHONY: checked-patch-negative
checked-patch-negative: $(CHECKED_RES)/1_2_yosys.v
	rm -rf $(CHECKED_OBJ)/negative
	@if $(checked_orfs) run RUN_SCRIPT=$(FLOW_DIR)/metal_eco_top.py RUN_LOG_NAME_STEM=metal_patch_negative \
		METAL_ECO_START=$(CHECKED_START_RES)/6_final.odb METAL_ECO_DIR=$(CHECKED_OBJ)/negative METAL_ECO_FAULT=low_nibble \
		METAL_ECO_FINAL_SYNTH=$(CHECKED_START_RES)/1_2_yosys.v METAL_ECO_CHECKED_SYNTH=$(CHECKED_RES)/1_2_yosys.v \
		> $(CHECKED_OBJ)/negative.log 2>&1; then \
		echo "checked-patch-negative: the template check passed a low-nibble decode"; exit 1; fi
	@if grep -q "FAIL the template does not give the checked synthesis" $(CHECKED_OBJ)/negative.log; then \
		echo "checked-patch-negative: the template check failed the low-nibble decode, as it must"; \
	else echo "checked-patch-negative: the check failed, but not on the template"; exit 1; fi

# Route the changed nets with every other net held, as on the lane, then the final database, views and GDS
$(CHECKED_RES)/6_final.gds: $(CHECKED_DIR)/patched.def
	rm -f $(CHECKED_RES)/[2-6]_* $(CHECKED_DIR)/blocks.txt
	$(call metal_route,$(checked_orfs),$(CHECKED_DIR))
	$(checked_orfs) run RUN_SCRIPT=$(FLOW_DIR)/tcl/metal_eco_load.tcl RUN_LOG_NAME_STEM=metal_load \
		METAL_ECO_DIR=$(CHECKED_DIR)
	cp $(CHECKED_START_RES)/6_final.sdc $(CHECKED_RES)/6_1_fill.sdc
	cp $(CHECKED_START_RES)/6_final.sdc $(CHECKED_RES)/5_route.sdc
	$(checked_orfs) do-6_final.sdc do-6_report do-gds

# Extracted timing, the comparison with the start and a picture with the used spares
$(CHECKED_REP)/metal_eco.txt: $(CHECKED_RES)/6_final.gds $(FLOW_DIR)/tcl/report_final.tcl $(FLOW_DIR)/metal_eco_compare.py \
		$(FLOW_DIR)/checked_image.py $(FLOW_DIR)/tcl/metal_eco_budget.tcl
	$(checked_orfs) run RUN_SCRIPT=$(FLOW_DIR)/tcl/report_final.tcl RUN_LOG_NAME_STEM=report_final \
		FUNC_SDC=$(PROJECT_ROOT)/constraints/dar_top_func.sdc
	$(checked_orfs) run RUN_SCRIPT=$(FLOW_DIR)/tcl/metal_eco_budget.tcl RUN_LOG_NAME_STEM=metal_routed_timing \
		METAL_ECO_DIR=$(CHECKED_DIR) METAL_ECO_SDC=$(PROJECT_ROOT)/constraints/dar_top_func.sdc METAL_ECO_ROUTED=1
	openroad -python -exit $(FLOW_DIR)/metal_eco_compare.py --start $(CHECKED_START_RES)/6_final.odb \
		--changed $(CHECKED_RES)/6_final.odb --report $@.new --shapes $(CHECKED_DIR)/rerouted_shapes.txt
	mv $@.new $@
	mkdir -p $(BUILD_DIR)/images
	$(PYTHON_EXE) $(FLOW_DIR)/checked_image.py $(CHECKED_RES)/6_final.gds $(BUILD_DIR)/images/dar_top-checked-routed.png \
		--spares $(FLOW_WORK)/reports/asap7/dar_top/base/spares.txt --used $(CHECKED_DIR)/spares_used.txt \
		--wires $(CHECKED_DIR)/rerouted_shapes.txt --zoom $(BUILD_DIR)/images/dar_top-checked-change.png

.PHONY: checked-top
checked-top: $(CHECKED_REP)/metal_eco.txt
	@cat $< $(CHECKED_REP)/final_summary.txt

# The checked top's start against release 1.1's final top, for the release record: no input of the base and final
# stages changed since release 1.1's commit, flow.mk lost no line outside the lane's metal-only stage
# (scripts/flow_mk_check.py, which must fail a copy without dar_desc's stage rules), every stamped stage's inputs
# equal those of release 1.1's build with
# the folders named alike, and the final top has the same cells, places, connections and wiring. The negative run
# takes the checked top as the start and must fail on its rewired nets.
RELEASE11_COMMIT := 28314af
CHECKED_REFERENCE_ROOT ?=
CHECKED_REFERENCE_BUILD ?= $(CHECKED_REFERENCE_ROOT)/build
CHECKED_REFERENCE_ODB ?= $(CHECKED_REFERENCE_BUILD)/flow/results/asap7/dar_top/final/6_final.odb
START_INPUTS := rtl constraints eco/dar_lane_wrap.patch flow/common.mk flow/dar_lane flow/dar_desc flow/dar_top \
	flow/floorplan.py flow/stage_hash.py flow/tcl flow/gds_image.py scripts/targets.toml
START_LEVELS := dar_lane/base dar_lane/final dar_desc/base dar_top/base
start_check = openroad -python -exit $(PROJECT_ROOT)/scripts/start_check.py --root $(PROJECT_ROOT) \
	--reference-root $(CHECKED_REFERENCE_ROOT) --reference-build $(CHECKED_REFERENCE_BUILD) --levels $(START_LEVELS) \
	--reference-odb $(CHECKED_REFERENCE_ODB)

.PHONY: checked-start-check
checked-start-check:
	@test -n "$(CHECKED_REFERENCE_ROOT)" || { echo "checked-start-check: set CHECKED_REFERENCE_ROOT to the checkout of release 1.1's build"; exit 1; }
	@mkdir -p $(CHECKED_REP)
	cd $(PROJECT_ROOT) && git diff --exit-code --stat $(RELEASE11_COMMIT) -- \
		$$(git ls-tree -r --name-only $(RELEASE11_COMMIT) $(START_INPUTS))
	cd $(PROJECT_ROOT) && git show $(RELEASE11_COMMIT):flow/flow.mk > $(CHECKED_REP)/flow.mk.release11
	$(PYTHON) $(PROJECT_ROOT)/scripts/flow_mk_check.py --old $(CHECKED_REP)/flow.mk.release11 \
		--new $(PROJECT_ROOT)/flow/flow.mk > $(CHECKED_REP)/flow_mk_check.txt || { cat $(CHECKED_REP)/flow_mk_check.txt; exit 1; }
	cat $(CHECKED_REP)/flow_mk_check.txt
	grep -v 'level_rules,desc,dar_desc,base' $(PROJECT_ROOT)/flow/flow.mk > $(CHECKED_REP)/flow.mk.negative
	@if $(PYTHON) $(PROJECT_ROOT)/scripts/flow_mk_check.py --old $(CHECKED_REP)/flow.mk.release11 \
		--new $(CHECKED_REP)/flow.mk.negative > /dev/null; then \
		echo "checked-start-check: a flow.mk without dar_desc's stage rules passed"; exit 1; fi
	$(start_check) --start $(CHECKED_START_RES)/6_final.odb --report $(CHECKED_REP)/start_check.txt
	@if $(start_check) --start $(CHECKED_RES)/6_final.odb --report $(CHECKED_REP)/start_check_negative.txt \
		> /dev/null 2>&1; then echo "checked-start-check: the checked top passed as the start"; exit 1; fi
	@grep -q "^FAIL .* nets rewired" $(CHECKED_REP)/start_check_negative.txt && \
		echo "checked-start-check: the checked top failed as the start, on its rewired nets, as it must"
