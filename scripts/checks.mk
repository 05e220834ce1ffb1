# ==============================================================================
# checks.mk : own checks beside the sign-off command
# ==============================================================================

# Included by the Makefile after the tools. The checks take the results as
# they stand and build nothing, so a missing file fails the check instead of
# starting a layout run.

CHECK_STAGE ?= 6_final
CHECK_DIR   := $(BUILD)/checks
SIMULATE    ?= tools/simulate.sh

check_def     = $(BUILD)/pnr/$(1)/$(CHECK_STAGE).def
check_netlist = $(CHECK_DIR)/$(1)/$(CHECK_STAGE).v
check_chains  = $(BUILD)/pnr/$(1)/scan_chains.txt
CHECK_LEFS   := $(foreach lef,$(sort $(LEF_FILES_top) $(SLICE_LEF)),--lef $(lef))

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

check-slvt:
	$(PYTHON) scripts/slvt_share.py --slice $(call check_def,slice) --top $(call check_def,top)

check-clock-cells:
	$(PYTHON) scripts/clock_cells.py $(call check_def,slice) \
	  $(foreach clock,$(CLOCKS_slice),--clock $(clock)) $(CHECK_LEFS)
	$(PYTHON) scripts/clock_cells.py $(call check_def,top) \
	  $(foreach clock,$(CLOCKS_top),--clock $(clock)) $(CHECK_LEFS)

check-keepout:
	$(PYTHON) scripts/keepout_wires.py $(call check_def,top) $(CHECK_LEFS)

check-ir:
	$(PYTHON) scripts/ir_sum.py \
	  --slice $(BUILD)/signoff/$(DESIGN_slice)/report.json \
	  --top $(BUILD)/signoff/$(DESIGN_top)/report.json

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Netlist of the checked stage, written from its database
define check_netlist_rule
check-netlist-$(1):
	mkdir -p $(CHECK_DIR)/$(1)
	test -s $(BUILD)/pnr/$(1)/$(CHECK_STAGE).odb
	$$(call pnr_run,IN_ODB=$(BUILD)/pnr/$(1)/$(CHECK_STAGE).odb OUT_VERILOG=$(call check_netlist,$(1)),flow/lib/write_netlist.tcl,$(CHECK_DIR)/$(1)/netlist.log)
endef

$(foreach level,$(LEVELS),$(eval $(call check_netlist_rule,$(level))))

check-scan-slice: check-netlist-slice
	$(PYTHON) scripts/scan_flush.py slice --simulator $(SIMULATE) --work $(CHECK_DIR)/scan_slice \
	  --netlist $(call check_netlist,slice) --chains $(call check_chains,slice)

check-scan-top: check-netlist-slice check-netlist-top
	$(PYTHON) scripts/scan_flush.py top --simulator $(SIMULATE) --work $(CHECK_DIR)/scan_top \
	  --netlist $(call check_netlist,top) --chains $(call check_chains,top) \
	  --slice-netlist $(call check_netlist,slice) --slice-chains $(call check_chains,slice)

check-xcheck:
	$(PYTHON) scripts/xcheck.py --simulator $(SIMULATE) --work $(CHECK_DIR)/xcheck

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

TIMING_DIR   := $(BUILD)/timing
TIMING_ENV    = PLATFORM_DIR='$(PLATFORM_DIR)' TECH_DIR=$(TECH_DIR) \
                SDC=$(SDC_$(1)) EXTRA_LEFS='$(EXTRA_LEFS_$(1))' EXTRA_LIBS='$(EXTRA_LIBS_$(1))' \
                GATE_LATENCY=$(GATE_LATENCY_$(1)) $(TIMING_SETTINGS_$(1))

# Reference extraction, as sign-off extracts
$(TIMING_DIR)/%/extracted.spef: $(BUILD)/pnr/%/6_final.def scripts/rc_extract.tcl
	mkdir -p $(@D)
	PLATFORM_DIR='$(PLATFORM_DIR)' ROUTED_DEF=$< SPEF_OUT=$@.part \
	  LEF_FILES='$(LEF_FILES_$*) $(EXTRA_LEFS_$*)' \
	  $(OPENROAD) -threads $(THREADS) -exit scripts/rc_extract.tcl > $(@D)/extraction.log 2>&1 \
	  || { tail -20 $(@D)/extraction.log; exit 1; }
	mv $@.part $@

# Worst setup paths under extraction, timed again under the fitted estimate
$(TIMING_DIR)/%/paths.tsv: $(TIMING_DIR)/%/extracted.spef scripts/rc_paths.tcl \
                           flow/common/rc_table.tcl flow/common/setup.tcl
	test -s $(BUILD)/pnr/$*/6_final.odb
	$(call pnr_run,$(call TIMING_ENV,$*) OUT_DIR=$(@D) IN_ODB=$(BUILD)/pnr/$*/6_final.odb \
	  EXTRACTED_SPEF=$<,scripts/rc_paths.tcl,$(@D)/paths.log)

rc-correlate: $(TIMING_DIR)/slice/paths.tsv $(TIMING_DIR)/top/paths.tsv
	$(PYTHON) scripts/rc_correlate.py $(foreach level,$(LEVELS),$(level)=$(TIMING_DIR)/$(level)/paths.tsv) \
	  | tee $(TIMING_DIR)/rc_correlate.txt

# Port paths of each interface under the reference extraction
PORT_INTERFACES_top := wit_ cmd_ res_ scan_

$(TIMING_DIR)/%/port_paths.txt: $(TIMING_DIR)/%/extracted.spef scripts/port_paths.tcl
	test -s $(BUILD)/pnr/$*/6_final.odb
	$(call pnr_run,$(call TIMING_ENV,$*) OUT_DIR=$(@D) IN_ODB=$(BUILD)/pnr/$*/6_final.odb \
	  EXTRACTED_SPEF=$< PORT_INTERFACES='$(PORT_INTERFACES_$*)' PORT_PATHS=$@,scripts/port_paths.tcl,$(@D)/port_paths.log)

port-paths: $(TIMING_DIR)/top/port_paths.txt
	cat $<

# Per-layer parts of the estimate and a new fit of the table
$(TIMING_DIR)/%/part_vias.spef: $(BUILD)/pnr/%/6_final.def scripts/rc_layers.tcl
	mkdir -p $(@D)
	test -s $(BUILD)/pnr/$*/6_final.odb
	$(call pnr_run,$(call TIMING_ENV,$*) OUT_DIR=$(@D) IN_ODB=$(BUILD)/pnr/$*/6_final.odb, \
	  scripts/rc_layers.tcl,$(@D)/layers.log)

# The clock nets count three times their length. Left out, the estimate
# reached the top's registers about 20 ps late, which read 1% to 2% slow on
# every register path.
rc-fit: $(foreach level,$(LEVELS),$(TIMING_DIR)/$(level)/extracted.spef $(TIMING_DIR)/$(level)/part_vias.spef)
	$(PYTHON) scripts/rc_fit.py $(foreach level,$(LEVELS),--level $(level)=$(TIMING_DIR)/$(level)) \
	  --platform-rc $(PLATFORM_DIR)/setRC.tcl --table flow/common/rc_table.tcl --clock-weight 3

# Both levels flat, each slice copy with its own annotation
flat-timing: $(TIMING_DIR)/slice/extracted.spef $(TIMING_DIR)/top/extracted.spef
	TECH_DIR=$(TECH_DIR) $(PYTHON) scripts/flat_timing.py --router '$(PNR_TOOL)' --threads $(THREADS) \
	  --top $(DESIGN_top) --slice $(DESIGN_slice) \
	  --mode func=$(SDC_top) --mode shift=$(SDC_SHIFT_top) \
	  --top-netlist $(BUILD)/pnr/top/6_final.v --slice-netlist $(BUILD)/pnr/slice/6_final.v \
	  --top-spef $(TIMING_DIR)/top/extracted.spef --slice-spef $(TIMING_DIR)/slice/extracted.spef \
	  --out $(TIMING_DIR)/flat

# Endpoint slack at each stage against the extracted final layout. The
# prerequisites are files that no rule makes, written beside each stage's
# result, so that a stale result is timed as it stands and never rebuilt.
STAGE_INPUT_place  = $(BUILD)/pnr/$(1)/4_place.odb
STAGE_INPUT_cts    = $(BUILD)/pnr/$(1)/5_cts.odb
STAGE_INPUT_groute = $(BUILD)/pnr/$(1)/6_1_groute.odb
STAGE_WIRES_place  := placement
STAGE_WIRES_cts    := placement
STAGE_WIRES_groute := global_routing
STAGE_STAMP_place   = $(BUILD)/pnr/$(1)/4_place.def
STAGE_STAMP_cts     = $(BUILD)/pnr/$(1)/5_cts.def
STAGE_STAMP_groute  = $(BUILD)/pnr/$(1)/6_1_groute.def
STAGE_CLOCKS_place := ideal
MARGIN_STAGES      := synth place cts groute

# $(1) level, $(2) stage
define stage_slack_rule
$(TIMING_DIR)/$(1)/slack_$(2).tsv: $(call STAGE_STAMP_$(2),$(1)) scripts/stage_slack.tcl \
                                    flow/common/setup.tcl flow/common/rc_table.tcl \
                                    $(if $(STAGE_CLOCKS_$(2)),$(GATE_LATENCY_$(1)))
	mkdir -p $$(@D)
	test -s $(call STAGE_INPUT_$(2),$(1))
	$$(call pnr_run,$$(call TIMING_ENV,$(1)) OUT_DIR=$$(@D) \
	  STAGE_INPUT=$(call STAGE_INPUT_$(2),$(1)) STAGE_TOP=$(DESIGN_$(1)) \
	  STAGE_PARASITICS=$(STAGE_WIRES_$(2)) STAGE_CLOCKS=$(or $(STAGE_CLOCKS_$(2)),propagated) \
	  STAGE_SLACK=$$@,scripts/stage_slack.tcl,$$(@D)/slack_$(2).log)
endef

$(foreach level,$(LEVELS),$(foreach stage,$(filter-out synth,$(MARGIN_STAGES)),$(eval $(call stage_slack_rule,$(level),$(stage)))))

# Synthesis is judged by its own estimate, the one that its repair sees
$(TIMING_DIR)/%/slack_synth.tsv: $(BUILD)/synth/%/registers.tsv
	mkdir -p $(@D)
	$(call synth_endpoint_slack,$(BUILD)/synth/$*,$@)

# Sign-off's view: the final layout in OpenROAD with the reference extraction
$(TIMING_DIR)/%/slack_final.tsv: $(TIMING_DIR)/%/extracted.spef $(BUILD)/pnr/%/6_final.def scripts/stage_slack.tcl
	$(call TIMING_ENV,$*) OUT_DIR=$(@D) STAGE_INPUT=$(BUILD)/pnr/$*/6_final.def \
	  STAGE_PARASITICS=$< STAGE_CLOCKS=propagated STAGE_SLACK=$@ \
	  $(OPENROAD) -threads $(THREADS) -exit scripts/stage_slack.tcl > $(@D)/slack_final.log 2>&1 \
	  || { tail -20 $(@D)/slack_final.log; exit 1; }

stage-margins: $(foreach level,$(LEVELS),$(foreach stage,$(MARGIN_STAGES) final,$(TIMING_DIR)/$(level)/slack_$(stage).tsv))
	$(PYTHON) scripts/stage_margins.py $(foreach level,$(LEVELS),--level $(level)=$(TIMING_DIR)/$(level)) \
	  --miss 10 --applied flow/common/margins.tcl --tcl flow/common/margins.tcl | tee $(TIMING_DIR)/stage_margins.txt

# Latency of each clock gate against the registers, from the extracted
# final layout, for the stages that time with ideal clocks
gate-latency: $(foreach level,$(LEVELS),$(TIMING_DIR)/$(level)/extracted.spef)
	$(foreach level,$(LEVELS),$(call TIMING_ENV,$(level)) OUT_DIR=$(TIMING_DIR)/$(level) \
	  GATE_LAYOUT=$(BUILD)/pnr/$(level)/6_final.def GATE_PARASITICS=$(TIMING_DIR)/$(level)/extracted.spef \
	  GATE_LATENCY_OUT=$(GATE_LATENCY_$(level)) \
	  $(OPENROAD) -threads $(THREADS) -exit scripts/gate_latency.tcl > $(TIMING_DIR)/$(level)/gate_latency.log 2>&1 \
	  || { tail -20 $(TIMING_DIR)/$(level)/gate_latency.log; exit 1; }; \
	  grep '^gate latency' $(TIMING_DIR)/$(level)/gate_latency.log;)

# The committed margins judged on this build, which may differ from the one
# they were derived on
check-margins: $(foreach level,$(LEVELS),$(foreach stage,$(MARGIN_STAGES) final,$(TIMING_DIR)/$(level)/slack_$(stage).tsv))
	$(PYTHON) scripts/stage_margins.py $(foreach level,$(LEVELS),--level $(level)=$(TIMING_DIR)/$(level)) \
	  --miss 10 --check flow/common/margins.tcl | tee $(TIMING_DIR)/check_margins.txt

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Utilization, keep-out, pin sides, macro orientation, chains and layers of
# each level as placed, before the tree and repairs add cells.
check-floorplan:
	$(PYTHON) scripts/check_floorplan.py slice $(BUILD)/pnr/slice/4_place.def \
	  $(foreach lef,$(LEF_FILES_slice),--lef $(lef))
	$(PYTHON) scripts/check_floorplan.py top $(BUILD)/pnr/top/4_place.def \
	  $(foreach lef,$(sort $(LEF_FILES_top) $(SLICE_LEF)),--lef $(lef))

# Interface registers of the top inside their edge strips, from placement
# to the final layout
FENCE_STAGES := 4_place 5_cts 6_1_groute 6_final

check-fences:
	mkdir -p $(CHECK_DIR)/top
	@failed=; \
	for stage in $(FENCE_STAGES); do \
	  echo "$$stage"; \
	  $(call TIMING_ENV,top) OUT_DIR=$(CHECK_DIR)/top IN_ODB=$(BUILD)/pnr/top/$$stage.odb \
	    $(PNR_TOOL) -threads $(THREADS) -exit scripts/fences.tcl > $(CHECK_DIR)/top/fences_$$stage.log 2>&1; \
	  status=$$?; \
	  grep -E '^fence|^no interface|outside|reached by no port' $(CHECK_DIR)/top/fences_$$stage.log; \
	  grep -q '^fences PASS' $(CHECK_DIR)/top/fences_$$stage.log && [ $$status -eq 0 ] || failed="$$failed $$stage"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-fences FAIL:$$failed"; exit 1; fi

# ------------------------------------------------------------------------------
# Changed top of release 1.2
# ------------------------------------------------------------------------------

# The changed top places the slice of release 1.1, so its checks take the
# slice's results as they stand. Its layout comes from the ECO stage, which
# writes the top's files into build/pnr/eco.
SIGNOFF_NAME_eco := chiffonier_mle_eco

$(eval $(call check_netlist_rule,eco))

check-slvt-eco:
	$(PYTHON) scripts/slvt_share.py --slice $(call check_def,slice) --top $(call check_def,eco)

check-clock-cells-eco:
	$(PYTHON) scripts/clock_cells.py $(call check_def,eco) \
	  $(foreach clock,$(CLOCKS_eco),--clock $(clock)) $(CHECK_LEFS)

check-keepout-eco:
	$(PYTHON) scripts/keepout_wires.py $(call check_def,eco) $(CHECK_LEFS)

check-ir-eco:
	$(PYTHON) scripts/ir_sum.py \
	  --slice $(BUILD)/signoff/$(DESIGN_slice)/report.json \
	  --top $(BUILD)/signoff/$(SIGNOFF_NAME_eco)/report.json --top-name $(SIGNOFF_NAME_eco)

check-scan-eco: check-netlist-slice check-netlist-eco
	$(PYTHON) scripts/scan_flush.py top --simulator $(SIMULATE) --work $(CHECK_DIR)/scan_eco \
	  --netlist $(call check_netlist,eco) --chains $(call check_chains,eco) \
	  --slice-netlist $(call check_netlist,slice) --slice-chains $(call check_chains,slice)

# The patched copy is remade first, so a stale copy is never simulated.
check-xcheck-eco: eco-src
	$(PYTHON) scripts/xcheck.py --simulator $(SIMULATE) --work $(CHECK_DIR)/xcheck_eco \
	  --design designs/chiffonier_mle_eco.json --models $(ECO_SRC)/rtl/models \
	  --bench $(ECO_SRC)/tb/xcheck_tb.sv

# The ECO has no placed stage, so its final netlist is held against the
# patched RTL, with scan_en low (equal) and free (different).
EQ_FINAL_DIR = $(realpath $(BUILD))/equiv/$(1)/final
EQ_FINAL_SCAN_FREE_DIR = $(realpath $(BUILD))/equiv/$(1)/final_scan_free

equiv-final-eco equiv-final-scan-free-eco: RTL_FILES = $(ECO_RTL_FILES)

equiv-final-eco: eco-src
	test -s $(BUILD)/pnr/eco/6_final.v
	rm -rf $(call EQ_FINAL_DIR,eco) && mkdir -p $(call EQ_FINAL_DIR,eco)/in
	$(call synth_reference,eco,$(call EQ_FINAL_DIR,eco)/in/ref.v,scan_out)
	$(PYTHON) flow/lib/strip_ports.py $(BUILD)/pnr/eco/6_final.v $(DESIGN_eco) scan_out > $(call EQ_FINAL_DIR,eco)/in/net.v
	cp -r $(BUILD)/synth/eco/stages $(call EQ_FINAL_DIR,eco)/in/stages
	$(call eq_run,eco,$(call EQ_FINAL_DIR,eco),scan_en: 0,'in/stages')

equiv-final-scan-free-eco: eco-src
	test -s $(BUILD)/pnr/eco/6_final.v
	rm -rf $(call EQ_FINAL_SCAN_FREE_DIR,eco) && mkdir -p $(call EQ_FINAL_SCAN_FREE_DIR,eco)/in
	$(call synth_reference,eco,$(call EQ_FINAL_SCAN_FREE_DIR,eco)/in/ref.v,scan_out)
	$(PYTHON) flow/lib/strip_ports.py $(BUILD)/pnr/eco/6_final.v $(DESIGN_eco) scan_out > $(call EQ_FINAL_SCAN_FREE_DIR,eco)/in/net.v
	cp -r $(BUILD)/synth/eco/stages $(call EQ_FINAL_SCAN_FREE_DIR,eco)/in/stages
	$(call eq_run_differs,eco,$(call EQ_FINAL_SCAN_FREE_DIR,eco),,'in/stages')

scan-idle-eco: equiv-final-eco equiv-final-scan-free-eco

# Correlation of the slice and the changed top, and beside it the worst
# paths of the 1.1 top and the changed top, which is a report and judges
# nothing.
rc-correlate-eco: $(TIMING_DIR)/slice/paths.tsv $(TIMING_DIR)/top/paths.tsv $(TIMING_DIR)/eco/paths.tsv
	$(PYTHON) scripts/rc_compare.py top=$(TIMING_DIR)/top/paths.tsv eco=$(TIMING_DIR)/eco/paths.tsv --worst 10 \
	  | tee $(TIMING_DIR)/rc_compare_eco.txt
	$(PYTHON) scripts/rc_correlate.py slice=$(TIMING_DIR)/slice/paths.tsv eco=$(TIMING_DIR)/eco/paths.tsv \
	  | tee $(TIMING_DIR)/rc_correlate_eco.txt

flat-timing-eco: $(TIMING_DIR)/slice/extracted.spef $(TIMING_DIR)/eco/extracted.spef
	TECH_DIR=$(TECH_DIR) $(PYTHON) scripts/flat_timing.py --router '$(PNR_TOOL)' --threads $(THREADS) \
	  --top $(DESIGN_eco) --slice $(DESIGN_slice) \
	  --mode func=$(SDC_eco) --mode shift=$(SDC_SHIFT_eco) \
	  --top-netlist $(BUILD)/pnr/eco/6_final.v --slice-netlist $(BUILD)/pnr/slice/6_final.v \
	  --top-spef $(TIMING_DIR)/eco/extracted.spef --slice-spef $(TIMING_DIR)/slice/extracted.spef \
	  --out $(TIMING_DIR)/flat_eco

# ------------------------------------------------------------------------------
# Released levels against another build
# ------------------------------------------------------------------------------

# The final DEF and GDS of the released levels against those of a build of
# an earlier commit (REFERENCE=<its build folder>). The DEFs must be equal
# byte for byte, the GDS by their cells and shapes, since each stream holds
# the date that it was written.
RELEASED_LEVELS := slice top eco slice_1200 top_1200 top_1200_mask slice_lp top_lp

released-compare:
	test -n "$(REFERENCE)" && test -d "$(REFERENCE)/pnr"
	@failed=; \
	for level in $(RELEASED_LEVELS); do \
	  cmp -s $(BUILD)/pnr/$$level/6_final.def $(REFERENCE)/pnr/$$level/6_final.def \
	    && echo "$$level: DEF equal $$(sha256sum < $(BUILD)/pnr/$$level/6_final.def | cut -c1-16)" \
	    || { echo "$$level: DEF differs"; failed="$$failed $$level-def"; }; \
	  strmcmp $(BUILD)/pnr/$$level/6_final.gds $(REFERENCE)/pnr/$$level/6_final.gds > $(BUILD)/pnr/$$level/gds_compare.txt 2>&1 \
	    && echo "$$level: GDS equal in cells and shapes" \
	    || { echo "$$level: GDS differs, see $(BUILD)/pnr/$$level/gds_compare.txt"; failed="$$failed $$level-gds"; }; \
	done; \
	if [ -n "$$failed" ]; then echo "released-compare FAIL:$$failed"; exit 1; fi; \
	echo "released-compare PASS"

# ------------------------------------------------------------------------------
# All
# ------------------------------------------------------------------------------

CHECKS_ECO := check-slvt-eco check-clock-cells-eco check-keepout-eco check-ir-eco check-scan-eco \
              check-xcheck-eco stale-fault-eco scan-idle-eco rc-correlate-eco flat-timing-eco
CHECKS     := check-floorplan check-fences check-slvt check-clock-cells check-keepout check-ir check-scan-slice check-scan-top check-xcheck \
              scan-idle rc-correlate flat-timing check-margins checks-eco checks-1200 checks-mask checks-lp checks-compact \
              checks-reset

# Every check runs, and the target fails when any of them did.
# $(1) name, $(2) checks
define run_checks
	@failed=; \
	for check in $(2); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(1) failed:$$failed"; exit 1; fi; \
	echo "$(1) passed: $(2)"
endef

checks:
	$(call run_checks,checks,$(CHECKS))

checks-eco:
	$(call run_checks,checks-eco,$(CHECKS_ECO))

.PHONY: checks checks-eco released-compare $(CHECKS) $(CHECKS_ECO) rc-fit stage-margins gate-latency port-paths \
        equiv-final-eco equiv-final-scan-free-eco $(foreach level,$(LEVELS) eco,check-netlist-$(level))
