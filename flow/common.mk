# Shared flow settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
BUILD_DIR ?= $(PROJECT_ROOT)/build

export PLATFORM = asap7

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 937

# Timing corners
SRAM_LIBS = $(foreach name,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
SRAM_LEFS = $(foreach name,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(name).lef)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(HARD_SLOW_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(HARD_FAST_LIBS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(HARD_LEFS)

# The typical corner serves only the partitions' abstracts, which sign-off reads at every corner
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)

# Floorplan
export FLOORPLAN_PY = $(FLOW_DIR)/floorplan.py
PLAN_DIR = $(OBJECTS_DIR)/plan
export PLAN_TCL = $(PLAN_DIR)/plan.tcl
export FOOTPRINT_TCL = $(PLAN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(PLAN_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/tcl/macro_keepout.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/tcl/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export MACRO_PLACE_HALO = 2.16 2.16
export TIE_SEPARATION = 5

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/tcl/post_gpl.tcl
export SCAN_STITCH_TCL = $(FLOW_DIR)/tcl/scan_stitch.tcl

# Spare cells for metal-only changes (doc/spec.rst, spare cells): clusters of LVT gates and one scan flop, about
# 1.3% of the standard-cell area at global placement (the tree and the repairs add 15 to 20% after it, which
# brings the share near 1.1% of the routed area), each placed cell within 20 um of a cluster
export SPARES_TCL = $(FLOW_DIR)/tcl/spares.tcl
export SPARE_SHARE = 0.013
export SPARE_REACH_UM = 20
export SPARE_VT = L
# A gap under 8 um between two SRAMs or partitions is a channel and gets no cluster (the top's 6 um between
# partitions); the 10.8 um logic lanes between the descriptor partition's SRAM pairs take clusters
export SPARE_CHANNEL_UM = 8
export POST_RESIZE_TCL = $(FLOW_DIR)/tcl/place_repair.tcl
export PORT_BUFFERS_TCL = $(FLOW_DIR)/tcl/port_buffers.tcl
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_L
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# Routing
export MIN_ROUTING_LAYER = M2
