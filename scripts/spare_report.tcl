# ============================================================================
# spare_report.tcl : spare cells and logic cells as tables
# ============================================================================

foreach name {IN_ODB SPARE_TSV CELL_TSV AREA_TSV} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "spare report: $name is not set"
        exit 1
    }
}
if {![file readable $::env(IN_ODB)]} {
    puts "spare report: cannot read $::env(IN_ODB)"
    exit 1
}
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
set register_pattern {^(SDF|DFF|DHL|DLL|ICG|ASYNC)}
set repeater_pattern {^(BUF|HB|INV|CKINV)}
set inverter_pattern {^(INV|CKINV)}

# Driver of a net: an output pin, an input port, or nothing
proc driver {net} {
    global driver_of
    if {$net eq "NULL"} {
        return {}
    }
    if {[info exists driver_of($net)]} {
        return $driver_of($net)
    }
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set found [list port [$bterm getName]]
        }
    }
    if {$found eq {}} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set found [list pin $iterm]
                break
            }
        }
    }
    set driver_of($net) $found
    return $found
}

proc driver_name {net} {
    set source [driver $net]
    switch -- [lindex $source 0] {
        port    { return "PORT:[lindex $source 1]" }
        pin     { set iterm [lindex $source 1]
                  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
        default { return - }
    }
}

# Master of the cell that drives a net, PORT for an input port
proc driver_master {net} {
    set source [driver $net]
    switch -- [lindex $source 0] {
        port    { return PORT }
        pin     { return [[[[lindex $source 1] getInst] getMaster] getName] }
        default { return - }
    }
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads "PORT:[$bterm getName]"
        }
    }
    return $loads
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Back from a net to its port through repeaters and, where allowed, the
# clock input of clock gates. Returns port, gates passed, inversions and
# the cells on the way, nearest first.
proc trace_back {net through_gates} {
    set gates 0
    set inversions 0
    set path {}
    for {set step 0} {$step < 200} {incr step} {
        set source [driver $net]
        if {[lindex $source 0] eq "port"} {
            return [list [lindex $source 1] $gates $inversions $path]
        }
        if {[lindex $source 0] ne "pin"} {
            break
        }
        set inst   [[lindex $source 1] getInst]
        set master [[$inst getMaster] getName]
        lappend path "[$inst getName]:$master"
        if {$through_gates && [string match ICG* $master]} {
            incr gates
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp $::repeater_pattern $master]} {
            if {[regexp $::inverter_pattern $master]} {
                incr inversions
            }
            set net [input_net $inst]
        } else {
            break
        }
    }
    return [list - $gates $inversions $path]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
set logic     {}
set registers {}
set spares    {}
set macros    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[string match spare_* [$inst getName]]} {
        lappend spares $inst
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
        set is_logic($inst) 1
        lappend logic $inst
        if {[regexp $register_pattern $master_name]} {
            set is_register($inst) 1
            lappend registers $inst
        }
    }
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# A register takes the port that its clock pin traces back to.
set clocks {}
set untraced 0
foreach inst $registers {
    set clock [lindex [trace_back [[$inst findITerm CLK] getNet] 1] 0]
    if {$clock eq "-"} {
        incr untraced
        continue
    }
    set domains($inst,$clock) 1
    if {$clock ni $clocks} {
        lappend clocks $clock
    }
    lappend registers_of($clock) $inst
}
set clocks [lsort $clocks]

# Tree cells carry the clock of the port above them
foreach clock $clocks {
    set nets [list [[$block findBTerm $clock] getNet]]
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [info exists tree_net($net)]} {
            continue
        }
        set tree_net($net) 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set gate [expr {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"}]
            set repeater [expr {[regexp $repeater_pattern $master] && [info exists is_logic($inst)]}]
            if {!$gate && !$repeater} {
                continue
            }
            if {$repeater} {
                set domains($inst,$clock) 1
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}

# Data cones, back from every input of the domain's registers but the clock
proc cone_inputs {inst skip_clock} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {$skip_clock && [[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        lappend nets [$iterm getNet]
    }
    return $nets
}

foreach clock $clocks {
    set nets {}
    foreach inst $registers_of($clock) {
        lappend nets {*}[cone_inputs $inst 1]
    }
    array unset seen
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[info exists seen($net)]} {
            continue
        }
        set seen($net) 1
        set source [driver $net]
        if {[lindex $source 0] ne "pin"} {
            continue
        }
        set inst [[lindex $source 1] getInst]
        if {![info exists is_logic($inst)] || [info exists is_register($inst)]} {
            continue
        }
        set domains($inst,$clock) 1
        lappend nets {*}[cone_inputs $inst 0]
    }
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------
set design [$block getName]
set core   [box_um [$block getCoreArea]]
set areas  [list [list design $design] [list database [file normalize $::env(IN_ODB)]] \
                 [list core {*}$core] [list registers [llength $registers]] [list untraced $untraced]]
foreach clock $clocks {
    lappend areas [list clock $clock [llength $registers_of($clock)]]
}
set excepted {}

if {$design eq "mle_slice"} {
    # Bank band: bottom edge of the banks up to the core top, full width
    set banks_y {}
    foreach inst $macros {
        if {[string match fakeram* [[$inst getMaster] getName]]} {
            set y [um [[$inst getBBox] yMin]]
            if {$banks_y eq {} || $y < $banks_y} {
                set banks_y $y
            }
            lappend areas [list bank [$inst getName] {*}[box_um [$inst getBBox]]]
        }
    }
    if {$banks_y eq {}} {
        puts "spare report: no banks in $design"
        exit 1
    }
    set excepted [list [lindex $core 0] $banks_y [lindex $core 2] [lindex $core 3]]
    lappend areas [list bank_band {*}$excepted]
} elseif {$design eq "chiffonier_mle"} {
    set channels {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} {
            lappend channels [box_um [$blockage getBBox]]
        }
    }
    if {[llength $channels] != 1} {
        puts "spare report: [llength $channels] soft blockages in $design, expected the centre channel alone"
        exit 1
    }
    set excepted [lindex $channels 0]
    lappend areas [list channel {*}$excepted]

    set partitions {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "mle_slice"} {
            lappend partitions [box_um [$inst getBBox]]
            lappend areas [list slice [$inst getName] {*}[box_um [$inst getBBox]]]
        }
    }
    if {[llength $partitions] == 0} {
        puts "spare report: no slices in $design"
        exit 1
    }
    set west [lindex [lsort -real -index 0 $partitions] 0 0]
    set east [lindex [lsort -real -index 2 $partitions] end 2]

    # Vertical channel: east edge of the west column to the west edge of the east one
    set column_gap {}
    foreach a $partitions {
        foreach b $partitions {
            set gap [expr {[lindex $b 0] - [lindex $a 2]}]
            if {$gap >= 0 && ($column_gap eq {} || $gap < [lindex $column_gap 1] - [lindex $column_gap 0])} {
                set column_gap [list [lindex $a 2] [lindex $b 0]]
            }
        }
    }
    lappend areas [list slices $west $east]
    if {$column_gap ne {}} {
        lappend areas [list vertical_channel {*}$column_gap]
    }
} else {
    puts "spare report: unknown design $design"
    exit 1
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
set out [open $::env(AREA_TSV) w]
foreach line $areas {
    puts $out [join $line \t]
}
close $out

set default [expr {"core_clk" in $clocks ? "core_clk" : [lindex $clocks 0]}]
set out [open $::env(CELL_TSV) w]
puts $out [join {name master x y domains register excepted} \t]
foreach inst $logic {
    set own {}
    foreach clock $clocks {
        if {[info exists domains($inst,$clock)]} {
            lappend own $clock
        }
    }
    if {$own eq {}} {
        set own [list $default]
    }
    lassign [centre $inst] x y
    puts $out [join [list [$inst getName] [[$inst getMaster] getName] $x $y [join $own ,] \
        [info exists is_register($inst)] [inside $x $y $excepted]] \t]
}
close $out

set out [open $::env(SPARE_TSV) w]
puts $out [join {instance domain cluster kind master x y x0 y0 x1 y1 orient dont_touch inputs outputs
                 clock_net clock_driver clock_root clock_gates clock_path se_net se_root si_net si_driver
                 input_masters} \t]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $spares] {
    set name [$inst getName]
    if {![regexp {^spare_([a-z]+)_([0-9]+)_([a-z0-9]+)$} $name -> domain cluster kind]} {
        lassign {? ? ?} domain cluster kind
    }
    set inputs {}
    set outputs {}
    set input_masters {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
        if {[$iterm isInputSignal]} {
            lappend inputs "$pin|$net_name|[driver_name $net]"
            lappend input_masters "$pin|[driver_master $net]"
        } elseif {[$iterm isOutputSignal]} {
            set loads [expr {$net eq "NULL" ? {} : [loads_of $net]}]
            lappend outputs "$pin|$net_name|[expr {$loads eq {} ? "-" : [join $loads ,]}]"
        }
    }
    set flop_columns {- - - - - - - - -}
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm ne "NULL"} {
        set clock_net [$clock_iterm getNet]
        lassign [trace_back $clock_net 1] root gates inversions path
        set se_net [[$inst findITerm SE] getNet]
        set si_net [[$inst findITerm SI] getNet]
        lassign [trace_back $se_net 0] se_root se_gates se_inversions
        if {$se_root ne "-" && $se_inversions % 2} {
            set se_root "!$se_root"
        }
        set flop_columns [list \
            [expr {$clock_net eq "NULL" ? "-" : [$clock_net getName]}] [driver_name $clock_net] \
            $root $gates [expr {$path eq {} ? "-" : [join $path " "]}] \
            [expr {$se_net eq "NULL" ? "-" : [$se_net getName]}] $se_root \
            [expr {$si_net eq "NULL" ? "-" : [$si_net getName]}] [driver_name $si_net]]
    }
    lassign [centre $inst] x y
    puts $out [join [list $name $domain $cluster $kind [[$inst getMaster] getName] $x $y \
        {*}[box_um [$inst getBBox]] [$inst getOrient] [$inst isDoNotTouch] [join $inputs " "] [join $outputs " "] {*}$flop_columns \
        [join $input_masters " "]] \t]
}
close $out

puts [format "spare report: %s, %d logic cells, %d registers (%d untraced), %d spare cells, clocks %s" \
    $design [llength $logic] [llength $registers] $untraced [llength $spares] [join $clocks ,]]
