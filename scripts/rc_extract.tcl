# ============================================================================
# rc_extract.tcl : reference extraction of a routed DEF
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set platform_dir $::env(PLATFORM_DIR)
set def_file     $::env(ROUTED_DEF)
set spef_file    $::env(SPEF_OUT)
set rules_file   [file join $platform_dir rcx_patterns.rules]

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $def_file

# The rules hold no via resistance and the technology LEF has none either.
# Every cut layer takes the platform's estimate value, which is in kohm.
set rc_script [open [file join $platform_dir setRC.tcl]]
foreach line [split [read $rc_script] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
        set layer [[ord::get_db_tech] findLayer $cut]
        $layer setResistance [expr {$kohm * 1000.0}]
        puts [format "cut %-4s %8.2f ohm" $cut [expr {$kohm * 1000.0}]]
    }
}
close $rc_script

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules_file
write_spef $spef_file
