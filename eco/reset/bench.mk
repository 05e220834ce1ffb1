# ==============================================================================
# bench.mk : port transfers during resets, before and after the mend
# ==============================================================================

# reset.mk makes the mended copy of reset_sync.sv when it is included first.
# Without it, the copy is made here by the same rule.
ifndef RESET_SYNC
RESET_DIR   := $(BUILD)/reset_mend
RESET_SYNC  := $(RESET_DIR)/rtl/reset_sync.sv
RESET_PATCH := eco/reset/rtl.patch

$(RESET_SYNC): rtl/reset_sync.sv $(RESET_PATCH)
	rm -rf $(RESET_DIR)/rtl && mkdir -p $(RESET_DIR)/rtl
	cp rtl/reset_sync.sv $(RESET_DIR)/rtl/
	patch -d $(RESET_DIR) -p1 --no-backup-if-mismatch --forward < $(RESET_PATCH)
endif

RESET_BENCH     := tb/reset_test_mode_tb.sv
RESET_BENCH_DIR := $(RESET_DIR)/bench
RESET_SETS      := eco mask lp

# Core clock period of each source set in ns. The scan-mode run at the
# longest period of test mode uses RESET_SLOW_PERIOD. RESET_SEED=<n> draws
# other reset phases and lengths, and RESET_COUNT=<n> gives the resets of
# each phase of the bench.
RESET_PERIOD_eco  := 0.943
RESET_PERIOD_mask := 0.833
RESET_PERIOD_lp   := 0.943
RESET_SLOW_PERIOD := 10
RESET_SEED        ?= 1
RESET_COUNT       ?= 10

# ------------------------------------------------------------------------------
# File lists
# ------------------------------------------------------------------------------

# Each set's list as its own bench reads it, without that bench and the
# CHAL_STALE check, so the lists hold the design, its models and the
# reference package. $(1) list, $(2) prefix of its lines
reset_list = mkdir -p $(@D) && sed -e 's|^|$(2)|' $(1) \
  | grep -v -e '/tb/chiffonier_mle_tb\.sv$$' -e '/tb/chal_stale_check\.sv$$' > $@.part && mv $@.part $@

$(RESET_BENCH_DIR)/eco_before.f: $(ECO_MARK) eco/reset/bench.mk
	$(call reset_list,$(ECO_SRC)/tb/files.f,$(ECO_SRC)/)

$(RESET_BENCH_DIR)/mask_before.f: $(MASK_MARK) eco/reset/bench.mk
	$(call reset_list,$(MASK_SRC)/tb/files.f,$(MASK_SRC)/)

$(RESET_BENCH_DIR)/lp_before.f: $(LP_FILES_F) eco/reset/bench.mk
	$(call reset_list,$(LP_FILES_F),)

# The mended copy is made from rtl/reset_sync.sv, so the set's own copy
# must be that file unchanged.
$(RESET_BENCH_DIR)/%_mended.f: $(RESET_BENCH_DIR)/%_before.f $(RESET_SYNC)
	test $$(grep -c '/rtl/reset_sync\.sv$$' $<) -eq 1 \
	  || { echo "$<: not exactly one reset_sync.sv"; exit 1; }
	cmp $$(grep '/rtl/reset_sync\.sv$$' $<) rtl/reset_sync.sv \
	  || { echo "$<: its reset_sync.sv is not rtl/reset_sync.sv, which the mend patches"; exit 1; }
	sed 's|^.*/rtl/reset_sync\.sv$$|$(RESET_SYNC)|' $< > $@.part
	test $$(diff $< $@.part | grep -c '^>') -eq 1 && grep -qx '$(RESET_SYNC)' $@.part \
	  || { echo "$@: the mended copy did not replace exactly one line"; rm -f $@.part; exit 1; }
	mv $@.part $@

reset-lists: $(foreach set,$(RESET_SETS),$(RESET_BENCH_DIR)/$(set)_before.f $(RESET_BENCH_DIR)/$(set)_mended.f)

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# $(1) file list, $(2) log, $(3) plusargs
reset_simulate = start=$$SECONDS; SIM_SEED=1 $(SIMULATE) $(1) reset_test_mode_tb $(RESET_BENCH) +seed=$(RESET_SEED) +resets=$(RESET_COUNT) $(3) > $(2) 2>&1; \
  status=$$?; grep '^violations\|^END' $(2); echo "$(notdir $(2)): $$(tail -1 $(2)), $$((SECONDS - start)) s"

# Must end BENCH PASS
reset_pass = $(reset_simulate); \
  test $$status -eq 0 && tail -1 $(2) | grep -qx 'BENCH PASS' || { echo "$(2): no BENCH PASS"; exit 1; }

# Must end BENCH FAIL with at least one transfer during a reset
reset_fail = $(reset_simulate); \
  tail -1 $(2) | grep -qx 'BENCH FAIL' && grep -q '^violations [1-9]' $(2) \
  || { echo "$(2): no transfer during a reset was found before the mend"; exit 1; }

# $(1) source set
define reset_bench_rules
reset-test-mode-$(1): $(RESET_BENCH_DIR)/$(1)_mended.f $(RESET_BENCH)
	$$(call reset_pass,$(RESET_BENCH_DIR)/$(1)_mended.f,$(RESET_BENCH_DIR)/$(1)_mended_test.log,+period_ns=$(RESET_PERIOD_$(1)))
	$$(call reset_pass,$(RESET_BENCH_DIR)/$(1)_mended.f,$(RESET_BENCH_DIR)/$(1)_mended_functional.log,+period_ns=$(RESET_PERIOD_$(1)) +functional)
	$$(call reset_pass,$(RESET_BENCH_DIR)/$(1)_mended.f,$(RESET_BENCH_DIR)/$(1)_mended_test_slow.log,+period_ns=$(RESET_SLOW_PERIOD))

reset-test-mode-before-$(1): $(RESET_BENCH_DIR)/$(1)_before.f $(RESET_BENCH)
	$$(call reset_fail,$(RESET_BENCH_DIR)/$(1)_before.f,$(RESET_BENCH_DIR)/$(1)_before_test.log,+period_ns=$(RESET_PERIOD_$(1)))
endef

$(foreach set,$(RESET_SETS),$(eval $(call reset_bench_rules,$(set))))

.PHONY: reset-lists $(foreach set,$(RESET_SETS),reset-test-mode-$(set) reset-test-mode-before-$(set))

# The short-reset bench of the revision on its mended sources, at the
# lengths of make reset-short-lp. In scan mode the logic is reset only
# while the pin and the synchronizer both hold it, so a pulse must span
# three rising edges; a shorter one resets nothing.
reset-short-mended-lp: $(RESET_BENCH_DIR)/lp_mended.f
	SIM_SEED=1 $(SIMULATE) $< read_pipe_reset_tb $(SHORT_RESET_BENCH) \
	  > $(RESET_BENCH_DIR)/short_reset.log 2>&1; \
	tail -1 $(RESET_BENCH_DIR)/short_reset.log; tail -1 $(RESET_BENCH_DIR)/short_reset.log | grep -qx 'BENCH PASS'

.PHONY: reset-short-mended-lp
