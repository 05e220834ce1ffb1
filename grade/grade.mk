# ==============================================================================
# grade.mk : 1.2 GHz speed grade of both levels
# ==============================================================================

# The grade is a second build of the slice and the top from the sources of
# release 1.2, at a core clock of 833 ps. Its levels run the stage scripts
# of the 1.06 GHz levels with constraints, margins and results of their own.
GRADE_LEVELS    := slice_1200 top_1200
GRADE_DIR       := $(BUILD)/grade
GRADE_SRC       := $(GRADE_DIR)/src
GRADE_PATCHES   := $(sort $(wildcard grade/*.patch))
GRADE_MARK      := $(GRADE_SRC)/applied.txt
GRADE_RTL_FILES := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_FILES))
GRADE_SDC_DIR   := constraints/grade_1200
GRADE_MARGINS   := flow/common/margins_1200.tcl

# The top's pins stand where the changed top of release 1.2 has them.
GRADE_FRAME     := $(BUILD)/pnr/eco/6_final.def

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The patched copy of release 1.2, with the grade's own patches on top
$(STAMPS)/grade/src.sha: $(ECO_MARK) FORCE
	@$(STAMP) $@ $(ECO_MARK) $(GRADE_PATCHES)

$(GRADE_MARK): $(STAMPS)/grade/src.sha
	rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(GRADE_SRC)/
	for patch in $(GRADE_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d $(GRADE_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	cp $< $@

grade-src: $(GRADE_MARK)

# Every run of the bench in the four-state simulator at the grade's clock,
# with the CHAL_STALE check bound into the core registers. The bench's file
# list names paths from the project root, so every line moves under the copy.
GRADE_DESIGN  := designs/chiffonier_mle_1200.json
GRADE_FILES_F := $(GRADE_DIR)/files.f
GRADE_BENCH   := $(GRADE_DIR)/bench_sim

bench-sim-1200: grade-src
	sed 's|^|$(GRADE_SRC)/|' $(GRADE_SRC)/tb/files.f > $(GRADE_FILES_F)
	echo $(GRADE_SRC)/tb/chal_stale_check.sv >> $(GRADE_FILES_F)
	mkdir -p $(GRADE_BENCH)
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(GRADE_DESIGN)'))['bench']['plusargs']))" \
	| while read -r args; do \
	    log=$(GRADE_BENCH)/$$(echo "$$args" | tr -c 'a-z0-9' '_').log; \
	    SIM_SEED=1 $(SIMULATE) $(GRADE_FILES_F) chiffonier_mle_tb $$args +period_ns=0.833 > $$log 2>&1 \
	      && tail -1 $$log | grep -qx 'BENCH PASS' \
	      || { echo "bench run $$args failed, see $$log"; exit 1; }; \
	    echo "$$args: BENCH PASS"; \
	  done

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

DESIGN_slice_1200     := mle_slice
DESIGN_top_1200       := chiffonier_mle
FLOW_LEVEL_slice_1200 := slice
FLOW_LEVEL_top_1200   := top
CLOCKS_slice_1200     := $(CLOCKS_slice)
CLOCKS_top_1200       := $(CLOCKS_top)
BLACKBOX_slice_1200   :=
BLACKBOX_top_1200     := mle_slice
MACROS_slice_1200     := $(MACROS_slice)
MACROS_top_1200       := $(MACROS_top)
SYNTH_LIBS_slice_1200 := $(CELL_LIBS_SS) $(MACRO_LIBS_slice)
SYNTH_LIBS_top_1200   := $(CELL_LIBS_SS) $(MACRO_LIBS_top)
LEF_FILES_slice_1200  := $(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(MACROS_slice),$(LEF_DIR)/$(macro).lef)
LEF_FILES_top_1200    := $(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(MACROS_top),$(LEF_DIR)/$(macro).lef)

# Constraints
SDC_slice_1200        := $(GRADE_SDC_DIR)/mle_slice_func.sdc
SDC_top_1200          := $(GRADE_SDC_DIR)/chiffonier_mle_func.sdc
SDC_SHIFT_slice_1200  := constraints/mle_slice_shift.sdc
SDC_SHIFT_top_1200    := $(GRADE_SDC_DIR)/chiffonier_mle_shift.sdc
SDC_COMMON_slice_1200 := constraints/environment.sdc
SDC_COMMON_top_1200   := constraints/environment.sdc $(GRADE_SDC_DIR)/crossings.sdc

# Stage settings
GATE_LATENCY_slice_1200   := $(GATE_LATENCY_slice)
GATE_LATENCY_top_1200     := $(GATE_LATENCY_top)
STAGE_SETTINGS_slice_1200 := MARGIN_FILE=$(GRADE_MARGINS)
STAGE_SETTINGS_top_1200   := MARGIN_FILE=$(GRADE_MARGINS) ROUTE_ADJUSTMENT=0.10 PIN_FRAME=$(GRADE_FRAME)
STAGE_FILES_slice_1200    := $(GRADE_MARGINS)
STAGE_FILES_top_1200      := $(GRADE_MARGINS)

# Spare clusters in the base of both levels. GRADE_SPARES=0 builds the
# layouts of release 1.3.
GRADE_SPARES      ?= 1
GRADE_SPARE_FILES := flow/common/spares.tcl flow/common/spares_1200.tcl
ifeq ($(GRADE_SPARES),1)
  STAGE_SETTINGS_slice_1200 += SPARE_FILE=flow/common/spares_1200.tcl
  STAGE_SETTINGS_top_1200   += SPARE_FILE=flow/common/spares_1200.tcl
  STAGE_FILES_slice_1200    += $(GRADE_SPARE_FILES)
  STAGE_FILES_top_1200      += $(GRADE_SPARE_FILES)
endif

# The slice of the spare base is estimated with a wire table refitted on
# its own layout, laid over the released one. GRADE_RC_FIT=0 builds the
# spare base with the released table alone, on which make rc-fit-1200
# fits the grade's table again.
GRADE_RC_TABLE := flow/common/rc_table_1200.tcl
GRADE_RC_FIT   ?= 1
ifeq ($(GRADE_SPARES)$(GRADE_RC_FIT),11)
  STAGE_SETTINGS_slice_1200 += RC_TABLE=$(GRADE_RC_TABLE)
  STAGE_FILES_slice_1200    += $(GRADE_RC_TABLE)
  TIMING_SETTINGS_slice_1200 := RC_TABLE=$(GRADE_RC_TABLE)
endif

SCRIPTS_place_top_1200    := $(SCRIPTS_place_top)
SCRIPTS_pins_top_1200     := $(GRADE_FRAME)

# The grade's top places the grade's slice by its views.
SLICE_1200_VIEWS            := $(BUILD)/abstract/slice_1200
EXTRA_LEFS_top_1200         := $(SLICE_1200_VIEWS)/mle_slice.lef
EXTRA_LIBS_top_1200         := $(SLICE_1200_VIEWS)/mle_slice_ss.lib
EXTRA_LIBS_FAST_top_1200    := $(SLICE_1200_VIEWS)/mle_slice_ff.lib
EXTRA_LIBS_TYPICAL_top_1200 := $(SLICE_1200_VIEWS)/mle_slice_tt.lib

GDS_FILES_slice_1200  := $(GDS_FILES_slice)
GDS_FILES_top_1200    := $(GDS_FILES_slice) $(BUILD)/pnr/slice_1200/6_final.gds
RESOLUTION_slice_1200 := $(RESOLUTION_slice)
RESOLUTION_top_1200   := $(RESOLUTION_top)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The rules of the Makefile, with the grade's sources, constraints and
# margins. Private, so that nothing these targets need inherits them.
$(foreach level,$(GRADE_LEVELS),$(eval \
  $(STAMPS)/$(level)/synth.sha $(BUILD)/synth/$(level)/synth.v: private RTL_FILES = $(GRADE_RTL_FILES)))
$(foreach level,$(GRADE_LEVELS),$(eval \
  $(STAMPS)/$(level)/synth.sha $(BUILD)/synth/$(level)/synth.v: private MARGIN_FILES = $(GRADE_MARGINS)))
$(foreach level,$(GRADE_LEVELS),$(eval \
  $(STAMPS)/$(level)/synth.sha: private SDC_COMMON = $(SDC_COMMON_$(level))))
$(foreach level,$(GRADE_LEVELS),$(eval $(STAMPS)/$(level)/synth.sha: $(GRADE_MARK)))
$(foreach level,$(GRADE_LEVELS),$(eval synth-$(level): $(BUILD)/synth/$(level)/synth.v))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

$(foreach stage,$(STAGES),$(foreach level,$(GRADE_LEVELS),$(eval $(call stage_rules,$(stage),$(level)))))

$(foreach level,$(GRADE_LEVELS),$(eval $(STAMPS)/$(level)/floorplan.sha: $(DONT_USE_FILE)))
$(STAMPS)/top_1200/floorplan.sha: $(EXTRA_LEFS_top_1200) $(EXTRA_LIBS_top_1200)
$(STAMPS)/top_1200/pins.sha: $(GRADE_FRAME)
$(STAMPS)/top_1200/cts.sha $(STAMPS)/top_1200/route.sha $(STAMPS)/top_1200/finish.sha: $(EXTRA_LIBS_FAST_top_1200)
$(BUILD)/pnr/top_1200/6_final.gds: $(BUILD)/pnr/slice_1200/6_final.gds

$(foreach level,$(GRADE_LEVELS),$(eval final-$(level): \
  $(BUILD)/pnr/$(level)/6_final.gds $(BUILD)/pnr/$(level)/6_final.png))

final-1200: $(foreach level,$(GRADE_LEVELS),final-$(level))

all: final-1200

# ------------------------------------------------------------------------------
# Views and hand-off
# ------------------------------------------------------------------------------

# The shift mode's constraints hold scan_en at the scan flops, so that the
# memories behind the clock gates stay timed in any timer.
HANDOFF_SDC_SETTINGS_slice_1200_shift := GATES_FREE=1
HANDOFF_SDC_SETTINGS_top_1200_shift   := GATES_FREE=1

$(foreach level,$(GRADE_LEVELS),$(eval $(call view_rules,$(level))))
$(foreach level,$(GRADE_LEVELS),$(foreach mode,$(MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))
$(foreach level,$(GRADE_LEVELS),$(eval $(call handoff_rules,$(level))))

SIGNOFF_REPORT_slice_1200 ?= $(BUILD)/signoff/mle_slice_1200/report.json
SIGNOFF_REPORT_top_1200   ?= $(BUILD)/signoff/chiffonier_mle_1200/report.json

.PHONY: grade-src bench-sim-1200 final-1200 $(foreach level,$(GRADE_LEVELS),synth-$(level) final-$(level) abstract-$(level) handoff-$(level)) \
        $(foreach stage,$(STAGES),$(foreach level,$(GRADE_LEVELS),$(stage)-$(level)))

include grade/checks.mk
include grade/metal.mk
include eco/mask/mask.mk
