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
# The fill branch is balanced again once the tree is padded (cts_branch_balance.tcl, as the port balance step),
# to the offset from the ungated registers' mean that the final lane's fill registers had on the same estimate,
# 4.0 / 3.5 ps at SS / FF. Its candidate taps are the gate's own leaf and the first three nets of the table SRAM
# gate's path (CTS_GATED_BRANCH_SHARE). Hung on the root's other half (clknet_leaf_22_clk), the branch shared
# almost no clock path with the table SRAM, whose write data it launches: that hold check kept 4.5 ps of
# reconvergence credit at FF, against 23.0 ps in the final lane, and at global route the fill inputs read 45.9 ps
# of hold short (behind a BUFx4, 651 endpoints) or 19.7 ps (no cell, 468 endpoints, 214 hold buffers). The
# incremental route after that repair gave up clock rules (GRT-0273), and a full route after it overflowed 97 times.
CTS_LEVEL_dar_lane_lowpower = $(CTS_GATED) CTS_GATED_NEXT=$(FLOW_DIR)/tcl/cts_reach.tcl \
	CTS_GATED_BRANCHES=u_fill.u_load_gate.u_icg CTS_PORT_BALANCE=$(FLOW_DIR)/tcl/cts_branch_balance.tcl \
	CTS_GATED_BRANCH_OFFSET_PS='4.0 3.5' CTS_GATED_BRANCH_DEPTH=1 CTS_GATED_BRANCH_SHARE=u_table.u_gate.u_icg \
	CTS_GATED_BRANCH_CELLS='BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R'
CTS_EXTRA_dar_lane_lowpower = $(CTS_GATED_TCL) $(FLOW_DIR)/tcl/cts_reach.tcl $(FLOW_DIR)/tcl/cts_branch_balance.tcl
GRT_LEVEL_dar_lane_lowpower = POST_GLOBAL_ROUTE_TCL=$(FLOW_DIR)/tcl/grt_hold_gated.tcl GRT_HOLD_MARGIN_PS=15 \
	GRT_HOLD_SETUP_PS=20
GRT_EXTRA_dar_lane_lowpower = $(FLOW_DIR)/tcl/grt_hold_gated.tcl
ECO_PORT_TOLERANCE_dar_lane_lowpower = $(ECO_PORT_TOLERANCE_dar_lane_final)
ECO_CUT_TARGETS_dar_lane_lowpower = $(ECO_CUT_TARGETS_dar_lane_final)
ECO_EXTRA_dar_lane_lowpower = $(ECO_EXTRA_dar_lane_final)
# The lowpower dar_desc's routed tree came out 20.5 / 17.8 ps (SS / FF) above its tree step's figure (the released
# one 5.7 / 5.4 ps), at 345.5 / 216.1 ps, and the trims of the routed tree brought it only to 332.9 / 212.2 ps
# against 320 / 199 +- 10 ps. Its unpadded tree was already 330.8 ps at SS, so no pad buffer was left for the
# routed trim to swap. The tree is therefore built of SLVT buffers and padded to 305 ps at SS, 15 ps under the
# target, so that the routed tree lands on it with pad buffers to trim.
CTS_LEVEL_dar_desc_lowpower = $(CTS_GATED) CTS_GATED_NEXT=$(FLOW_DIR)/tcl/cts_repair.tcl \
	CTS_BUF_LIST=BUFx12_ASAP7_75t_SL CTS_INSERTION_TARGET=305.0
CTS_EXTRA_dar_desc_lowpower = $(CTS_GATED_TCL)
GRT_LEVEL_dar_desc_lowpower = PRE_GLOBAL_ROUTE_TCL=$(FLOW_DIR)/tcl/grt_clock_layers.tcl GRT_CLOCK_LAYERS=M5-M6
GRT_EXTRA_dar_desc_lowpower = $(FLOW_DIR)/tcl/grt_clock_layers.tcl
# Insertion trim by cuts of the routed tree: with the clock on M5 and M6, the lowpower dar_desc still read 351.7 /
# 217.9 ps at global route against 325.0 / 198.3 ps after its tree step (the released one moved 14.6 ps).
ECO_CUT_TARGETS_dar_desc_lowpower = $(DESC_INSERTION)
ECO_EXTRA_dar_desc_lowpower = $(addprefix $(FLOW_DIR)/tcl/,eco_session.tcl eco_cut_trim.tcl)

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
