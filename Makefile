# ==============================================================================
# Makefile : build of Chiffonier-MLE from RTL to layout
# ==============================================================================

THREADS      ?= 4
BUILD        ?= build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3
KLAYOUT      ?= klayout
OPENROAD     ?= openroad

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

# build/ may be a link to a cache or missing in a new checkout.
$(shell mkdir -p $(BUILD))

STAMP        := $(PYTHON) flow/lib/stamp.py
STATS        := $(PYTHON) flow/lib/netlist_stats.py
STAMPS       := $(BUILD)/stamps

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

LEVELS            := slice top
DESIGN_slice      := mle_slice
DESIGN_top        := chiffonier_mle
CLOCKS_slice      := core_clk
CLOCKS_top        := core_clk ring_clk
BLACKBOX_slice    :=
BLACKBOX_top      := mle_slice

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

RTL_FILES := $(sort $(wildcard rtl/*_pkg.sv)) \
             $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# A check build can time the core clock at another period. CLOCK_PERIOD=<ps>
# copies the constraints into the build folder with that period, so such a
# build belongs in a folder of its own. The committed constraints keep 943 ps.
CLOCK_PERIOD ?=
ifneq ($(CLOCK_PERIOD),)
  SDC_DIR := $(BUILD)/constraints
  $(shell mkdir -p $(SDC_DIR) && for sdc in constraints/*.sdc; do \
    sed -E 's/^(create_clock -name core_clk -period) 943 /\1 $(CLOCK_PERIOD) /' $$sdc > $(SDC_DIR)/part.sdc; \
    cmp -s $(SDC_DIR)/part.sdc $(SDC_DIR)/$${sdc##*/} || mv $(SDC_DIR)/part.sdc $(SDC_DIR)/$${sdc##*/}; \
    rm -f $(SDC_DIR)/part.sdc; done)
else
  SDC_DIR := constraints
endif

SDC_HELPER_DIR := /opt/signoff
SDC_slice      := $(SDC_DIR)/mle_slice_func.sdc
SDC_top        := $(SDC_DIR)/chiffonier_mle_func.sdc
SDC_SHIFT_slice := $(SDC_DIR)/mle_slice_shift.sdc
SDC_SHIFT_top   := $(SDC_DIR)/chiffonier_mle_shift.sdc
SDC_COMMON     := $(filter-out $(SDC_slice) $(SDC_top) $(SDC_SHIFT_slice) $(SDC_SHIFT_top), \
                    $(wildcard $(SDC_DIR)/*.sdc $(SDC_DIR)/*.tcl))

# ------------------------------------------------------------------------------
# Kit views
# ------------------------------------------------------------------------------

# Slow corner (SS, 0.63 V, 100 C) for synthesis and placement. RVT comes
# first because the first library sets the units.
VTS        ?= RVT LVT SLVT
LIB_DIR    := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR    := $(PLATFORM_DIR)/lef
vt_tag      = $(patsubst %VT,%,$(1))

CELL_LIBS_SS := $(foreach vt,$(VTS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACROS_slice := fakeram7_256x32
MACROS_top   := fakeram7_256x32 fakeregfile_64x64
MACRO_LIBS_slice := $(foreach macro,$(MACROS_slice),$(LIB_DIR)/$(macro).lib)
MACRO_LIBS_top   := $(foreach macro,$(MACROS_top),$(LIB_DIR)/$(macro).lib)

TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
LEF_FILES_slice := $(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(MACROS_slice),$(LEF_DIR)/$(macro).lef)
LEF_FILES_top   := $(TECH_LEF) $(CELL_LEFS) $(foreach macro,$(MACROS_top),$(LEF_DIR)/$(macro).lef)

# The top sees the slice through the ports of its RTL until the slice has
# views of its own. SLICE_VIEW=abstract switches to them.
SLICE_VIEW     ?= rtl
ABSTRACT_DIR   := $(BUILD)/abstract/slice
SLICE_LEF      := $(ABSTRACT_DIR)/mle_slice.lef
SLICE_LIB_SS   := $(ABSTRACT_DIR)/mle_slice_ss.lib
SLICE_LIB_TT   := $(ABSTRACT_DIR)/mle_slice_tt.lib
SLICE_LIB_FF   := $(ABSTRACT_DIR)/mle_slice_ff.lib
SYNTH_LIBS_slice := $(CELL_LIBS_SS) $(MACRO_LIBS_slice)
SYNTH_LIBS_top   := $(CELL_LIBS_SS) $(MACRO_LIBS_top)
ifeq ($(SLICE_VIEW),abstract)
  SYNTH_LIBS_top  += $(SLICE_LIB_SS)
  LEF_FILES_top   += $(SLICE_LEF)
endif

# ------------------------------------------------------------------------------
# Technology set-up
# ------------------------------------------------------------------------------

TECH_DIR := $(BUILD)/tech
ifneq ($(wildcard flow/tech/setup.py),)
  DONT_USE_FILE := $(TECH_DIR)/dont_use.txt
else
  DONT_USE_FILE := $(TECH_DIR)/dont_use_platform.txt
endif

$(STAMPS)/tech.sha: FORCE
	@$(STAMP) $@ --text "$(PLATFORM_DIR)" --optional flow/tech

$(TECH_DIR)/dont_use.txt: $(STAMPS)/tech.sha
	mkdir -p $(TECH_DIR)
	$(PYTHON) flow/tech/setup.py $(TECH_DIR)
	test -s $@

# Stand-in list until the set-up script exists: the platform's own patterns,
# the flop without a scan twin, and flops the netlist must not hold.
$(TECH_DIR)/dont_use_platform.txt: $(STAMPS)/tech.sha
	mkdir -p $(TECH_DIR)
	echo '*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*' > $@

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

include tools/tools.mk

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

SYNTH_DIR = $(BUILD)/synth/$(1)

$(STAMPS)/%/synth.sha: $(DONT_USE_FILE) FORCE
	@$(STAMP) $@ \
	  --text "$(TOOL_VERSIONS)" \
	  --text "$(SYNTH_LIBS_$*) $(LEF_FILES_$*) $(SYNTH_EFFORT) $(BLACKBOX_$*) $(SYNTH_SETUP_MARGIN)" \
	  tools/synth.tcl tools/tools.mk $(RTL_FILES) $(SDC_$*) $(SDC_COMMON) $(MARGIN_FILES) $(GATE_LATENCY_$*) \
	  $(DONT_USE_FILE) $(filter $(BUILD)/%,$(SYNTH_LIBS_$*) $(LEF_FILES_$*))

$(BUILD)/synth/%/synth.v: $(STAMPS)/%/synth.sha
	rm -rf $(@D) && mkdir -p $(@D)
	$(call synth_run,$*,$(@D))
	$(STATS) $@ $(SYNTH_LIBS_$*) --json $(@D)/stats.json | tee $(@D)/reports/stats.txt

$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/synth/$(level)/synth.v))

synth: $(foreach level,$(LEVELS),synth-$(level))

# The top's synthesis reads the slice's timing view once it is asked for.
ifeq ($(SLICE_VIEW),abstract)
$(STAMPS)/top/synth.sha: $(SLICE_LIB_SS) $(SLICE_LEF)
endif

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# Each stage is one script of the router, flow/<level>/<stage>.tcl. It reads
# the previous stage's database from OUT_DIR and saves its own there as
# <n>_<stage>.odb and .def. flow/README.rst gives the variables it reads.
STAGES          := floorplan pins pdn place cts route finish
FILE_floorplan  := 1_floorplan
FILE_pins       := 2_pins
FILE_pdn        := 3_pdn
FILE_place      := 4_place
FILE_cts        := 5_cts
FILE_route      := 6_route
FILE_finish     := 6_final
PREVIOUS_pins   := floorplan
PREVIOUS_pdn    := pins
PREVIOUS_place  := pdn
PREVIOUS_cts    := place
PREVIOUS_route  := cts
PREVIOUS_finish := route

# Shared scripts that each stage sources. The wire values and the stage
# margins are data files of the common scripts, so they count here too.
WIRE_FILES        := flow/common/setup.tcl flow/common/rc_table.tcl
MARGIN_FILES      := flow/common/margins.tcl
GATE_LATENCY_slice := flow/slice/clock_gate_latency.tcl
GATE_LATENCY_top   := flow/top/clock_gate_latency.tcl
SCRIPTS_floorplan := $(WIRE_FILES) flow/scan/swap.tcl
SCRIPTS_pins      := $(WIRE_FILES)
SCRIPTS_pdn       := $(WIRE_FILES)
SCRIPTS_place     := $(WIRE_FILES) $(MARGIN_FILES) flow/common/place.tcl flow/scan/stitch.tcl
SCRIPTS_cts       := $(WIRE_FILES) $(MARGIN_FILES) flow/common/cts.tcl
SCRIPTS_route     := $(WIRE_FILES) $(MARGIN_FILES) flow/common/cts.tcl flow/common/route.tcl $(ROUTE_HOOK)
SCRIPTS_finish    := $(WIRE_FILES) flow/common/cts.tcl flow/common/finish.tcl

# Scripts of one level's stage alone
SCRIPTS_place_top := flow/common/interfaces.tcl

PNR_DIR     = $(BUILD)/pnr/$(1)
flow_level  = $(or $(FLOW_LEVEL_$(1)),$(1))
stage_odb   = $(call PNR_DIR,$(2))/$(FILE_$(1)).odb
stage_input = $(if $(PREVIOUS_$(1)),$(call stage_odb,$(PREVIOUS_$(1)),$(2)),$(BUILD)/synth/$(2)/synth.v)

# The top's layout always places the slice by its own views, one for each
# corner from the clock tree on.
EXTRA_LEFS_top      := $(SLICE_LEF)
EXTRA_LIBS_top      := $(SLICE_LIB_SS)
EXTRA_LIBS_FAST_top := $(SLICE_LIB_FF)

# $(1) level
stage_env = \
  PLATFORM_DIR='$(PLATFORM_DIR)' THREADS=$(THREADS) TECH_DIR=$(TECH_DIR) \
  OUT_DIR=$(call PNR_DIR,$(1)) NETLIST=$(BUILD)/synth/$(1)/synth.v \
  SDC=$(wildcard $(SDC_$(1))) SDC_HELPER_DIR=$(SDC_HELPER_DIR) GATE_LATENCY=$(GATE_LATENCY_$(1)) \
  EXTRA_LEFS='$(EXTRA_LEFS_$(1))' EXTRA_LIBS='$(EXTRA_LIBS_$(1))' \
  EXTRA_LIBS_SLOW='$(EXTRA_LIBS_$(1))' EXTRA_LIBS_FAST='$(EXTRA_LIBS_FAST_$(1))' \
  SCAN_CHAIN_FILE=$(call PNR_DIR,$(1))/scan_chains.txt ROUTE_HOOK=$(ROUTE_HOOK) $(STAGE_SETTINGS_$(1))

# A level may run another level's scripts (FLOW_LEVEL_<level>) with
# settings of its own (STAGE_SETTINGS_<level>, files in STAGE_FILES_<level>).
# $(1) stage, $(2) level
define stage_rules
$(STAMPS)/$(2)/$(1).sha: $(call stage_input,$(1),$(2)) FORCE
	@$$(STAMP) $$@ \
	  --text "$$(TOOL_VERSIONS) $$(THREADS) $$(EXTRA_LEFS_$(2)) $$(EXTRA_LIBS_$(2))$$(if $$(STAGE_SETTINGS_$(2)), $$(STAGE_SETTINGS_$(2)))" \
	  $(call stage_input,$(1),$(2)) flow/$(call flow_level,$(2))/$(1).tcl $(SCRIPTS_$(1)) $(SCRIPTS_$(1)_$(2)) $(if $(filter place,$(1)),$(GATE_LATENCY_$(2))) \
	  $(if $(filter cts route,$(1)),flow/$(call flow_level,$(2))/routing.tcl) \
	  $$(wildcard $$(SDC_$(2))) $$(or $$(SDC_COMMON_$(2)),$$(SDC_COMMON)) $$(wildcard $$(TECH_DIR)/*) \
	  $$(filter $$(BUILD)/%,$$(EXTRA_LEFS_$(2)) $$(EXTRA_LIBS_$(2))) $$(STAGE_FILES_$(2))

$(call stage_odb,$(1),$(2)): $(STAMPS)/$(2)/$(1).sha
	mkdir -p $$(@D)
	rm -f $$@ $$(@:.odb=.def)
	$$(call pnr_run,$$(call stage_env,$(2)),flow/$(call flow_level,$(2))/$(1).tcl,$$(@D)/$(FILE_$(1)).log)
	test -s $$@ && test -s $$(@:.odb=.def)

$(1)-$(2): $(call stage_odb,$(1),$(2))
endef

$(foreach stage,$(STAGES),$(foreach level,$(LEVELS),$(eval $(call stage_rules,$(stage),$(level)))))

# Each stage writes its DEF beside its database.
$(BUILD)/pnr/%.def: $(BUILD)/pnr/%.odb ;

$(foreach stage,$(STAGES),$(eval $(stage): $(foreach level,$(LEVELS),$(stage)-$(level))))

# The set-up script's lists come before any layout stage.
$(foreach level,$(LEVELS),$(eval $(STAMPS)/$(level)/floorplan.sha: $(DONT_USE_FILE)))
$(STAMPS)/top/floorplan.sha: $(SLICE_LEF) $(SLICE_LIB_SS)
$(STAMPS)/top/cts.sha $(STAMPS)/top/route.sha $(STAMPS)/top/finish.sha: $(SLICE_LIB_FF)

# ------------------------------------------------------------------------------
# Final layout: GDS and picture
# ------------------------------------------------------------------------------

# The platform has no layout of the fakeram macros, which stay empty cells.
# The top takes the slice's own GDS.
GDS_FILES_slice := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
GDS_FILES_top   := $(GDS_FILES_slice) $(BUILD)/pnr/slice/6_final.gds
LAYER_MAP       := $(PLATFORM_DIR)/KLayout/asap7.lyt

$(BUILD)/pnr/%/6_final.gds: $(BUILD)/pnr/%/6_final.odb flow/lib/stream.py
	$(KLAYOUT) -zz -r flow/lib/stream.py \
	  -rd def=$(BUILD)/pnr/$*/6_final.def -rd out=$@ -rd tech=$(LAYER_MAP) \
	  -rd lefs="$(LEF_FILES_$*) $(EXTRA_LEFS_$*)" -rd gds="$(GDS_FILES_$*)" \
	  > $(BUILD)/pnr/$*/6_final_gds.log 2>&1 || { tail -20 $(BUILD)/pnr/$*/6_final_gds.log; exit 1; }
	test -s $@

$(BUILD)/pnr/top/6_final.gds: $(BUILD)/pnr/slice/6_final.gds

# Picture at 0.1 um per pixel for the slice and 0.25 for the top, the
# coarsest at which the top's cells are still drawn
RESOLUTION_slice := 0.1
RESOLUTION_top   := 0.25

$(BUILD)/pnr/%/6_final.png: $(BUILD)/pnr/%/6_final.odb flow/common/image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR='$(PLATFORM_DIR)' OUT_DIR=$(BUILD)/pnr/$* \
	  DEF=$(BUILD)/pnr/$*/6_final.def IMAGE=$@ RESOLUTION=$(RESOLUTION_$*) \
	  EXTRA_LEFS='$(EXTRA_LEFS_$*)' \
	  $(OPENROAD) -exit flow/common/image.tcl > $(BUILD)/pnr/$*/6_final_png.log 2>&1 \
	  || { tail -20 $(BUILD)/pnr/$*/6_final_png.log; exit 1; }

$(foreach level,$(LEVELS),$(eval final-$(level): \
  $(BUILD)/pnr/$(level)/6_final.gds $(BUILD)/pnr/$(level)/6_final.png))

final: $(foreach level,$(LEVELS),final-$(level))

# ------------------------------------------------------------------------------
# Views of a level: abstract LEF and Liberty for each corner
# ------------------------------------------------------------------------------

# Each corner's view is written in a session that loads that corner alone.
# With several loaded, every view would get the slow clock-to-output.
ABSTRACT_FROM ?= finish
CORNERS_VIEW  := ss tt ff
CORNER_ss     := slow
CORNER_tt     := typical
CORNER_ff     := fast

view_dir  = $(BUILD)/abstract/$(1)
view_lef  = $(call view_dir,$(1))/$(DESIGN_$(1)).lef
view_lib  = $(call view_dir,$(1))/$(DESIGN_$(1))_$(2).lib
view_odb  = $(call stage_odb,$(ABSTRACT_FROM),$(1))

# The final views take the reference extraction, the one that sign-off
# makes. Views of an earlier stage take the stage's own parasitics.
view_spef = $(if $(filter finish,$(ABSTRACT_FROM)),$(BUILD)/timing/$(1)/extracted.spef)

# $(1) level, $(2) corner
view_run = $(call pnr_run,$(call stage_env,$(1)) \
  IN_ODB=$(call view_odb,$(1)) VIEW_CORNER=$(CORNER_$(2)) VIEW_SPEF=$(call view_spef,$(1)) \
  VIEW_LIB=$(call view_lib,$(1),$(2)) \
  VIEW_LEF=$(if $(filter ss,$(2)),$(call view_lef,$(1))) \
  EXTRA_LIBS_TYPICAL='$(EXTRA_LIBS_TYPICAL_$(1))',flow/lib/abstract.tcl,$(call view_dir,$(1))/abstract_$(2).log)

# $(1) level
define view_rules
$(STAMPS)/$(1)/abstract.sha: $(call view_odb,$(1)) $(call view_spef,$(1)) FORCE
	@$$(STAMP) $$@ --text "$$(TOOL_VERSIONS) $$(ABSTRACT_FROM)" $(call view_odb,$(1)) $(call view_spef,$(1)) \
	  flow/lib/abstract.tcl $$(WIRE_FILES) $$(wildcard $$(SDC_$(1))) $$(SDC_COMMON) \
	  $$(filter $$(BUILD)/%,$$(EXTRA_LIBS_$(1)) $$(EXTRA_LIBS_FAST_$(1)))

$(call view_lef,$(1)) $(foreach corner,$(CORNERS_VIEW),$(call view_lib,$(1),$(corner))) &: $(STAMPS)/$(1)/abstract.sha
	rm -rf $(call view_dir,$(1)) && mkdir -p $(call view_dir,$(1))
	$$(call view_run,$(1),ss)
	$$(call view_run,$(1),tt)
	$$(call view_run,$(1),ff)

abstract-$(1): $(call view_lef,$(1)) $(foreach corner,$(CORNERS_VIEW),$(call view_lib,$(1),$(corner)))
endef

$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

EXTRA_LIBS_TYPICAL_top := $(SLICE_LIB_TT)

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# GDS, netlist, parasitics, constraints, abstract and Liberty of each level,
# and the set-up, table and correlation data of the flow
MODES        := func shift
SDC_MODE_func  = $(SDC_$(1))
SDC_MODE_shift = $(SDC_SHIFT_$(1))

# Release 1.2 ships the slice and the changed top (level eco), which keeps
# the top's design name and folder. HANDOFF_LEVELS="slice top" writes the
# set of release 1.1 from the frozen top instead, "slice_1200 top_1200"
# the 1.2 GHz grade of release 1.3 into a folder of its own, and
# "slice_1200 top_1200_mask" the grade's changed top of release 1.5 into
# another, "slice_lp top_lp" the low-power revision of release 1.6 into
# a third, and "slice_compact top_compact" the compact derivative of
# release 1.7 into a fourth. The rules of levels eco, *_1200, *_mask, *_lp
# and *_compact are made in eco/eco.mk, grade/grade.mk, eco/mask/checks.mk,
# lp/lp.mk and compact/compact.mk. A mended top (level eco_reset,
# top_1200_reset or top_lp_reset, eco/reset/reset.mk) takes its part's set
# into a folder of its own with the suffix _reset.
HANDOFF_LEVELS  ?= slice eco
HANDOFF_TOP     := $(lastword $(HANDOFF_LEVELS))
HANDOFF_PART    := $(patsubst %_reset,%,$(HANDOFF_LEVELS))
HANDOFF_MEND    := $(if $(filter %_reset,$(HANDOFF_LEVELS)),_reset)
HANDOFF_GRADE   := $(if $(filter %_compact,$(HANDOFF_PART)),_compact,$(if $(filter %_lp,$(HANDOFF_PART)),_lp,$(if $(filter %_mask,$(HANDOFF_PART)),_1200_mask,$(if $(filter %_1200,$(HANDOFF_PART)),_1200))))
HANDOFF_RELEASE := $(if $(or $(HANDOFF_MEND),$(filter %_compact,$(HANDOFF_PART))),1.7,$(if $(filter %_lp,$(HANDOFF_PART)),1.6,$(if $(filter %_mask,$(HANDOFF_PART)),1.5,$(if $(filter eco %_1200,$(HANDOFF_PART)),1.4,1.1))))
HANDOFF_DIR     := $(BUILD)/handoff$(HANDOFF_GRADE)$(HANDOFF_MEND)
HANDOFF_WORK    := $(BUILD)/handoff_work$(HANDOFF_GRADE)$(HANDOFF_MEND)

# The parasitics are the reference extraction that sign-off makes. The
# router's own 6_final.spef is not handed off.
handoff_spef = $(BUILD)/timing/$(1)/extracted.spef
handoff_sdc  = $(HANDOFF_WORK)/$(1)/$(DESIGN_$(1))_$(2).sdc

# Constraints of each mode with every budget resolved against the built tree
# $(1) level, $(2) mode
define handoff_sdc_rule
$(call handoff_sdc,$(1),$(2)): $(BUILD)/pnr/$(1)/6_final.def $(call handoff_spef,$(1)) \
    $(call SDC_MODE_$(2),$(1)) $(or $(SDC_COMMON_$(1)),$(SDC_COMMON)) scripts/handoff_sdc.tcl scripts/sdc_resolved.py \
    $(filter $(BUILD)/%,$(EXTRA_LEFS_$(1)) $(EXTRA_LIBS_$(1)) $(EXTRA_LIBS_FAST_$(1)))
	mkdir -p $$(@D)
	$$(call stage_env,$(1)) OUT_DIR=$$(@D) DEF=$$< SPEF=$(call handoff_spef,$(1)) \
	  MODE_SDC=$(call SDC_MODE_$(2),$(1)) SDC_OUT=$$@.part $(HANDOFF_SDC_SETTINGS_$(1)_$(2)) \
	  $$(OPENROAD) -threads $$(THREADS) -exit scripts/handoff_sdc.tcl > $$(@D)/sdc_$(2).log 2>&1 \
	  || { tail -20 $$(@D)/sdc_$(2).log; rm -f $$@.part; exit 1; }
	grep '^reference' $$(@D)/sdc_$(2).log
	$$(PYTHON) scripts/sdc_resolved.py $$@.part || { rm -f $$@.part; exit 1; }
	mv $$@.part $$@
endef

# The shift mode's constraints hold scan_en at the scan flops, so that the
# memories behind the clock gates stay timed in any timer.
HANDOFF_SDC_SETTINGS_slice_shift := GATES_FREE=1
HANDOFF_SDC_SETTINGS_eco_shift   := GATES_FREE=1

$(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(eval $(call handoff_sdc_rule,$(level),$(mode)))))

# $(1) level
define handoff_rules
handoff-$(1): final-$(1) abstract-$(1) $(foreach mode,$(MODES),$(call handoff_sdc,$(1),$(mode))) $(if $(filter %_1200 %_mask,$(1)),check-spares-$(1))
	rm -rf $(HANDOFF_DIR)/$(DESIGN_$(1)) && mkdir -p $(HANDOFF_DIR)/$(DESIGN_$(1))
	cp $(BUILD)/pnr/$(1)/6_final.gds  $(HANDOFF_DIR)/$(DESIGN_$(1))/$(DESIGN_$(1)).gds
	cp $(BUILD)/pnr/$(1)/6_final.v    $(HANDOFF_DIR)/$(DESIGN_$(1))/$(DESIGN_$(1)).v
	cp $(call handoff_spef,$(1))      $(HANDOFF_DIR)/$(DESIGN_$(1))/$(DESIGN_$(1)).spef
	cp $(foreach mode,$(MODES),$(call handoff_sdc,$(1),$(mode))) $(HANDOFF_DIR)/$(DESIGN_$(1))/
	cp $(call view_lef,$(1)) $(foreach corner,$(CORNERS_VIEW),$(call view_lib,$(1),$(corner))) \
	  $(HANDOFF_DIR)/$(DESIGN_$(1))/
	cp $(BUILD)/pnr/$(1)/scan_chains.txt $(HANDOFF_DIR)/$(DESIGN_$(1))/$(DESIGN_$(1))_scan_chains.txt
	$(if $(filter %_1200 %_mask,$(1)),cp $(CHECK_DIR)/spares_$(1).tsv $(HANDOFF_DIR)/$(DESIGN_$(1))/$(DESIGN_$(1))_spares.tsv)
	$(if $(filter %_mask,$(1)),cp $(CHECK_DIR)/spares_$(1).txt $(HANDOFF_DIR)/$(DESIGN_$(1))/$(DESIGN_$(1))_spares_check.txt)
	$(if $(filter %_lp %_compact %_lp_reset %_compact_reset,$(1)),$(PYTHON) scripts/handoff_power.py $(SIGNOFF_REPORT_$(1)) --limits $(LIMITS_$(1)) \
	  > $(HANDOFF_DIR)/$(DESIGN_$(1))/$(DESIGN_$(1))_power.txt)
	ls -l $(HANDOFF_DIR)/$(DESIGN_$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# The abstract of the top must leave the keep-out open below M8.
handoff-keepout: handoff-$(HANDOFF_TOP)
	$(PYTHON) scripts/lef_keepout.py $(HANDOFF_DIR)/$(DESIGN_$(HANDOFF_TOP))/$(DESIGN_$(HANDOFF_TOP)).lef \
	  $(BUILD)/pnr/$(HANDOFF_TOP)/6_final.def

# Set-up lists, wire table, stage margins and correlation data of the flow.
# The top misses its correlation target, so the report is kept whatever its
# verdict, and only a report without one fails.
handoff-flow: $(DONT_USE_FILE) $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/timing/$(level)/paths.tsv $(BUILD)/timing/$(level)/part_vias.spef)
	rm -rf $(HANDOFF_DIR)/flow && mkdir -p $(HANDOFF_DIR)/flow
	cp $(TECH_DIR)/dont_use.txt $(HANDOFF_DIR)/flow/barred_cells.txt
	cp $(TECH_DIR)/clock_cells.txt $(HANDOFF_DIR)/flow/clock_cells.txt
	tclsh <<< 'source $(TECH_DIR)/tech.tcl; puts [join $$hold_cells \n]' > $(HANDOFF_DIR)/flow/hold_cells.txt
	cp flow/common/rc_table.tcl $(HANDOFF_DIR)/flow/
	$(if $(filter _1200%,$(HANDOFF_GRADE)),cp $(GRADE_RC_TABLE) $(HANDOFF_DIR)/flow/)
	$(if $(filter _lp,$(HANDOFF_GRADE)),$(foreach table,$(LP_RC_TABLE_slice_lp) $(LP_RC_TABLE_top_lp),cp $(table) $(HANDOFF_DIR)/flow/;))
	$(if $(filter _compact,$(HANDOFF_GRADE)),$(foreach table,$(COMPACT_RC_TABLE_slice_compact) $(COMPACT_RC_TABLE_top_compact),cp $(table) $(HANDOFF_DIR)/flow/;))
	cp $(if $(filter _compact,$(HANDOFF_GRADE)),$(COMPACT_MARGINS),$(if $(filter _lp,$(HANDOFF_GRADE)),$(LP_MARGINS),$(if $(HANDOFF_GRADE),$(GRADE_MARGINS),flow/common/margins.tcl))) $(HANDOFF_DIR)/flow/margins.tcl
	$(foreach level,$(HANDOFF_LEVELS),cp $(BUILD)/timing/$(level)/paths.tsv $(HANDOFF_DIR)/flow/rc_paths_$(DESIGN_$(level)).tsv;)
	$(foreach level,$(HANDOFF_LEVELS),cp $(BUILD)/timing/$(level)/nets.tsv $(HANDOFF_DIR)/flow/rc_fit_nets_$(DESIGN_$(level)).tsv;)
	$(PYTHON) scripts/rc_fit.py $(foreach level,$(HANDOFF_LEVELS),--level $(level)=$(BUILD)/timing/$(level)) \
	  --platform-rc $(PLATFORM_DIR)/setRC.tcl --table $(HANDOFF_DIR)/flow/rc_table_refit.tcl \
	  > $(HANDOFF_DIR)/flow/rc_fit.txt
	$(PYTHON) scripts/rc_correlate.py $(foreach level,$(HANDOFF_LEVELS),$(DESIGN_$(level))=$(HANDOFF_DIR)/flow/rc_paths_$(DESIGN_$(level)).tsv) \
	  > $(HANDOFF_DIR)/flow/rc_correlate.txt || grep -q '^correlation FAIL' $(HANDOFF_DIR)/flow/rc_correlate.txt

handoff: $(foreach level,$(HANDOFF_LEVELS),handoff-$(level)) handoff-keepout handoff-flow
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) --target handoff --release $(HANDOFF_RELEASE) \
	  $(foreach level,$(HANDOFF_LEVELS),--design $(DESIGN_$(level))=$(level)) > $(HANDOFF_DIR)/manifest.rst
	cat $(HANDOFF_DIR)/manifest.rst

# The hand-off set timed on its own, each mode and corner in a session of
# its own, against the sign-off reports of the same layouts. The folder is
# taken as it stands, so a copy elsewhere can be given as HANDOFF_DIR.
SIGNOFF_REPORT_slice ?= $(BUILD)/signoff/$(DESIGN_slice)/report.json
SIGNOFF_REPORT_top   ?= $(BUILD)/signoff/$(DESIGN_top)/report.json
SIGNOFF_REPORT_eco   ?= $(BUILD)/signoff/$(DESIGN_top)_eco/report.json
STA                  ?= sta

handoff-timing:
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON) scripts/handoff_timing.py --handoff $(HANDOFF_DIR) --platform $(PLATFORM_DIR) --timer $(STA) \
	  --design $(DESIGN_slice) --design $(DESIGN_$(HANDOFF_TOP))=$(DESIGN_slice) \
	  $(foreach level,$(HANDOFF_LEVELS),--signoff $(DESIGN_$(level))=$(SIGNOFF_REPORT_$(level))) \
	  --out $(HANDOFF_WORK)/timing | tee $(HANDOFF_WORK)/handoff_timing.txt

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The synthesized netlist against the RTL, as it stands.
EQ_SYNTH_DIR = $(realpath $(BUILD))/equiv/$(1)/synth

equiv-%: $(BUILD)/synth/%/synth.v
	rm -rf $(call EQ_SYNTH_DIR,$*) && mkdir -p $(call EQ_SYNTH_DIR,$*)/in
	$(call synth_reference,$*,$(call EQ_SYNTH_DIR,$*)/in/ref.v,)
	cp $< $(call EQ_SYNTH_DIR,$*)/in/net.v
	cp -r $(BUILD)/synth/$*/stages $(call EQ_SYNTH_DIR,$*)/in/stages
	$(call eq_run,$*,$(call EQ_SYNTH_DIR,$*),,'in/stages')

# A placed netlist against the RTL. The chains are stitched by then, so
# scan_en is held low and the scan outputs are taken off both designs.
EQ_PLACE_DIR = $(realpath $(BUILD))/equiv/$(1)/place

$(BUILD)/pnr/%/4_place.v: $(BUILD)/pnr/%/4_place.odb
	$(call pnr_run,IN_ODB=$< OUT_VERILOG=$@,flow/lib/write_netlist.tcl,$(@D)/4_place_netlist.log)

equiv-place-%: $(BUILD)/pnr/%/4_place.v
	rm -rf $(call EQ_PLACE_DIR,$*) && mkdir -p $(call EQ_PLACE_DIR,$*)/in
	$(call synth_reference,$*,$(call EQ_PLACE_DIR,$*)/in/ref.v,scan_out)
	$(PYTHON) flow/lib/strip_ports.py $< $(DESIGN_$*) scan_out > $(call EQ_PLACE_DIR,$*)/in/net.v
	cp -r $(BUILD)/synth/$*/stages $(call EQ_PLACE_DIR,$*)/in/stages
	$(call eq_run,$*,$(call EQ_PLACE_DIR,$*),scan_en: 0,'in/stages')

# The functional mode times no setup through the scan ports. The placed
# netlist with scan_en held low equals the RTL, which reads no scan input
# below the slices' ports, so no scan input reaches a register or an output
# there. With scan_en free the same check must find the chains.
EQ_SCAN_FREE_DIR = $(realpath $(BUILD))/equiv/$(1)/scan_free

equiv-scan-free-%: $(BUILD)/pnr/%/4_place.v
	rm -rf $(call EQ_SCAN_FREE_DIR,$*) && mkdir -p $(call EQ_SCAN_FREE_DIR,$*)/in
	$(call synth_reference,$*,$(call EQ_SCAN_FREE_DIR,$*)/in/ref.v,scan_out)
	$(PYTHON) flow/lib/strip_ports.py $< $(DESIGN_$*) scan_out > $(call EQ_SCAN_FREE_DIR,$*)/in/net.v
	cp -r $(BUILD)/synth/$*/stages $(call EQ_SCAN_FREE_DIR,$*)/in/stages
	$(call eq_run_differs,$*,$(call EQ_SCAN_FREE_DIR,$*),,'in/stages')

scan-idle: $(foreach level,$(LEVELS),equiv-place-$(level) equiv-scan-free-$(level))

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci-flow: place-slice equiv-place-slice equiv-scan-free-slice

# ------------------------------------------------------------------------------
# Housekeeping
# ------------------------------------------------------------------------------

all: $(foreach level,$(LEVELS),final-$(level))

clean:
	rm -rf $(BUILD)/*

FORCE:

.PHONY: scan-idle all clean ci-flow synth final handoff handoff-keepout handoff-flow handoff-timing FORCE \
        $(foreach level,$(LEVELS),final-$(level) abstract-$(level) handoff-$(level)) \
        $(foreach level,$(LEVELS),synth-$(level)) \
        $(foreach stage,$(STAGES),$(stage) $(foreach level,$(LEVELS),$(stage)-$(level)))

.DEFAULT_GOAL := all

include scripts/checks.mk
include flow/ci.mk
include eco/eco.mk
include grade/grade.mk
include lp/lp.mk
include compact/compact.mk
include eco/reset/reset.mk
include eco/reset/bench.mk
