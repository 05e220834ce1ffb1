# ==============================================================================
# faults.mk : clock gate enables planted short
# ==============================================================================

# Each fault takes one load condition out of one gate's enable, in a copy of
# its unit, and runs the locked bench runs listed for it on a file list that
# reads the copy. A fault is caught by the first run that starts and does not
# end in BENCH PASS. The runs on the unfaulted sources come first, to show
# that every run passes without a fault. A fault that the bench misses and
# that has GATE_FAULT_XOUTPUTS_<fault> set is then tried with the check of
# check-xoutputs-lp on a design file that reads the copy, and is caught when
# that check starts and fails.
GATE_FAULT      := $(LP_DIR)/gate_fault
GATE_FAULT_RUNS := $(GATE_FAULT)/runs.txt

GATE_FAULTS := slot_reset slot_pending session_result control_go multiplier_tags \
               buffer_count count_reset select_drain entry_load

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Unit, sed script on it, and runs in order (plusargs joined by commas).
# No sed script holds a quote, so a quote in the RTL is matched by a dot or
# kept by a group.
GATE_FAULT_UNIT_slot_reset       := result_port.sv
GATE_FAULT_SED_slot_reset        := s/(gate_rst || result_valid || pending_valid)/(result_valid || pending_valid)/
GATE_FAULT_ON_slot_reset         := +test=core_reset,+seed=4 \
                                    +test=reset_min,+seed=6,+verilator+rand+reset+2 \
                                    +test=reset_min,+seed=7,+verilator+rand+reset+2 \
                                    +test=backpressure
GATE_FAULT_XOUTPUTS_slot_reset   := 1

GATE_FAULT_UNIT_slot_pending     := result_port.sv
GATE_FAULT_SED_slot_pending      := s/(gate_rst || result_valid || pending_valid)/(gate_rst || result_valid)/
GATE_FAULT_ON_slot_pending       := +test=backpressure +test=gaps,+seed=1

GATE_FAULT_UNIT_session_result   := sequencer.sv
GATE_FAULT_SED_session_result    := s/(\(gate_rst || build_start || beat_countdown == 17.d0\) || result_entered)/(\1)/
GATE_FAULT_ON_session_result     := +test=workload +test=backpressure

GATE_FAULT_UNIT_control_go       := sequencer.sv
GATE_FAULT_SED_control_go        := s/(gate_rst || session_go || step != STEP_IDLE)/(gate_rst || step != STEP_IDLE)/
GATE_FAULT_ON_control_go         := +test=workload +test=heights

GATE_FAULT_UNIT_multiplier_tags  := high_table.sv
GATE_FAULT_SED_multiplier_tags   := s/(op_valid || weight_issue || |tag_build\[4:1\] || |tag_weight\[4:1\])/(op_valid || weight_issue || |tag_weight[4:1])/
GATE_FAULT_ON_multiplier_tags    := +test=workload +test=heights

GATE_FAULT_UNIT_buffer_count     := wit_port.sv
GATE_FAULT_SED_buffer_count      := s/(gate_rst || count != 7.d0 || (port_valid/(gate_rst || (port_valid/
GATE_FAULT_ON_buffer_count       := +test=backpressure +test=commands

GATE_FAULT_UNIT_count_reset      := core_regs.sv
GATE_FAULT_SED_count_reset       := s/(gate_rst || result_taken)/(result_taken)/
GATE_FAULT_ON_count_reset        := +test=core_reset,+seed=4 +test=reset_min,+seed=6,+verilator+rand+reset+2

GATE_FAULT_UNIT_select_drain     := slice_ctl.sv
GATE_FAULT_SED_select_drain      := s/rst || build_start || drain_done || (ctl_valid/rst || build_start || (ctl_valid/
GATE_FAULT_ON_select_drain       := +test=workload +test=heights

GATE_FAULT_UNIT_entry_load       := slice_lane.sv
GATE_FAULT_SED_entry_load        := /u_cg_entry/,/);/s/(building)/(write_load)/
GATE_FAULT_ON_entry_load         := +test=workload +test=heights

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

$(GATE_FAULT_RUNS): $(LP_DESIGN)
	mkdir -p $(@D)
	$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(LP_DESIGN)'))['bench']['plusargs']))" > $@.part
	mv $@.part $@

# One fault: its line goes to result.txt, and a fault that cannot be planted
# or a run that does not start fails the target.
GATE_FAULT_TARGETS := $(addprefix gate-fault-lp-,$(GATE_FAULTS))

$(GATE_FAULT_TARGETS): gate-fault-lp-%: $(LP_FILES_F) $(GATE_FAULT_RUNS)
	rm -rf $(GATE_FAULT)/$* && mkdir -p $(GATE_FAULT)/$*
	{ unit=$(GATE_FAULT_UNIT_$*); copy=$(GATE_FAULT)/$*/$$unit; \
	  test -n "$$unit" || { echo "$*: CHECK FAILED, no such fault"; exit 1; }; \
	  sed '$(GATE_FAULT_SED_$*)' lp/rtl/$$unit > $$copy || { echo "$*: CHECK FAILED, sed on $$unit"; exit 1; }; \
	  ! cmp -s lp/rtl/$$unit $$copy || { echo "$*: CHECK FAILED, fault not planted in $$unit"; exit 1; }; \
	  sed "s|^lp/rtl/$$unit\$$|$$copy|" $(LP_FILES_F) > $(GATE_FAULT)/$*/files.f; \
	  grep -qxF "$$copy" $(GATE_FAULT)/$*/files.f || { echo "$*: CHECK FAILED, $$unit not in $(LP_FILES_F)"; exit 1; }; \
	  caught=; \
	  for run in $(GATE_FAULT_ON_$*); do \
	    args=$$(echo "$$run" | tr , ' '); \
	    grep -qxF -- "$$args" $(GATE_FAULT_RUNS) || { echo "$*: CHECK FAILED, $$args is not a run of $(LP_DESIGN)"; exit 1; }; \
	    log=$(GATE_FAULT)/$*/$$(echo "$$args" | tr -c 'a-z0-9' '_').log; \
	    SIM_SEED=1 $(SIMULATE) $(GATE_FAULT)/$*/files.f chiffonier_mle_tb $$args +period_ns=0.943 > $$log 2>&1; \
	    grep -q '^RUN ' $$log || { echo "$*: CHECK FAILED, the bench did not start, see $$log"; exit 1; }; \
	    tail -1 $$log | grep -qx 'BENCH PASS' || { caught=$$args; break; }; \
	  done; \
	  if [ -z "$$caught" ] && [ -n "$(GATE_FAULT_XOUTPUTS_$*)" ]; then \
	    $(PYTHON) -c "import json; design = json.load(open('$(LP_DESIGN)')); \
	      assert 'lp/rtl/$$unit' in design['files']; \
	      design['files'] = ['$$copy' if f == 'lp/rtl/$$unit' else f for f in design['files']]; \
	      json.dump(design, open('$(GATE_FAULT)/$*/design.json', 'w'), indent=2)" \
	      || { echo "$*: CHECK FAILED, $$unit not in $(LP_DESIGN)"; exit 1; }; \
	    xlog=$(GATE_FAULT)/$*/xoutputs.log; \
	    if $(PYTHON) scripts/xcheck.py --simulator $(SIMULATE) --work $(GATE_FAULT)/$*/xoutputs \
	         --design $(GATE_FAULT)/$*/design.json --models $(ECO_SRC)/rtl/models \
	         --bench lp/tb/xcheck_outputs_tb.sv > $$xlog 2>&1; then :; \
	    elif grep -l '^RUN ' $(GATE_FAULT)/$*/xoutputs/xcheck_seed*.log 2>/dev/null | xargs -r grep -q 'XCHECK FAIL'; then \
	      caught=check-xoutputs-lp; \
	    else echo "$*: CHECK FAILED, check-xoutputs-lp did not start, see $$xlog"; exit 1; fi; \
	  fi; \
	  if [ -n "$$caught" ]; then echo "$*: caught by $$caught"; else echo "$*: NOT CAUGHT"; fi; \
	} > $(GATE_FAULT)/$*/result.txt

# ------------------------------------------------------------------------------
# All faults
# ------------------------------------------------------------------------------

# The faults run four at a time whatever -j this make was given.
gate-fault-lp: bench-sim-lp
	rm -rf $(addprefix $(GATE_FAULT)/,$(GATE_FAULTS))
	$(MAKE) --no-print-directory -s -k -j4 $(GATE_FAULT_TARGETS) || true
	caught=0; \
	for fault in $(GATE_FAULTS); do \
	  line=$$(cat $(GATE_FAULT)/$$fault/result.txt 2>/dev/null) || line="$$fault: CHECK FAILED, no result"; \
	  echo "$$line"; \
	  case "$$line" in *": caught by "*) caught=$$((caught + 1)) ;; esac; \
	done; \
	echo "gate faults caught: $$caught of $(words $(GATE_FAULTS))"; \
	test $$caught -eq $(words $(GATE_FAULTS))

.PHONY: gate-fault-lp $(GATE_FAULT_TARGETS)
