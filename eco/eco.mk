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

include eco/bench.mk

# ------------------------------------------------------------------------------
# Synthesis of the patched top
# ------------------------------------------------------------------------------

# The synthesis of the top with its own settings, on the patched copy
$(STAMPS)/eco/synth.sha: RTL_FILES = $(ECO_RTL_FILES)
$(STAMPS)/eco/synth.sha: $(ECO_MARK)
$(BUILD)/synth/eco/synth.v: RTL_FILES = $(ECO_RTL_FILES)

synth-eco: $(BUILD)/synth/eco/synth.v

.PHONY: eco-src synth-eco

# ------------------------------------------------------------------------------
# Layout of the changed top
# ------------------------------------------------------------------------------

# The change goes into the final database of the top of release 1.1, which
# the top's own stages still build. No cell of 1.1 moves.
ECO_PNR        := $(BUILD)/pnr/eco
ECO_BASE       := $(BUILD)/pnr/top
ECO_PATCH      := $(ECO_PNR)/patch.tcl
GDS_FILES_eco  := $(GDS_FILES_top)
RESOLUTION_eco := $(RESOLUTION_top)

eco_env = $(call stage_env,top) OUT_DIR=$(ECO_PNR) \
  BASE_ODB=$(ECO_BASE)/6_final.odb BASE_CHAINS=$(ECO_BASE)/scan_chains.txt PATCH_TCL=$(ECO_PATCH)

# Cells of the change, from the synthesis of the patched sources and the
# final netlist of 1.1
$(STAMPS)/eco/patch.sha: $(BUILD)/synth/eco/synth.v $(ECO_BASE)/6_final.odb FORCE
	@$(STAMP) $@ $(BUILD)/synth/eco/synth.v $(ECO_BASE)/6_final.v eco/patch_cones.py $(SLICE_LEF)

$(ECO_PATCH): $(STAMPS)/eco/patch.sha
	mkdir -p $(@D)
	$(PYTHON) eco/patch_cones.py --new $(BUILD)/synth/eco/synth.v --base $(ECO_BASE)/6_final.v \
	  $(foreach lef,$(filter-out $(TECH_LEF),$(LEF_FILES_top)) $(SLICE_LEF),--lef $(lef)) \
	  --out $@.part | tee $(@D)/patch.txt
	mv $@.part $@

$(STAMPS)/eco/insert.sha: $(ECO_PATCH) $(ECO_BASE)/6_final.odb FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(THREADS)" $(ECO_PATCH) $(ECO_BASE)/6_final.odb \
	  $(ECO_BASE)/scan_chains.txt eco/insert.tcl eco/sites.tcl $(WIRE_FILES) \
	  $(wildcard $(SDC_top)) $(SDC_COMMON) $(wildcard $(TECH_DIR)/*)

$(ECO_PNR)/1_insert.odb: $(STAMPS)/eco/insert.sha
	rm -f $@ $(@:.odb=.def)
	$(call pnr_run,$(eco_env),eco/insert.tcl,$(@D)/1_insert.log)
	grep '^eco:' $(@D)/1_insert.log | grep -v 'clock of\|into chain'
	test -s $@ && test -s $(@D)/scan_chains.txt

$(STAMPS)/eco/route.sha: $(ECO_PNR)/1_insert.odb FORCE
	@$(STAMP) $@ --text "$(TOOL_VERSIONS) $(THREADS)" $(ECO_PNR)/1_insert.odb $(ECO_PNR)/eco_changes.txt \
	  eco/route.tcl eco/sites.tcl $(WIRE_FILES) flow/common/cts.tcl flow/top/routing.tcl \
	  $(wildcard $(SDC_top)) $(SDC_COMMON) $(wildcard $(TECH_DIR)/*)

$(ECO_PNR)/6_final.odb: $(STAMPS)/eco/route.sha
	rm -f $@ $(@:.odb=.def)
	$(call pnr_run,$(eco_env),eco/route.tcl,$(@D)/6_final.log)
	grep '^eco:' $(@D)/6_final.log
	test -s $@ && test -s $(@:.odb=.def)

$(ECO_PNR)/6_final.gds: $(BUILD)/pnr/slice/6_final.gds

insert-eco: $(ECO_PNR)/1_insert.odb
final-eco: $(ECO_PNR)/6_final.gds $(ECO_PNR)/6_final.png

all: final-eco

.PHONY: insert-eco final-eco

# ------------------------------------------------------------------------------
# Views and hand-off of the changed top
# ------------------------------------------------------------------------------

# The rules of the Makefile, made here because they read the variables of
# level eco when they are made. The views take the reference extraction of
# the changed layout, build/timing/eco/extracted.spef.
$(eval $(call view_rules,eco))
$(foreach mode,$(MODES),$(eval $(call handoff_sdc_rule,eco,$(mode))))
$(eval $(call handoff_rules,eco))

.PHONY: abstract-eco handoff-eco
