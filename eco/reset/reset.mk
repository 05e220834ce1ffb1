# ==============================================================================
# reset.mk : reset mend of the released tops as a metal change
# ==============================================================================

# The mend changes rtl/reset_sync.sv alone (eco/reset/rtl.patch). Each
# released top keeps its sources and layout, and its mended top is a level
# of its own: the synthesis of its sources with the patched reset_sync.sv
# as the reference, and a metal change on its routed database that needs
# no new cell. The change file of each level is written from the base's
# final netlist by eco/reset/change_file.py.
RESET_DIR    := $(BUILD)/reset_mend
RESET_SYNC   := $(RESET_DIR)/rtl/reset_sync.sv
RESET_PATCH  := eco/reset/rtl.patch
RESET_LEVELS := eco_reset top_1200_reset top_lp_reset top_compact_reset

# Base of each mended level, the level whose settings its stage runs with,
# and its sources
RESET_BASE_eco_reset           := eco
RESET_BASE_top_1200_reset      := top_1200_mask
RESET_BASE_top_lp_reset        := top_lp
RESET_BASE_top_compact_reset   := top_compact
RESET_ENV_eco_reset            := top
RESET_ENV_top_1200_reset       := top_1200
RESET_ENV_top_lp_reset         := top_lp
RESET_ENV_top_compact_reset    := top_compact
RESET_SOURCES_eco_reset         = $(ECO_RTL_FILES)
RESET_SOURCES_top_1200_reset    = $(MASK_RTL_FILES)
RESET_SOURCES_top_lp_reset      = $(LP_RTL_FILES)
RESET_SOURCES_top_compact_reset = $(LP_RTL_FILES)
RESET_MARK_eco_reset           := $(ECO_MARK)
RESET_MARK_top_1200_reset      := $(MASK_MARK)
RESET_MARK_top_lp_reset        := $(ECO_MARK)
RESET_MARK_top_compact_reset   := $(ECO_MARK)
RESET_MARGINS_eco_reset        := flow/common/margins.tcl
RESET_MARGINS_top_1200_reset   := $(GRADE_MARGINS)
RESET_MARGINS_top_lp_reset     := $(LP_MARGINS)
RESET_MARGINS_top_compact_reset := $(COMPACT_MARGINS)

reset_sources = $(foreach file,$(RESET_SOURCES_$(1)),$(if $(filter %/rtl/reset_sync.sv,$(file)),$(RESET_SYNC),$(file)))

# ------------------------------------------------------------------------------
# Patched synchronizer
# ------------------------------------------------------------------------------

$(STAMPS)/reset_mend/src.sha: FORCE
	@$(STAMP) $@ rtl/reset_sync.sv $(RESET_PATCH)

$(RESET_SYNC): $(STAMPS)/reset_mend/src.sha
	rm -rf $(RESET_DIR)/rtl && mkdir -p $(RESET_DIR)/rtl
	cp rtl/reset_sync.sv $(RESET_DIR)/rtl/
	patch -d $(RESET_DIR) -p1 --no-backup-if-mismatch --forward < $(RESET_PATCH)

reset-src: $(RESET_SYNC)

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

# $(1) mended level
define reset_level
DESIGN_$(1)       := $$(DESIGN_$(RESET_ENV_$(1)))
FLOW_LEVEL_$(1)   := top
CLOCKS_$(1)       := $$(CLOCKS_top)
BLACKBOX_$(1)     := $$(BLACKBOX_top)
MACROS_$(1)       := $$(MACROS_top)
SYNTH_LIBS_$(1)   := $$(SYNTH_LIBS_$(RESET_ENV_$(1)))
LEF_FILES_$(1)    := $$(LEF_FILES_$(RESET_ENV_$(1)))
EXTRA_LEFS_$(1)   := $$(EXTRA_LEFS_$(RESET_ENV_$(1)))
EXTRA_LIBS_$(1)   := $$(EXTRA_LIBS_$(RESET_ENV_$(1)))
EXTRA_LIBS_FAST_$(1) := $$(EXTRA_LIBS_FAST_$(RESET_ENV_$(1)))
EXTRA_LIBS_TYPICAL_$(1) := $$(EXTRA_LIBS_TYPICAL_$(RESET_ENV_$(1)))
SDC_$(1)          := $$(SDC_$(RESET_ENV_$(1)))
SDC_SHIFT_$(1)    := $$(SDC_SHIFT_$(RESET_ENV_$(1)))
SDC_COMMON_$(1)   := $$(SDC_COMMON_$(RESET_ENV_$(1)))
GATE_LATENCY_$(1) := $$(GATE_LATENCY_$(RESET_ENV_$(1)))
GDS_FILES_$(1)    := $$(GDS_FILES_$(RESET_ENV_$(1)))
TIMING_SETTINGS_$(1) := $$(TIMING_SETTINGS_$(RESET_ENV_$(1)))
RESOLUTION_$(1)   := $$(RESOLUTION_top)

$(STAMPS)/$(1)/synth.sha $(BUILD)/synth/$(1)/synth.v: private RTL_FILES = $$(call reset_sources,$(1))
$(STAMPS)/$(1)/synth.sha $(BUILD)/synth/$(1)/synth.v: private MARGIN_FILES = $(RESET_MARGINS_$(1))
$(STAMPS)/$(1)/synth.sha: private SDC_COMMON := $$(or $$(SDC_COMMON_$(RESET_ENV_$(1))),$$(SDC_COMMON))
$(STAMPS)/$(1)/synth.sha: $(RESET_SYNC) $(RESET_MARK_$(1))

synth-$(1): $(BUILD)/synth/$(1)/synth.v

# Change file from the base's final netlist and placement
$(RESET_DIR)/change_$(1).txt: $(BUILD)/pnr/$(RESET_BASE_$(1))/6_final.odb eco/reset/change_file.py
	mkdir -p $$(@D)
	$$(PYTHON) eco/reset/change_file.py --netlist $(BUILD)/pnr/$(RESET_BASE_$(1))/6_final.v \
	  --level $(1) > $$@.part
	mv $$@.part $$@
	cat $$@

$(STAMPS)/$(1)/metal.sha: $(BUILD)/pnr/$(RESET_BASE_$(1))/6_final.odb $(RESET_DIR)/change_$(1).txt FORCE
	@$$(STAMP) $$@ \
	  --text "$$(TOOL_VERSIONS) $$(THREADS)$$(if $$(STAGE_SETTINGS_$(RESET_ENV_$(1))), $$(STAGE_SETTINGS_$(RESET_ENV_$(1))))" \
	  $(BUILD)/pnr/$(RESET_BASE_$(1))/6_final.odb $(BUILD)/pnr/$(RESET_BASE_$(1))/scan_chains.txt \
	  $$(METAL_SCRIPTS) flow/top/routing.tcl eco/reset/free.tcl $(RESET_DIR)/change_$(1).txt \
	  $$(wildcard $$(SDC_$(1))) $$(SDC_COMMON_$(1)) $$(wildcard $$(TECH_DIR)/*) \
	  $$(filter $$(BUILD)/%,$$(EXTRA_LEFS_$(1)) $$(EXTRA_LIBS_$(1)) $$(EXTRA_LIBS_FAST_$(1)))

$(BUILD)/pnr/$(1)/6_final.odb: $(STAMPS)/$(1)/metal.sha
	mkdir -p $$(@D)
	rm -f $$@ $$(@:.odb=.def)
	$$(call pnr_run,BASE_ODB=$(BUILD)/pnr/$(RESET_BASE_$(1))/6_final.odb CHANGE_FILE=$(RESET_DIR)/change_$(1).txt \
	  OUT_ODB=$$(@D)/5_free.odb,eco/reset/free.tcl,$$(@D)/5_free.log)
	grep '^free:' $$(@D)/5_free.log
	$$(call pnr_run,$$(call stage_env,$(RESET_ENV_$(1))) OUT_DIR=$(BUILD)/pnr/$(1) FLOW_LEVEL=top \
	  BASE_ODB=$$(@D)/5_free.odb CHANGE_FILE=$(RESET_DIR)/change_$(1).txt,flow/common/metal_change.tcl,$$(@D)/6_final.log)
	grep '^metal:' $$(@D)/6_final.log
	cp $(BUILD)/pnr/$(RESET_BASE_$(1))/scan_chains.txt $$(@D)/
	test -s $$@ && test -s $$(@:.odb=.def)

$(BUILD)/pnr/$(1)/6_final.gds: $(lastword $(GDS_FILES_$(RESET_ENV_$(1))))

final-$(1): $(BUILD)/pnr/$(1)/6_final.gds $(BUILD)/pnr/$(1)/6_final.png
endef

$(foreach level,$(RESET_LEVELS),$(eval $(call reset_level,$(level))))

# The revision's cell list serves its mended tops too
$(foreach level,top_lp_reset top_compact_reset,$(foreach path,$(STAMPS)/$(level) $(BUILD)/synth/$(level) $(BUILD)/pnr/$(level) \
  $(BUILD)/abstract/$(level) $(BUILD)/timing/$(level),$(eval $(path)/%: private TECH_DIR = $(LP_TECH_DIR))))
$(foreach level,top_lp_reset top_compact_reset,$(eval $(STAMPS)/$(level)/%: private DONT_USE_FILE = $(LP_TECH_DIR)/dont_use.txt))
$(foreach level,top_lp_reset top_compact_reset,$(eval $(BUILD)/synth/$(level)/%: private DONT_USE_FILE = $(LP_TECH_DIR)/dont_use.txt))
$(foreach level,top_lp_reset top_compact_reset,$(eval $(STAMPS)/$(level)/synth.sha: $(LP_TECH_DIR)/dont_use.txt))

final-reset: $(foreach level,$(RESET_LEVELS),final-$(level))

.PHONY: reset-src final-reset $(foreach level,$(RESET_LEVELS),synth-$(level) final-$(level))

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

CONFIG_eco_reset      := signoff/chiffonier_mle_eco_reset.toml
CONFIG_top_1200_reset := signoff/chiffonier_mle_1200_reset.toml
CONFIG_top_lp_reset   := signoff/chiffonier_mle_lp_reset.toml
CONFIG_top_compact_reset := signoff/chiffonier_mle_compact_reset.toml

signoff-eco_reset: signoff-slice reset-src eco-src synth-eco_reset final-eco_reset
	$(SIGNOFF) run $(CONFIG_eco_reset) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top_1200_reset: signoff-slice_1200 reset-src mask-src synth-top_1200_reset final-top_1200_reset
	$(SIGNOFF) run $(CONFIG_top_1200_reset) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top_lp_reset: signoff-slice_lp reset-src eco-src synth-top_lp_reset final-top_lp_reset
	$(SIGNOFF) run $(CONFIG_top_lp_reset) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top_compact_reset: signoff-slice_compact reset-src eco-src synth-top_compact_reset final-top_compact_reset
	$(SIGNOFF) run $(CONFIG_top_compact_reset) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff: signoff-eco_reset signoff-top_1200_reset signoff-top_lp_reset signoff-top_compact_reset

# Lock, design and bench of each mended top, from its sources
ci-function-eco_reset: reset-src eco-src
	$(SIGNOFF) run $(CONFIG_eco_reset) --only lock,design,bench --out $(CI_DIR)/function_eco_reset

ci-function-top_1200_reset: reset-src mask-src
	$(SIGNOFF) run $(CONFIG_top_1200_reset) --only lock,design,bench --out $(CI_DIR)/function_top_1200_reset

ci-function-top_lp_reset: reset-src eco-src
	$(SIGNOFF) run $(CONFIG_top_lp_reset) --only lock,design,bench --out $(CI_DIR)/function_top_lp_reset

ci-function-top_compact_reset: reset-src eco-src
	$(SIGNOFF) run $(CONFIG_top_compact_reset) --only lock,design,bench --out $(CI_DIR)/function_top_compact_reset

.PHONY: $(foreach level,$(RESET_LEVELS),signoff-$(level) ci-function-$(level))
include eco/reset/checks.mk

# ------------------------------------------------------------------------------
# Views and hand-off
# ------------------------------------------------------------------------------

# Each mended top is handed off with its part's slice, for example
# make handoff HANDOFF_LEVELS="slice_lp top_lp_reset".
$(foreach level,$(RESET_LEVELS),$(eval HANDOFF_SDC_SETTINGS_$(level)_shift := GATES_FREE=1))
LIMITS_top_lp_reset := $(LIMITS_top_lp)
LIMITS_top_compact_reset := $(LIMITS_top_compact)
$(foreach level,$(RESET_LEVELS),$(eval $(call view_rules,$(level))))
$(foreach level,$(RESET_LEVELS),$(foreach mode,$(MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))
$(foreach level,$(RESET_LEVELS),$(eval $(call handoff_rules,$(level))))
$(BUILD)/handoff_work_lp_reset/% $(BUILD)/handoff_work_compact_reset/%: private TECH_DIR = $(LP_TECH_DIR)
