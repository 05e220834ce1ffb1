# ==============================================================================
# ci.mk : continuous integration and full sign-off targets
# ==============================================================================

SIGNOFF    ?= signoff
CI_DIR     := $(BUILD)/ci
CONFIG_slice := signoff/mle_slice.toml
CONFIG_top   := signoff/chiffonier_mle.toml
CONFIG_eco   := signoff/chiffonier_mle_eco.toml
CONFIG_slice_1200 := signoff/mle_slice_1200.toml
CONFIG_top_1200   := signoff/chiffonier_mle_1200.toml
CONFIG_slice_1200_metal := signoff/mle_slice_1200_metal.toml
CONFIG_top_1200_metal   := signoff/chiffonier_mle_1200_metal.toml
CONFIG_top_1200_mask    := signoff/chiffonier_mle_1200_mask.toml
CONFIG_slice_lp := signoff/mle_slice_lp.toml
CONFIG_top_lp   := signoff/chiffonier_mle_lp.toml
CONFIG_slice_compact := signoff/mle_slice_compact.toml
CONFIG_top_compact   := signoff/chiffonier_mle_compact.toml

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Model and script tests
ci-tests:
	$(PYTHON) -m pytest -q tests

# Every bench run in the four-state simulator, beside sign-off's own
# two-state runs
bench-sim:
	mkdir -p $(CI_DIR)/bench_sim
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('designs/chiffonier_mle.json'))['bench']['plusargs']))" \
	| while read -r args; do \
	    log=$(CI_DIR)/bench_sim/$$(echo "$$args" | tr -c 'a-z0-9' '_').log; \
	    SIM_SEED=1 $(SIMULATE) tb/files.f chiffonier_mle_tb $$args +period_ns=0.943 > $$log 2>&1 \
	      && tail -1 $$log | grep -qx 'BENCH PASS' \
	      || { echo "bench run $$args failed, see $$log"; exit 1; }; \
	    echo "$$args: BENCH PASS"; \
	  done

# Sources, bench, coverage and mutants of each level, from the RTL alone
# Explicit rules, because make skips pattern rules for phony targets
$(foreach level,$(LEVELS),$(eval ci-function-$(level): ; \
  $(SIGNOFF) run $(CONFIG_$(level)) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function_$(level)))

# The changed top of release 1.2 on the patched copy of the sources
ci-function-eco: eco-src
	$(SIGNOFF) run $(CONFIG_eco) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function_eco

# The slice through placement: its constraints, taps, legality and supplies,
# then its floorplan and scan targets. The top is judged on its netlist.
ci-layout: ci-flow
	$(SIGNOFF) run $(CONFIG_slice) --early $(BUILD)/pnr/slice/4_place.def --out $(CI_DIR)/early_slice
	$(SIGNOFF) run $(CONFIG_slice) --only placement,macros,grid -D stage=4_place --out $(CI_DIR)/layout_slice
	$(PYTHON) scripts/check_floorplan.py slice $(BUILD)/pnr/slice/4_place.def \
	  $(foreach lef,$(LEF_FILES_slice),--lef $(lef))

ci-early-top: synth-top
	$(SIGNOFF) run $(CONFIG_top) --early $(BUILD)/synth/top/synth.v --out $(CI_DIR)/early_top

# The function runs of the tops and of the revision's and derivative's
# slices go side by side. Each keeps two to four cores busy. Each run's
# output is printed whole when it ends.
ci-function-tops:
	$(MAKE) --no-print-directory -j8 --output-sync=target ci-function-top ci-function-eco ci-function-1200 \
	  ci-function-mask ci-function-slice_lp ci-function-top_lp ci-function-slice_compact ci-function-top_compact \
	  ci-function-eco_reset ci-function-top_1200_reset ci-function-top_lp_reset ci-function-top_compact_reset

# The 1.2 GHz grade: its lock, design and bench on the grade's copy of the
# sources at 833 ps, and its slice through placement with the grade's
# floorplan check
ci-function-1200: grade-src
	$(SIGNOFF) run $(CONFIG_top_1200) --only lock,design,bench --out $(CI_DIR)/function_1200

# The grade's changed top of release 1.5 on the mask's copy of the sources
ci-function-mask: mask-src
	$(SIGNOFF) run $(CONFIG_top_1200_mask) --only lock,design,bench --out $(CI_DIR)/function_mask

# Both levels of the low-power revision on its own sources
ci-function-slice_lp: eco-src
	$(SIGNOFF) run $(CONFIG_slice_lp) --only lock,design,bench --out $(CI_DIR)/function_slice_lp

ci-function-top_lp: eco-src
	$(SIGNOFF) run $(CONFIG_top_lp) --only lock,design,bench --out $(CI_DIR)/function_top_lp

# Both levels of the compact derivative, on the revision's sources
ci-function-slice_compact: eco-src
	$(SIGNOFF) run $(CONFIG_slice_compact) --only lock,design,bench --out $(CI_DIR)/function_slice_compact
ci-function-top_compact: eco-src
	$(SIGNOFF) run $(CONFIG_top_compact) --only lock,design,bench --out $(CI_DIR)/function_top_compact

ci-layout-1200: place-slice_1200
	$(SIGNOFF) run $(CONFIG_slice_1200) --early $(BUILD)/pnr/slice_1200/4_place.def --out $(CI_DIR)/early_slice_1200
	$(PYTHON) scripts/check_floorplan.py slice $(BUILD)/pnr/slice_1200/4_place.def --grade 1200 \
	  $(foreach lef,$(LEF_FILES_slice_1200),--lef $(lef))
	$(MAKE) --no-print-directory check-spares-place-1200

# The tops' function runs take longest, because the changed grade top's
# bench compiles for about twenty minutes on one core. Once the patched
# copies of the sources exist, they go beside every other step, which
# runs in order.
CI_STEPS := ci-tests bench-sim eco-model-test bench-sim-eco bench-sim-1200 mask-model-test bench-sim-mask bench-sim-lp reset-short-lp reset-short-eco \
            $(foreach set,eco mask lp,reset-test-mode-$(set) reset-test-mode-before-$(set)) \
            ci-function-slice ci-layout ci-early-top ci-layout-1200

ci: eco-src grade-src mask-src lp-files reset-src
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-function-tops ci-steps

ci-steps:
	$(MAKE) --no-print-directory $(CI_STEPS)

# ------------------------------------------------------------------------------
# Picture for the README
# ------------------------------------------------------------------------------

# Each picture gets a caption file with the commit that it was drawn from.
# The state of the work tree is read before the pictures are copied.
# The changed top of release 1.2 keeps the top's design name, so its picture
# takes a name of its own.
PICTURE_LEVELS  := slice top eco slice_1200 top_1200 slice_lp top_lp slice_compact top_compact
PICTURE_slice   := mle_slice
PICTURE_top     := chiffonier_mle
PICTURE_eco     := chiffonier_mle_eco
PICTURE_slice_1200 := mle_slice_1200
PICTURE_top_1200   := chiffonier_mle_1200
PICTURE_slice_lp   := mle_slice_lp
PICTURE_top_lp     := chiffonier_mle_lp
PICTURE_slice_compact := mle_slice_compact
PICTURE_top_compact   := chiffonier_mle_compact

# The changed grade top of release 1.5 is drawn with the spares that it
# takes framed and its rerouted nets alone, whole and zoomed.
picture: final-slice final-top final-eco final-slice_1200 final-top_1200 final-top_1200_mask final-slice_lp final-top_lp \
         final-slice_compact final-top_compact
	commit=$$(git rev-parse HEAD) && \
	state=$$(git status --porcelain --untracked-files=no | grep -q . && echo "with local changes" || echo clean) && \
	$(foreach level,$(PICTURE_LEVELS),cp $(BUILD)/pnr/$(level)/6_final.png doc/$(PICTURE_$(level)).png && \
	  echo "$(PICTURE_$(level)): routed layout drawn by make picture from pnr/$(level)/6_final.def at $(RESOLUTION_$(level)) um a pixel, commit $$commit, work tree $$state" \
	  > doc/$(PICTURE_$(level)).txt && ) \
	$(foreach view,change change_zoom,cp $(BUILD)/pnr/top_1200_mask/6_final_$(view).png doc/chiffonier_mle_1200_mask$(subst change,,$(view)).png && ) \
	echo "chiffonier_mle_1200_mask: changed grade top drawn by make picture from pnr/top_1200_mask/6_final.def with the taken spares framed and only the rerouted nets' wires, whole and zoomed (_zoom), commit $$commit, work tree $$state" \
	  > doc/chiffonier_mle_1200_mask.txt
	cat $(foreach level,$(PICTURE_LEVELS),doc/$(PICTURE_$(level)).txt) doc/chiffonier_mle_1200_mask.txt

# ------------------------------------------------------------------------------
# Full sign-off
# ------------------------------------------------------------------------------

# Each level from its final layout, the slice first because the top's levels
# check needs the slice's verdict on the same GDS. SIGNOFF_FLAGS=--release
# holds every run to the release bars. Runs that do not depend on each
# other may go side by side (make -j4 signoff), each on SIGNOFF_JOBS cores.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 3
signoff-slice: final-slice abstract-slice
	$(SIGNOFF) run $(CONFIG_slice) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top: signoff-slice final-top
	$(SIGNOFF) run $(CONFIG_top) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The changed top of release 1.2 from its own final layout, on the same
# slice as the 1.1 top
signoff-eco: signoff-slice eco-src synth-eco final-eco
	$(SIGNOFF) run $(CONFIG_eco) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The 1.2 GHz grade, its top framed by the changed top of release 1.2
signoff-slice_1200: final-slice_1200 abstract-slice_1200
	$(SIGNOFF) run $(CONFIG_slice_1200) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top_1200: signoff-slice_1200 final-top_1200 final-eco
	$(SIGNOFF) run $(CONFIG_top_1200) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The metal-only stage's trial changes and the grade top's stale-challenge
# mask, each on the level that its grade sign-off passed
signoff-slice_1200_metal: signoff-slice_1200 final-slice_1200_metal
	$(SIGNOFF) run $(CONFIG_slice_1200_metal) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top_1200_metal: signoff-top_1200 final-top_1200_metal
	$(SIGNOFF) run $(CONFIG_top_1200_metal) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top_1200_mask: signoff-top_1200 mask-src synth-top_1200_mask final-top_1200_mask
	$(SIGNOFF) run $(CONFIG_top_1200_mask) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The low-power revision, its top framed by the changed top of release 1.2
signoff-slice_lp: eco-src final-slice_lp abstract-slice_lp
	$(SIGNOFF) run $(CONFIG_slice_lp) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top_lp: signoff-slice_lp final-top_lp final-eco
	$(SIGNOFF) run $(CONFIG_top_lp) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# The compact derivative, its top derived from its own slice
signoff-slice_compact: eco-src final-slice_compact abstract-slice_compact
	$(SIGNOFF) run $(CONFIG_slice_compact) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top_compact: signoff-slice_compact final-top_compact
	$(SIGNOFF) run $(CONFIG_top_compact) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff: signoff-top signoff-eco signoff-top_1200 signoff-slice_1200_metal signoff-top_1200_metal signoff-top_1200_mask \
         signoff-top_lp signoff-top_compact
	$(MAKE) --no-print-directory checks

.PHONY: ci ci-steps ci-tests bench-sim picture ci-function-tops ci-layout ci-early-top signoff signoff-slice signoff-top signoff-eco \
        ci-function-1200 ci-function-mask ci-layout-1200 signoff-slice_1200 signoff-top_1200 \
        signoff-slice_1200_metal signoff-top_1200_metal signoff-top_1200_mask signoff-slice_lp signoff-top_lp \
        ci-function-slice_lp ci-function-top_lp signoff-slice_compact signoff-top_compact \
        ci-function-slice_compact ci-function-top_compact $(foreach level,$(LEVELS) eco,ci-function-$(level))
