# ==============================================================================
# tools.mk : tool names, options and recipes of the flow
# ==============================================================================

SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
EQ_TOOL      := eqcheck
SIM_TOOL     := poppy

SYNTH_EFFORT ?= medium
EQ_WALL_S    ?= 1800

TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1 | head -1) \
                 $(shell $(PNR_TOOL) -version 2>&1 | head -1) \
                 $(shell $(EQ_TOOL) --version 2>&1 | head -1)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# $(1) level, $(2) output folder
define synth_run
	SYNTH_TOP='$(DESIGN_$(1))' \
	SYNTH_OUT='$(2)' \
	SYNTH_THREADS='$(THREADS)' \
	SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	SYNTH_LIBS='$(SYNTH_LIBS_$(1))' \
	SYNTH_LEFS='$(LEF_FILES_$(1))' \
	SYNTH_RC='$(PLATFORM_DIR)/setRC.tcl' \
	SYNTH_DONT_USE="$$(cat $(DONT_USE_FILE))" \
	SYNTH_BLACKBOX='$(BLACKBOX_$(1))' \
	SYNTH_RTL='$(RTL_FILES)' \
	SYNTH_SDC='$(SDC_$(1))' \
	SYNTH_SDC_DIR='$(SDC_HELPER_DIR)' \
	SYNTH_MARGINS='$(MARGIN_FILES)' \
	SYNTH_SETUP_MARGIN='$(SYNTH_SETUP_MARGIN)' \
	SYNTH_GATE_LATENCY='$(GATE_LATENCY_$(1))' \
	$(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(2)/synth.log
endef

# Each endpoint's slack as synthesis estimated it, without its margin:
# $(1) synthesis folder, $(2) table
define synth_endpoint_slack
	$(PYTHON) tools/endpoint_slack.py $(1) $(2)
endef

# Reference for the equivalence check: $(1) level, $(2) output file,
# $(3) output ports the netlist lacks
define synth_reference
	$(SYNTH_TOOL) ref --top $(DESIGN_$(1)) \
	  $(foreach lib,$(SYNTH_LIBS_$(1)),--lib $(lib)) \
	  $(foreach box,$(BLACKBOX_$(1)),--blackbox $(box)) \
	  $(foreach port,$(3),--remove-port $(port)) \
	  --findings $(2).findings -o $(2) $(RTL_FILES) > $(2).log 2>&1 \
	  || { cat $(2).log; exit 1; }
endef

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

# The routing stage sources this hook, whose own commands hold the top's long
# nets to the layers of their guides.
ROUTE_HOOK   := tools/route_hold.tcl

# The router takes OpenROAD's command line. $(1) environment, $(2) script,
# $(3) log
define pnr_run
	$(1) $(PNR_TOOL) -threads $(THREADS) -exit $(2) > $(3) 2>&1 \
	  || { tail -30 $(3); exit 1; }
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with the inputs one level down.
# Where the reference holds x (an index past an end, a constant x, a case
# without default), any value of the netlist passes there.
# $(1) level, $(2) real work folder, $(3) constants map, $(4) hints folder
define eq_job
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/ref.v.findings; then \
	  golden_x=dont_care; \
	  echo "reference holds x:"; grep -E '^(x|undriven|full_case|parallel_case) ' $(2)/in/ref.v.findings; \
	fi; \
	sed -e 's|@TOP@|$(DESIGN_$(1))|g' \
	    -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e 's|@LIBS@|$(foreach lib,$(SYNTH_LIBS_$(1)),'\''$(lib)'\'',)|' \
	    -e 's|@CLOCKS@|$(foreach clock,$(CLOCKS_$(1)),'\''$(clock)'\'',)|' \
	    -e 's|@CONTROL_RULE@|$(if $(word 2,$(CLOCKS_$(1))),off,on)|' \
	    -e 's|@CONSTANTS@|$(3)|' \
	    -e 's|@HINTS@|$(4)|' \
	    -e 's|@WALL@|$(EQ_WALL_S)|' \
	    -e 's|@THREADS@|$(THREADS)|' \
	    -e 's|,\]|]|g' \
	    tools/eqcheck.yaml.in > $(2)/job.yaml
endef

define eq_run
	$(call eq_job,$(1),$(2),$(3),$(4))
	cd $(2) && $(EQ_TOOL) --config job.yaml > check.log 2>&1; \
	  status=$$?; grep -h 'Verdict' $(2)/check.log; exit $$status
endef

# The same job where a difference must be found: only exit 1 (not
# equivalent) passes, so no answer or a refused job fails.
define eq_run_differs
	$(call eq_job,$(1),$(2),$(3),$(4))
	cd $(2) && $(EQ_TOOL) --config job.yaml > check.log 2>&1; \
	  status=$$?; grep -h 'Verdict' $(2)/check.log; \
	  if [ $$status -ne 1 ]; then echo "expected a difference, exit $$status"; exit 1; fi
endef

# The checker's own name for the targets of the Makefile
eqcheck-%: equiv-% ;
