# Lowpower state: the checked state's function with the power that the workload shows can be saved taken out
#
# The RTL is a copy of the checked RTL with eco/dar_lowpower.patch. Each level is built again from synthesis with
# a configuration of its own (flow/<level>_lowpower/config.mk) and the stage rules of flow/flow.mk, so that no
# input, command or fingerprint of the base, final or checked stages changes. Results go to
# build/flow/results/asap7/<level>/lowpower.

LOWPOWER_PATCH := $(PROJECT_ROOT)/eco/dar_lowpower.patch
LOWPOWER_ROOT := $(BUILD_DIR)/lowpower
LOWPOWER_RTL := $(LOWPOWER_ROOT)/rtl

$(LOWPOWER_RTL)/.patched: $(CHECKED_RTL)/.patched $(LOWPOWER_PATCH)
	rm -rf $(LOWPOWER_RTL)
	mkdir -p $(LOWPOWER_ROOT)
	cp -r $(CHECKED_RTL) $(LOWPOWER_RTL)
	rm $(LOWPOWER_RTL)/.patched
	patch -d $(LOWPOWER_ROOT) -p1 --no-backup-if-mismatch < $(LOWPOWER_PATCH)
	touch $@

.PHONY: lowpower-rtl
lowpower-rtl: $(LOWPOWER_RTL)/.patched

# ORFS for one lowpower level: $(1) design
orfs_lowpower = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/$(1)_lowpower/config.mk WORK_HOME=$(FLOW_WORK) REV=lowpower FLOW_VARIANT=lowpower \
	DONT_USE_CELLS='$(DONT_USE)'

# Clock tree of a level with gated SRAM clocks (cts_gated.tcl)
# The released tree step takes every SRAM clock pin off the tree and hangs it on an ungated leaf, which would
# undo a gate in the SRAM wrapper. Here no SRAM pin is taken off; the gate in front of each SRAM is, and it is
# hung where the SRAM's clock arrives as the released tree would clock the SRAM, then the released steps follow
# (CTS_GATED_NEXT).
CTS_GATED = PRE_CTS_TCL=$(FLOW_DIR)/tcl/cts_prepare_gated.tcl POST_CTS_TCL=$(FLOW_DIR)/tcl/cts_gated.tcl \
	CTS_DETACH='no_sram_detached clk' CTS_GATED_TOLERANCE=5 \
	CTS_GATED_SIZES='ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L'
CTS_GATED_TCL = $(addprefix $(FLOW_DIR)/tcl/,cts_prepare_gated.tcl cts_gated.tcl)

# Settings that flow.mk gives the final lane and the released levels, for the lowpower levels
# The fill branch is hung again once the tree is padded (cts_branch_balance.tcl, as the port balance step), on
# its gate's own leaf with no cell in front of the gate: the earliest place there, 29.4 / 15.0 ps before the
# ungated registers' mean at SS / FF on the tree's estimate. Every later place read more hold short at the fill
# inputs on the global route (behind a BUFx4, aimed at the final lane's offset of 4.0 / 3.5 ps: 45.9 ps short at
# 651 endpoints, against 19.7 ps at 468 without the cell, and 9.9 ps at 129 in the final lane). The fill registers
# take the fill inputs with 12 ps of minimum input delay, and their branch leaves the tree at the root's other half,
# so their hold check against the table SRAM keeps 4.5 ps of reconvergence credit at FF (23.0 ps in the final
# lane); the first nets of the SRAM gate's own path were 22.7 to 150.1 ps too late for the branch.
CTS_LEVEL_dar_lane_lowpower = $(CTS_GATED) CTS_GATED_NEXT=$(FLOW_DIR)/tcl/cts_reach.tcl \
	CTS_GATED_BRANCHES=u_fill.u_load_gate.u_icg CTS_PORT_BALANCE=$(FLOW_DIR)/tcl/cts_branch_balance.tcl \
	CTS_GATED_BRANCH_OFFSET_PS='4.0 3.5' CTS_GATED_BRANCH_DEPTH=1 CTS_GATED_BRANCH_CELLS=
CTS_EXTRA_dar_lane_lowpower = $(CTS_GATED_TCL) $(FLOW_DIR)/tcl/cts_reach.tcl $(FLOW_DIR)/tcl/cts_branch_balance.tcl
# The 214 hold buffers that the fill inputs then take at global route left the incremental route giving up clock
# rules (GRT-0273), and a full route after them overflowed 97 times, so the lane's layers are derated by 18%
# instead of 25%, as the router itself proposed (GRT-0704).
GRT_LEVEL_dar_lane_lowpower = POST_GLOBAL_ROUTE_TCL=$(FLOW_DIR)/tcl/grt_hold_gated.tcl GRT_HOLD_MARGIN_PS=15 \
	GRT_HOLD_SETUP_PS=20 GRT_LAYER_ADJUSTMENT=0.18
GRT_EXTRA_dar_lane_lowpower = $(FLOW_DIR)/tcl/grt_hold_gated.tcl
ECO_PORT_TOLERANCE_dar_lane_lowpower = $(ECO_PORT_TOLERANCE_dar_lane_final)
ECO_CUT_TARGETS_dar_lane_lowpower = $(ECO_CUT_TARGETS_dar_lane_final)
ECO_EXTRA_dar_lane_lowpower = $(ECO_EXTRA_dar_lane_final)
CTS_LEVEL_dar_desc_lowpower = $(CTS_GATED) CTS_GATED_NEXT=$(FLOW_DIR)/tcl/cts_repair.tcl
CTS_EXTRA_dar_desc_lowpower = $(CTS_GATED_TCL)
GRT_LEVEL_dar_desc_lowpower = PRE_GLOBAL_ROUTE_TCL=$(FLOW_DIR)/tcl/grt_clock_layers.tcl GRT_CLOCK_LAYERS=M5-M6
GRT_EXTRA_dar_desc_lowpower = $(FLOW_DIR)/tcl/grt_clock_layers.tcl
# Insertion trim by cuts of the routed tree: with the clock on M5 and M6, the lowpower dar_desc still read 351.7 /
# 217.9 ps at global route against 325.0 / 198.3 ps after its tree step (the released one moved 14.6 ps).
ECO_CUT_TARGETS_dar_desc_lowpower = $(DESC_INSERTION)
ECO_EXTRA_dar_desc_lowpower = $(addprefix $(FLOW_DIR)/tcl/,eco_session.tcl eco_cut_trim.tcl)
# The lowpower top keeps the base top's setup margin on its input paths (eco_input_setup.tcl)
ECO_INPUT_MARGIN_dar_top_lowpower = $(ECO_INPUT_MARGIN_dar_top_base)
ECO_EXTRA_dar_top_lowpower = $(ECO_EXTRA_dar_top_base)

LOWPOWER_ABSTRACTS := $(BUILD_DIR)/abstract/dar_lane-lowpower/dar_lane.lef \
	$(BUILD_DIR)/abstract/dar_desc-lowpower/dar_desc.lef

$(eval $(call level_rules,lplane,dar_lane,lowpower,))
$(eval $(call level_rules,lpdesc,dar_desc,lowpower,))
$(eval $(call level_rules,lptop,dar_top,lowpower,$(LOWPOWER_ABSTRACTS)))
lplane_ORFS = $(call orfs_lowpower,dar_lane)
lpdesc_ORFS = $(call orfs_lowpower,dar_desc)
lptop_ORFS = $(call orfs_lowpower,dar_top)

$(lplane_OBJ)/vars.sh $(lpdesc_OBJ)/vars.sh $(lptop_OBJ)/vars.sh: $(LOWPOWER_RTL)/.patched

# The top's GDS merges the lowpower partitions' layouts
$(lptop_RES)/6_final.gds: $(BUILD_DIR)/dar_lane-lowpower/final.gds $(BUILD_DIR)/dar_desc-lowpower/final.gds

$(eval $(call abstract_rules,lplane,dar_lane,lowpower))
$(eval $(call abstract_rules,lpdesc,dar_desc,lowpower))
$(eval $(call abstract_rules,lptop,dar_top,lowpower))
$(eval $(call view_rules,lplane,dar_lane,lowpower))
$(eval $(call view_rules,lpdesc,dar_desc,lowpower))
$(eval $(call view_rules,lptop,dar_top,lowpower))

.PHONY: build-dar_lane_lowpower build-dar_desc_lowpower build-dar_top_lowpower
build-dar_lane_lowpower: $(INSERTION_STAMP)
	$(MAKE) --no-print-directory lplane-route lplane-abstract
build-dar_desc_lowpower: $(INSERTION_STAMP)
	$(MAKE) --no-print-directory lpdesc-route lpdesc-abstract
build-dar_top_lowpower: build-dar_lane_lowpower build-dar_desc_lowpower
	$(MAKE) --no-print-directory lptop-route

# Routed pictures of the lowpower levels with the lowpower clock gates and the spare clusters marked
LOWPOWER_IMAGES := $(foreach level,dar_lane dar_desc dar_top,$(BUILD_DIR)/images/$(level)-lowpower-gates.png)
$(BUILD_DIR)/images/%-lowpower-gates.png: $(FLOW_WORK)/results/asap7/%/lowpower/6_final.gds $(FLOW_DIR)/lowpower_image.py
	mkdir -p $(dir $@)
	$(PYTHON_EXE) $(FLOW_DIR)/lowpower_image.py $< $(FLOW_WORK)/results/asap7/$*/lowpower/6_final.def $@ \
		--spares $(FLOW_WORK)/reports/asap7/$*/lowpower/spares.txt

.PHONY: lowpower-images
lowpower-images: $(LOWPOWER_IMAGES)
