# ==============================================================================
# swap.tcl : plain flip-flops to their scan twins
# ==============================================================================

# SI stays open until the chains are stitched after global placement.

namespace eval scan_swap {
  variable block [ord::get_db_block]
  variable db    [ord::get_db]

  # Scan enable net
  set scan_en_port [$block findBTerm scan_en]
  if {$scan_en_port eq "NULL"} {
    error "scan swap: [$block getName] has no scan_en port"
  }
  set scan_en_net [$scan_en_port getNet]
  if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
  }

  # Flops to swap
  set plain {}
  set refused {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} $master]} {
      lappend plain $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend refused "[$inst getName] ($master)"
    }
  }
  if {[llength $refused] > 0} {
    error "scan swap: flops without a scan twin: [join [lrange $refused 0 9] {, }]"
  }

  # Swap
  set count [dict create]
  foreach inst $plain {
    set master [[$inst getMaster] getName]
    regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive flavor
    set twin_name SDFHx${drive}_ASAP7_75t_$flavor
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "scan swap: $twin_name is not in the loaded LEF"
    }

    set name     [$inst getName]
    set location [$inst getLocation]
    set orient   [$inst getOrient]
    set status   [$inst getPlacementStatus]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $scan_en_net

    if {$status ne "NONE"} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
    dict incr count $twin_name
  }

  # Summary
  puts "scan swap: [llength $plain] flops to scan flops"
  dict for {name number} $count {
    puts [format "  %-24s %6d" $name $number]
  }
}
