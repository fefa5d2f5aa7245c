# Hand-off views of both revisions

HANDOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_BUILD := $(HANDOFF_ROOT)/build
HANDOFF_DIR ?= $(HANDOFF_BUILD)/handoff
PYTHON ?= python3
HANDOFF_MANIFEST = $(PYTHON) $(HANDOFF_ROOT)/scripts/manifest.py
HANDOFF_SPARES := $(HANDOFF_BUILD)/spares
HANDOFF_SPARE_LIST = openroad -python -exit $(HANDOFF_ROOT)/scripts/spare_list.py

# Views of every level in the base revision
# The top's GDS is asked for by its file, because top-abstract would also write an abstract of the top, which the
# hand-off does not carry.
HANDOFF_BASE_VIEWS := lane-abstract lane-netlist lane-spef lane-sdc desc-abstract desc-netlist desc-spef desc-sdc \
	top-netlist top-spef top-sdc $(HANDOFF_BUILD)/dar_top-base/final.gds

# Views of the final lane. The final top is the base top with the final lane dropped in, so it is never routed here.
HANDOFF_FINAL_VIEWS := lane-abstract lane-netlist lane-spef lane-sdc

# Build the revisions one after the other, because both runs rewrite the flow's shared insertion stamp.
.PHONY: handoff handoff-base handoff-final handoff-dropin
handoff-base:
	$(MAKE) --no-print-directory REV=base $(HANDOFF_BASE_VIEWS)

handoff-final: handoff-base
	$(MAKE) --no-print-directory REV=final $(HANDOFF_FINAL_VIEWS)

# Run the drop-in last. It reads the final lane's abstract and GDS, which it has no rule for without REV=final.
handoff-dropin: handoff-final
	$(MAKE) --no-print-directory top-final-dropin

# List the spare cells of each routed level. The final top's own cells are the base top's, so the manifest takes
# the base top's list for it.
HANDOFF_SPARE_LEVELS := dar_lane-base dar_lane-final dar_desc-base dar_top-base

.PHONY: handoff-spares
handoff-spares: handoff-dropin
	@mkdir -p $(HANDOFF_SPARES)
	@for item in $(HANDOFF_SPARE_LEVELS); do \
		level=$${item%-*}; revision=$${item#*-}; \
		$(HANDOFF_SPARE_LIST) --level $$level --revision $$revision \
			--odb $(HANDOFF_BUILD)/flow/results/asap7/$$level/$$revision/6_final.odb \
			--out $(HANDOFF_SPARES)/$$item.txt || exit 1; \
	done

# Collect the views and write the manifest
handoff: handoff-spares
	rm -rf $(HANDOFF_DIR)
	$(HANDOFF_MANIFEST) --build $(HANDOFF_BUILD) --out $(HANDOFF_DIR)

# The same collection on small stand-in files, with one view removed and one emptied. It must fail on both and
# write no manifest. Then the spare list must fail on a stand-in database and write no list.
HANDOFF_NEGATIVE ?= $(HANDOFF_BUILD)/handoff-negative
HANDOFF_REMOVED := abstract/dar_lane-final/dar_lane.lef
HANDOFF_EMPTIED := flow/results/asap7/dar_desc/base/6_final_fast.spef
HANDOFF_STAND_IN_ODB := flow/results/asap7/dar_lane/base/6_final.odb

.PHONY: handoff-negative
handoff-negative:
	@rm -rf $(HANDOFF_NEGATIVE) && mkdir -p $(HANDOFF_NEGATIVE)/build
	@for source in $$($(HANDOFF_MANIFEST) --build $(HANDOFF_NEGATIVE)/build --list); do \
		case $$source in $(HANDOFF_NEGATIVE)/*) mkdir -p $$(dirname $$source) && echo "$$source" > $$source;; esac; \
	done
	@rm $(HANDOFF_NEGATIVE)/build/$(HANDOFF_REMOVED)
	@: > $(HANDOFF_NEGATIVE)/build/$(HANDOFF_EMPTIED)
	@if $(HANDOFF_MANIFEST) --build $(HANDOFF_NEGATIVE)/build --out $(HANDOFF_NEGATIVE)/handoff \
		> $(HANDOFF_NEGATIVE)/manifest.log 2>&1; then \
		echo "handoff-negative: the manifest passed with a view missing and one empty"; exit 1; \
	fi
	@for fault in "missing .*$(HANDOFF_REMOVED)" "empty .*$(HANDOFF_EMPTIED)"; do \
		if ! grep -q "^handoff: $$fault" $(HANDOFF_NEGATIVE)/manifest.log; then \
			echo "handoff-negative: the manifest failed, but did not report $$fault"; exit 1; \
		fi; \
	done
	@if [ -e $(HANDOFF_NEGATIVE)/handoff/manifest.json ]; then \
		echo "handoff-negative: the manifest failed, but wrote a manifest"; exit 1; \
	fi
	@echo "handoff-negative: the manifest failed on the missing and the empty view, as it must"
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
