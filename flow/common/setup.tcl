# ============================================================================
# setup.tcl : libraries, checkpoints and reports for every stage
# ============================================================================

# ----------------------------------------------------------------------------
# Settings from the environment
# ----------------------------------------------------------------------------
proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc env_required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
    return $::env($name)
}

set platform_dir [env_or PLATFORM_DIR [file join [env_or FLOW_HOME /opt/orfs/flow] platforms asap7]]
set out_dir      [env_required OUT_DIR]
set flow_dir     [file normalize [file join [file dirname [info script]] ..]]
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Every threshold flavor is loaded because synthesis may mix them. Timing
# is read at the slow corner (SS, 0.63 V, 100 C) only.
proc read_libraries {} {
    set lef_dir [file join $::platform_dir lef]
    set lib_dir [file join $::platform_dir lib NLDM]

    read_lef [file join $lef_dir asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        read_lef [file join $lef_dir asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    foreach macro {fakeram7_256x32 fakeregfile_64x64} {
        read_lef [file join $lef_dir $macro.lef]
    }
    foreach lef [env_or EXTRA_LEFS ""] {
        read_lef $lef
    }

    foreach vt {RVT LVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [glob [file join $lib_dir asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
        }
        read_liberty [lindex [glob [file join $lib_dir asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]] 0]
    }
    foreach macro {fakeram7_256x32 fakeregfile_64x64} {
        read_liberty [file join $lib_dir $macro.lib]
    }
    foreach lib [env_or EXTRA_LIBS ""] {
        read_liberty $lib
    }
    apply_cell_lists
}

# Repair and the tree may use only cells of the set-up list. Cells below
# unit drive are barred except the hold buffers.
proc apply_cell_lists {} {
    namespace eval ::tech [list source [file join [env_required TECH_DIR] tech.tcl]]
    set_dont_use $::tech::dont_use_cells
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# From the clock tree on, the session holds a corner for each library set
# named, so that hold is repaired at FF while setup is repaired at SS. The
# lists come from the set-up script, and EXTRA_LIBS_<CORNER> adds the
# slice views at the top.
proc read_corner_libraries {corners} {
    namespace eval ::tech [list source [file join [env_required TECH_DIR] tech.tcl]]

    read_lef $::tech::tech_lef
    foreach lef [concat $::tech::cell_lefs $::tech::macro_lefs] {
        read_lef $lef
    }
    foreach lef [env_or EXTRA_LEFS ""] {
        read_lef $lef
    }

    define_corners {*}$corners
    foreach corner $corners {
        set extra [env_or EXTRA_LIBS_[string toupper $corner] ""]
        foreach lib [concat [set ::tech::${corner}_lib_files] $extra] {
            read_liberty -corner $corner $lib
        }
    }
    apply_cell_lists
}

proc load_stage_corners {stage {corners {slow fast}}} {
    read_corner_libraries $corners
    read_db [file join $::out_dir $stage.odb]
    set_wire_values
    return [read_constraints]
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------
proc load_stage {stage} {
    read_libraries
    read_db [file join $::out_dir $stage.odb]
    set_wire_values
    return [read_constraints]
}

# The platform leaves M8 and M9 without resistance, which stops analysis of
# the top grid. They take the extraction rules' values. The signal layers
# and their cut layers then take the values fitted to extraction of the
# loaded level.
proc set_wire_values {} {
    source [file join $::platform_dir setRC.tcl]
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    source [file join $::flow_dir common rc_table.tcl]

    # A build may lay a table refitted on its own layout over it.
    set refit [env_or RC_TABLE ""]
    if {$refit ne ""} {
        source $refit
    }
}

# Setup margin of a repair stage (place, cts, groute) for the loaded block.
# A speed grade names its own margins file in MARGIN_FILE.
proc setup_margin {stage} {
    set margin_file [env_or MARGIN_FILE [file join $::flow_dir common margins.tcl]]
    namespace eval ::margins [list source $margin_file]
    set design [[block] getName]
    if {![dict exists $::margins::setup_margin $design $stage]} {
        error "[file tail $margin_file] has no $stage margin for $design"
    }
    set margin [dict get $::margins::setup_margin $design $stage]
    puts "setup margin at $stage: $margin ps"
    return $margin
}

# Before the tree the clocks are ideal, while the tree reaches each clock
# gate well ahead of the registers. Until then every gate's clock pin takes
# the latency that a built tree gave it, relative to the registers' mean.
# The timer keeps a pin's latency even on a propagated clock, so it is set
# only in sessions that never build or read a tree.
proc apply_clock_gate_latency {} {
    set latency_file [env_or GATE_LATENCY ""]
    if {$latency_file eq ""} {
        puts "clock gate latency: none given"
        return
    }
    foreach clock [all_clocks] {
        if {[$clock is_propagated]} {
            error "clock gate latency is for ideal clocks, and [get_name $clock] is propagated"
        }
    }
    namespace eval ::gates [list source $latency_file]
    set count 0
    foreach {pin latency} $::gates::clock_gate_latency {
        set found [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]
        if {[llength $found] != 1} {
            error "$latency_file: no pin $pin in the design"
        }
        set_clock_latency $latency $found
        incr count
    }
    puts "clock gate latency: $count gate clock pins from $latency_file"
}

proc save_stage {stage} {
    write_db  [file join $::out_dir $stage.odb]
    write_def [file join $::out_dir $stage.def]
}

# The constraints are optional until they exist, so that the floorplan can
# be built from the netlist alone.
proc read_constraints {} {
    set sdc [env_or SDC ""]
    if {$sdc eq ""} {
        puts "constraints: none given, timing is not reported"
        return 0
    }
    read_sdc $sdc
    return 1
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
proc block {} {
    return [[[ord::get_db] getChip] getBlock]
}

# Instances of a master, in dictionary order of their names
proc insts_of_master {master_name} {
    set by_name {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set by_name [$inst getName] $inst
        }
    }
    set found {}
    foreach name [lsort -dictionary [dict keys $by_name]] {
        lappend found [dict get $by_name $name]
    }
    return $found
}

proc bterms_with_prefix {prefix} {
    set found {}
    foreach bterm [[block] getBTerms] {
        if {[string match "${prefix}*" [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return [lsort -dictionary $found]
}

proc um {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Round up or down to a grid in microns
proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# ----------------------------------------------------------------------------
# Area
# ----------------------------------------------------------------------------
proc area_by_class {} {
    set cells 0.0
    set macros 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc report_stage {stage has_timing} {
    set core [[block] getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    lassign [area_by_class] cells macros
    puts [format "%-22s %s" "stage" $stage]
    puts [format "%-22s %.1f x %.1f um" "core" [um [$core dx]] [um [$core dy]]]
    puts [format "%-22s %.1f um2" "std cell area" $cells]
    puts [format "%-22s %.1f um2" "macro area" $macros]
    puts [format "%-22s %.1f %%" "utilization" [expr {100.0 * ($cells + $macros) / $core_area}]]
    if {$has_timing} {
        report_worst_slack -max
        report_tns
    }
}
