# ==============================================================================
# metal.mk : metal-only change of the 1.2 GHz grade
# ==============================================================================

# A fix after masks keeps the base layers of a grade level and rewires its
# spare cells on the level's own routing layers. Level <level>_metal is one
# stage on the final database of <level>, with its results in
# build/pnr/<level>_metal.
METAL_BASES  := slice_1200 top_1200
METAL_LEVELS := $(addsuffix _metal,$(METAL_BASES))

# Change of each level. Until a fix is made, both levels take the trial
# change of tests/cases, which splices a spare inverter pair into one net
# and keeps the function.
METAL_CHANGE_slice_1200 ?= tests/cases/metal_change_slice.txt
METAL_CHANGE_top_1200   ?= tests/cases/metal_change_top.txt

METAL_SCRIPTS := flow/common/metal_change.tcl flow/common/cts.tcl $(WIRE_FILES)

# The base's GDS, LEF and picture settings serve the changed level too. The
# top keeps the grade slice as its macro.
$(foreach base,$(METAL_BASES),$(eval LEF_FILES_$(base)_metal  := $(LEF_FILES_$(base))))
$(foreach base,$(METAL_BASES),$(eval EXTRA_LEFS_$(base)_metal := $(EXTRA_LEFS_$(base))))
$(foreach base,$(METAL_BASES),$(eval GDS_FILES_$(base)_metal  := $(GDS_FILES_$(base))))
$(foreach base,$(METAL_BASES),$(eval RESOLUTION_$(base)_metal := $(RESOLUTION_$(base))))

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------

metal_env = $(call stage_env,$(1)) OUT_DIR=$(BUILD)/pnr/$(2) FLOW_LEVEL=$(FLOW_LEVEL_$(1)) \
  BASE_ODB=$(BUILD)/pnr/$(1)/6_final.odb CHANGE_FILE=$(3)

# $(1) level of the base, $(2) changed level, $(3) change file
define metal_rules
$(STAMPS)/$(2)/metal.sha: $(BUILD)/pnr/$(1)/6_final.odb FORCE
	@$$(STAMP) $$@ \
	  --text "$$(TOOL_VERSIONS) $$(THREADS)$$(if $$(STAGE_SETTINGS_$(1)), $$(STAGE_SETTINGS_$(1)))" \
	  $(BUILD)/pnr/$(1)/6_final.odb $(BUILD)/pnr/$(1)/scan_chains.txt $$(METAL_SCRIPTS) \
	  flow/$(FLOW_LEVEL_$(1))/routing.tcl $(3) \
	  $$(wildcard $$(SDC_$(1))) $$(SDC_COMMON_$(1)) $$(wildcard $$(TECH_DIR)/*) \
	  $$(filter $$(BUILD)/%,$$(EXTRA_LEFS_$(1)) $$(EXTRA_LIBS_$(1)) $$(EXTRA_LIBS_FAST_$(1)))

$(BUILD)/pnr/$(2)/6_final.odb: $(STAMPS)/$(2)/metal.sha
	mkdir -p $$(@D)
	rm -f $$@ $$(@:.odb=.def)
	start=$$$$(date +%s); \
	$$(call pnr_run,$$(call metal_env,$(1),$(2),$(3)),flow/common/metal_change.tcl,$$(@D)/6_final.log); \
	echo "metal change of $(1) into $(2): $$$$(( $$$$(date +%s) - start )) s"
	grep '^metal:' $$(@D)/6_final.log
	cp $(BUILD)/pnr/$(1)/scan_chains.txt $$(@D)/
	test -s $$@ && test -s $$(@:.odb=.def)

final-$(2): $(BUILD)/pnr/$(2)/6_final.gds $(BUILD)/pnr/$(2)/6_final.png $(BUILD)/pnr/$(2)/6_final_change.png
endef

# Picture of a changed level: taken spares and rerouted nets, whole and zoomed
$(BUILD)/pnr/%/6_final_change.png $(BUILD)/pnr/%/6_final_change_zoom.png: \
  $(BUILD)/pnr/%/6_final.odb flow/common/image_change.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR='$(PLATFORM_DIR)' OUT_DIR=$(BUILD)/pnr/$* \
	  DEF=$(BUILD)/pnr/$*/6_final.def RESOLUTION=$(RESOLUTION_$*) \
	  REROUTED=$(BUILD)/pnr/$*/reports/metal_rerouted_nets.txt SPARES=$(BUILD)/pnr/$*/6_final.log \
	  IMAGE=$(BUILD)/pnr/$*/6_final_change.png ZOOM_IMAGE=$(BUILD)/pnr/$*/6_final_change_zoom.png \
	  EXTRA_LEFS='$(EXTRA_LEFS_$*)' \
	  $(OPENROAD) -exit flow/common/image_change.tcl > $(BUILD)/pnr/$*/6_final_change_png.log 2>&1 \
	  || { tail -20 $(BUILD)/pnr/$*/6_final_change_png.log; exit 1; }
	grep '^image:' $(BUILD)/pnr/$*/6_final_change_png.log

$(foreach base,$(METAL_BASES),$(eval $(call metal_rules,$(base),$(base)_metal,$(METAL_CHANGE_$(base)))))

$(BUILD)/pnr/top_1200_metal/6_final.gds: $(BUILD)/pnr/slice_1200/6_final.gds

final-1200-metal: $(foreach level,$(METAL_LEVELS),final-$(level))

.PHONY: final-1200-metal $(foreach level,$(METAL_LEVELS),final-$(level))
