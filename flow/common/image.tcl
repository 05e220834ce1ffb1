# ============================================================================
# image.tcl : layout picture of a stage DEF
# ============================================================================
# Run in a plain OpenROAD session with QT_QPA_PLATFORM=offscreen. The DEF is
# read, not the database, because the stage database may come from the
# router's own schema.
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

# Spare clusters are marked by an M5 obstruction 1 um around each, which
# exists in this session only.
set clusters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare_[a-z]+_[0-9]+)_} [$inst getName] -> cluster]} {
        dict lappend clusters $cluster [$inst getBBox]
    }
}
set mark_layer [[[ord::get_db] getTech] findLayer M5]
dict for {cluster boxes} $clusters {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    odb::dbObstruction_create [ord::get_db_block] $mark_layer \
        [expr {$x0 - [dbu 1.0]}] [expr {$y0 - [dbu 1.0]}] [expr {$x1 + [dbu 1.0]}] [expr {$y1 + [dbu 1.0]}]
}
puts "spare clusters marked: [dict size $clusters]"

# The supply grid, signal wires and fillers are left out, so that macros,
# slices, placed cells, channels and the keep-out stay visible. The image
# only draws instances taller than a pixel or so, which at the top needs
# about 0.25 um a pixel.
save_image \
    -resolution     [env_or RESOLUTION 0.1] \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    [env_required IMAGE]
