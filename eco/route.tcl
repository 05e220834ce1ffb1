# ============================================================================
# route.tcl : routing, repair and final views of the changed top
# ============================================================================
source [file join [file dirname [info script]] .. flow common setup.tcl]
source [file join [file dirname [info script]] .. flow common cts.tcl]
source [file join [file dirname [info script]] .. flow top routing.tcl]
source [file join [file dirname [info script]] sites.tcl]

read_corner_libraries {slow fast}
read_db [file join $out_dir 1_insert.odb]
set_wire_values
read_constraints
constrain_after_tree

set block [block]
set reports [file join $out_dir reports]
file mkdir $reports

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------

# Nets that gained or lost pins lose their wires, so that the router lays
# them anew. Every other net keeps its wires, which the router loads as they
# stand and moves only to make way.
set changed_nets {}
set added_cells {}
set handle [open [file join $out_dir eco_changes.txt] r]
while {[gets $handle line] >= 0} {
    lassign $line kind name
    switch $kind {
        net_joined -
        net_added {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                lappend changed_nets $net
            }
        }
        added {
            lappend added_cells $name
        }
    }
}
close $handle
set unwired 0
foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr unwired
    }
}
puts "eco: [llength $changed_nets] changed nets, $unwired of them had wires"

# Repairs of the change may add cells on its own nets but must not size or
# move a cell of release 1.1.
set added_set [dict create]
foreach name $added_cells {
    dict set added_set $name 1
}
set held 0
foreach inst [$block getInsts] {
    if {![dict exists $added_set [$inst getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "eco: $held cells of the base held"

# Nets of the base that the change leaves alone keep their wires: the
# router loads held wires as they stand and does not move them to make way.
set changed_set [dict create]
foreach net $changed_nets {
    dict set changed_set [$net getName] 1
}
set held_nets 0
foreach net [$block getNets] {
    if {![dict exists $changed_set [$net getName]] && [$net getSigType] in {SIGNAL CLOCK}} {
        $net setDoNotTouch 1
        incr held_nets
    }
}
puts "eco: $held_nets nets of the base held"

# ----------------------------------------------------------------------------
# Global routing and repair
# ----------------------------------------------------------------------------

set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
set_route_adjustments M2-M7

set congestion [file join $reports eco_congestion.rpt]
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold is repaired to the margin of the top's routing stage, on the
# endpoints that the change gave new paths: the inputs of its registers and
# the scan and data inputs of base registers that it rewired. A general
# repair would also pad paths of 1.1 that the global route estimate reads
# a few picoseconds below the margin, which sign-off passed as they stand.
set hold_margin 10
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set endpoints {}
foreach net $changed_nets {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* [[$inst getMaster] getName]] && $pin in {D SI SE}} {
            lappend endpoints "[$inst getName]/$pin"
        }
    }
}
set endpoints [lsort -unique $endpoints]
set padded 0
foreach endpoint $endpoints {
    set pin [get_pins $endpoint]
    set path [find_timing_paths -to $pin -path_delay min -corner fast]
    if {[llength $path] == 0} {
        continue
    }
    set slack [expr {[get_property $path slack]}]
    if {$slack >= $hold_margin} {
        continue
    }
    # One hold buffer a step until the margin is met, on the endpoint's own net
    set step 0
    while {$slack < $hold_margin && $step < 4} {
        set name eco_hold_${padded}
        insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin -buffer_name $name -net_name ${name}_net
        estimate_parasitics -global_routing
        set slack [expr {[get_property [find_timing_paths -to $pin -path_delay min -corner fast] slack]}]
        incr padded
        incr step
    }
    puts [format "eco: hold at %s now %.1f ps after %d buffers" $endpoint $slack $step]
}
puts "eco: [llength $endpoints] endpoints of the change, $padded hold buffers"

# A setup miss stops the stage: a repair here would size held cells of 1.1
if {[worst_slack -max] < 0} {
    error [format "eco: setup misses by %.1f ps after the change" [worst_slack -max]]
}
set repair_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend repair_cells $inst
    }
}
puts "eco: [llength $repair_cells] repair cells: [lmap inst $repair_cells {list [$inst getName] [[$inst getMaster] getName]}]"
if {[llength $repair_cells] > 0} {
    index_sites
    foreach inst $repair_cells {
        set box [$inst getBBox]
        place_in_fill $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    global_route -congestion_report_file $congestion -allow_congestion
    estimate_parasitics -global_routing
}
puts "eco: fillers removed for repair cells [llength $fillers_removed], added [llength $fillers_added]"

set handle [open [file join $out_dir eco_route_changes.txt] w]
puts $handle "# cells that the routing stage of the change adds or removes"
foreach inst $repair_cells {
    puts $handle "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $fillers_removed {
    puts $handle "filler_removed $name"
}
foreach name $fillers_added {
    puts $handle "filler_added $name"
}
close $handle

check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
save_stage 2_groute

set edges 0
if {[file exists $congestion]} {
    set edges [llength [regexp -all -inline {congestion:\d+} [read [open $congestion]]]]
}
if {$edges > 0} {
    error "eco: global route left overflow on $edges gcell edges, see $congestion"
}

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

detailed_route \
    -output_drc [file join $reports eco_route_drc.rpt] \
    -droute_end_iter 64 \
    -verbose 1

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The change filled every free site it took, so this adds fillers only
# where a repair left a gap.
set fillers {}
foreach flavor {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose

save_stage 6_final
write_verilog -remove_cells $fillers [file join $out_dir 6_final.v]
write_sdc [file join $out_dir 6_final.sdc]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $out_dir 6_final.spef]
foreach corner {slow fast} {
    read_spef -corner $corner [file join $out_dir 6_final.spef]
}
report_checks -path_delay max -corner slow -group_path_count 5 -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_stage 6_final 1
