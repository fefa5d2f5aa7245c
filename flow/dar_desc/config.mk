# Descriptor partition

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Threads, fixed so that runs repeat exactly
export NUM_CORES = 4

export DESIGN_NAME = dar_desc
export DESIGN_NICKNAME = dar_desc
export FLOW_VARIANT = base

# Synthesis
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/dar_desc_pkg.sv \
                       $(filter-out %/dar_desc_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/dar_desc*.sv))) \
                       $(PROJECT_ROOT)/rtl/dar_sram_64x21.sv \
                       $(PROJECT_ROOT)/rtl/dar_sram_64x256.sv \
                       $(PROJECT_ROOT)/rtl/dar_sram_256x128.sv \
                       $(PROJECT_ROOT)/rtl/dar_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/dar_sync.sv
SRAM_MACROS = fakeram7_64x21 fakeram7_64x256 fakeram_256x128
export SDC_FILE = $(PROJECT_ROOT)/constraints/dar_desc_func.sdc
export SHIFT_SDC = $(PROJECT_ROOT)/constraints/dar_desc_shift.sdc

# Floorplan
export DIE_AREA := $(shell python3 $(FLOORPLAN_PY) dar_desc die)
export CORE_AREA := $(shell python3 $(FLOORPLAN_PY) dar_desc core)
export PDN_TCL = $(FLOW_DIR)/tcl/pdn_partition.tcl
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.66
# The logic stands in strips between eight SRAMs, where a 20 um reach would need about 2% of the cell area in spares
export SPARE_REACH_UM = 25
export SCAN_CHAINS = clk {0 1 2 3}
export SCAN_SYNC_FIRST_STAGE = {u_[a-z_]*sync[a-z_]*\.stage1}
