# Pennyroyal-DAR

.DEFAULT_GOAL := place

include flow/flow.mk
include flow/lowpower.mk
include $(wildcard scripts/*.mk)

PYTHON ?= python3
LEVELS := dar_lane dar_desc dar_top
SIGNOFF_JOBS ?= 4

# Reference model and vectors
.PHONY: cases cases-check
cases:
	$(PYTHON) model/gen_cases.py

cases-check:
	$(PYTHON) model/gen_cases.py --check
	$(PYTHON) -m unittest discover model

# Testbench on the RTL, every run
.PHONY: bench
bench:
	tb/run_bench.sh

# Sign-off checks that need only the sources, one folder a level
CI_CHECKS ?= lock,design,bench,mutants,coverage

.PHONY: $(addprefix ci-function-,$(LEVELS))
$(addprefix ci-function-,$(LEVELS)): ci-function-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out build/ci/function-$*

# The final lane's checks read the patched copy of the RTL
.PHONY: ci-function-dar_lane_final
ci-function-dar_lane_final: $(FINAL_RTL)/.patched
	signoff run signoff/dar_lane_final.toml -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out build/ci/function-dar_lane_final

# The checked top's checks read the checked copy of the RTL
.PHONY: ci-function-dar_top_checked
ci-function-dar_top_checked: $(CHECKED_RTL)/.patched
	signoff run signoff/dar_top_checked.toml -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out build/ci/function-dar_top_checked

# The lowpower levels' checks read the lowpower copy of the RTL
LOWPOWER_CONFIGS := dar_lane_lowpower dar_desc_lowpower dar_top_lowpower

.PHONY: $(addprefix ci-function-,$(LOWPOWER_CONFIGS))
$(addprefix ci-function-,$(LOWPOWER_CONFIGS)): ci-function-%: $(LOWPOWER_RTL)/.patched
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --only $(CI_CHECKS) --out build/ci/function-$*

# Constraints and taps before routing: the lane on its placed database, the others on their netlists
.PHONY: ci-early-dar_lane ci-early-dar_desc ci-early-dar_top
ci-early-dar_lane: lane-gpl
	signoff run signoff/dar_lane.toml -j $(SIGNOFF_JOBS) --early $(lane_RES)/3_3_place_gp.odb --out build/ci/early-dar_lane

ci-early-dar_desc: desc-synth
	signoff run signoff/dar_desc.toml -j $(SIGNOFF_JOBS) --early $(desc_RES)/1_2_yosys.v --out build/ci/early-dar_desc

ci-early-dar_top: top-synth
	signoff run signoff/dar_top.toml -j $(SIGNOFF_JOBS) --early $(top_RES)/1_2_yosys.v --out build/ci/early-dar_top

# Everything that CI runs: the three source-only checks and the flow side by side, each with its own log
CI_JOBS := $(addprefix ci-function-,$(LEVELS)) ci-function-dar_lane_final ci-function-dar_top_checked \
	$(addprefix ci-function-,$(LOWPOWER_CONFIGS)) ci-flow

.PHONY: ci ci-flow
ci-flow: ci-lane-gpl $(addprefix ci-early-,$(LEVELS))

# The patched copies of the RTL are made first, since jobs below read the final, checked and lowpower copies
ci: cases-check $(LOWPOWER_RTL)/.patched
	@mkdir -p build/ci
	@for job in $(CI_JOBS); do \
		( $(MAKE) --no-print-directory SIGNOFF_JOBS=3 $$job > build/ci/$$job.log 2>&1; \
		  echo $$? > build/ci/$$job.status ) & \
	done; \
	echo "ci: running $(CI_JOBS)"; \
	wait; \
	failed=0; \
	for job in $(CI_JOBS); do \
		status=$$(cat build/ci/$$job.status 2>/dev/null || echo missing); \
		echo "ci: $$job exit $$status"; \
		grep -E '^(PASS|FAIL|N/A|SIGNOFF|ci-lane-gpl:|check_plan)' build/ci/$$job.log | sed "s/^/  /"; \
		if [ "$$status" != 0 ]; then failed=1; tail -40 build/ci/$$job.log; fi; \
	done; \
	exit $$failed

# Sign-off of both revisions
# Each configuration is built to GDS from the committed sources, the command runs whole on it, and the
# project's own checks follow for each revision. A failure is reported at the end, after every run has had its
# turn. The final revision is the final lane and the base top with that lane dropped in; dar_desc is shared. The
# checked top is the final top with the descriptor check routed in metal alone on its spare cells.
CONFIGS := dar_lane dar_desc dar_top dar_lane_final dar_top_final dar_top_checked dar_lane_lowpower dar_desc_lowpower \
	dar_top_lowpower
SIGNOFF_OUT_dar_lane := build/signoff/dar_lane-base
SIGNOFF_OUT_dar_desc := build/signoff/dar_desc
SIGNOFF_OUT_dar_top := build/signoff/dar_top-base
SIGNOFF_OUT_dar_lane_final := build/signoff/dar_lane-final
SIGNOFF_OUT_dar_top_final := build/signoff/dar_top-final
SIGNOFF_OUT_dar_top_checked := build/signoff/dar_top-checked
SIGNOFF_OUT_dar_lane_lowpower := build/signoff/dar_lane-lowpower
SIGNOFF_OUT_dar_desc_lowpower := build/signoff/dar_desc-lowpower
SIGNOFF_OUT_dar_top_lowpower := build/signoff/dar_top-lowpower
OWN_CHECKS := scan-flush reset-x flat-timing check-targets
OWN_CHECKS_final := scan-flush-final reset-x-final flat-timing-final check-targets-final
OWN_CHECKS_checked := scan-flush-checked reset-x-checked flat-timing-checked check-targets-checked
OWN_CHECKS_lowpower := lowpower-equiv scan-flush-lowpower reset-x-lowpower flat-timing-lowpower check-targets-lowpower

.PHONY: signoff $(addprefix signoff-,$(CONFIGS)) $(addprefix build-,$(CONFIGS))
build-dar_lane: lane-route lane-abstract
build-dar_desc: desc-route desc-abstract
build-dar_top: top-route build-dar_lane build-dar_desc
build-dar_lane_final: $(INSERTION_STAMP)
	$(MAKE) --no-print-directory REV=final lane-route lane-abstract
build-dar_top_final: build-dar_top build-dar_lane_final
	$(MAKE) --no-print-directory REV=final top-final-dropin
build-dar_top_checked: build-dar_top_final
	$(MAKE) --no-print-directory checked-top checked-patch-negative

# The top's levels check reads the partitions' reports, so they run first. SIGNOFF_FLAGS takes --record, or
# --release for a release run once the record holds the run's figures (the two cannot be combined).
SIGNOFF_FLAGS ?=
signoff-dar_top: signoff-dar_lane signoff-dar_desc
signoff-dar_top_final: signoff-dar_desc signoff-dar_lane_final
signoff-dar_top_checked: signoff-dar_desc signoff-dar_lane_final
# The lowpower levels' [frozen] starts are the base lane, dar_desc and the base top
signoff-dar_lane_lowpower: build-dar_lane
signoff-dar_desc_lowpower: build-dar_desc
signoff-dar_top_lowpower: signoff-dar_desc_lowpower signoff-dar_lane_lowpower build-dar_top
$(addprefix signoff-,$(CONFIGS)): signoff-%: build-%
	@mkdir -p build/signoff
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT_$*) \
		> build/signoff/$*.log 2>&1; echo $$? > build/signoff/$*.status
	@tail -n 40 build/signoff/$*.log

# Own checks of the final revision
.PHONY: flat-timing-final check-targets-final
flat-timing-final:
	$(MAKE) --no-print-directory FLAT_REV=final flat-timing

check-targets-final:
	$(MAKE) --no-print-directory TARGETS_REVISION=final TARGETS_OUT=build/targets/final check-targets

# Own checks of the checked top, with four final lanes and dar_desc. Its SDC reads REV=final, and the spares that
# its change used count as design cells.
FLAT_CHECKED_DIR ?= $(FLAT_RESULTS)/dar_top/checked
FLAT_CHECKED_OUT ?= $(FLAT_ROOT)/build/flat/dar_top-checked

.PHONY: flat-timing-checked check-targets-checked
flat-timing-checked:
	$(MAKE) --no-print-directory FLAT_REV=final FLAT_TOP_DIR=$(FLAT_CHECKED_DIR) \
		FLAT_OUT=$(FLAT_CHECKED_OUT) flat-timing

check-targets-checked:
	$(MAKE) --no-print-directory TARGETS_REVISION=checked TARGETS_SPARES_USED=$(TARGETS_CHECKED_SPARES_USED) \
		TARGETS_OUT=build/targets/checked check-targets

# Own checks of the lowpower state, with four lowpower lanes and the lowpower dar_desc. Its SDC reads REV=lowpower,
# which times the lanes as the final revision's.
.PHONY: flat-timing-lowpower
flat-timing-lowpower:
	$(MAKE) --no-print-directory FLAT_REV=lowpower FLAT_TOP_DIR=$(FLAT_RESULTS)/dar_top/lowpower \
		FLAT_DESC_DIR=$(FLAT_RESULTS)/dar_desc/lowpower FLAT_OUT=$(FLAT_ROOT)/build/flat/dar_top-lowpower flat-timing

# Run the own checks one after another beside the top's sign-off runs
# Each check is a make of its own, and two of them at once would rewrite the same stage stamps.
.PHONY: own-checks
own-checks: build-dar_top_final build-dar_top_checked build-dar_top_lowpower
	@mkdir -p build/signoff
	@for check in $(OWN_CHECKS) $(OWN_CHECKS_final) $(OWN_CHECKS_checked) $(OWN_CHECKS_lowpower); do \
		$(MAKE) --no-print-directory $$check > build/signoff/$$check.log 2>&1; \
		echo $$? > build/signoff/$$check.status; \
	done

signoff: signoff-dar_top signoff-dar_top_final signoff-dar_top_checked signoff-dar_top_lowpower own-checks
	@failed=0; \
	for item in $(CONFIGS) $(OWN_CHECKS) $(OWN_CHECKS_final) $(OWN_CHECKS_checked) $(OWN_CHECKS_lowpower); do \
		status=$$(cat build/signoff/$$item.status 2>/dev/null || echo missing); \
		verdict=$$(grep -h -E "^SIGNOFF|verdict|^SCAN FLUSH|^flat_timing: (PASS|FAIL)" build/signoff/$$item.log 2>/dev/null | tail -n 1); \
		echo "signoff: $$item exit $$status $$verdict"; \
		if [ "$$status" != 0 ]; then failed=1; fi; \
	done; \
	exit $$failed

# Metal-only change on the final lane, after a sign-off run in the same build folder: the variant from the routed
# final lane, its sign-off with [frozen] base layers, pins and outline, the block targets with the variant as the
# final lane, and flat timing of the final top with the variant's lanes
.PHONY: metal-eco
metal-eco: build-dar_top_final
	@mkdir -p build/signoff
	$(MAKE) --no-print-directory metal-eco-lane metal-eco-negative
	signoff run signoff/dar_lane_metal.toml -j $(SIGNOFF_JOBS) --out build/signoff/dar_lane-metal \
		> build/signoff/dar_lane_metal.log 2>&1; echo $$? > build/signoff/dar_lane_metal.status
	@tail -n 40 build/signoff/dar_lane_metal.log
	$(MAKE) --no-print-directory TARGETS_REVISION=final TARGETS_LANE_FINAL_ODB=$(METAL_RES)/6_final.odb \
		TARGETS_LANE_FINAL_SUMMARY=$(METAL_REP)/final_summary.txt TARGETS_OUT=build/targets/metal check-targets \
		> build/signoff/check-targets-metal.log 2>&1; echo $$? > build/signoff/check-targets-metal.status
	$(MAKE) --no-print-directory FLAT_REV=final FLAT_LANE_DIR=$(METAL_RES) FLAT_OUT=build/flat/dar_top-metal \
		flat-timing > build/signoff/flat-timing-metal.log 2>&1; echo $$? > build/signoff/flat-timing-metal.status
	@failed=0; \
	for item in dar_lane_metal check-targets-metal flat-timing-metal; do \
		status=$$(cat build/signoff/$$item.status 2>/dev/null || echo missing); \
		verdict=$$(grep -h -E "^SIGNOFF|^check_targets|^flat_timing: (PASS|FAIL)" build/signoff/$$item.log 2>/dev/null | tail -n 1); \
		echo "metal-eco: $$item exit $$status $$verdict"; \
		if [ "$$status" != 0 ]; then failed=1; fi; \
	done; \
	exit $$failed

