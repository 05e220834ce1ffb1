# ==============================================================================
# stitch.tcl : scan chains by location after global placement
# ==============================================================================

# SDFHx* has only QN, so every stage of a chain inverts. The chain file gives
# each flop's position, from which a shift test works out the polarity.

namespace eval scan_stitch {
  variable block  [ord::get_db_block]
  variable design [$block getName]
  variable max_flops [expr {[info exists ::env(SCAN_MAX_FLOPS)] ? $::env(SCAN_MAX_FLOPS) : 1500}]

  # The first stage of every synchronizer is named stage1 in sync_bit and
  # reset_sync. A chain never ends on one.
  variable sync_patterns {*stage1\$*}
  if {[info exists ::env(SCAN_SYNC_PATTERNS)]} {
    set sync_patterns $::env(SCAN_SYNC_PATTERNS)
  }

  # ----------------------------------------------------------------------------
  # Queries
  # ----------------------------------------------------------------------------

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  proc input_port {net} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    return ""
  }

  # Clock port that reaches a pin through buffers, inverters and clock gates
  variable clock_of_net [dict create]
  proc clock_root {net} {
    variable clock_of_net
    set seen {}
    set path {}
    while {$net ne "NULL"} {
      if {[dict exists $clock_of_net $net]} {
        set root [dict get $clock_of_net $net]
        break
      }
      lappend path $net
      set port [input_port $net]
      if {$port ne ""} {
        set root $port
        break
      }
      set source [driver $net]
      if {$source eq "NULL"} {
        error "scan stitch: clock net [$net getName] has no driver"
      }
      set inst [$source getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set net [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|CKINV|INV)} $master]} {
        set net [[$inst findITerm A] getNet]
      } else {
        error "scan stitch: clock of [$inst getName] passes $master"
      }
    }
    foreach step $path {
      dict set clock_of_net $step $root
    }
    return $root
  }

  # Flop or port behind a data net, through buffers and inverters alone
  proc data_source {net} {
    while {$net ne "NULL"} {
      set port [input_port $net]
      if {$port ne ""} {
        return [list port $port]
      }
      set source [driver $net]
      if {$source eq "NULL"} {
        return [list none ""]
      }
      set inst [$source getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set net [[$inst findITerm A] getNet]
      } elseif {[string match SDFH* $master]} {
        return [list flop $inst]
      } else {
        return [list logic $inst]
      }
    }
    return [list none ""]
  }

  proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc port_center {name} {
    variable block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "scan stitch: no port $name"
    }
    set box [$bterm getBBox]
    if {[$box xMin] == 0 && [$box xMax] == 0 && [$box yMin] == 0 && [$box yMax] == 0} {
      error "scan stitch: port $name is not placed"
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc port_net {name} {
    variable block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      $bterm connect $net
    }
    return $net
  }

  # ----------------------------------------------------------------------------
  # Flops by clock
  # ----------------------------------------------------------------------------

  variable flops_of_clock [dict create]
  variable place_of [dict create]
  variable avoid_last [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master]} {
      if {[regexp {^(DFF|DHL|DLL)} $master]} {
        error "scan stitch: [$inst getName] ($master) is not a scan flop"
      }
      continue
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
      error "scan stitch: [$inst getName] has no place"
    }
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend flops_of_clock $clock $inst
    dict set place_of $inst [center $inst]
  }

  # Synchronizer first stages, by name and by a D from a port or another clock
  dict for {clock flops} $flops_of_clock {
    foreach inst $flops {
      set name [$inst getName]
      set first_stage 0
      foreach pattern $sync_patterns {
        if {[string match $pattern $name]} {
          set first_stage 1
        }
      }
      lassign [data_source [[$inst findITerm D] getNet]] kind source
      if {$kind eq "port"} {
        set first_stage 1
      } elseif {$kind eq "flop" && [clock_root [[$source findITerm CLK] getNet]] ne $clock} {
        set first_stage 1
      }
      if {$first_stage} {
        dict set avoid_last $inst 1
      }
    }
  }

  # ----------------------------------------------------------------------------
  # Chain plan
  # ----------------------------------------------------------------------------

  # Each entry: scan port index, clock, number of chains that share the clock.
  # Slice chains 0 to 3 hold its core_clk flops. At the top, chains 0 to 15
  # pass through the slices, 16 to 18 hold core_clk flops and 19 the ring_clk
  # flops.
  switch $design {
    mle_slice {
      set plan {{core_clk {0 1 2 3}}}
      set pass_through 0
    }
    chiffonier_mle {
      set plan {{core_clk {16 17 18}} {ring_clk {19}}}
      set pass_through 16
    }
    default {
      error "scan stitch: no chain plan for $design"
    }
  }

  set planned {}
  foreach entry $plan {
    lappend planned [lindex $entry 0]
  }
  dict for {clock flops} $flops_of_clock {
    if {[lsearch -exact $planned $clock] < 0} {
      error "scan stitch: [llength $flops] flops on $clock, which no chain takes"
    }
  }

  # ----------------------------------------------------------------------------
  # Order
  # ----------------------------------------------------------------------------

  # The flops of one clock are cut into equal groups from west to east, and
  # the groups go to the ports of that clock in the order of the ports' own x.
  # A chain climbs away from its pins through the half of its group nearer to
  # scan_in and comes back through the other half.
  #
  # Within a half, each next flop is the nearest one left. A half that was
  # ordered by distance from the edge alone stepped between the top's east
  # band and the column between the slices at every flop, and 346 such hops
  # crowded the centre channel. The return half is built from scan_out and
  # then reversed.
  proc nearest_first {flops from_x from_y} {
    variable place_of
    set left {}
    foreach inst $flops {
      lappend left [list $inst {*}[dict get $place_of $inst]]
    }
    set order {}
    lassign [list $from_x $from_y] x y
    while {[llength $left] > 0} {
      set best 0
      set best_distance -1
      set index 0
      foreach item $left {
        set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      lassign [lindex $left $best] inst x y
      lappend order $inst
      set left [lreplace $left $best $best]
    }
    return $order
  }

  proc order_group {flops in_port out_port} {
    variable place_of
    variable block
    set core [$block getCoreArea]
    lassign [port_center $in_port] in_x in_y
    set horizontal_edge [expr {$in_y <= [$core yMin] || $in_y >= [$core yMax]}]

    set along {}
    foreach inst $flops {
      lassign [dict get $place_of $inst] x y
      lappend along [list $inst [expr {$horizontal_edge ? $x : $y}]]
    }
    set along [lsort -integer -index 1 $along]
    set half [expr {[llength $along] / 2}]
    set first {}
    set second {}
    foreach item [lrange $along 0 [expr {$half - 1}]] {
      lappend first [lindex $item 0]
    }
    foreach item [lrange $along $half end] {
      lappend second [lindex $item 0]
    }

    set split [lindex $along $half 1]
    set in_position [expr {$horizontal_edge ? $in_x : $in_y}]
    if {$in_position > $split} {
      lassign [list $second $first] first second
    }

    lassign [port_center $out_port] out_x out_y
    set order [nearest_first $first $in_x $in_y]
    lappend order {*}[lreverse [nearest_first $second $out_x $out_y]]
    return $order
  }

  variable chains [dict create]
  foreach entry $plan {
    lassign $entry clock ports
    set flops [dict get $flops_of_clock $clock]
    set count [llength $flops]
    set groups [llength $ports]
    if {$count > $groups * $max_flops} {
      error "scan stitch: $count flops on $clock need more than $groups chains of $max_flops"
    }

    set by_x {}
    foreach inst $flops {
      lappend by_x [list $inst [lindex [dict get $place_of $inst] 0]]
    }
    set by_x [lsort -integer -index 1 $by_x]

    set port_x {}
    foreach port $ports {
      lappend port_x [list $port [lindex [port_center scan_in\[$port\]] 0]]
    }
    set port_x [lsort -integer -index 1 $port_x]

    for {set group 0} {$group < $groups} {incr group} {
      set first [expr {$group * $count / $groups}]
      set last  [expr {($group + 1) * $count / $groups - 1}]
      set members {}
      foreach item [lrange $by_x $first $last] {
        lappend members [lindex $item 0]
      }
      set port [lindex $port_x $group 0]
      set order [order_group $members scan_in\[$port\] scan_out\[$port\]]

      # A synchronizer's first stage never ends a chain.
      set end [expr {[llength $order] - 1}]
      set keep $end
      while {$keep >= 0 && [dict exists $avoid_last [lindex $order $keep]]} {
        incr keep -1
      }
      if {$keep < 0} {
        error "scan stitch: chain $port holds synchronizer first stages alone"
      }
      if {$keep != $end} {
        set tail [lindex $order $keep]
        set order [lreplace $order $keep $keep]
        lappend order $tail
      }
      dict set chains $port [list $clock $order]
    }
  }

  # ----------------------------------------------------------------------------
  # Connections
  # ----------------------------------------------------------------------------

  set scan_en_net [port_net scan_en]
  set wire_length 0
  set freed {}
  dict for {port chain} $chains {
    lassign $chain clock order
    set previous [port_net scan_in\[$port\]]
    lassign [port_center scan_in\[$port\]] last_x last_y
    set position 0
    foreach inst $order {
      set se [$inst findITerm SE]
      if {[$se getNet] ne $scan_en_net} {
        $se disconnect
        $se connect $scan_en_net
      }
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous

      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_chain${port}_$position]
        $qn connect $previous
      }
      lassign [dict get $place_of $inst] x y
      incr wire_length [expr {abs($x - $last_x) + abs($y - $last_y)}]
      lassign [list $x $y] last_x last_y
      incr position
    }

    # The RTL ties scan_out low; the port now takes the last flop's output.
    set out [$block findBTerm scan_out\[$port\]]
    if {$out eq "NULL"} {
      error "scan stitch: no port scan_out\[$port\]"
    }
    set old [$out getNet]
    if {$old ne "NULL"} {
      $out disconnect
      lappend freed $old
    }
    $out connect $previous
    lassign [port_center scan_out\[$port\]] x y
    incr wire_length [expr {abs($x - $last_x) + abs($y - $last_y)}]
  }

  # Logic that only drove the scan outputs
  proc sweep {net} {
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
      if {[[$inst getMaster] isBlock] || [string match SDFH* [[$inst getMaster] getName]]} {
        return
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          return
        }
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend inputs [$iterm getNet]
        }
      }
    }
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
      sweep $input
    }
  }

  foreach net [lsort -unique $freed] {
    sweep $net
  }

  # ----------------------------------------------------------------------------
  # Chains through the slices
  # ----------------------------------------------------------------------------

  if {$pass_through > 0} {
    set slices {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "mle_slice"} {
        regexp {(\d+)$} [$inst getName] -> index
        lappend slices [list $index $inst]
      }
    }
    if {[llength $slices] * 4 != $pass_through} {
      error "scan stitch: [llength $slices] slices for $pass_through chains"
    }
    foreach item $slices {
      lassign $item index inst
      for {set chain 0} {$chain < 4} {incr chain} {
        set port [expr {4 * $index + $chain}]
        set in_net [port_net scan_in\[$port\]]
        set pin_in [$inst findITerm scan_in\[$chain\]]
        if {[$pin_in getNet] ne $in_net} {
          if {[$pin_in getNet] ne "NULL"} {
            $pin_in disconnect
          }
          $pin_in connect $in_net
        }
        set pin_out [$inst findITerm scan_out\[$chain\]]
        set out_net [$pin_out getNet]
        if {$out_net eq "NULL"} {
          set out_net [odb::dbNet_create $block scan_pass_$port]
          $pin_out connect $out_net
        }
        set out [$block findBTerm scan_out\[$port\]]
        if {[$out getNet] ne $out_net} {
          set old [$out getNet]
          if {$old ne "NULL"} {
            $out disconnect
          }
          $out connect $out_net
          if {$old ne "NULL"} {
            sweep $old
          }
        }
      }
    }
  }

  # ----------------------------------------------------------------------------
  # Record
  # ----------------------------------------------------------------------------

  set micron [$block getDbUnitsPerMicron]
  puts "scan stitch: $design, [dict size $chains] chains, [format %.0f [expr {double($wire_length) / $micron}]] um between flops"
  if {[info exists ::env(SCAN_CHAIN_FILE)]} {
    set file [open $::env(SCAN_CHAIN_FILE) w]
    puts $file "# chain clock position instance"
  }
  dict for {port chain} [lsort -stride 2 -integer -index 0 $chains] {
    lassign $chain clock order
    puts [format "  chain %2d  %-9s %5d flops" $port $clock [llength $order]]
    if {[info exists file]} {
      set position 0
      foreach inst $order {
        puts $file "$port $clock $position [$inst getName]"
        incr position
      }
    }
  }
  if {[info exists file]} {
    close $file
  }
}
