# ==============================================================================
# synth.tcl : synthesis of one level to a scan-ready netlist
# ==============================================================================

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set report_dir $out_dir/reports
file mkdir $report_dir

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first file sets the units, so the RVT standard cells lead and the macro
# views come last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(SYNTH_RC)

set dont_use {}
foreach line [split $::env(SYNTH_DONT_USE) "\n"] {
  if {![string match "#*" [string trim $line]]} {
    lappend dont_use {*}$line
  }
}
set_dont_use -quiet $dont_use

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# ------------------------------------------------------------------------------
# Registers and hierarchy
# ------------------------------------------------------------------------------

# Registers keep their source names and are never merged, so that sign-off can
# pair every flip-flop with the RTL. Stored values keep the source polarity,
# which the equivalence check relies on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Synthesis repairs to the setup margin of its stage: the margin is added to
# each clock's setup uncertainty from the constraints. SYNTH_SETUP_MARGIN, in
# ps, overrides the value from the margins file.
source $::env(SYNTH_MARGINS)
set synth_margin [dict get $setup_margin $top synth]
if {[info exists ::env(SYNTH_SETUP_MARGIN)] && $::env(SYNTH_SETUP_MARGIN) ne ""} {
  set synth_margin $::env(SYNTH_SETUP_MARGIN)
}
set sdc_file [open $::env(SYNTH_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![regexp -line "^set_clock_uncertainty\\s+-setup\\s+(\\S+)\\s+\\\[get_clocks\\s+$name\\\]" $sdc_text -> base]} {
    error "the constraints set no setup uncertainty for clock $name"
  }
  set_clock_uncertainty -setup [expr {$base + $synth_margin}] $clock
  puts "synthesis setup margin: $name uncertainty $base + $synth_margin ps"
}

# Clock gates take the latency that the last built tree gave them against
# the registers, as the placement stage does. Any network latency ends the
# tool's own estimate of the tree, so every clock then arrives as given.
if {[info exists ::env(SYNTH_GATE_LATENCY)] && $::env(SYNTH_GATE_LATENCY) ne ""} {
  source $::env(SYNTH_GATE_LATENCY)
  foreach {pin latency} $clock_gate_latency {
    set found [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
    if {[llength $found] != 1} {
      error "$::env(SYNTH_GATE_LATENCY): no pin $pin in the design"
    }
    set_clock_latency $latency $found
  }
  puts "synthesis clock gate latency: [expr {[llength $clock_gate_latency] / 2}] pins"
}

# The clock gate wrappers instantiate kit cells directly. Their test enable
# can be tied low by the slice's scan_en, which must not let the gate go.
foreach gate [get_cells -quiet -hierarchical * -filter "ref_name =~ ICG*"] {
  set_dont_touch $gate
}

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

file delete -force $out_dir/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_netlist $out_dir/synth.v
write_register_record $out_dir/registers.tsv

report_results                 > $report_dir/results.txt
report_cell_usage -flat        > $report_dir/cell_usage.txt
report_design_area             > $report_dir/area.txt
report_estimate -path_count 4  > $report_dir/estimate.txt
report_checks -path_count 20   > $report_dir/checks.txt
report_tns                     > $report_dir/tns.txt
report_wns                     > $report_dir/wns.txt
report_worst_slack             > $report_dir/worst_slack.txt
report_check_types             > $report_dir/electrical.txt
report_self_check              > $report_dir/self_check.txt
report_memories                > $report_dir/memories.txt

# Every endpoint's slack as synthesis estimates it, with its margin in the
# uncertainty, for the stage margin analysis
report_checks -path_count 1000000 -format end > $report_dir/endpoints.txt
puts "synthesis setup margin in endpoint slack: $synth_margin ps"
