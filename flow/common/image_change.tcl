# ============================================================================
# image_change.tcl : pictures of a metal-only change
# ============================================================================
# Run like image.tcl, in a plain OpenROAD session under
# QT_QPA_PLATFORM=offscreen, on the changed level's final DEF.
source [file join [file dirname [info script]] setup.tcl]

set lef_dir [file join $platform_dir lef]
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
read_def [env_required DEF]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

proc read_text {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    return $text
}

# The spares come from the change stage's log ('metal: took NAME') or from
# a list of names, one a line
set spare_file [env_required SPARES]
set text [read_text $spare_file]
if {[regexp -line {^metal: } $text]} {
    set spares [lmap {line name} [regexp -all -inline -line {^metal: took (\S+)} $text] {set name}]
} else {
    set spares {}
    foreach line [split $text \n] {
        set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
        if {[llength $words] > 0} {
            lappend spares [lindex $words 0]
        }
    }
}
set nets [regexp -all -inline {\S+} [read_text [env_required REROUTED]]]
set spares [lsort -unique $spares]
set nets [lsort -unique $nets]
if {[llength $spares] + [llength $nets] == 0} {
    error "image: no spare in $spare_file and no net in [env_required REROUTED]"
}

# Extent of the change in database units
set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
proc extend {box} {
    upvar x0 x0 y0 y0 x1 x1 y1 y1
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}

set spare_boxes {}
foreach name $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "image: no cell $name in [env_required DEF]"
    }
    lappend spare_boxes [$inst getBBox]
    extend [$inst getBBox]
}

# The rerouted nets get the analog type in this session only, so that the
# picture can draw their wires alone.
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set wired 0
foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "image: no net $name in [env_required DEF]"
    }
    $net setSigType ANALOG
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "image: net $name has no wire"
        continue
    }
    incr wired
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            extend [$path_shape cget -shape]
        }
    }
}
if {$x0 == inf} {
    error "image: neither a spare nor a wire of the change in [env_required DEF]"
}
puts "image: [llength $spares] spares ([join $spares { }]), [llength $nets] nets of which $wired wired"
puts [format "image: change within (%.3f %.3f) (%.3f %.3f) um" [um $x0] [um $y0] [um $x1] [um $y1]]

# ----------------------------------------------------------------------------
# Marks
# ----------------------------------------------------------------------------

# Marks are frames of obstructions that exist in this session only, on the
# highest routing layer of the kit (Pad), which no wire of a block uses and
# which is drawn brighter than M9. Each taken spare gets a thin frame, and
# the zoomed area a wide one in the full picture.
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        set mark_layer $layer
    }
}
proc frame {layer x0 y0 x1 y1 width} {
    set block [ord::get_db_block]
    odb::dbObstruction_create $block $layer [expr {$x0 - $width}] [expr {$y0 - $width}] [expr {$x1 + $width}] $y0
    odb::dbObstruction_create $block $layer [expr {$x0 - $width}] $y1 [expr {$x1 + $width}] [expr {$y1 + $width}]
    odb::dbObstruction_create $block $layer [expr {$x0 - $width}] $y0 $x0 $y1
    odb::dbObstruction_create $block $layer $x1 $y0 [expr {$x1 + $width}] $y1
}

set zoom_margin [dbu [env_or ZOOM_MARGIN 1.5]]
set die [$block getDieArea]
set zx0 [expr {max([$die xMin], $x0 - $zoom_margin)}]
set zy0 [expr {max([$die yMin], $y0 - $zoom_margin)}]
set zx1 [expr {min([$die xMax], $x1 + $zoom_margin)}]
set zy1 [expr {min([$die yMax], $y1 + $zoom_margin)}]

# The zoomed picture is about 1,200 pixels on its longer side by default,
# and a spare's frame at least three of them wide
set zoom_resolution [env_or ZOOM_RESOLUTION [expr {max([um [expr {$zx1 - $zx0}]], [um [expr {$zy1 - $zy0}]]) / 1200.0}]]
set gap [dbu [expr {max(0.05, 2 * $zoom_resolution)}]]
set width [dbu [expr {max(0.03, 3 * $zoom_resolution)}]]
foreach box $spare_boxes {
    frame $mark_layer [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
        [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}] $width
}

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Only the rerouted nets are drawn among the wires. The zoomed picture
# leaves out the cells' pins and obstructions too, so that the new wires
# stand out.
set options {}
foreach option {
    {Nets/Signal false}
    {Nets/Clock false}
    {Nets/Power false}
    {Nets/Ground false}
    {Nets/Analog true}
    {{Instances/Physical/Fill cell} false}
} {
    lappend options -display_option $option
}
set zoom_options $options
foreach option {
    {Misc/Instances/Pins false}
    {Misc/Instances/Blockages false}
} {
    lappend zoom_options -display_option $option
}

set zoom_image [env_or ZOOM_IMAGE ""]
if {$zoom_image ne ""} {
    save_image \
        -area [list [um $zx0] [um $zy0] [um $zx1] [um $zy1]] \
        -resolution $zoom_resolution \
        {*}$zoom_options \
        $zoom_image
    puts [format "image: zoom %s, %.4f um a pixel" $zoom_image $zoom_resolution]
}

# In the full picture the frame is at least FRAME_SIZE wide and high, so
# that a change of a few microns still shows.
set half [dbu [expr {[env_or FRAME_SIZE 40.0] / 2.0}]]
set cx [expr {($zx0 + $zx1) / 2}]
set cy [expr {($zy0 + $zy1) / 2}]
frame $mark_layer [expr {min($zx0, $cx - $half)}] [expr {min($zy0, $cy - $half)}] \
    [expr {max($zx1, $cx + $half)}] [expr {max($zy1, $cy + $half)}] [dbu [env_or FRAME_WIDTH 3.0]]
save_image -resolution [env_or RESOLUTION 0.1] {*}$options [env_required IMAGE]
puts "image: full [env_required IMAGE]"
