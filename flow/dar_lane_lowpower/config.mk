# Address lane partition, lowpower state

# The lane's settings with the lowpower copy of the RTL, and the final lane's pins and spare margin
LANE_RTL_DIR_lowpower = $(BUILD_DIR)/lowpower/rtl
include $(dir $(lastword $(MAKEFILE_LIST)))../dar_lane/config.mk

export FOOTPRINT_TCL = $(FLOW_DIR)/dar_lane/pins.tcl
export SPARE_PIN_MARGIN_UM = 10
