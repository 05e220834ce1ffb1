# ============================================================================
# registers.txt : spare flops of the change and the registers they hold
# ============================================================================

# spare                 register of the synthesized changed RTL
spare_core_10_flop      u_core_regs.stale_mask$_SDFFE_PP0P_
spare_core_11_flop      u_core_regs.snap_data[77]$_DFFE_PP_
spare_ring_05_flop      u_ring_node.copy[77]$_DFFE_PP_
