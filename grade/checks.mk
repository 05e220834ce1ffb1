# ==============================================================================
# checks.mk : own checks of the 1.2 GHz grade
# ==============================================================================

# The checks of scripts/checks.mk on the grade's results. They build nothing
# but the netlists and timing files that they read.

# ------------------------------------------------------------------------------
# Floorplan and layout
# ------------------------------------------------------------------------------

# The grade's slice may place at up to 60% in the released outline.
check-floorplan-1200:
	$(PYTHON) scripts/check_floorplan.py slice $(BUILD)/pnr/slice_1200/4_place.def --grade 1200 \
	  $(foreach lef,$(LEF_FILES_slice_1200),--lef $(lef))
	$(PYTHON) scripts/check_floorplan.py top $(BUILD)/pnr/top_1200/4_place.def --grade 1200 \
	  $(foreach lef,$(sort $(LEF_FILES_top_1200) $(EXTRA_LEFS_top_1200)),--lef $(lef))

CHECK_LEFS_1200 := $(foreach lef,$(sort $(LEF_FILES_top_1200) $(EXTRA_LEFS_top_1200)),--lef $(lef))

check-slvt-1200:
	$(PYTHON) scripts/slvt_share.py --slice $(call check_def,slice_1200) --top $(call check_def,top_1200)

check-clock-cells-1200:
	$(PYTHON) scripts/clock_cells.py $(call check_def,slice_1200) \
	  $(foreach clock,$(CLOCKS_slice_1200),--clock $(clock)) $(CHECK_LEFS_1200)
	$(PYTHON) scripts/clock_cells.py $(call check_def,top_1200) \
	  $(foreach clock,$(CLOCKS_top_1200),--clock $(clock)) $(CHECK_LEFS_1200)

check-keepout-1200:
	$(PYTHON) scripts/keepout_wires.py $(call check_def,top_1200) $(CHECK_LEFS_1200)

check-ir-1200:
	$(PYTHON) scripts/ir_sum.py \
	  --slice $(SIGNOFF_REPORT_slice_1200) --slice-name mle_slice_1200 \
	  --top $(SIGNOFF_REPORT_top_1200) --top-name chiffonier_mle_1200

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

$(foreach level,$(GRADE_LEVELS),$(eval $(call check_netlist_rule,$(level))))

check-scan-1200: check-netlist-slice_1200 check-netlist-top_1200
	$(PYTHON) scripts/scan_flush.py slice --simulator $(SIMULATE) --work $(CHECK_DIR)/scan_slice_1200 \
	  --netlist $(call check_netlist,slice_1200) --chains $(call check_chains,slice_1200)
	$(PYTHON) scripts/scan_flush.py top --simulator $(SIMULATE) --work $(CHECK_DIR)/scan_top_1200 \
	  --netlist $(call check_netlist,top_1200) --chains $(call check_chains,top_1200) \
	  --slice-netlist $(call check_netlist,slice_1200) --slice-chains $(call check_chains,slice_1200)

check-xcheck-1200: grade-src
	$(PYTHON) scripts/xcheck.py --simulator $(SIMULATE) --work $(CHECK_DIR)/xcheck_1200 \
	  --design designs/chiffonier_mle_1200.json --models $(GRADE_SRC)/rtl/models \
	  --bench $(GRADE_SRC)/tb/xcheck_tb.sv

# ------------------------------------------------------------------------------
# Equivalence with scan idle
# ------------------------------------------------------------------------------

# The placed and the final netlist of each grade level against the grade's
# RTL, equal with scan_en held low and different with it free
$(foreach level,$(GRADE_LEVELS),$(eval \
  equiv-place-$(level) equiv-scan-free-$(level) equiv-final-$(level) equiv-final-scan-free-$(level): \
  private RTL_FILES = $(GRADE_RTL_FILES)))

# $(1) level
define grade_final_equiv_rules
equiv-final-$(1): grade-src
	test -s $(BUILD)/pnr/$(1)/6_final.v
	rm -rf $(call EQ_FINAL_DIR,$(1)) && mkdir -p $(call EQ_FINAL_DIR,$(1))/in
	$$(call synth_reference,$(1),$(call EQ_FINAL_DIR,$(1))/in/ref.v,scan_out)
	$(PYTHON) flow/lib/strip_ports.py $(BUILD)/pnr/$(1)/6_final.v $(DESIGN_$(1)) scan_out > $(call EQ_FINAL_DIR,$(1))/in/net.v
	cp -r $(BUILD)/synth/$(1)/stages $(call EQ_FINAL_DIR,$(1))/in/stages
	$$(call eq_run,$(1),$(call EQ_FINAL_DIR,$(1)),scan_en: 0,'in/stages')

equiv-final-scan-free-$(1): grade-src
	test -s $(BUILD)/pnr/$(1)/6_final.v
	rm -rf $(call EQ_FINAL_SCAN_FREE_DIR,$(1)) && mkdir -p $(call EQ_FINAL_SCAN_FREE_DIR,$(1))/in
	$$(call synth_reference,$(1),$(call EQ_FINAL_SCAN_FREE_DIR,$(1))/in/ref.v,scan_out)
	$(PYTHON) flow/lib/strip_ports.py $(BUILD)/pnr/$(1)/6_final.v $(DESIGN_$(1)) scan_out > $(call EQ_FINAL_SCAN_FREE_DIR,$(1))/in/net.v
	cp -r $(BUILD)/synth/$(1)/stages $(call EQ_FINAL_SCAN_FREE_DIR,$(1))/in/stages
	$$(call eq_run_differs,$(1),$(call EQ_FINAL_SCAN_FREE_DIR,$(1)),,'in/stages')
endef

$(foreach level,$(GRADE_LEVELS),$(eval $(call grade_final_equiv_rules,$(level))))

scan-idle-1200: $(foreach level,$(GRADE_LEVELS), \
  equiv-place-$(level) equiv-scan-free-$(level) equiv-final-$(level) equiv-final-scan-free-$(level))

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Correlation with the wire table of release 1.1, unchanged
rc-correlate-1200: $(TIMING_DIR)/slice_1200/paths.tsv $(TIMING_DIR)/top_1200/paths.tsv
	$(PYTHON) scripts/rc_correlate.py $(foreach level,$(GRADE_LEVELS),$(level)=$(TIMING_DIR)/$(level)/paths.tsv) \
	  | tee $(TIMING_DIR)/rc_correlate_1200.txt

flat-timing-1200: $(TIMING_DIR)/slice_1200/extracted.spef $(TIMING_DIR)/top_1200/extracted.spef
	TECH_DIR=$(TECH_DIR) $(PYTHON) scripts/flat_timing.py --router '$(PNR_TOOL)' --threads $(THREADS) \
	  --top $(DESIGN_top_1200) --slice $(DESIGN_slice_1200) \
	  --mode func=$(SDC_top_1200) --mode shift=$(SDC_SHIFT_top_1200) \
	  --top-netlist $(BUILD)/pnr/top_1200/6_final.v --slice-netlist $(BUILD)/pnr/slice_1200/6_final.v \
	  --top-spef $(TIMING_DIR)/top_1200/extracted.spef --slice-spef $(TIMING_DIR)/slice_1200/extracted.spef \
	  --out $(TIMING_DIR)/flat_1200

# Stage margins of the grade, derived and checked as the released ones
$(foreach level,$(GRADE_LEVELS),$(foreach stage,$(filter-out synth,$(MARGIN_STAGES)),$(eval $(call stage_slack_rule,$(level),$(stage)))))

GRADE_SLACK_FILES := $(foreach level,$(GRADE_LEVELS),$(foreach stage,$(MARGIN_STAGES) final,$(TIMING_DIR)/$(level)/slack_$(stage).tsv))

stage-margins-1200: $(GRADE_SLACK_FILES)
	$(PYTHON) scripts/stage_margins.py $(foreach level,$(GRADE_LEVELS),--level $(level)=$(TIMING_DIR)/$(level)) \
	  --miss 10 --applied $(GRADE_MARGINS) --tcl $(GRADE_MARGINS) | tee $(TIMING_DIR)/stage_margins_1200.txt

check-margins-1200: $(GRADE_SLACK_FILES)
	$(PYTHON) scripts/stage_margins.py $(foreach level,$(GRADE_LEVELS),--level $(level)=$(TIMING_DIR)/$(level)) \
	  --miss 10 --check $(GRADE_MARGINS) | tee $(TIMING_DIR)/check_margins_1200.txt

# ------------------------------------------------------------------------------
# All
# ------------------------------------------------------------------------------

CHECKS_1200 := check-floorplan-1200 check-slvt-1200 check-clock-cells-1200 check-keepout-1200 check-ir-1200 \
               check-scan-1200 check-xcheck-1200 scan-idle-1200 rc-correlate-1200 flat-timing-1200 check-margins-1200

checks-1200:
	$(call run_checks,checks-1200,$(CHECKS_1200))

.PHONY: checks-1200 $(CHECKS_1200) stage-margins-1200 \
        $(foreach level,$(GRADE_LEVELS),check-netlist-$(level) equiv-final-$(level) equiv-final-scan-free-$(level))
