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

# The wire table of the grade's slice, fitted as rc-fit fits the released
# one, on a spare base built with GRADE_RC_FIT=0
rc-fit-1200: $(TIMING_DIR)/slice_1200/extracted.spef $(TIMING_DIR)/slice_1200/part_vias.spef
	test "$(GRADE_RC_FIT)" = 0
	$(PYTHON) scripts/rc_fit.py --level slice_1200=$(TIMING_DIR)/slice_1200 \
	  --platform-rc $(PLATFORM_DIR)/setRC.tcl --table $(GRADE_RC_TABLE) --clock-weight 3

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
# Spare cells
# ------------------------------------------------------------------------------

# Tables of a database and the check on them: $(1) level, $(2) database,
# $(3) stage, $(4) path and stem of the tables, report and log, $(5) change
# files of a level made by the metal-only change stage
define spare_check
	mkdir -p $(dir $(4))
	test -s $(2)
	$(call pnr_run,IN_ODB=$(2) SPARE_TSV=$(4).tsv CELL_TSV=$(4)_cells.tsv AREA_TSV=$(4)_areas.tsv, \
	  scripts/spare_report.tcl,$(4).log)
	$(PYTHON) scripts/check_spares.py $(1) --spares $(4).tsv --cells $(4)_cells.tsv --areas $(4)_areas.tsv \
	  --chains $(call check_chains,$(1)) --stage $(3) \
	  $(if $(5),$(foreach change,$(5),--change $(change)) --lost $(4)_lost.tsv) | tee $(4).txt
endef

# The spare inventory of each level, build/checks/spares_<level>.tsv, goes
# with the hand-off.
define spare_check_rule
check-spares-$(1):
	$$(call spare_check,$(1),$(BUILD)/pnr/$(1)/6_final.odb,final,$(CHECK_DIR)/spares_$(1))
endef

$(foreach level,$(GRADE_LEVELS),$(eval $(call spare_check_rule,$(level))))

check-spares-1200:
	$(call run_checks,check-spares-1200,$(foreach level,$(GRADE_LEVELS),check-spares-$(level)))

# The slice as placed, for CI. The spare flops' clock is still the port net.
check-spares-place-1200:
	$(call spare_check,slice_1200,$(BUILD)/pnr/slice_1200/4_place.odb,place,$(CHECK_DIR)/spares_slice_1200_place)

# Bad copies of the final slice: one spare input off its tie, and one
# cluster deleted. Each must fail the check for its own reason, and the
# unchanged database must pass it. Most clusters share their cells with a
# neighbour, so clusters are deleted one at a time, in order, until the
# check finds cells beyond the reach; a slice where none is found fails.
SPARE_FAULT         := $(CHECK_DIR)/spare_fault
SPARE_FAULT_INPUT   := $(BUILD)/pnr/slice_1200/6_final.odb
SPARE_FAULT_untie   := spare_core_03_nand/B
SPARE_REASON_untie  := spare_core_03_nand/B: open input
SPARE_REASON_delete := cells beyond reach

# $(1) fault, $(2) target, $(3) name of the copy: the copy, its tables and
# the check, on one line of shell; true when the check fails for the
# fault's reason
spare_fault_caught = \
  { IN_ODB=$(SPARE_FAULT_INPUT) OUT_ODB=$(SPARE_FAULT)/$(3).odb SPARE_FAULT=$(1) SPARE_TARGET=$(2) \
      $(PNR_TOOL) -threads $(THREADS) -exit tests/cases/spare_faults.tcl > $(SPARE_FAULT)/$(3)_copy.log 2>&1 \
    && IN_ODB=$(SPARE_FAULT)/$(3).odb SPARE_TSV=$(SPARE_FAULT)/$(3).tsv CELL_TSV=$(SPARE_FAULT)/$(3)_cells.tsv \
      AREA_TSV=$(SPARE_FAULT)/$(3)_areas.tsv \
      $(PNR_TOOL) -threads $(THREADS) -exit scripts/spare_report.tcl > $(SPARE_FAULT)/$(3).log 2>&1 \
    && { $(PYTHON) scripts/check_spares.py slice_1200 --spares $(SPARE_FAULT)/$(3).tsv \
           --cells $(SPARE_FAULT)/$(3)_cells.tsv --areas $(SPARE_FAULT)/$(3)_areas.tsv \
           --chains $(call check_chains,slice_1200) --stage final > $(SPARE_FAULT)/$(3).txt; \
         test $$? -eq 1; } \
    && grep -q '^spare check FAIL' $(SPARE_FAULT)/$(3).txt \
    && grep -q '$(SPARE_REASON_$(1))' $(SPARE_FAULT)/$(3).txt; }

spare-fault-1200:
	rm -rf $(SPARE_FAULT) && mkdir -p $(SPARE_FAULT)
	$(call spare_check,slice_1200,$(SPARE_FAULT_INPUT),final,$(SPARE_FAULT)/unchanged) | sed -n '/^  /p;/^spare check/p'
	if $(call spare_fault_caught,untie,$(SPARE_FAULT_untie),untie); then \
	  sed -n '/^  /p;/^spare check/p' $(SPARE_FAULT)/untie.txt; echo "spare fault untie caught"; \
	else echo "SPARE FAULT untie NOT CAUGHT, see $(SPARE_FAULT)/untie.txt"; exit 1; fi
	for cluster in $$(awk -F'\t' 'NR > 1 && $$2 == "core" {print "spare_core_" $$3}' $(SPARE_FAULT)/unchanged.tsv | sort -u); do \
	  if $(call spare_fault_caught,delete,$${cluster},delete_$${cluster}); then \
	    sed -n '/^  /p;/^spare check/p' $(SPARE_FAULT)/delete_$$cluster.txt; \
	    echo "spare fault delete caught with $$cluster removed"; exit 0; \
	  fi; \
	  echo "$$cluster removed: its cells lie within the reach of other clusters"; \
	done; \
	echo "SPARE FAULT delete NOT CAUGHT with any one cluster removed"; exit 1

# ------------------------------------------------------------------------------
# Layouts of release 1.3
# ------------------------------------------------------------------------------

# The grade without spares, built in a folder of its own, against a build
# of release 1.3 (REFERENCE=<its build folder>)
SPARELESS_BUILD ?= $(BUILD)/spareless

spareless-compare:
	test -n "$(REFERENCE)" && test -d "$(REFERENCE)/pnr"
	$(MAKE) --no-print-directory BUILD=$(SPARELESS_BUILD) GRADE_SPARES=0 final-1200
	$(MAKE) --no-print-directory BUILD=$(SPARELESS_BUILD) GRADE_SPARES=0 released-compare \
	  RELEASED_LEVELS="slice_1200 top_1200" REFERENCE=$(abspath $(REFERENCE))

# ------------------------------------------------------------------------------
# All
# ------------------------------------------------------------------------------

CHECKS_1200 := check-floorplan-1200 check-slvt-1200 check-clock-cells-1200 check-keepout-1200 check-ir-1200 \
               check-scan-1200 check-xcheck-1200 scan-idle-1200 rc-correlate-1200 flat-timing-1200 check-margins-1200 \
               check-spares-1200 spare-fault-1200

checks-1200:
	$(call run_checks,checks-1200,$(CHECKS_1200))

.PHONY: checks-1200 $(CHECKS_1200) stage-margins-1200 check-spares-place-1200 rc-fit-1200 spareless-compare \
        $(foreach level,$(GRADE_LEVELS),check-spares-$(level)) \
        $(foreach level,$(GRADE_LEVELS),check-netlist-$(level) equiv-final-$(level) equiv-final-scan-free-$(level))
