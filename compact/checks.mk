# ==============================================================================
# checks.mk : own checks of the compact derivative
# ==============================================================================

# The checks of the revision on the derivative's results, with its own
# outline, bank arrangement, margins and latency files. They build nothing
# but the netlists and timing files that they read.

CHECK_LEFS_COMPACT := $(foreach lef,$(sort $(LEF_FILES_top_compact) $(EXTRA_LEFS_top_compact)),--lef $(lef))
COMPACT_DESIGN     := designs/chiffonier_mle_compact.json

# ------------------------------------------------------------------------------
# Floorplan and layout
# ------------------------------------------------------------------------------

# The slice core is derived again from the starting cells and banks that
# the floorplan log prints, and the banks are held to COMPACT_OUTER_PINS.
# The top is derived from the placed slices. Neither keeps a frame.
COMPACT_START_LOG ?= $(BUILD)/pnr/slice_compact/1_floorplan.log

check-floorplan-compact:
	$(PYTHON) scripts/check_floorplan.py slice $(BUILD)/pnr/slice_compact/4_place.def --revision compact \
	  --start-log $(COMPACT_START_LOG) --bank-variant $(COMPACT_OUTER_PINS) \
	  $(foreach lef,$(LEF_FILES_slice_compact),--lef $(lef))
	$(PYTHON) scripts/check_floorplan.py top $(BUILD)/pnr/top_compact/4_place.def --revision compact \
	  $(CHECK_LEFS_COMPACT)

check-slvt-compact:
	$(PYTHON) scripts/slvt_share.py --slice $(call check_def,slice_compact) --top $(call check_def,top_compact)

check-clock-cells-compact:
	$(PYTHON) scripts/clock_cells.py $(call check_def,slice_compact) \
	  $(foreach clock,$(CLOCKS_slice_compact),--clock $(clock)) $(CHECK_LEFS_COMPACT)
	$(PYTHON) scripts/clock_cells.py $(call check_def,top_compact) \
	  $(foreach clock,$(CLOCKS_top_compact),--clock $(clock)) $(CHECK_LEFS_COMPACT)

check-keepout-compact:
	$(PYTHON) scripts/keepout_wires.py $(call check_def,top_compact) $(CHECK_LEFS_COMPACT)

check-ir-compact:
	$(PYTHON) scripts/ir_sum.py \
	  --slice $(SIGNOFF_REPORT_slice_compact) --slice-name mle_slice_compact \
	  --top $(SIGNOFF_REPORT_top_compact) --top-name chiffonier_mle_compact

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

$(foreach level,$(COMPACT_LEVELS),$(eval $(call check_netlist_rule,$(level))))

check-scan-compact: check-netlist-slice_compact check-netlist-top_compact
	$(PYTHON) scripts/scan_flush.py slice --simulator $(SIMULATE) --work $(CHECK_DIR)/scan_slice_compact \
	  --netlist $(call check_netlist,slice_compact) --chains $(call check_chains,slice_compact)
	$(PYTHON) scripts/scan_flush.py top --simulator $(SIMULATE) --work $(CHECK_DIR)/scan_top_compact \
	  --netlist $(call check_netlist,top_compact) --chains $(call check_chains,top_compact) \
	  --slice-netlist $(call check_netlist,slice_compact) --slice-chains $(call check_chains,slice_compact)

# The derivative's design file must list the sources that its synthesis
# reads, which are the revision's.
check-xcheck-compact: eco-src
	$(PYTHON) -c "import json, sys; \
	  listed = set(json.load(open('$(COMPACT_DESIGN)'))['files']); read = set('$(LP_RTL_FILES)'.split()); \
	  sys.exit(0 if listed == read else '$(COMPACT_DESIGN) and synthesis differ in: ' + ' '.join(sorted(listed ^ read)))"
	$(PYTHON) scripts/xcheck.py --simulator $(SIMULATE) --work $(CHECK_DIR)/xcheck_compact \
	  --design $(COMPACT_DESIGN) --models $(ECO_SRC)/rtl/models \
	  --bench $(ECO_SRC)/tb/xcheck_tb.sv

check-xoutputs-compact: eco-src
	$(PYTHON) scripts/xcheck.py --simulator $(SIMULATE) --work $(CHECK_DIR)/xoutputs_compact \
	  --design $(COMPACT_DESIGN) --models $(ECO_SRC)/rtl/models --bench lp/tb/xcheck_outputs_tb.sv

# ------------------------------------------------------------------------------
# Equivalence with scan idle
# ------------------------------------------------------------------------------

$(foreach level,$(COMPACT_LEVELS),$(eval \
  equiv-place-$(level) equiv-scan-free-$(level) equiv-final-$(level) equiv-final-scan-free-$(level): \
  private RTL_FILES = $(LP_RTL_FILES)))
$(foreach level,$(COMPACT_LEVELS),$(eval equiv-place-$(level) equiv-scan-free-$(level): eco-src))
$(foreach level,$(COMPACT_LEVELS),$(eval $(call lp_final_equiv_rules,$(level))))

scan-idle-compact: $(foreach level,$(COMPACT_LEVELS), \
  equiv-place-$(level) equiv-scan-free-$(level) equiv-final-$(level) equiv-final-scan-free-$(level))

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

flat-timing-compact gate-latency-compact: private TECH_DIR = $(LP_TECH_DIR)

# Correlation with the wire table of release 1.1, with the level's
# COMPACT_RC_TABLE laid over it when set
rc-correlate-compact: $(TIMING_DIR)/slice_compact/paths.tsv $(TIMING_DIR)/top_compact/paths.tsv
	$(PYTHON) scripts/rc_correlate.py $(foreach level,$(COMPACT_LEVELS),$(level)=$(TIMING_DIR)/$(level)/paths.tsv) \
	  | tee $(TIMING_DIR)/rc_correlate_compact.txt

# The slice's wire table, fitted as rc-fit fits the released one, on a
# build made with the table of release 1.1 alone
rc-fit-compact: $(TIMING_DIR)/slice_compact/extracted.spef $(TIMING_DIR)/slice_compact/part_vias.spef
	test "$(COMPACT_RC_FIT)" = 0
	$(PYTHON) scripts/rc_fit.py --level slice_compact=$(TIMING_DIR)/slice_compact \
	  --platform-rc $(PLATFORM_DIR)/setRC.tcl --table flow/common/rc_table_compact.tcl --clock-weight 3

flat-timing-compact: $(TIMING_DIR)/slice_compact/extracted.spef $(TIMING_DIR)/top_compact/extracted.spef
	TECH_DIR=$(TECH_DIR) $(PYTHON) scripts/flat_timing.py --router '$(PNR_TOOL)' --threads $(THREADS) \
	  --top $(DESIGN_top_compact) --slice $(DESIGN_slice_compact) \
	  --mode func=$(SDC_top_compact) --mode shift=$(SDC_SHIFT_top_compact) \
	  --top-netlist $(BUILD)/pnr/top_compact/6_final.v --slice-netlist $(BUILD)/pnr/slice_compact/6_final.v \
	  --top-spef $(TIMING_DIR)/top_compact/extracted.spef --slice-spef $(TIMING_DIR)/slice_compact/extracted.spef \
	  --out $(TIMING_DIR)/flat_compact

# Stage margins of the derivative at 943 ps. The margin file is keyed by
# block, so each level is given to the script under its block name.
$(foreach level,$(COMPACT_LEVELS),$(foreach stage,$(filter-out synth,$(MARGIN_STAGES)),$(eval $(call stage_slack_rule,$(level),$(stage)))))

COMPACT_SLACK_FILES := $(foreach level,$(COMPACT_LEVELS),$(foreach stage,$(MARGIN_STAGES) final,$(TIMING_DIR)/$(level)/slack_$(stage).tsv))

stage-margins-compact: $(COMPACT_SLACK_FILES)
	$(PYTHON) scripts/stage_margins.py $(foreach level,$(COMPACT_LEVELS),--level $(DESIGN_$(level))=$(TIMING_DIR)/$(level)) \
	  --miss 10 --applied $(COMPACT_MARGINS) --tcl $(COMPACT_MARGINS) | tee $(TIMING_DIR)/stage_margins_compact.txt

check-margins-compact: $(COMPACT_SLACK_FILES)
	$(PYTHON) scripts/stage_margins.py $(foreach level,$(COMPACT_LEVELS),--level $(DESIGN_$(level))=$(TIMING_DIR)/$(level)) \
	  --miss 10 --check $(COMPACT_MARGINS) | tee $(TIMING_DIR)/check_margins_compact.txt

# ------------------------------------------------------------------------------
# Clock gate latency
# ------------------------------------------------------------------------------

# The derivative's latency files from its routed layouts.
# GATE_LATENCY_COMPACT_DIR=<folder> writes them under <folder>/slice and
# <folder>/top instead.
GATE_LATENCY_COMPACT_DIR ?=
gate_latency_compact_out = $(if $(GATE_LATENCY_COMPACT_DIR),$(GATE_LATENCY_COMPACT_DIR)/$(FLOW_LEVEL_$(1))/$(notdir $(GATE_LATENCY_$(1))),$(GATE_LATENCY_$(1)))

gate-latency-compact: $(foreach level,$(COMPACT_LEVELS),$(TIMING_DIR)/$(level)/extracted.spef)
	$(foreach level,$(COMPACT_LEVELS),mkdir -p $(dir $(call gate_latency_compact_out,$(level))) && \
	  $(call TIMING_ENV,$(level)) OUT_DIR=$(TIMING_DIR)/$(level) \
	  GATE_LAYOUT=$(BUILD)/pnr/$(level)/6_final.def GATE_PARASITICS=$(TIMING_DIR)/$(level)/extracted.spef \
	  GATE_LATENCY_OUT=$(call gate_latency_compact_out,$(level)) GATE_LATENCY_RULE=gate-latency-compact \
	  $(OPENROAD) -threads $(THREADS) -exit scripts/gate_latency.tcl > $(TIMING_DIR)/$(level)/gate_latency.log 2>&1 \
	  || { tail -20 $(TIMING_DIR)/$(level)/gate_latency.log; exit 1; }; \
	  grep '^gate latency' $(TIMING_DIR)/$(level)/gate_latency.log;)

check-gate-latency-compact:
	@failed=; \
	$(foreach level,$(COMPACT_LEVELS),$(PYTHON) scripts/gate_latency_names.py \
	  $(BUILD)/synth/$(level)/synth.v $(GATE_LATENCY_$(level)) || failed="$$failed $(level)";) \
	if [ -n "$$failed" ]; then echo "check-gate-latency-compact FAIL:$$failed"; exit 1; fi

# ------------------------------------------------------------------------------
# All
# ------------------------------------------------------------------------------

CHECKS_COMPACT := check-floorplan-compact check-slvt-compact check-clock-cells-compact check-keepout-compact \
                  check-ir-compact check-scan-compact check-xcheck-compact scan-idle-compact rc-correlate-compact \
                  flat-timing-compact check-margins-compact check-gate-latency-compact check-xoutputs-compact

checks-compact:
	$(call run_checks,checks-compact,$(CHECKS_COMPACT))

.PHONY: rc-fit-compact checks-compact $(CHECKS_COMPACT) stage-margins-compact gate-latency-compact \
        $(foreach level,$(COMPACT_LEVELS),check-netlist-$(level) equiv-final-$(level) equiv-final-scan-free-$(level))
