# Four-state reset check

RESET_DIR := build/reset
RESET_MUTANT := $(RESET_DIR)/negative/rtl/dar_top_axi.sv

.PHONY: reset-x reset-x-final reset-x-checked reset-x-lowpower reset-x-negative
reset-x:
	scripts/reset_x.sh --out $(RESET_DIR)/run

# The final revision, on the patched copy of the RTL that the lane's final flow reads
reset-x-final: $(FINAL_RTL)/.patched
	scripts/reset_x.sh --out $(RESET_DIR)/final --rtl $(FINAL_RTL)

# The checked state, on the copy of the final RTL with the descriptor check
RESET_CHECKED_RTL ?= $(CHECKED_RTL)
RESET_CHECKED_OUT ?= $(RESET_DIR)/checked

reset-x-checked: $(RESET_CHECKED_RTL)/.patched
	scripts/reset_x.sh --out $(RESET_CHECKED_OUT) --rtl $(RESET_CHECKED_RTL)

# The lowpower state, on the checked copy with the lowpower patch
reset-x-lowpower: $(LOWPOWER_RTL)/.patched
	scripts/reset_x.sh --out $(RESET_DIR)/lowpower --rtl $(LOWPOWER_RTL)

# Remove the reset of the register behind axi_arvalid and expect the check to fail on it
reset-x-negative:
	@mkdir -p $(dir $(RESET_MUTANT))
	sed '/^ *ar_main_valid <= 1.b0;$$/d' rtl/dar_top_axi.sv > $(RESET_MUTANT)
	@if cmp -s rtl/dar_top_axi.sv $(RESET_MUTANT); then \
		echo "reset-x-negative: the reset of ar_main_valid was not found in rtl/dar_top_axi.sv"; \
		exit 1; \
	fi
	@scripts/reset_x.sh --out $(RESET_DIR)/negative --replace rtl/dar_top_axi.sv=$(RESET_MUTANT); \
	status=$$?; \
	if [ $$status -eq 1 ] && grep -q '^reset-x: control axi_arvalid .*FAIL unknown' $(RESET_DIR)/negative/sim.log; then \
		echo "reset-x-negative: the check failed on axi_arvalid as it must"; \
	else \
		echo "reset-x-negative: the check did not fail on axi_arvalid (exit $$status)"; \
		exit 1; \
	fi
