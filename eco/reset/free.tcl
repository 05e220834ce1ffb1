# ============================================================================
# free.tcl : clear dont_touch on what a change file edits
# ============================================================================

# The changed top of release 1.2 keeps the dont_touch marks that its own
# change stage put on every cell and net of release 1.1. The metal change
# refuses to move a pin off such a net, so the cells and nets that the
# change file names are freed first. Nothing else in the database changes.
read_db $::env(BASE_ODB)
set block [ord::get_db_block]

set freed 0
set handle [open $::env(CHANGE_FILE) r]
while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
    if {[lindex $words 0] ne "connect"} {
        continue
    }
    lassign $words verb name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "free: no cell $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "free: $name has no pin $pin"
    }
    set nets [list [$iterm getNet] [$block findNet $net_name]]
    foreach object [list $inst {*}$nets] {
        if {$object ne "NULL" && [$object isDoNotTouch]} {
            $object setDoNotTouch 0
            incr freed
        }
    }
}
close $handle

puts "free: $freed dont_touch marks cleared"
write_db $::env(OUT_ODB)
