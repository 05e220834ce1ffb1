# ==============================================================================
# compact.mk : compact derivative of the low-power revision
# ==============================================================================

# The derivative builds the revision's sources, synthesis, cell list and
# clock gates again in a smaller outline. Its floorplan, pins, grid, stage
# margins, latency files and routing settings are level settings of its own.
COMPACT_LEVELS := slice_compact top_compact
COMPACT_DIR    := $(BUILD)/compact

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Fixed from the derivative's first synthesis (specification, compact
# derivative): the slice core on the 0.432 um and 2.16 um grids nearest 70%
# with its aspect within 1% of 1:1.25, and the top derived from that slice
# as the released top is.
COMPACT_CORE_WIDTH   := 71.280
COMPACT_CORE_HEIGHT  := 88.560
COMPACT_SLICE_WIDTH  := 73.440
COMPACT_SLICE_HEIGHT := 90.720
COMPACT_DIE_WIDTH    := 273.888
COMPACT_DIE_HEIGHT   := 195.480

# Outer banks' pins toward the slice edge (edge) or the inner column (inner)
COMPACT_OUTER_PINS ?= edge

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

DESIGN_slice_compact     := mle_slice
DESIGN_top_compact       := chiffonier_mle
FLOW_LEVEL_slice_compact := slice
FLOW_LEVEL_top_compact   := top
CLOCKS_slice_compact     := $(CLOCKS_slice)
CLOCKS_top_compact       := $(CLOCKS_top)
BLACKBOX_slice_compact   :=
BLACKBOX_top_compact     := mle_slice
MACROS_slice_compact     := $(MACROS_slice)
MACROS_top_compact       := $(MACROS_top)
SYNTH_LIBS_slice_compact := $(SYNTH_LIBS_slice)
SYNTH_LIBS_top_compact   := $(SYNTH_LIBS_top)
LEF_FILES_slice_compact  := $(LEF_FILES_slice)
LEF_FILES_top_compact    := $(LEF_FILES_top_lp)

SDC_slice_compact        := $(SDC_slice)
SDC_top_compact          := $(SDC_top)
SDC_SHIFT_slice_compact  := $(SDC_SHIFT_slice)
SDC_SHIFT_top_compact    := $(SDC_SHIFT_top)

# Stage margins, clock gate latency and wire table of the derivative.
# COMPACT_RC_TABLE_<level>, when set, is a table refitted for that level
# alone, laid over the released one. The slice's table is fitted by make
# rc-fit-compact on a build made without it (COMPACT_RC_FIT=0).
COMPACT_MARGINS               := flow/common/margins_compact.tcl
COMPACT_RC_FIT                ?= 1
COMPACT_RC_TABLE_slice_compact ?= $(if $(filter 1,$(COMPACT_RC_FIT)),flow/common/rc_table_compact.tcl)
COMPACT_RC_TABLE_top_compact   ?=
GATE_LATENCY_slice_compact    := flow/slice/clock_gate_latency_compact.tcl
GATE_LATENCY_top_compact      := flow/top/clock_gate_latency_compact.tcl
compact_rc_setting             = $(if $(COMPACT_RC_TABLE_$(1)),RC_TABLE=$(COMPACT_RC_TABLE_$(1)))

STAGE_SETTINGS_slice_compact := $(strip MARGIN_FILE=$(COMPACT_MARGINS) $(call compact_rc_setting,slice_compact) \
  CORE_WIDTH=$(COMPACT_CORE_WIDTH) CORE_HEIGHT=$(COMPACT_CORE_HEIGHT) \
  BANK_ARRANGEMENT=sides BANK_OUTER_PINS=$(COMPACT_OUTER_PINS))
STAGE_SETTINGS_top_compact   := $(strip MARGIN_FILE=$(COMPACT_MARGINS) $(call compact_rc_setting,top_compact) \
  SLICE_WIDTH=$(COMPACT_SLICE_WIDTH) SLICE_HEIGHT=$(COMPACT_SLICE_HEIGHT) \
  DIE_WIDTH=$(COMPACT_DIE_WIDTH) DIE_HEIGHT=$(COMPACT_DIE_HEIGHT) \
  ROUTE_ADJUSTMENT=0.10 ROUTE_HOLD_LOWEST=M4 PORT_HOLD_MARGIN=30)
STAGE_FILES_slice_compact    := $(COMPACT_MARGINS) $(COMPACT_RC_TABLE_slice_compact)
STAGE_FILES_top_compact      := $(COMPACT_MARGINS) $(COMPACT_RC_TABLE_top_compact)
TIMING_SETTINGS_slice_compact := $(call compact_rc_setting,slice_compact)
TIMING_SETTINGS_top_compact   := $(call compact_rc_setting,top_compact)

SCRIPTS_place_top_compact := $(SCRIPTS_place_top)

# The derivative's top places the derivative's slice by its views.
SLICE_COMPACT_VIEWS            := $(BUILD)/abstract/slice_compact
EXTRA_LEFS_top_compact         := $(SLICE_COMPACT_VIEWS)/mle_slice.lef
EXTRA_LIBS_top_compact         := $(SLICE_COMPACT_VIEWS)/mle_slice_ss.lib
EXTRA_LIBS_FAST_top_compact    := $(SLICE_COMPACT_VIEWS)/mle_slice_ff.lib
EXTRA_LIBS_TYPICAL_top_compact := $(SLICE_COMPACT_VIEWS)/mle_slice_tt.lib

GDS_FILES_slice_compact  := $(GDS_FILES_slice)
GDS_FILES_top_compact    := $(GDS_FILES_slice) $(BUILD)/pnr/slice_compact/6_final.gds
RESOLUTION_slice_compact := $(RESOLUTION_slice)
RESOLUTION_top_compact   := $(RESOLUTION_top)

# The revision's cell list
$(foreach level,$(COMPACT_LEVELS),$(eval $(STAMPS)/$(level)/%: private TECH_DIR = $(LP_TECH_DIR)))
$(foreach level,$(COMPACT_LEVELS),$(eval $(BUILD)/synth/$(level)/%: private TECH_DIR = $(LP_TECH_DIR)))
$(foreach level,$(COMPACT_LEVELS),$(eval $(BUILD)/pnr/$(level)/%: private TECH_DIR = $(LP_TECH_DIR)))
$(foreach level,$(COMPACT_LEVELS),$(eval $(BUILD)/abstract/$(level)/%: private TECH_DIR = $(LP_TECH_DIR)))
$(foreach level,$(COMPACT_LEVELS),$(eval $(BUILD)/timing/$(level)/%: private TECH_DIR = $(LP_TECH_DIR)))
$(BUILD)/handoff_work_compact/%: private TECH_DIR = $(LP_TECH_DIR)
$(foreach level,$(COMPACT_LEVELS),$(eval $(STAMPS)/$(level)/%: private DONT_USE_FILE = $(LP_TECH_DIR)/dont_use.txt))
$(foreach level,$(COMPACT_LEVELS),$(eval $(BUILD)/synth/$(level)/%: private DONT_USE_FILE = $(LP_TECH_DIR)/dont_use.txt))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(foreach level,$(COMPACT_LEVELS),$(eval \
  $(STAMPS)/$(level)/synth.sha $(BUILD)/synth/$(level)/synth.v: private RTL_FILES = $(LP_RTL_FILES)))
$(foreach level,$(COMPACT_LEVELS),$(eval \
  $(STAMPS)/$(level)/synth.sha $(BUILD)/synth/$(level)/synth.v: private MARGIN_FILES = $(COMPACT_MARGINS)))
$(foreach level,$(COMPACT_LEVELS),$(eval $(STAMPS)/$(level)/synth.sha: $(ECO_MARK) $(LP_TECH_DIR)/dont_use.txt))
$(foreach level,$(COMPACT_LEVELS),$(eval synth-$(level): $(BUILD)/synth/$(level)/synth.v))
$(STAMPS)/top_compact/synth.sha: $(EXTRA_LEFS_top_compact) $(EXTRA_LIBS_top_compact)

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

$(foreach stage,$(STAGES),$(foreach level,$(COMPACT_LEVELS),$(eval $(call stage_rules,$(stage),$(level)))))

$(foreach level,$(COMPACT_LEVELS),$(eval $(STAMPS)/$(level)/floorplan.sha: $(LP_TECH_DIR)/dont_use.txt))
$(STAMPS)/top_compact/floorplan.sha: $(EXTRA_LEFS_top_compact) $(EXTRA_LIBS_top_compact)
$(STAMPS)/top_compact/cts.sha $(STAMPS)/top_compact/route.sha $(STAMPS)/top_compact/finish.sha: $(EXTRA_LIBS_FAST_top_compact)
$(BUILD)/pnr/top_compact/6_final.gds: $(BUILD)/pnr/slice_compact/6_final.gds

$(foreach level,$(COMPACT_LEVELS),$(eval final-$(level): \
  $(BUILD)/pnr/$(level)/6_final.gds $(BUILD)/pnr/$(level)/6_final.png))

final-compact: $(foreach level,$(COMPACT_LEVELS),final-$(level))

all: final-compact

# ------------------------------------------------------------------------------
# Views and hand-off
# ------------------------------------------------------------------------------

LIMITS_slice_compact := signoff/mle_slice_compact.limits.toml
LIMITS_top_compact   := signoff/chiffonier_mle_compact.limits.toml

SIGNOFF_REPORT_slice_compact ?= $(BUILD)/signoff/mle_slice_compact/report.json
SIGNOFF_REPORT_top_compact   ?= $(BUILD)/signoff/chiffonier_mle_compact/report.json

HANDOFF_SDC_SETTINGS_slice_compact_shift := GATES_FREE=1
HANDOFF_SDC_SETTINGS_top_compact_shift   := GATES_FREE=1

$(foreach level,$(COMPACT_LEVELS),$(eval $(call view_rules,$(level))))
$(foreach level,$(COMPACT_LEVELS),$(foreach mode,$(MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))
$(foreach level,$(COMPACT_LEVELS),$(eval $(call handoff_rules,$(level))))

ifeq ($(HANDOFF_GRADE),_compact)
handoff-flow: private TECH_DIR = $(LP_TECH_DIR)
handoff-flow: $(LP_TECH_DIR)/dont_use.txt
endif

.PHONY: final-compact \
        $(foreach level,$(COMPACT_LEVELS),synth-$(level) final-$(level) abstract-$(level) handoff-$(level)) \
        $(foreach stage,$(STAGES),$(foreach level,$(COMPACT_LEVELS),$(stage)-$(level)))

# ------------------------------------------------------------------------------
# Bank arrangement at placement
# ------------------------------------------------------------------------------

# Worst paths to and from each bank and the global route's overflow of a
# placed slice (BANK_PATHS_DIR, by default the build's own)
BANK_PATHS_DIR ?= $(BUILD)/pnr/slice_compact

bank-paths-compact: private TECH_DIR = $(LP_TECH_DIR)
bank-paths-compact:
	test -s $(BANK_PATHS_DIR)/4_place.odb
	$(call stage_env,slice_compact) OUT_DIR=$(BANK_PATHS_DIR) \
	  $(PNR_TOOL) -threads $(THREADS) -exit scripts/bank_paths.tcl > $(BANK_PATHS_DIR)/bank_paths.log 2>&1 \
	  || { tail -20 $(BANK_PATHS_DIR)/bank_paths.log; exit 1; }
	grep -A2 '^bank\|^  \(to\|from\)' $(BANK_PATHS_DIR)/bank_paths.log | grep -v '^--' | head -40
	grep -i 'overflow\|Total' $(BANK_PATHS_DIR)/bank_paths.log | tail -12

.PHONY: bank-paths-compact

# ------------------------------------------------------------------------------
# Bump feed points
# ------------------------------------------------------------------------------

# Sign-off feeds the derivative's top at the bumps that its grid stage
# wrote. The committed copy is made by make power-sources-compact, and
# make check-power-sources-compact fails when it differs from the build.
COMPACT_SOURCES := signoff/chiffonier_mle_compact.power.toml

define compact_sources_text
{ echo '# ============================================================================'; \
  echo '# chiffonier_mle_compact.power.toml : bump feed points of the top, per rail'; \
  echo '# ============================================================================'; \
  echo '# Generated by flow/top/pdn.tcl (build/pnr/top_compact/power_sources.toml)'; \
  echo '# through make power-sources-compact; do not edit.'; \
  echo; cat $(BUILD)/pnr/top_compact/power_sources.toml; }
endef

power-sources-compact: $(BUILD)/pnr/top_compact/3_pdn.odb
	$(compact_sources_text) > $(COMPACT_SOURCES)

check-power-sources-compact: $(BUILD)/pnr/top_compact/3_pdn.odb
	$(compact_sources_text) | cmp -s - $(COMPACT_SOURCES) \
	  || { echo "$(COMPACT_SOURCES) differs from the build's feed points; run make power-sources-compact"; exit 1; }
	echo "feed points of $(COMPACT_SOURCES) equal the build's"

.PHONY: power-sources-compact check-power-sources-compact
include compact/checks.mk

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Sign-off's power of the derivative's slice and top by unit and class, in
# the form of the revision's, and the enable duty of every clock gate on
# the workload. The sign-off runs must be complete.
COMPACT_POWER_SLICE := $(BUILD)/signoff/mle_slice_compact
COMPACT_POWER_TOP   := $(BUILD)/signoff/chiffonier_mle_compact

power-compact:
	for run in $(COMPACT_POWER_SLICE) $(COMPACT_POWER_TOP); do \
	  test -f $$run/report.json || { echo "no finished sign-off run in $$run"; exit 1; }; \
	done
	{ echo "Generated by scripts/power_groups.py and scripts/gate_duty.py (make power-compact) from the sign-off runs"; \
	  echo "$(COMPACT_POWER_SLICE) and $(COMPACT_POWER_TOP) of the derivative, slice first. Do not edit."; echo; \
	  $(PYTHON) scripts/power_groups.py $(COMPACT_POWER_SLICE)/power/instances.tsv \
	    --netlist $(BUILD)/pnr/slice_compact/6_final.v $(foreach lef,$(LEF_FILES_slice_compact),--lef $(lef)) \
	    --report $(COMPACT_POWER_SLICE)/report.json --limits $(LIMITS_slice_compact) \
	  && echo && $(PYTHON) scripts/power_groups.py $(COMPACT_POWER_TOP)/power/instances.tsv \
	    --netlist $(BUILD)/pnr/top_compact/6_final.v \
	    $(foreach lef,$(LEF_FILES_top_compact) $(SLICE_COMPACT_VIEWS)/mle_slice.lef,--lef $(lef)) \
	    --report $(COMPACT_POWER_TOP)/report.json --limits $(LIMITS_top_compact) \
	    --block mle_slice=$(COMPACT_POWER_SLICE)/report.json \
	  && echo && $(PYTHON) scripts/gate_duty.py $(BUILD)/pnr/slice_compact/6_final.v $(COMPACT_POWER_SLICE)/activity/activity.tcl \
	  && echo && $(PYTHON) scripts/gate_duty.py $(BUILD)/pnr/top_compact/6_final.v $(COMPACT_POWER_TOP)/activity/activity.tcl; \
	} > runs/power/compact_1_7.txt.part
	mv runs/power/compact_1_7.txt.part runs/power/compact_1_7.txt

.PHONY: power-compact

# Use of the top's bands and channels, placed and routed
band-use-compact:
	$(foreach stage,4_place 6_final,echo "top_compact $(stage)" && \
	  $(PYTHON) scripts/band_use.py $(BUILD)/pnr/top_compact/$(stage).def \
	    $(foreach lef,$(LEF_FILES_top_compact) $(EXTRA_LEFS_top_compact),--lef $(lef)) &&) true

.PHONY: band-use-compact
