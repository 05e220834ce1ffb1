# ==============================================================================
# bench.mk : bench and model tests of the patched copy
# ==============================================================================

ECO_DESIGN   := designs/chiffonier_mle_eco.json
ECO_FILES_F  := $(BUILD)/eco/files.f
ECO_BENCH    := $(BUILD)/eco/bench_sim

# The frozen file list names paths from the project root. The patched copy
# keeps its layout, so every line moves under the copy.
bench-sim-eco: eco-src
	sed 's|^|$(ECO_SRC)/|' $(ECO_SRC)/tb/files.f > $(ECO_FILES_F)
	mkdir -p $(ECO_BENCH)
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(ECO_DESIGN)'))['bench']['plusargs']))" \
	| while read -r args; do \
	    log=$(ECO_BENCH)/$$(echo "$$args" | tr -c 'a-z0-9' '_').log; \
	    SIM_SEED=1 $(SIMULATE) $(ECO_FILES_F) chiffonier_mle_tb $$args +period_ns=0.943 > $$log 2>&1 \
	      && tail -1 $$log | grep -qx 'BENCH PASS' \
	      || { echo "bench run $$args failed, see $$log"; exit 1; }; \
	    echo "$$args: BENCH PASS"; \
	  done

eco-model-test: eco-src
	ECO_SRC=$(ECO_SRC) $(PYTHON) -m pytest -q eco/test_model_eco.py

.PHONY: bench-sim-eco eco-model-test
