# ============================================================================
# spares_1200.tcl : spare cell clusters of the 1.2 GHz grade
# ============================================================================

# Cluster cells, left to right in one row. Both ties give logic 0. Tie A
# holds the inputs of the NAND, NOR and AOI, and tie B those of the XOR,
# inverters, buffer and the flop's D, so that taking the flop leaves the
# logic's tie net alone.
set spare_cells {
    tiea  TIELOx1_ASAP7_75t_R  {}
    nand  NAND2x1_ASAP7_75t_R  tiea
    nor   NOR2x1_ASAP7_75t_R   tiea
    aoi   AOI22x1_ASAP7_75t_R  tiea
    tieb  TIELOx1_ASAP7_75t_R  {}
    xor   XOR2x1_ASAP7_75t_R   tieb
    inv0  INVx1_ASAP7_75t_R    tieb
    inv1  INVx1_ASAP7_75t_R    tieb
    buf   BUFx2_ASAP7_75t_R    tieb
    flop  SDFHx1_ASAP7_75t_R   tieb
}

# Reach by design, Manhattan between cell centres in um
set spare_reach [dict create mle_slice 20.0 chiffonier_mle 30.0]

# Clusters are chosen against the cells' places after global placement.
# The margin covers legalization, the buffers that later repairs add and
# the 2 um bins in which the cells are counted.
set spare_cover_margin [dict create mle_slice 5.0 chiffonier_mle 7.0]
set spare_bin          2.0

# Candidate centres, on a grid of 40 sites by 8 rows
set spare_pitch_x 2.16
set spare_pitch_y 2.16

# Clearances in um: macros (pins and hold buffers at their edges), the
# slice's bank gaps and the top's centre channel, whose mouths keep their
# tracks for the witness bus
set spare_macro_clearance   2.0
set spare_gap_clearance     1.0
set spare_channel_clearance 2.0
