# ==============================================================================
# mask.mk : stale-challenge mask as a metal-only change of the grade top
# ==============================================================================

# The grade's sources, the patch lists of the release 1.2 change and of the
# grade, and the release 1.4 base stay as they are. The mask's patches in
# eco/mask/ apply to a copy of the grade's sources, which is synthesized as
# the reference of the change. The change itself rewires spares of the
# routed grade top, level top_1200_mask.
MASK_DIR       := $(BUILD)/mask
MASK_SRC       := $(MASK_DIR)/src
MASK_PATCHES   := $(sort $(wildcard eco/mask/*.patch))
MASK_MARK      := $(MASK_SRC)/applied.txt
MASK_RTL_FILES := $(patsubst rtl/%,$(MASK_SRC)/rtl/%,$(RTL_FILES))
MASK_DESIGN    := designs/chiffonier_mle_1200_mask.json

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

$(STAMPS)/mask/src.sha: $(GRADE_MARK) FORCE
	@$(STAMP) $@ $(GRADE_MARK) $(MASK_PATCHES)

$(MASK_MARK): $(STAMPS)/mask/src.sha
	rm -rf $(MASK_SRC) && mkdir -p $(MASK_SRC)
	cp -r $(GRADE_SRC)/rtl $(GRADE_SRC)/tb $(GRADE_SRC)/model $(MASK_SRC)/
	for patch in $(MASK_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(MASK_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	cp $< $@

mask-src: $(MASK_MARK)

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

# Every run of the patched bench in the four-state simulator, with the
# CHAL_STALE check bound into the core registers
MASK_FILES_F := $(MASK_DIR)/files.f
MASK_BENCH   := $(MASK_DIR)/bench_sim

bench-sim-mask: mask-src
	sed 's|^|$(MASK_SRC)/|' $(MASK_SRC)/tb/files.f > $(MASK_FILES_F)
	echo $(MASK_SRC)/tb/chal_stale_check.sv >> $(MASK_FILES_F)
	mkdir -p $(MASK_BENCH)
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(MASK_DESIGN)'))['bench']['plusargs']))" \
	| while read -r args; do \
	    log=$(MASK_BENCH)/$$(echo "$$args" | tr -c 'a-z0-9' '_').log; \
	    SIM_SEED=1 $(SIMULATE) $(MASK_FILES_F) chiffonier_mle_tb $$args +period_ns=0.833 > $$log 2>&1 \
	      && tail -1 $$log | grep -qx 'BENCH PASS' \
	      || { echo "bench run $$args failed, see $$log"; exit 1; }; \
	    echo "$$args: BENCH PASS"; \
	  done

# ------------------------------------------------------------------------------
# Synthesis of the changed top
# ------------------------------------------------------------------------------

# The grade top's synthesis on the patched copy, as the reference that the
# changed top is proved against
DESIGN_top_1200_mask     := $(DESIGN_top_1200)
CLOCKS_top_1200_mask     := $(CLOCKS_top_1200)
BLACKBOX_top_1200_mask   := $(BLACKBOX_top_1200)
MACROS_top_1200_mask     := $(MACROS_top_1200)
SYNTH_LIBS_top_1200_mask := $(SYNTH_LIBS_top_1200)
LEF_FILES_top_1200_mask  := $(LEF_FILES_top_1200)
SDC_top_1200_mask        := $(SDC_top_1200)
SDC_COMMON_top_1200_mask := $(SDC_COMMON_top_1200)
GATE_LATENCY_top_1200_mask := $(GATE_LATENCY_top_1200)

$(STAMPS)/top_1200_mask/synth.sha $(BUILD)/synth/top_1200_mask/synth.v: private RTL_FILES = $(MASK_RTL_FILES)
$(STAMPS)/top_1200_mask/synth.sha $(BUILD)/synth/top_1200_mask/synth.v: private MARGIN_FILES = $(GRADE_MARGINS)
$(STAMPS)/top_1200_mask/synth.sha: private SDC_COMMON = $(SDC_COMMON_top_1200)
$(STAMPS)/top_1200_mask/synth.sha: $(MASK_MARK)

synth-top_1200_mask: $(BUILD)/synth/top_1200_mask/synth.v

.PHONY: mask-src bench-sim-mask synth-top_1200_mask

# ------------------------------------------------------------------------------
# Metal-only change of the grade top
# ------------------------------------------------------------------------------

# A level of its own beside the stage's trial level, on the routed grade top
# of release 1.4, with the hand-written change of eco/mask/
MASK_CHANGE := eco/mask/change_top_1200.txt

LEF_FILES_top_1200_mask  := $(LEF_FILES_top_1200)
EXTRA_LEFS_top_1200_mask := $(EXTRA_LEFS_top_1200)
GDS_FILES_top_1200_mask  := $(GDS_FILES_top_1200)
RESOLUTION_top_1200_mask := $(RESOLUTION_top_1200)

$(eval $(call metal_rules,top_1200,top_1200_mask,$(MASK_CHANGE)))

$(BUILD)/pnr/top_1200_mask/6_final.gds: $(BUILD)/pnr/slice_1200/6_final.gds

.PHONY: final-top_1200_mask
include eco/mask/checks.mk
