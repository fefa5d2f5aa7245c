# Top level, lowpower state

# The top's settings with the lowpower copy of the RTL and the lowpower partitions
include $(dir $(lastword $(MAKEFILE_LIST)))../dar_top/config.mk

LOWPOWER_RTL = $(BUILD_DIR)/lowpower/rtl
export VERILOG_FILES = $(LOWPOWER_RTL)/dar_desc_pkg.sv \
                       $(filter-out %/dar_desc_pkg.sv,$(sort $(wildcard $(LOWPOWER_RTL)/*.sv)))

HARD_LEFS = $(ABSTRACT_DIR)/dar_lane-lowpower/dar_lane.lef $(ABSTRACT_DIR)/dar_desc-lowpower/dar_desc.lef
HARD_SLOW_LIBS = $(ABSTRACT_DIR)/dar_lane-lowpower/dar_lane_slow.lib $(ABSTRACT_DIR)/dar_desc-lowpower/dar_desc_slow.lib
HARD_FAST_LIBS = $(ABSTRACT_DIR)/dar_lane-lowpower/dar_lane_fast.lib $(ABSTRACT_DIR)/dar_desc-lowpower/dar_desc_fast.lib
export ADDITIONAL_GDS = $(BUILD_DIR)/dar_lane-lowpower/final.gds $(BUILD_DIR)/dar_desc-lowpower/final.gds
