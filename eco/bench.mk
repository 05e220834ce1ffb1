# ==============================================================================
# bench.mk : bench and model tests of the patched copy
# ==============================================================================

ECO_DESIGN   := designs/chiffonier_mle_eco.json
ECO_FILES_F  := $(BUILD)/eco/files.f
ECO_BENCH    := $(BUILD)/eco/bench_sim
STALE_CHECK  := $(ECO_SRC)/tb/chal_stale_check.sv

# The frozen file list names paths from the project root. The patched copy
# keeps its layout, so every line moves under the copy. The CHAL_STALE check
# is bound into the core registers, so it is added here and not to the
# design's bench, whose files must not reach inside the design.
bench-sim-eco: eco-src
	sed 's|^|$(ECO_SRC)/|' $(ECO_SRC)/tb/files.f > $(ECO_FILES_F)
	echo $(STALE_CHECK) >> $(ECO_FILES_F)
	mkdir -p $(ECO_BENCH)
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(ECO_DESIGN)'))['bench']['plusargs']))" \
	| while read -r args; do \
	    log=$(ECO_BENCH)/$$(echo "$$args" | tr -c 'a-z0-9' '_').log; \
	    SIM_SEED=1 $(SIMULATE) $(ECO_FILES_F) chiffonier_mle_tb $$args +period_ns=0.943 > $$log 2>&1 \
	      && tail -1 $$log | grep -qx 'BENCH PASS' \
	      || { echo "bench run $$args failed, see $$log"; exit 1; }; \
	    echo "$$args: BENCH PASS"; \
	  done

# ------------------------------------------------------------------------------
# CHAL_STALE set against a clear in the same cycle
# ------------------------------------------------------------------------------

STALE_FAULT := $(BUILD)/eco/stale_fault

# Every bench run on core registers whose CHAL_STALE clear wins over a set in
# the same cycle. The bench alone passes this fault, so the target fails
# unless the bound check stops at least one run. The runs on the patched copy
# come first, to show that they pass and where they meet the case.
stale-fault-eco: bench-sim-eco
	grep -c 'CHAL_STALE set and clear in one cycle' $(ECO_BENCH)/*.log || true
	rm -rf $(STALE_FAULT) && mkdir -p $(STALE_FAULT)
	sed 's/(chal_stale \&\& !stale_clear) || stale_set;/(chal_stale || stale_set) \&\& !stale_clear;/' \
	  $(ECO_SRC)/rtl/core_regs.sv > $(STALE_FAULT)/core_regs.sv
	! cmp -s $(ECO_SRC)/rtl/core_regs.sv $(STALE_FAULT)/core_regs.sv \
	  || { echo "STALE FAULT NOT INSERTED: core_regs.sv has no set-wins line"; exit 1; }
	sed -e 's|^|$(ECO_SRC)/|' -e 's|^$(ECO_SRC)/rtl/core_regs.sv$$|$(STALE_FAULT)/core_regs.sv|' \
	  $(ECO_SRC)/tb/files.f > $(STALE_FAULT)/files.f
	echo $(STALE_CHECK) >> $(STALE_FAULT)/files.f
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(ECO_DESIGN)'))['bench']['plusargs']))" \
	| { caught=0; \
	    while read -r args; do \
	      log=$(STALE_FAULT)/$$(echo "$$args" | tr -c 'a-z0-9' '_').log; \
	      SIM_SEED=1 $(SIMULATE) $(STALE_FAULT)/files.f chiffonier_mle_tb $$args +period_ns=0.943 > $$log 2>&1; \
	      if grep -q 'CHAL_STALE 0 after a set' $$log; then \
	        caught=$$((caught + 1)); echo "$$args: fault caught"; \
	      else \
	        echo "$$args: fault not caught"; \
	      fi; \
	    done; \
	    test $$caught -gt 0 || { echo "STALE FAULT NOT CAUGHT in any run, see $(STALE_FAULT)"; exit 1; }; \
	    echo "stale fault caught in $$caught runs"; }

eco-model-test: eco-src
	ECO_SRC=$(ECO_SRC) $(PYTHON) -m pytest -q eco/test_model_eco.py

.PHONY: bench-sim-eco stale-fault-eco eco-model-test
