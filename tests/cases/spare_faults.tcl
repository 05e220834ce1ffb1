# ============================================================================
# spare_faults.tcl : bad copies of a database with spares
# ============================================================================

read_db $::env(IN_ODB)
set block [ord::get_db_block]
set fault $::env(SPARE_FAULT)
set target $::env(SPARE_TARGET)

switch -- $fault {
    untie {
        # One input of one spare taken off its tie
        lassign [split $target /] name pin
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
            puts "spare fault: no tied pin $target"
            exit 1
        }
        $inst setDoNotTouch 0
        [$inst findITerm $pin] disconnect
        $inst setDoNotTouch 1
        puts "spare fault: $target untied"
    }
    delete {
        # Every cell and tie net of one cluster. The tie nets are held too,
        # so they are released before their drivers go.
        foreach suffix {a b} {
            set net [$block findNet ${target}_low_$suffix]
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
            }
        }
        set removed 0
        foreach inst [$block getInsts] {
            if {[string match ${target}_* [$inst getName]]} {
                $inst setDoNotTouch 0
                odb::dbInst_destroy $inst
                incr removed
            }
        }
        foreach suffix {a b} {
            set net [$block findNet ${target}_low_$suffix]
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
        if {$removed != 10} {
            puts "spare fault: $removed cells of $target removed, expected 10"
            exit 1
        }
        puts "spare fault: $target deleted"
    }
    default {
        puts "spare fault: unknown fault $fault"
        exit 1
    }
}

write_db $::env(OUT_ODB)
