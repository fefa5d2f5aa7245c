# Power breakdown of the sign-off runs

POWER_OUT ?= build/power
POWER_JOBS ?= 2

# Each level's standard cells by kind and unit, from a finished sign-off run: $(1) run folder, $(2) netlist
power_breakdown = $(PYTHON) scripts/power_breakdown.py --run $(1) --netlist $(2) --label $(notdir $(1)) \
	--json $(POWER_OUT)/$(notdir $(1)).json > $(POWER_OUT)/$(notdir $(1)).txt

.PHONY: power-breakdown power-breakdown-lowpower
power-breakdown:
	@mkdir -p $(POWER_OUT)
	$(call power_breakdown,build/signoff/dar_lane-final,build/flow/results/asap7/dar_lane/final/6_final.v)
	$(call power_breakdown,build/signoff/dar_desc,build/flow/results/asap7/dar_desc/base/6_final.v)
	$(call power_breakdown,build/signoff/dar_top-checked,build/flow/results/asap7/dar_top/checked/6_final.v)

power-breakdown-lowpower:
	@mkdir -p $(POWER_OUT)
	$(call power_breakdown,build/signoff/dar_lane-lowpower,build/flow/results/asap7/dar_lane/lowpower/6_final.v)
	$(call power_breakdown,build/signoff/dar_desc-lowpower,build/flow/results/asap7/dar_desc/lowpower/6_final.v)
	$(call power_breakdown,build/signoff/dar_top-lowpower,build/flow/results/asap7/dar_top/lowpower/6_final.v)

# dar_desc's power in the phases of the workload, from the bench's hit-window figures
POWER_PHASE_warmup = to_ns = "hit_window_start_ns"
POWER_PHASE_hits = from_ns = "hit_window_start_ns"\nto_ns = "hit_window_end_ns"
POWER_PHASE_tail = from_ns = "hit_window_end_ns"

.PHONY: power-phases
power-phases: $(addprefix power-phase-,warmup hits tail)

power-phase-%:
	@mkdir -p $(POWER_OUT)
	printf 'include = "signoff/dar_desc.toml"\nname = "dar_desc-$*"\n\n[power]\n$(POWER_PHASE_$*)\n' \
		> $(POWER_OUT)/dar_desc_$*.toml
	signoff run $(POWER_OUT)/dar_desc_$*.toml -j $(POWER_JOBS) --only power --out $(POWER_OUT)/dar_desc-$* \
		> $(POWER_OUT)/dar_desc_$*.log 2>&1
	@grep -E "^figures|^SIGNOFF" $(POWER_OUT)/dar_desc_$*.log
