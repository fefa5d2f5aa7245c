# Hand-off views of both revisions and the checked state

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_BUILD := $(HANDOFF_ROOT)/build
HANDOFF_DIR ?= $(HANDOFF_BUILD)/handoff
PYTHON ?= python3
HANDOFF_MANIFEST = $(PYTHON) $(HANDOFF_ROOT)/scripts/manifest.py
HANDOFF_SPARES ?= $(HANDOFF_BUILD)/spares
HANDOFF_SPARE_LIST = openroad -python -exit $(HANDOFF_ROOT)/scripts/spare_list.py
HANDOFF_CHANGE_LIST = $(PYTHON) $(HANDOFF_ROOT)/scripts/change_list.py

# The checked top, the files of its change and the integration notes, whose section on the checked state the
# manifest names
HANDOFF_CHECKED_BUILD ?= build-dar_top_checked
HANDOFF_CHECKED_RES ?= $(HANDOFF_BUILD)/flow/results/asap7/dar_top/checked
HANDOFF_CHECKED_USED ?= $(HANDOFF_BUILD)/flow/objects/asap7/dar_top/checked/eco/spares_used.txt
HANDOFF_CHECKED_ECO ?= $(HANDOFF_BUILD)/flow/reports/asap7/dar_top/checked/metal_eco.txt
HANDOFF_CHANGES ?= $(HANDOFF_BUILD)/handoff-changes/dar_top-checked.txt
HANDOFF_NOTES ?= $(HANDOFF_ROOT)/doc/integration.rst

# Views of every level in the base revision
# The top's GDS is asked for by its file, because top-abstract would also write an abstract of the top, which the
# hand-off does not carry.
HANDOFF_BASE_VIEWS := lane-abstract lane-netlist lane-spef lane-sdc desc-abstract desc-netlist desc-spef desc-sdc \
	top-netlist top-spef top-sdc $(HANDOFF_BUILD)/dar_top-base/final.gds

# Views of the final lane. The final top is the base top with the final lane dropped in, so it is never routed here.
HANDOFF_FINAL_VIEWS := lane-abstract lane-netlist lane-spef lane-sdc

# Build the revisions one after the other, because both runs rewrite the flow's shared insertion stamp.
.PHONY: handoff handoff-base handoff-final handoff-dropin handoff-checked
handoff-base:
	$(MAKE) --no-print-directory REV=base $(HANDOFF_BASE_VIEWS)

handoff-final: handoff-base
	$(MAKE) --no-print-directory REV=final $(HANDOFF_FINAL_VIEWS)

# Run the drop-in last. It reads the final lane's abstract and GDS, which it has no rule for without REV=final.
handoff-dropin: handoff-final
	$(MAKE) --no-print-directory top-final-dropin

# Build the checked top last, from the final top
handoff-checked: handoff-dropin
	$(MAKE) --no-print-directory $(HANDOFF_CHECKED_BUILD)

# List the spare cells of each routed level. The final top's own cells are the base top's, so the manifest takes
# the base top's list for it. The checked top's list marks each spare as used by its change or free.
HANDOFF_SPARE_LEVELS := dar_lane-base dar_lane-final dar_desc-base dar_top-base dar_top-checked

.PHONY: handoff-spares handoff-changes
handoff-spares: handoff-checked
	@mkdir -p $(HANDOFF_SPARES)
	@for item in $(HANDOFF_SPARE_LEVELS); do \
		level=$${item%-*}; revision=$${item#*-}; \
		odb=$(HANDOFF_BUILD)/flow/results/asap7/$$level/$$revision/6_final.odb; used=; \
		if [ $$item = dar_top-checked ]; then \
			odb=$(HANDOFF_CHECKED_RES)/6_final.odb; used="--used $(HANDOFF_CHECKED_USED)"; \
		fi; \
		$(HANDOFF_SPARE_LIST) --level $$level --revision $$revision --odb $$odb $$used \
			--out $(HANDOFF_SPARES)/$$item.txt || exit 1; \
	done

# Write the checked top's change list from its used spares and its comparison with the final top
handoff-changes: handoff-checked
	$(HANDOFF_CHANGE_LIST) --used $(HANDOFF_CHECKED_USED) --eco $(HANDOFF_CHECKED_ECO) --out $(HANDOFF_CHANGES)

# Collect the views and write the manifest
handoff: handoff-spares handoff-changes
	rm -rf $(HANDOFF_DIR)
	$(HANDOFF_MANIFEST) --build $(HANDOFF_BUILD) --out $(HANDOFF_DIR) --spares $(HANDOFF_SPARES) \
		--checked-results $(HANDOFF_CHECKED_RES) --changes $(HANDOFF_CHANGES) --notes $(HANDOFF_NOTES)

# The same collection on small stand-in files, with one view removed, one emptied and notes that say nothing of the
# checked state. It must fail on all three and write no manifest. Then the spare list must fail on a stand-in
# database and write no list, and the change list must fail on a used spare whose output net the comparison did not
# reroute and write no list.
HANDOFF_NEGATIVE ?= $(HANDOFF_BUILD)/handoff-negative
HANDOFF_REMOVED := abstract/dar_lane-final/dar_lane.lef
HANDOFF_EMPTIED := flow/results/asap7/dar_desc/base/6_final_fast.spef
HANDOFF_STAND_IN_ODB := flow/results/asap7/dar_lane/base/6_final.odb
HANDOFF_STAND_IN_NOTES := $(HANDOFF_NEGATIVE)/build/integration.rst

.PHONY: handoff-negative
handoff-negative:
	@rm -rf $(HANDOFF_NEGATIVE) && mkdir -p $(HANDOFF_NEGATIVE)/build
	@for source in $$($(HANDOFF_MANIFEST) --build $(HANDOFF_NEGATIVE)/build --notes $(HANDOFF_STAND_IN_NOTES) \
		--list); do \
		case $$source in $(HANDOFF_NEGATIVE)/*) mkdir -p $$(dirname $$source) && echo "$$source" > $$source;; esac; \
	done
	@rm $(HANDOFF_NEGATIVE)/build/$(HANDOFF_REMOVED)
	@: > $(HANDOFF_NEGATIVE)/build/$(HANDOFF_EMPTIED)
	@if $(HANDOFF_MANIFEST) --build $(HANDOFF_NEGATIVE)/build --notes $(HANDOFF_STAND_IN_NOTES) \
		--out $(HANDOFF_NEGATIVE)/handoff > $(HANDOFF_NEGATIVE)/manifest.log 2>&1; then \
		echo "handoff-negative: the manifest passed with a view missing, one empty and no note on the checked state"; \
		exit 1; \
	fi
	@for fault in "missing .*$(HANDOFF_REMOVED)" "empty .*$(HANDOFF_EMPTIED)" "missing note on the checked state"; do \
		if ! grep -q "^handoff: $$fault" $(HANDOFF_NEGATIVE)/manifest.log; then \
			echo "handoff-negative: the manifest failed, but did not report $$fault"; exit 1; \
		fi; \
	done
	@if [ -e $(HANDOFF_NEGATIVE)/handoff/manifest.json ]; then \
		echo "handoff-negative: the manifest failed, but wrote a manifest"; exit 1; \
	fi
	@echo "handoff-negative: the manifest failed on the missing and the empty view and the missing note, as it must"
	@echo "stand-in" > $(HANDOFF_NEGATIVE)/build/$(HANDOFF_STAND_IN_ODB)
	@if $(HANDOFF_SPARE_LIST) --level dar_lane --revision base \
		--odb $(HANDOFF_NEGATIVE)/build/$(HANDOFF_STAND_IN_ODB) --out $(HANDOFF_NEGATIVE)/spares.txt \
		> $(HANDOFF_NEGATIVE)/spare_list.log 2>&1; then \
		echo "handoff-negative: the spare list passed a file that is no database"; exit 1; \
	fi
	@if ! grep -q "^spare_list: FAIL cannot read" $(HANDOFF_NEGATIVE)/spare_list.log || \
		[ -e $(HANDOFF_NEGATIVE)/spares.txt ]; then \
		echo "handoff-negative: the spare list failed, but not on the unread database"; exit 1; \
	fi
	@echo "handoff-negative: the spare list failed on a file that is no database, as it must"
	@echo "spare_00_nand20 NAND2x1_ASAP7_75t_L 72.522 36.720 check_term descriptor_check_term" \
		> $(HANDOFF_NEGATIVE)/spares_used.txt
	@printf '%s\n' "nets compared: 2" "nets rerouted: 1" "  spare_00_tie" "layers changed: M1, M2, V1" \
		"clock nets: 1, changed: 0" "instances moved, resized or removed: 0, added: 0" "metal_eco_compare: PASS" \
		> $(HANDOFF_NEGATIVE)/metal_eco.txt
	@if $(HANDOFF_CHANGE_LIST) --used $(HANDOFF_NEGATIVE)/spares_used.txt --eco $(HANDOFF_NEGATIVE)/metal_eco.txt \
		--out $(HANDOFF_NEGATIVE)/changes.txt > $(HANDOFF_NEGATIVE)/change_list.log 2>&1; then \
		echo "handoff-negative: the change list passed a used spare whose output net was not rerouted"; exit 1; \
	fi
	@if ! grep -q "^change_list: FAIL used spares drive nets that the comparison did not reroute: spare_00_nand20" \
		$(HANDOFF_NEGATIVE)/change_list.log || [ -e $(HANDOFF_NEGATIVE)/changes.txt ]; then \
		echo "handoff-negative: the change list failed, but not on the net that was not rerouted"; exit 1; \
	fi
	@echo "handoff-negative: the change list failed on a used spare whose output net was not rerouted, as it must"
