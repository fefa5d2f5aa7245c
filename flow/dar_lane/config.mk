# Address lane partition

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Threads, fixed so that runs repeat exactly
export NUM_CORES = 8

export DESIGN_NAME = dar_lane
export DESIGN_NICKNAME = dar_lane
export REV ?= base
export FLOW_VARIANT = $(REV)

# Synthesis
LANE_RTL_DIR_base = $(PROJECT_ROOT)/rtl
LANE_RTL_DIR_final = $(BUILD_DIR)/final/rtl
RTL_DIR = $(LANE_RTL_DIR_$(REV))
export VERILOG_FILES = $(sort $(wildcard $(RTL_DIR)/dar_lane*.sv)) \
                       $(RTL_DIR)/dar_sram_64x256.sv \
                       $(RTL_DIR)/dar_clock_gate.sv \
                       $(RTL_DIR)/dar_sync.sv
SRAM_MACROS = fakeram7_64x256
export SDC_FILE = $(PROJECT_ROOT)/constraints/dar_lane_func.sdc
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/dar_lane_shift.sdc

# Floorplan
export DIE_AREA := $(shell python3 $(FLOORPLAN_PY) dar_lane die)
export CORE_AREA := $(shell python3 $(FLOORPLAN_PY) dar_lane core)
export PDN_TCL = $(FLOW_DIR)/tcl/pdn_partition.tcl

# The final revision keeps the base revision's pins, from the committed pin file
ifeq ($(REV),final)
export FOOTPRINT_TCL = $(FLOW_DIR)/dar_lane/pins.tcl
# No spare cluster within 10 um of the pin edges, since the feed-through band and the pin columns run at their
# routing capacity with the final drop
export SPARE_PIN_MARGIN_UM = 10
endif
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.66
export SCAN_CHAINS = clk {0 1 2 3}
export SCAN_SYNC_FIRST_STAGE = {u_[a-z_]*sync[a-z_]*\.stage1}
