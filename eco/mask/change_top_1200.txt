# ============================================================================
# change_top_1200.txt : stale-challenge mask on the grade top's spares
# ============================================================================

# Every touched net lies in the west band below M6 in the base. Routed there
# again, the change leaves M6 and M7 with their vias as they are.
layers  M2  M5

# ----------------------------------------------------------------------------
# Mask register, cluster spare_core_10
# ----------------------------------------------------------------------------

# The flop holds the mask, so its QN (scan_chain17_389) is the inverted mask.
# The AOI22 is the hold multiplexer on the CTRL write enable pair of cmd_en
# and the inverted write value bit 1. The NAND with the inverted core reset
# and the inverter give the synchronous reset to 0.
take     spare_core_10_flop
take     spare_core_10_aoi
take     spare_core_10_nand
take     spare_core_10_inv0

connect  spare_core_10_aoi   A1  _15861_
connect  spare_core_10_aoi   A2  _02859_
connect  spare_core_10_aoi   B1  _15860_
connect  spare_core_10_aoi   B2  scan_chain17_389
connect  spare_core_10_aoi   Y   stale_mask_held
connect  spare_core_10_nand  A   net2296
connect  spare_core_10_nand  B   stale_mask_held
connect  spare_core_10_nand  Y   stale_mask_next_n
connect  spare_core_10_inv0  A   stale_mask_next_n
connect  spare_core_10_inv0  Y   stale_mask_next
connect  spare_core_10_flop  D   stale_mask_next

# ----------------------------------------------------------------------------
# Stale set
# ----------------------------------------------------------------------------

# The set term of CHAL_STALE is flags missing AND build start, with the build
# start on two pins of the AO32. Its third pin takes the inverted mask.
connect  _27522_  A3  scan_chain17_389

# ----------------------------------------------------------------------------
# Snapshot bit 77, cluster spare_core_11
# ----------------------------------------------------------------------------

# Loaded by the snapshot enable pair of the neighbouring snapshot bits. Its
# QN (scan_chain17_398) is the inverted snapshot bit.
take     spare_core_11_flop
take     spare_core_11_aoi

connect  spare_core_11_aoi   A1  net1982
connect  spare_core_11_aoi   A2  scan_chain17_389
connect  spare_core_11_aoi   B1  net2088
connect  spare_core_11_aoi   B2  scan_chain17_398
connect  spare_core_11_aoi   Y   stale_mask_snap_next
connect  spare_core_11_flop  D   stale_mask_snap_next

# ----------------------------------------------------------------------------
# Copy bit 77, ring cluster spare_ring_05
# ----------------------------------------------------------------------------

# Loaded by the capture enable pair of the neighbouring copy bits. Its QN
# (scan_chain19_125) is the inverted copy bit.
take     spare_ring_05_flop
take     spare_ring_05_aoi

connect  spare_ring_05_aoi   A1  net2276
connect  spare_ring_05_aoi   A2  scan_chain17_398
connect  spare_ring_05_aoi   B1  _14791_
connect  spare_ring_05_aoi   B2  scan_chain19_125
connect  spare_ring_05_aoi   Y   stale_mask_copy_next
connect  spare_ring_05_flop  D   stale_mask_copy_next

# ----------------------------------------------------------------------------
# CTRL bit 1 of the read value
# ----------------------------------------------------------------------------

# Bit 1 of a read is the inverse of the OA211 output _14635_, whose pin C
# (_14634_) is a factor of every term. The new factor is NOT (CTRL decode
# AND copy bit AND read of a fresh copy outside a core reset, _14627_).
take     spare_ring_05_nand
take     spare_ring_05_nor
take     spare_ring_05_inv0
take     spare_core_11_nand
take     spare_core_11_inv0
take     spare_core_11_nor

connect  spare_ring_05_nand  A   _14611_
connect  spare_ring_05_nand  B   _14599_
connect  spare_ring_05_nand  Y   ctrl_read_n
connect  spare_ring_05_nor   A   ctrl_read_n
connect  spare_ring_05_nor   B   scan_chain19_125
connect  spare_ring_05_nor   Y   ctrl_mask_bit
connect  spare_core_11_nand  A   ctrl_mask_bit
connect  spare_core_11_nand  B   _14627_
connect  spare_core_11_nand  Y   ctrl_mask_read_n
connect  spare_core_11_inv0  A   ctrl_mask_read_n
connect  spare_core_11_inv0  Y   ctrl_mask_read
connect  spare_ring_05_inv0  A   _14634_
connect  spare_ring_05_inv0  Y   read_bit1_other_n
connect  spare_core_11_nor   A   ctrl_mask_read
connect  spare_core_11_nor   B   read_bit1_other_n
connect  spare_core_11_nor   Y   read_bit1_factor
connect  _26289_  C  read_bit1_factor
