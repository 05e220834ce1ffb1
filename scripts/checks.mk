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
# All
# ------------------------------------------------------------------------------

CHECKS := check-slvt check-clock-cells check-keepout check-ir check-scan-slice check-scan-top check-xcheck

# Every check runs, and the target fails when any of them did.
checks:
	@failed=; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed: $(CHECKS)"

.PHONY: checks $(CHECKS) $(foreach level,$(LEVELS),check-netlist-$(level))
