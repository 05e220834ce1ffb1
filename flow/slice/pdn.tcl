# ============================================================================
# pdn.tcl : mle_slice power grid, pins on M6
# ============================================================================
source [file join [file dirname [info script]] .. common setup.tcl]

set has_timing [load_stage 2_pins]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows. M5 straps every 5.4 um (20 rows' worth
# of cell width) feed them, and the M6 straps above become the slice's
# supply pins. M6 is 4.32 um apart, so that the top's M9 straps meet a
# strap of each net every 4.32 um of slice height.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.320 -offset 0.540
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Bank grid
# ----------------------------------------------------------------------------
# A bank draws about 5.4 mW (its Liberty power at 1.06 GHz plus the 2.5 mW
# allowance), most of the slice, through M4 pins that run across its full
# width. Four M5 straps of each net cross every bank.
set bank_width [um [[[lindex [insts_of_master fakeram7_256x32] 0] getMaster] getWidth]]
set bank_pitch [expr {$bank_width / 4.0}]

define_pdn_grid -name banks -macro -cells fakeram7_256x32 -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid banks -layer M5 -width 0.120 -spacing 0.072 -pitch $bank_pitch -offset 0.400
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen

report_stage 3_pdn $has_timing
save_stage 3_pdn
