# ==============================================================================
# eco.mk : stale-challenge change of release 1.2 on the top
# ==============================================================================

# The frozen sources stay as they are. The change is a set of patches that
# apply to a copy of rtl/, tb/ and model/ in the build folder, and the changed
# top is a layout stage on the routed database of release 1.1.
ECO_DIR      := $(BUILD)/eco
ECO_SRC      := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_MARK     := $(ECO_SRC)/applied.txt

DESIGN_eco   := chiffonier_mle
CLOCKS_eco   := $(CLOCKS_top)
BLACKBOX_eco := $(BLACKBOX_top)
MACROS_eco   := $(MACROS_top)
SYNTH_LIBS_eco := $(SYNTH_LIBS_top)
LEF_FILES_eco  := $(LEF_FILES_top)
EXTRA_LEFS_eco := $(EXTRA_LEFS_top)
EXTRA_LIBS_eco := $(EXTRA_LIBS_top)
EXTRA_LIBS_FAST_eco := $(EXTRA_LIBS_FAST_top)
EXTRA_LIBS_TYPICAL_eco := $(EXTRA_LIBS_TYPICAL_top)
SDC_eco        := $(SDC_top)
SDC_SHIFT_eco  := $(SDC_SHIFT_top)
GATE_LATENCY_eco := $(GATE_LATENCY_top)

ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

$(STAMPS)/eco/src.sha: FORCE
	@$(STAMP) $@ rtl tb model $(ECO_PATCHES)

$(ECO_MARK): $(STAMPS)/eco/src.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	cp $< $@

eco-src: $(ECO_MARK)

# ------------------------------------------------------------------------------
# Synthesis of the patched top
# ------------------------------------------------------------------------------

# The synthesis of the top with its own settings, on the patched copy
$(STAMPS)/eco/synth.sha: RTL_FILES = $(ECO_RTL_FILES)
$(STAMPS)/eco/synth.sha: $(ECO_MARK)
$(BUILD)/synth/eco/synth.v: RTL_FILES = $(ECO_RTL_FILES)

synth-eco: $(BUILD)/synth/eco/synth.v

.PHONY: eco-src synth-eco
