# Descriptor partition, lowpower state

# The partition's settings with the lowpower copy of the RTL
include $(dir $(lastword $(MAKEFILE_LIST)))../dar_desc/config.mk

export FLOW_VARIANT = lowpower
LOWPOWER_RTL = $(BUILD_DIR)/lowpower/rtl
export VERILOG_FILES = $(LOWPOWER_RTL)/dar_desc_pkg.sv \
                       $(filter-out %/dar_desc_pkg.sv,$(sort $(wildcard $(LOWPOWER_RTL)/dar_desc*.sv))) \
                       $(LOWPOWER_RTL)/dar_sram_64x21.sv \
                       $(LOWPOWER_RTL)/dar_sram_64x256.sv \
                       $(LOWPOWER_RTL)/dar_sram_256x128.sv \
                       $(LOWPOWER_RTL)/dar_clock_gate.sv \
                       $(LOWPOWER_RTL)/dar_sync.sv
