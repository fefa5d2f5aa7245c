# Top level

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Threads, fixed so that runs repeat exactly
export NUM_CORES = 8

export DESIGN_NAME = dar_top
export DESIGN_NICKNAME = dar_top
export REV ?= base
export FLOW_VARIANT = $(REV)

# Synthesis, with the partitions as black boxes
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/dar_desc_pkg.sv \
                       $(filter-out %/dar_desc_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SYNTH_BLACKBOXES = dar_lane dar_desc
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/tcl/blackbox_params.tcl

# The partitions' SRAM views let the front end resolve the wrappers inside the black boxes
SRAM_MACROS = fakeram7_64x21 fakeram7_64x256 fakeram_256x128
export SDC_FILE = $(PROJECT_ROOT)/constraints/dar_top_func.sdc
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/dar_top_shift.sdc

# Hardened partitions, from the abstracts of their placed databases
ABSTRACT_DIR = $(BUILD_DIR)/abstract
HARD_LEFS = $(ABSTRACT_DIR)/dar_lane-$(REV)/dar_lane.lef $(ABSTRACT_DIR)/dar_desc-base/dar_desc.lef
HARD_SLOW_LIBS = $(ABSTRACT_DIR)/dar_lane-$(REV)/dar_lane_slow.lib $(ABSTRACT_DIR)/dar_desc-base/dar_desc_slow.lib
HARD_FAST_LIBS = $(ABSTRACT_DIR)/dar_lane-$(REV)/dar_lane_fast.lib $(ABSTRACT_DIR)/dar_desc-base/dar_desc_fast.lib

# Partition layouts, merged into the top's GDS
export ADDITIONAL_GDS = $(BUILD_DIR)/dar_lane-$(REV)/final.gds $(BUILD_DIR)/dar_desc-base/final.gds

# Floorplan
export DIE_AREA := $(shell python3 $(FLOORPLAN_PY) dar_top die)
export CORE_AREA := $(shell python3 $(FLOORPLAN_PY) dar_top core)
export PDN_TCL = $(FLOW_DIR)/tcl/pdn_top.tcl
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
# The top's logic stands in thin strips, where a 20 um reach would need twice the spare area of the partitions
export SPARE_REACH_UM = 25
export SCAN_CHAINS = clk {20 21 22} pclk {23}
export SCAN_SYNC_FIRST_STAGE = {u_[a-z_]*sync[a-z_]*\.stage1}
