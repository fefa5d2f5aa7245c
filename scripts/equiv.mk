# Sequential equivalence of the lowpower modules

PYTHON ?= python3
EQUIV_DIR := build/equiv
LOWPOWER_EQUIV = $(PYTHON) scripts/lowpower_equiv.py --checked $(CHECKED_RTL) --lowpower $(LOWPOWER_RTL) \
	--out $(EQUIV_DIR)

.PHONY: lowpower-equiv lowpower-equiv-negative
lowpower-equiv: $(LOWPOWER_RTL)/.patched
	$(LOWPOWER_EQUIV) --run proof

# Break the gate enable of the fill's write registers and of one SRAM wrapper. Pass only if both proofs fail,
# each on a signal that its fault reaches.
lowpower-equiv-negative: $(LOWPOWER_RTL)/.patched
	$(LOWPOWER_EQUIV) --run negative
