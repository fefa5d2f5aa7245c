# Checked top

# The final top's settings, with the checked copy of the RTL
# REV stays final, so that the final lane's abstract, layout and Liberty are read. FLOW_VARIANT is checked.
include $(dir $(lastword $(MAKEFILE_LIST)))../dar_top/config.mk

CHECKED_RTL = $(BUILD_DIR)/checked/rtl
export VERILOG_FILES = $(CHECKED_RTL)/dar_desc_pkg.sv \
                       $(filter-out %/dar_desc_pkg.sv,$(sort $(wildcard $(CHECKED_RTL)/*.sv)))
