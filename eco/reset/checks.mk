# ==============================================================================
# checks.mk : own checks of the mended tops
# ==============================================================================

# Slice, sources and models of each mended top
RESET_SLICE_eco_reset        := slice
RESET_SLICE_top_1200_reset   := slice_1200
RESET_SLICE_top_lp_reset     := slice_lp
RESET_SLICE_top_compact_reset := slice_compact
RESET_SRC_eco_reset          := $(ECO_SRC)
RESET_SRC_top_1200_reset     := $(MASK_SRC)
RESET_SRC_top_lp_reset       := $(ECO_SRC)
RESET_SRC_top_compact_reset  := $(ECO_SRC)
RESET_SRC_TARGET_eco_reset   := eco-src
RESET_SRC_TARGET_top_1200_reset := mask-src
RESET_SRC_TARGET_top_lp_reset := eco-src
RESET_SRC_TARGET_top_compact_reset := eco-src
SIGNOFF_NAME_eco_reset       := chiffonier_mle_eco_reset
SIGNOFF_NAME_top_1200_reset  := chiffonier_mle_1200_reset
SIGNOFF_NAME_top_lp_reset    := chiffonier_mle_lp_reset
SIGNOFF_NAME_top_compact_reset := chiffonier_mle_compact_reset
SIGNOFF_REPORT_eco_reset     ?= $(BUILD)/signoff/chiffonier_mle_eco_reset/report.json
SIGNOFF_REPORT_top_1200_reset ?= $(BUILD)/signoff/chiffonier_mle_1200_reset/report.json
SIGNOFF_REPORT_top_lp_reset  ?= $(BUILD)/signoff/chiffonier_mle_lp_reset/report.json
SIGNOFF_REPORT_top_compact_reset ?= $(BUILD)/signoff/chiffonier_mle_compact_reset/report.json

# Inputs of the equivalence checker. The grade's changed top holds spare
# flops of release 1.5, which the checker's copy of the netlist names after
# their registers, as for that top (eco/mask/registers.txt).
# $(1) level, $(2) work folder
define reset_equiv_inputs
	test -s $(BUILD)/pnr/$(1)/6_final.v
	rm -rf $(2) && mkdir -p $(2)/in
	$(call synth_reference,$(1),$(2)/in/ref.v,scan_out)
	$(PYTHON) flow/lib/strip_ports.py $(BUILD)/pnr/$(1)/6_final.v $(DESIGN_$(1)) scan_out \
	  $(if $(filter top_1200_reset,$(1)),| awk 'NR == FNR { if (!/^#/ && NF == 2) name[$$1] = $$2; next } \
	         $$1 ~ /^SDFH/ && ($$2 in name) { $$2 = "\\" name[$$2] " "; renamed++ } { print } \
	         END { if (renamed != 3) { print "renamed " renamed " of 3 spare flops" > "/dev/stderr"; exit 1 } }' \
	    $(MASK_REGISTERS) -) > $(2)/in/net.v
	cp -r $(BUILD)/synth/$(1)/stages $(2)/in/stages
endef

# $(1) mended level
define reset_checks
$(call check_netlist_rule,$(1))

# The rewired scan inputs must leave every chain whole.
check-scan-$(1): check-netlist-$(RESET_SLICE_$(1)) check-netlist-$(1)
	$(PYTHON) scripts/scan_flush.py top --simulator $(SIMULATE) --work $(CHECK_DIR)/scan_$(1) \
	  --netlist $(call check_netlist,$(1)) --chains $(call check_chains,$(1)) \
	  --slice-netlist $(call check_netlist,$(RESET_SLICE_$(1))) --slice-chains $(call check_chains,$(RESET_SLICE_$(1)))

# The design file must list the sources of the level's synthesis.
check-xcheck-$(1): $(RESET_SRC_TARGET_$(1)) reset-src
	$(PYTHON) -c "import json, sys; \
	  listed = set(json.load(open('designs/$(SIGNOFF_NAME_$(1)).json'))['files']); read = set('$$(call reset_sources,$(1))'.split()); \
	  sys.exit(0 if listed == read else 'designs/$(SIGNOFF_NAME_$(1)).json and synthesis differ in: ' + ' '.join(sorted(listed ^ read)))"
	$(PYTHON) scripts/xcheck.py --simulator $(SIMULATE) --work $(CHECK_DIR)/xcheck_$(1) \
	  --design designs/$(SIGNOFF_NAME_$(1)).json --models $(RESET_SRC_$(1))/rtl/models \
	  --bench $(RESET_SRC_$(1))/tb/xcheck_tb.sv

check-keepout-$(1):
	$(PYTHON) scripts/keepout_wires.py $(call check_def,$(1)) \
	  $(foreach lef,$(sort $(LEF_FILES_$(1)) $(EXTRA_LEFS_$(1))),--lef $(lef))

check-ir-$(1):
	$(PYTHON) scripts/ir_sum.py \
	  --slice $(BUILD)/signoff/mle_$(RESET_SLICE_$(1))/report.json --slice-name mle_$(RESET_SLICE_$(1)) \
	  --top $(SIGNOFF_REPORT_$(1)) --top-name $(SIGNOFF_NAME_$(1))

# The final netlist against the mended RTL, equal with scan_en held low and
# different with it free
equiv-final-$(1) equiv-final-scan-free-$(1): private RTL_FILES = $$(call reset_sources,$(1))
equiv-final-$(1) equiv-final-scan-free-$(1): $(RESET_SRC_TARGET_$(1)) reset-src synth-$(1)

equiv-final-$(1):
	$$(call reset_equiv_inputs,$(1),$(call EQ_FINAL_DIR,$(1)))
	$$(call eq_run,$(1),$(call EQ_FINAL_DIR,$(1)),scan_en: 0,'in/stages')

equiv-final-scan-free-$(1):
	$$(call reset_equiv_inputs,$(1),$(call EQ_FINAL_SCAN_FREE_DIR,$(1)))
	$$(call eq_run_differs,$(1),$(call EQ_FINAL_SCAN_FREE_DIR,$(1)),,'in/stages')

scan-idle-$(1): equiv-final-$(1) equiv-final-scan-free-$(1)

flat-timing-$(1): $(TIMING_DIR)/$(RESET_SLICE_$(1))/extracted.spef $(TIMING_DIR)/$(1)/extracted.spef
	TECH_DIR=$$(TECH_DIR) $(PYTHON) scripts/flat_timing.py --router '$(PNR_TOOL)' --threads $(THREADS) \
	  --top $(DESIGN_$(1)) --slice mle_slice \
	  --mode func=$(SDC_$(1)) --mode shift=$(SDC_SHIFT_$(1)) \
	  --top-netlist $(BUILD)/pnr/$(1)/6_final.v --slice-netlist $(BUILD)/pnr/$(RESET_SLICE_$(1))/6_final.v \
	  --top-spef $(TIMING_DIR)/$(1)/extracted.spef --slice-spef $(TIMING_DIR)/$(RESET_SLICE_$(1))/extracted.spef \
	  --out $(TIMING_DIR)/flat_$(1)

# Correlation of the mended top with the wire table that its part's top uses
rc-correlate-$(1): $(TIMING_DIR)/$(1)/paths.tsv
	$(PYTHON) scripts/rc_correlate.py $(1)=$(TIMING_DIR)/$(1)/paths.tsv | tee $(TIMING_DIR)/rc_correlate_$(1).txt

CHECKS_RESET += check-scan-$(1) check-xcheck-$(1) check-keepout-$(1) check-ir-$(1) scan-idle-$(1) flat-timing-$(1) rc-correlate-$(1)
endef

CHECKS_RESET :=
$(foreach level,$(RESET_LEVELS),$(eval $(call reset_checks,$(level))))
flat-timing-top_lp_reset flat-timing-top_compact_reset: private TECH_DIR = $(LP_TECH_DIR)

checks-reset:
	$(call run_checks,checks-reset,$(CHECKS_RESET))

.PHONY: checks-reset $(CHECKS_RESET) $(foreach level,$(RESET_LEVELS),check-netlist-$(level) rc-correlate-$(level) \
        equiv-final-$(level) equiv-final-scan-free-$(level))
