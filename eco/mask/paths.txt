# ============================================================================
# paths.txt : paths of the stale-challenge mask, timed before and after
# ============================================================================

# name                from                                   through            to
mask_write            u_ring_node.access_value[1]$_DFFE_PP_  -                  spare_core_10_flop/D
mask_enable           -                                      _27510_/Y          spare_core_10_flop/D
mask_hold             spare_core_10_flop                     -                  spare_core_10_flop/D
mask_reset            -                                      spare_core_10_nand/A  spare_core_10_flop/D
stale_set_mask        spare_core_10_flop                     _27522_/A3         u_core_regs.chal_stale$_SDFF_PP0_/D
stale_set_pin_a3      -                                      _27522_/A3         u_core_regs.chal_stale$_SDFF_PP0_/D
stale_set_endpoint    -                                      -                  u_core_regs.chal_stale$_SDFF_PP0_/D
mask_snapshot         spare_core_10_flop                     -                  spare_core_11_flop/D
snapshot_hold         spare_core_11_flop                     -                  spare_core_11_flop/D
snapshot_copy         spare_core_11_flop                     -                  spare_ring_05_flop/D
copy_hold             spare_ring_05_flop                     -                  spare_ring_05_flop/D
copy_read             spare_ring_05_flop                     -                  u_ring_node.access_value[1]$_DFFE_PP_/D
read_bit1_pin_c       -                                      _26289_/C          u_ring_node.access_value[1]$_DFFE_PP_/D
read_bit1_endpoint    -                                      -                  u_ring_node.access_value[1]$_DFFE_PP_/D
read_bit2_endpoint    -                                      -                  u_ring_node.access_value[2]$_DFFE_PP_/D
