# ==============================================================================
# checks.mk : own checks of the low-power revision
# ==============================================================================

# The checks of scripts/checks.mk on the revision's results. They build
# nothing but the netlists and timing files that they read.

CHECK_LEFS_LP := $(foreach lef,$(sort $(LEF_FILES_top_lp) $(EXTRA_LEFS_top_lp)),--lef $(lef))

# ------------------------------------------------------------------------------
# Floorplan and layout
# ------------------------------------------------------------------------------

# The revision keeps the released slice outline, and the die and slice
# array of the changed top of release 1.2.
LP_SLICE_FRAME := $(BUILD)/pnr/slice/4_place.def

check-floorplan-lp:
	$(PYTHON) scripts/check_floorplan.py slice $(BUILD)/pnr/slice_lp/4_place.def --revision lp \
	  --frame $(LP_SLICE_FRAME) $(foreach lef,$(LEF_FILES_slice_lp),--lef $(lef))
	$(PYTHON) scripts/check_floorplan.py top $(BUILD)/pnr/top_lp/4_place.def --revision lp \
	  --frame $(LP_FRAME) $(CHECK_LEFS_LP)

check-slvt-lp:
	$(PYTHON) scripts/slvt_share.py --slice $(call check_def,slice_lp) --top $(call check_def,top_lp)

# The clock gates of the revision are tree cells like the buffers.
check-clock-cells-lp:
	$(PYTHON) scripts/clock_cells.py $(call check_def,slice_lp) \
	  $(foreach clock,$(CLOCKS_slice_lp),--clock $(clock)) $(CHECK_LEFS_LP)
	$(PYTHON) scripts/clock_cells.py $(call check_def,top_lp) \
	  $(foreach clock,$(CLOCKS_top_lp),--clock $(clock)) $(CHECK_LEFS_LP)

check-keepout-lp:
	$(PYTHON) scripts/keepout_wires.py $(call check_def,top_lp) $(CHECK_LEFS_LP)

check-ir-lp:
	$(PYTHON) scripts/ir_sum.py \
	  --slice $(SIGNOFF_REPORT_slice_lp) --slice-name mle_slice_lp \
	  --top $(SIGNOFF_REPORT_top_lp) --top-name chiffonier_mle_lp

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

$(foreach level,$(LP_LEVELS),$(eval $(call check_netlist_rule,$(level))))

# Each gate's test enable is scan_en, so in shift every flop is clocked
# through its gate.
check-scan-lp: check-netlist-slice_lp check-netlist-top_lp
	$(PYTHON) scripts/scan_flush.py slice --simulator $(SIMULATE) --work $(CHECK_DIR)/scan_slice_lp \
	  --netlist $(call check_netlist,slice_lp) --chains $(call check_chains,slice_lp)
	$(PYTHON) scripts/scan_flush.py top --simulator $(SIMULATE) --work $(CHECK_DIR)/scan_top_lp \
	  --netlist $(call check_netlist,top_lp) --chains $(call check_chains,top_lp) \
	  --slice-netlist $(call check_netlist,slice_lp) --slice-chains $(call check_chains,slice_lp)

# The X check reads the sources of the design file, which must be those
# that the revision's synthesis reads.
check-xcheck-lp: eco-src
	$(PYTHON) -c "import json, sys; \
	  listed = set(json.load(open('$(LP_DESIGN)'))['files']); read = set('$(LP_RTL_FILES)'.split()); \
	  sys.exit(0 if listed == read else '$(LP_DESIGN) and synthesis differ in: ' + ' '.join(sorted(listed ^ read)))"
	$(PYTHON) scripts/xcheck.py --simulator $(SIMULATE) --work $(CHECK_DIR)/xcheck_lp \
	  --design $(LP_DESIGN) --models $(ECO_SRC)/rtl/models \
	  --bench $(ECO_SRC)/tb/xcheck_tb.sv

# ------------------------------------------------------------------------------
# Equivalence with scan idle
# ------------------------------------------------------------------------------

# The placed and the final netlist of each revision level against the
# revision's RTL, equal with scan_en held low and different with it free
$(foreach level,$(LP_LEVELS),$(eval \
  equiv-place-$(level) equiv-scan-free-$(level) equiv-final-$(level) equiv-final-scan-free-$(level): \
  private RTL_FILES = $(LP_RTL_FILES)))
$(foreach level,$(LP_LEVELS),$(eval equiv-place-$(level) equiv-scan-free-$(level): eco-src))

# $(1) level
define lp_final_equiv_rules
equiv-final-$(1): eco-src
	test -s $(BUILD)/pnr/$(1)/6_final.v
	rm -rf $(call EQ_FINAL_DIR,$(1)) && mkdir -p $(call EQ_FINAL_DIR,$(1))/in
	$$(call synth_reference,$(1),$(call EQ_FINAL_DIR,$(1))/in/ref.v,scan_out)
	$(PYTHON) flow/lib/strip_ports.py $(BUILD)/pnr/$(1)/6_final.v $(DESIGN_$(1)) scan_out > $(call EQ_FINAL_DIR,$(1))/in/net.v
	cp -r $(BUILD)/synth/$(1)/stages $(call EQ_FINAL_DIR,$(1))/in/stages
	$$(call eq_run,$(1),$(call EQ_FINAL_DIR,$(1)),scan_en: 0,'in/stages')

equiv-final-scan-free-$(1): eco-src
	test -s $(BUILD)/pnr/$(1)/6_final.v
	rm -rf $(call EQ_FINAL_SCAN_FREE_DIR,$(1)) && mkdir -p $(call EQ_FINAL_SCAN_FREE_DIR,$(1))/in
	$$(call synth_reference,$(1),$(call EQ_FINAL_SCAN_FREE_DIR,$(1))/in/ref.v,scan_out)
	$(PYTHON) flow/lib/strip_ports.py $(BUILD)/pnr/$(1)/6_final.v $(DESIGN_$(1)) scan_out > $(call EQ_FINAL_SCAN_FREE_DIR,$(1))/in/net.v
	cp -r $(BUILD)/synth/$(1)/stages $(call EQ_FINAL_SCAN_FREE_DIR,$(1))/in/stages
	$$(call eq_run_differs,$(1),$(call EQ_FINAL_SCAN_FREE_DIR,$(1)),,'in/stages')
endef

$(foreach level,$(LP_LEVELS),$(eval $(call lp_final_equiv_rules,$(level))))

scan-idle-lp: $(foreach level,$(LP_LEVELS), \
  equiv-place-$(level) equiv-scan-free-$(level) equiv-final-$(level) equiv-final-scan-free-$(level))

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# The level settings of lp.mk reach the timing files of build/timing/<level>
# alone, so these two take the revision's set-up here.
flat-timing-lp gate-latency-lp: private TECH_DIR = $(LP_TECH_DIR)

# Correlation with the wire table of release 1.1, with LP_RC_TABLE laid
# over it when set
rc-correlate-lp: $(TIMING_DIR)/slice_lp/paths.tsv $(TIMING_DIR)/top_lp/paths.tsv
	$(PYTHON) scripts/rc_correlate.py $(foreach level,$(LP_LEVELS),$(level)=$(TIMING_DIR)/$(level)/paths.tsv) \
	  | tee $(TIMING_DIR)/rc_correlate_lp.txt

flat-timing-lp: $(TIMING_DIR)/slice_lp/extracted.spef $(TIMING_DIR)/top_lp/extracted.spef
	TECH_DIR=$(TECH_DIR) $(PYTHON) scripts/flat_timing.py --router '$(PNR_TOOL)' --threads $(THREADS) \
	  --top $(DESIGN_top_lp) --slice $(DESIGN_slice_lp) \
	  --mode func=$(SDC_top_lp) --mode shift=$(SDC_SHIFT_top_lp) \
	  --top-netlist $(BUILD)/pnr/top_lp/6_final.v --slice-netlist $(BUILD)/pnr/slice_lp/6_final.v \
	  --top-spef $(TIMING_DIR)/top_lp/extracted.spef --slice-spef $(TIMING_DIR)/slice_lp/extracted.spef \
	  --out $(TIMING_DIR)/flat_lp

# Stage margins of the revision at 943 ps, derived and checked as the
# released ones
$(foreach level,$(LP_LEVELS),$(foreach stage,$(filter-out synth,$(MARGIN_STAGES)),$(eval $(call stage_slack_rule,$(level),$(stage)))))

LP_SLACK_FILES := $(foreach level,$(LP_LEVELS),$(foreach stage,$(MARGIN_STAGES) final,$(TIMING_DIR)/$(level)/slack_$(stage).tsv))

stage-margins-lp: $(LP_SLACK_FILES)
	$(PYTHON) scripts/stage_margins.py $(foreach level,$(LP_LEVELS),--level $(level)=$(TIMING_DIR)/$(level)) \
	  --miss 10 --applied $(LP_MARGINS) --tcl $(LP_MARGINS) | tee $(TIMING_DIR)/stage_margins_lp.txt

check-margins-lp: $(LP_SLACK_FILES)
	$(PYTHON) scripts/stage_margins.py $(foreach level,$(LP_LEVELS),--level $(level)=$(TIMING_DIR)/$(level)) \
	  --miss 10 --check $(LP_MARGINS) | tee $(TIMING_DIR)/check_margins_lp.txt

# ------------------------------------------------------------------------------
# Clock gate latency
# ------------------------------------------------------------------------------

# The latency files of the revision from its routed layouts, as
# gate-latency writes the released ones. GATE_LATENCY_LP_DIR=<folder>
# writes them under <folder>/slice and <folder>/top instead.
GATE_LATENCY_LP_DIR ?=
gate_latency_lp_out = $(if $(GATE_LATENCY_LP_DIR),$(GATE_LATENCY_LP_DIR)/$(FLOW_LEVEL_$(1))/$(notdir $(GATE_LATENCY_$(1))),$(GATE_LATENCY_$(1)))

gate-latency-lp: $(foreach level,$(LP_LEVELS),$(TIMING_DIR)/$(level)/extracted.spef)
	$(foreach level,$(LP_LEVELS),mkdir -p $(dir $(call gate_latency_lp_out,$(level))) && \
	  $(call TIMING_ENV,$(level)) OUT_DIR=$(TIMING_DIR)/$(level) \
	  GATE_LAYOUT=$(BUILD)/pnr/$(level)/6_final.def GATE_PARASITICS=$(TIMING_DIR)/$(level)/extracted.spef \
	  GATE_LATENCY_OUT=$(call gate_latency_lp_out,$(level)) GATE_LATENCY_RULE=gate-latency-lp \
	  $(OPENROAD) -threads $(THREADS) -exit scripts/gate_latency.tcl > $(TIMING_DIR)/$(level)/gate_latency.log 2>&1 \
	  || { tail -20 $(TIMING_DIR)/$(level)/gate_latency.log; exit 1; }; \
	  grep '^gate latency' $(TIMING_DIR)/$(level)/gate_latency.log;)

# Every clock gate of each level's synthesized netlist is named in that
# level's latency file, and the file names no other pin.
check-gate-latency-lp:
	@failed=; \
	$(foreach level,$(LP_LEVELS),$(PYTHON) scripts/gate_latency_names.py \
	  $(BUILD)/synth/$(level)/synth.v $(GATE_LATENCY_$(level)) || failed="$$failed $(level)";) \
	if [ -n "$$failed" ]; then echo "check-gate-latency-lp FAIL:$$failed"; exit 1; fi

# ------------------------------------------------------------------------------
# All
# ------------------------------------------------------------------------------

CHECKS_LP := check-floorplan-lp check-slvt-lp check-clock-cells-lp check-keepout-lp check-ir-lp \
             check-scan-lp check-xcheck-lp scan-idle-lp rc-correlate-lp flat-timing-lp check-margins-lp \
             check-gate-latency-lp check-xoutputs-lp gate-fault-lp

checks-lp:
	$(call run_checks,checks-lp,$(CHECKS_LP))

.PHONY: checks-lp $(CHECKS_LP) stage-margins-lp gate-latency-lp \
        $(foreach level,$(LP_LEVELS),check-netlist-$(level) equiv-final-$(level) equiv-final-scan-free-$(level))

# ------------------------------------------------------------------------------
# Outputs after reset
# ------------------------------------------------------------------------------

# Every output of the top from an unknown start on the revision's sources.
# ring_out_data is held only while ring_out_valid is 1, and res_data reads
# 0 while res_valid is 0 after a core reset.
check-xoutputs-lp: eco-src
	$(PYTHON) scripts/xcheck.py --simulator $(SIMULATE) --work $(CHECK_DIR)/xoutputs_lp \
	  --design $(LP_DESIGN) --models $(ECO_SRC)/rtl/models --bench lp/tb/xcheck_outputs_tb.sv

# ------------------------------------------------------------------------------
# Short core resets
# ------------------------------------------------------------------------------

# Core resets of 4 to 6 cycles at a 10 ns scan-mode clock, taken in every
# phase of the slices' table traffic, then a stream offered without a new
# build and a checked session. The second target runs the same bench with
# the reset of the slice control's read pipe taken out, the survivor that
# the mutant record argues, which must also pass. The third runs it on the
# patched copy of release 1.2, the sources of the 1.06 GHz part and of the
# 1.2 GHz grade. SHORT_RESET_CYCLES=<n> gives every run one reset length
# instead, for example 1 to look at resets below the specified minimum.
SHORT_RESET_BENCH   := lp/tb/read_pipe_reset_tb.sv
SHORT_RESET_DIR     := $(LP_DIR)/short_reset
SHORT_RESET_MUTANT  := s/^\(\s*\)read_pipe <= '0;$$/\1read_pipe <= {read_pipe[5:0], read_en};/
SHORT_RESET_CYCLES  ?=
SHORT_RESET_ECO_F   := $(SHORT_RESET_DIR)/files_eco.f

short_reset_log = $(SHORT_RESET_DIR)/$(1)$(if $(SHORT_RESET_CYCLES),_$(SHORT_RESET_CYCLES)).log

short_reset_run = $(SIMULATE) $(1) read_pipe_reset_tb $(SHORT_RESET_BENCH) \
	$(if $(SHORT_RESET_CYCLES),+reset_cycles=$(SHORT_RESET_CYCLES)) > $(2) 2>&1; \
	tail -1 $(2); tail -1 $(2) | grep -qx 'BENCH PASS'

reset-short-lp: $(LP_FILES_F)
	mkdir -p $(SHORT_RESET_DIR)
	$(call short_reset_run,$(LP_FILES_F),$(call short_reset_log,design))

reset-short-mutant-lp: $(LP_FILES_F)
	mkdir -p $(SHORT_RESET_DIR)
	sed -e "$(SHORT_RESET_MUTANT)" lp/rtl/slice_ctl.sv > $(SHORT_RESET_DIR)/slice_ctl.sv
	! cmp -s lp/rtl/slice_ctl.sv $(SHORT_RESET_DIR)/slice_ctl.sv || { echo "read pipe reset not found"; exit 1; }
	sed -e 's|^lp/rtl/slice_ctl.sv$$|$(SHORT_RESET_DIR)/slice_ctl.sv|' $(LP_FILES_F) > $(SHORT_RESET_DIR)/files.f
	grep -qx '$(SHORT_RESET_DIR)/slice_ctl.sv' $(SHORT_RESET_DIR)/files.f
	$(call short_reset_run,$(SHORT_RESET_DIR)/files.f,$(call short_reset_log,mutant))

# The file list of the bench on the patched copy, with the CHAL_STALE check
# bound in as for the revision
reset-short-eco: eco-src
	mkdir -p $(SHORT_RESET_DIR)
	sed 's|^|$(ECO_SRC)/|' $(ECO_SRC)/tb/files.f > $(SHORT_RESET_ECO_F)
	echo $(STALE_CHECK) >> $(SHORT_RESET_ECO_F)
	$(call short_reset_run,$(SHORT_RESET_ECO_F),$(call short_reset_log,eco))

.PHONY: reset-short-lp reset-short-mutant-lp reset-short-eco
