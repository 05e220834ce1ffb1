# ==============================================================================
# checks.mk : own checks and hand-off of the changed grade top
# ==============================================================================

# The checks of the grade on level top_1200_mask, with the grade's slice.
# Like the others they build nothing but the netlists and timing files that
# they read.
MASK_LEVEL       := top_1200_mask
SIGNOFF_NAME_top_1200        := chiffonier_mle_1200
SIGNOFF_NAME_top_1200_mask   := chiffonier_mle_1200_mask
SIGNOFF_REPORT_top_1200_mask ?= $(BUILD)/signoff/$(SIGNOFF_NAME_top_1200_mask)/report.json

EXTRA_LIBS_top_1200_mask         := $(EXTRA_LIBS_top_1200)
EXTRA_LIBS_FAST_top_1200_mask    := $(EXTRA_LIBS_FAST_top_1200)
EXTRA_LIBS_TYPICAL_top_1200_mask := $(EXTRA_LIBS_TYPICAL_top_1200)
SDC_SHIFT_top_1200_mask          := $(SDC_SHIFT_top_1200)
HANDOFF_SDC_SETTINGS_top_1200_mask_shift := GATES_FREE=1

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

check-slvt-mask:
	$(PYTHON) scripts/slvt_share.py --slice $(call check_def,slice_1200) --top $(call check_def,$(MASK_LEVEL))

check-clock-cells-mask:
	$(PYTHON) scripts/clock_cells.py $(call check_def,$(MASK_LEVEL)) \
	  $(foreach clock,$(CLOCKS_top_1200),--clock $(clock)) $(CHECK_LEFS_1200)

check-keepout-mask:
	$(PYTHON) scripts/keepout_wires.py $(call check_def,$(MASK_LEVEL)) $(CHECK_LEFS_1200)

check-ir-mask:
	$(PYTHON) scripts/ir_sum.py \
	  --slice $(SIGNOFF_REPORT_slice_1200) --slice-name mle_slice_1200 \
	  --top $(SIGNOFF_REPORT_top_1200_mask) --top-name $(SIGNOFF_NAME_top_1200_mask)

# The abstract that chip integration places is that of release 1.4.
check-abstract-mask: abstract-$(MASK_LEVEL) abstract-top_1200
	cmp $(call view_lef,top_1200) $(call view_lef,$(MASK_LEVEL))
	@echo "abstract of $(MASK_LEVEL) equal to that of top_1200"

# The spares that the change takes are reported as used, and the reach of
# the spares left is stated.
define spare_change_check_rule
check-spares-$(1):
	$$(call spare_check,$(1),$(BUILD)/pnr/$(1)/6_final.odb,final,$(CHECK_DIR)/spares_$(1),$(2))
endef

$(eval $(call spare_change_check_rule,$(MASK_LEVEL),$(MASK_CHANGE)))

check-spares-mask: check-spares-$(MASK_LEVEL)

# Masks that the change alters, counted from the GDS of release 1.4 and of
# the changed top. The list is the trial's, and any other layer fails.
MASK_LAYERS := V1 M2 V2 M3 V3 M4 V4 M5

mask-layers:
	mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/mask_layers.py $(BUILD)/pnr/top_1200/6_final.gds $(BUILD)/pnr/$(MASK_LEVEL)/6_final.gds \
	  --tech $(LAYER_MAP) --expect-only '$(MASK_LAYERS)' --report $(CHECK_DIR)/mask_layers_$(MASK_LEVEL).txt

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

$(eval $(call check_netlist_rule,$(MASK_LEVEL)))

# Every chain, the spare flops that the change takes included
check-scan-mask: check-netlist-slice_1200 check-netlist-$(MASK_LEVEL)
	$(PYTHON) scripts/scan_flush.py top --simulator $(SIMULATE) --work $(CHECK_DIR)/scan_$(MASK_LEVEL) \
	  --netlist $(call check_netlist,$(MASK_LEVEL)) --chains $(call check_chains,$(MASK_LEVEL)) \
	  --slice-netlist $(call check_netlist,slice_1200) --slice-chains $(call check_chains,slice_1200)

check-xcheck-mask: mask-src
	$(PYTHON) scripts/xcheck.py --simulator $(SIMULATE) --work $(CHECK_DIR)/xcheck_mask \
	  --design $(MASK_DESIGN) --models $(MASK_SRC)/rtl/models \
	  --bench $(MASK_SRC)/tb/xcheck_tb.sv

mask-model-test: mask-src
	MASK_SRC=$(MASK_SRC) $(PYTHON) -m pytest -q eco/mask/test_model_mask.py

# ------------------------------------------------------------------------------
# Equivalence with scan idle
# ------------------------------------------------------------------------------

# The final netlist against the changed RTL, equal with scan_en low and
# different with it free. The checker pairs registers by name before it
# searches, and with the spare flops under their own names it gave no answer
# within its budget. Its copy of the netlist therefore gives each taken
# spare flop the name of the register that it holds (eco/mask/registers.txt).
# The pairing is still proved, and the layout keeps the spares' names.
MASK_REGISTERS := eco/mask/registers.txt

# $(1) work folder
define mask_equiv_inputs
	test -s $(BUILD)/pnr/$(MASK_LEVEL)/6_final.v
	rm -rf $(1) && mkdir -p $(1)/in
	$(call synth_reference,$(MASK_LEVEL),$(1)/in/ref.v,scan_out)
	$(PYTHON) flow/lib/strip_ports.py $(BUILD)/pnr/$(MASK_LEVEL)/6_final.v $(DESIGN_$(MASK_LEVEL)) scan_out \
	  | awk 'NR == FNR { if (!/^#/ && NF == 2) name[$$1] = $$2; next } \
	         $$1 ~ /^SDFH/ && ($$2 in name) { $$2 = "\\" name[$$2] " "; renamed++ } { print } \
	         END { if (renamed != 3) { print "renamed " renamed " of 3 spare flops" > "/dev/stderr"; exit 1 } }' \
	    $(MASK_REGISTERS) - > $(1)/in/net.v
	cp -r $(BUILD)/synth/$(MASK_LEVEL)/stages $(1)/in/stages
endef

equiv-final-$(MASK_LEVEL) equiv-final-scan-free-$(MASK_LEVEL): private RTL_FILES = $(MASK_RTL_FILES)

equiv-final-$(MASK_LEVEL): mask-src
	$(call mask_equiv_inputs,$(call EQ_FINAL_DIR,$(MASK_LEVEL)))
	$(call eq_run,$(MASK_LEVEL),$(call EQ_FINAL_DIR,$(MASK_LEVEL)),scan_en: 0,'in/stages')

equiv-final-scan-free-$(MASK_LEVEL): mask-src
	$(call mask_equiv_inputs,$(call EQ_FINAL_SCAN_FREE_DIR,$(MASK_LEVEL)))
	$(call eq_run_differs,$(MASK_LEVEL),$(call EQ_FINAL_SCAN_FREE_DIR,$(MASK_LEVEL)),,'in/stages')

scan-idle-mask: equiv-final-$(MASK_LEVEL) equiv-final-scan-free-$(MASK_LEVEL)

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Correlation with the wire table of release 1.1, as the grade top
rc-correlate-mask: $(TIMING_DIR)/$(MASK_LEVEL)/paths.tsv
	$(PYTHON) scripts/rc_correlate.py $(MASK_LEVEL)=$(TIMING_DIR)/$(MASK_LEVEL)/paths.tsv \
	  | tee $(TIMING_DIR)/rc_correlate_mask.txt

flat-timing-mask: $(TIMING_DIR)/slice_1200/extracted.spef $(TIMING_DIR)/$(MASK_LEVEL)/extracted.spef
	TECH_DIR=$(TECH_DIR) $(PYTHON) scripts/flat_timing.py --router '$(PNR_TOOL)' --threads $(THREADS) \
	  --top $(DESIGN_top_1200) --slice $(DESIGN_slice_1200) \
	  --mode func=$(SDC_top_1200) --mode shift=$(SDC_SHIFT_top_1200) \
	  --top-netlist $(BUILD)/pnr/$(MASK_LEVEL)/6_final.v --slice-netlist $(BUILD)/pnr/slice_1200/6_final.v \
	  --top-spef $(TIMING_DIR)/$(MASK_LEVEL)/extracted.spef --slice-spef $(TIMING_DIR)/slice_1200/extracted.spef \
	  --out $(TIMING_DIR)/flat_mask

# ------------------------------------------------------------------------------
# Hand-off
# ------------------------------------------------------------------------------

# HANDOFF_LEVELS="slice_1200 top_1200_mask" writes the changed top's set,
# with the grade's slice, into a folder of its own.
$(eval $(call view_rules,$(MASK_LEVEL)))
$(foreach mode,$(MODES),$(eval $(call handoff_sdc_rule,$(MASK_LEVEL),$(mode))))
$(eval $(call handoff_rules,$(MASK_LEVEL)))

# ------------------------------------------------------------------------------
# All
# ------------------------------------------------------------------------------

CHECKS_MASK := mask-model-test bench-sim-mask check-slvt-mask check-clock-cells-mask check-keepout-mask \
               check-ir-mask check-abstract-mask check-scan-mask check-xcheck-mask scan-idle-mask \
               rc-correlate-mask flat-timing-mask check-spares-mask mask-layers mask-paths

checks-mask:
	$(call run_checks,checks-mask,$(CHECKS_MASK))

.PHONY: checks-mask $(CHECKS_MASK) check-netlist-$(MASK_LEVEL) \
        equiv-final-$(MASK_LEVEL) equiv-final-scan-free-$(MASK_LEVEL) abstract-$(MASK_LEVEL) handoff-$(MASK_LEVEL)

# ------------------------------------------------------------------------------
# Paths of the change
# ------------------------------------------------------------------------------

# Slack of each path of eco/mask/paths.txt on the release 1.4 top and on the
# changed top, with each sign-off's extraction of the slow and fast corners
MASK_PATHS    := eco/mask/paths.txt
MASK_PATH_DIR := $(TIMING_DIR)/mask_paths

# $(1) level, $(2) sign-off name, $(3) table
change_paths_run = $(call pnr_run,$(call TIMING_ENV,$(1)) OUT_DIR=$(MASK_PATH_DIR) EXTRA_LIBS_SLOW='$(EXTRA_LIBS_$(1))' \
  EXTRA_LIBS_FAST='$(EXTRA_LIBS_FAST_$(1))' IN_ODB=$(BUILD)/pnr/$(1)/6_final.odb \
  SPEF_SLOW=$(BUILD)/signoff/$(2)/parasitics/SS.spef SPEF_FAST=$(BUILD)/signoff/$(2)/parasitics/FF.spef \
  PATH_FILE=$(MASK_PATHS) OUT_TSV=$(3),scripts/change_paths.tcl,$(basename $(3)).log)

mask-paths:
	mkdir -p $(MASK_PATH_DIR)
	$(call change_paths_run,top_1200,$(SIGNOFF_NAME_top_1200),$(MASK_PATH_DIR)/before.tsv)
	$(call change_paths_run,$(MASK_LEVEL),$(SIGNOFF_NAME_top_1200_mask),$(MASK_PATH_DIR)/after.tsv)
	paste $(MASK_PATH_DIR)/before.tsv $(MASK_PATH_DIR)/after.tsv \
	  | awk -F'\t' 'NR == 1 { printf "%-20s %12s %12s %12s %12s\n", "path", "setup before", "setup after", \
	                                  "hold before", "hold after"; next } \
	                $$1 != $$4 { print "path lists differ at " $$1; bad = 1; exit } \
	                { printf "%-20s %12s %12s %12s %12s\n", $$1, $$2, $$5, $$3, $$6 } \
	                $$5 == "-" || $$5 < 0 || ($$6 != "-" && $$6 < 0) { missed = missed " " $$1 } \
	                END { if (bad) exit 1; \
	                      if (missed != "") { print "paths of the change FAIL, untimed or negative after:" missed; exit 1 } \
	                      print "paths of the change PASS, slack in ps" }' \
	  | tee $(MASK_PATH_DIR)/paths.txt

.PHONY: mask-paths
