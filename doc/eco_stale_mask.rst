.. ============================================================================
.. eco_stale_mask.rst : engineering change note, stale-challenge mask
.. ============================================================================

==================================================
Engineering change: stale-challenge mask (1.5)
==================================================

The changed top of release 1.5 lets firmware mask the stale-challenge flag
with CTRL bit 1. The change is made on the routed top of the 1.2 GHz grade
of release 1.4 as a metal-only change: every cell of that top keeps its
place and its master, fill and taps included, and only wires and vias
change, using the spare cells of its base. The grade's slice and the
1.06 GHz part are not touched, and the release 1.4 top still builds as it
was.

1 Request
=========

Firmware that evaluates several sessions over one set of challenges on
purpose (a batch of witness tables opened at the same point) gets
CHAL_STALE on every session after the first. It has to clear the flag each
time, which hides a real stale session. The firmware asks for a mask.

2 Definition
============

CTRL bit 1, STALE_MASK, is read-write. A core reset clears it and a ring
reset keeps it, and one CTRL write loads it together with CMD_EN. While it
is 1, a build start does not set CHAL_STALE. The written flags are tested
and cleared at every build start whatever the mask, the mask does not
clear a CHAL_STALE that is set, and the value of the mask in the cycle of
the build start decides, so a CTRL write performed in that cycle counts for
the next build. CTRL reads both bits through the ring's copy of the core
registers, whose snapshot grows from 77 to 78 bits, and reads 0x1 while the
ring sees the core domain in reset. In every earlier level CTRL bit 1 reads
0 and is ignored.

The interface specification gives the cases and outcomes in section 3.3
and the register in section 5.3, and the specification gives the logic in
section 14.

3 RTL change
============

The change is the patch ``eco/mask/rtl.patch`` on a copy of the grade's
sources, which ``make mask-src`` makes in ``build/mask/src``. The patch
lists of the release 1.2 change and of the grade are not touched, so no
released level sees it.

============== ===============================================================
Module         Change
============== ===============================================================
``core_regs``  Register ``stale_mask``, reset 0 by a core reset and loaded
               from CTRL write bit 1 beside ``cmd_en``. The stale set of
               ``chal_stale`` is gated by NOT ``stale_mask``. Snapshot bit 77.
``ring_node``  Copy bit 77, read as CTRL bit 1 while the ring does not see
               the core domain in reset.
top            ``SNAP_W`` from 77 to 78.
============== ===============================================================

The patches ``eco/mask/model.patch`` and ``eco/mask/tb.patch`` carry the
change into the reference model and a copy of the testbench. The patched
copy is synthesized with the grade top's own settings
(``make synth-top_1200_mask``) as the reference of the change.

4 Gate-level change
===================

The gate-level change is written by hand in the change file
``eco/mask/change_top_1200.txt`` from the synthesized RTL and the netlist
of the release 1.4 top. It takes 14 spares of three clusters of the west
band: three scan flops and eleven gates. In the base netlist every register
holds its value and gives it inverted on QN, and the enabled registers
hold by an AO32 on an enable pair, so the new registers follow that form.

================== ====== =================== ========================================
Spare              Kind   Place (um)          Function and nets
================== ====== =================== ========================================
spare_core_10_flop flop   41.93, 46.58        ``stale_mask``, QN ``scan_chain17_389``
                                              (inverted mask)
spare_core_10_aoi  AOI22  39.85, 46.58        hold multiplexer: CTRL write enable
                                              ``_15861_`` with the inverted write
                                              bit 1 ``_02859_``, its complement
                                              ``_15860_`` with QN of the flop
spare_core_10_nand NAND2  39.04, 46.58        with the inverted core reset
                                              ``net2296``
spare_core_10_inv0 INV    41.01, 46.58        into D of the flop (reset to 0)
spare_core_11_flop flop   43.88, 40.10        snapshot bit 77, QN ``scan_chain17_398``
spare_core_11_aoi  AOI22  41.53, 40.10        hold multiplexer on the snapshot
                                              load pair ``net1982`` / ``net2088``
spare_ring_05_flop flop   39.83, 48.74        copy bit 77, QN ``scan_chain19_125``
spare_ring_05_aoi  AOI22  37.58, 48.74        hold multiplexer on the capture pair
                                              ``net2276`` / ``_14791_``
spare_ring_05_nand NAND2  36.94, 49.01        NOT CTRL decode from ``_14611_`` and
                                              ``_14599_``
spare_ring_05_nor  NOR2   37.26, 49.01        CTRL decode AND copy bit
spare_core_11_nand NAND2  40.77, 40.10        with the read enable ``_14627_``
                                              (state READ, copy fresh, core not in
                                              reset)
spare_core_11_inv0 INV    42.69, 40.10        read term of CTRL bit 1
spare_ring_05_inv0 INV    38.75, 48.74        inverse of ``_14634_``
spare_core_11_nor  NOR2   41.09, 40.10        new pin C of the OA211 ``_26289_``:
                                              ``_14634_`` AND NOT the read term
================== ====== =================== ========================================

The stale set needs no spare. It is the A term of the AO32 ``_27522_`` in
front of ``chal_stale``, flags missing AND build start, with the build
start on pins A2 and A3. Pin A3 moves from the build start ``net2431`` to
the inverted mask, so a build start sets CHAL_STALE only with the mask at
0. The read value of bit 1 is the inverse of the OA211 ``_26289_``, whose
pin C is a factor of every term. That pin takes ``_14634_`` AND NOT the new
term, so CTRL bit 1 reads 1 exactly when the CTRL decode, the copy bit and
the read enable are 1, and the read enable holds NOT the ring's view of
the core reset (SM-4).

The spares were chosen by the wire that each new path needs, the stale
set's path first. The mask register sits beside the CTRL write logic and
the snapshot bit beside it, on the same clock leaf, so the only long new
net is the inverted mask (about 42 um to the AO32). The copy bit and the
read term sit in the ring node's cluster beside the read multiplexer. The
inverters and AOI22 of the clusters are the only delay, and no buffer was
needed for hold.

5 Layout steps
==============

The metal-only stage of release 1.4 (``flow/common/metal_change.tcl``) runs
the change file on the routed release 1.4 top, rebuilt from committed files
and equal to the release build, as level ``top_1200_mask``
(``make final-top_1200_mask``), beside the stage's trial level. It clears
dont_touch on the taken spares, takes them off their ties, connects them,
destroys the wires of the 33 touched nets and routes them again
incrementally at the top's adjustment of 0.10. The change file's line
``layers M2 M5`` keeps those routes on M2 to M5: every touched net lay
below M6 in the base, and the first trial, with M2 to M7 open, took the
inverted mask and one neighbour up to M7. The stage then fills (no gap is
found) and writes the database, DEF, netlist, constraints, parasitics and
GDS. It ran in 8 s.

The 33 rerouted nets are the touched nets alone, none moved aside: the 11
new nets, the 8 tie nets of the taken spares, and ``_02859_``,
``_14599_``, ``_14611_``, ``_14627_``, ``_14634_``, ``_14791_``,
``_15860_``, ``_15861_``, ``net1982``, ``net2088``, ``net2276``,
``net2296``, ``net2431`` and the three flops' QN nets.

The masks that change, counted from the GDS of the release 1.4 top and of
the changed top by ``scripts/mask_layers.py`` (``make mask-layers``), are
the following eight. Every other layer, M1 and the base layers included,
is equal.

====== ============ ============= ================
Layer  GDS layer    Shapes only   XOR area (um2)
                    1.4 / 1.5
====== ============ ============= ================
V1     21/0         50 / 59       0.0353
M2     20/0         235 / 288     0.5902
V2     25/0         72 / 106      0.0577
M3     30/0         287 / 401     2.5197
V3     35/0         86 / 123      0.0903
M4     40/0         198 / 279     3.9488
V4     45/0         28 / 50       0.0449
M5     50/0         44 / 76       3.9635
====== ============ ============= ================

The pictures ``doc/chiffonier_mle_1200_mask.png`` and
``doc/chiffonier_mle_1200_mask_zoom.png`` show the changed top with the
taken spares framed and only the rerouted nets' wires drawn.

M1 has 50 shapes only in the base and 59 only in the changed top, the
landing pads of the rerouted nets' V1 vias. They lie inside the cells' M1
pins, so the XOR of the layer is empty and its mask is equal.

6 Timing of the new paths
=========================

The new paths are the write of the mask (a qualified crossing from the
ring's held write value, bounded to 833 ps), the mask into the stale set
and into its snapshot bit, the snapshot bit into the ring's copy (a
qualified crossing, 833 ps) and the copy into the read value (ring clock,
10 ns). ``make mask-paths`` times each of them, and the existing paths
through the moved pins, on the release 1.4 top and on the changed top
with each sign-off's own parasitics. The table gives the figures in ps. A
path that does not exist reads ``--``, and the crossings have no hold
check.

==================== ============ ============ ============ ============
Path                 Setup SS     Setup SS     Hold FF      Hold FF
                     1.4          1.5          1.4          1.5
==================== ============ ============ ============ ============
write bit 1 to mask  --           603.5        --           --
CTRL enable to mask  --           405.3        --           104.2
mask hold loop       --           539.8        --           74.4
core reset to mask   --           341.4        --           141.7
mask to stale set    --           578.0        --           62.9
``chal_stale`` D     239.5        238.8        55.5         55.6
mask to snapshot     --           577.7        --           59.5
snapshot hold loop   --           604.7        --           51.7
snapshot to copy     --           631.3        --           --
copy hold loop       --           9,795.7      --           38.9
copy to read value   --           9,611.0      --           94.7
read value bit 1 D   9,165.6      9,141.5      51.6         51.6
==================== ============ ============ ============ ============

Every new path meets setup and hold with the spare gates and wires alone.
The worst setup and hold of the top are those of release 1.4, since no new
path comes near them.

7 Verification
==============

The patched bench keeps every run of the locked bench and expects CTRL to
read 0x2 where the locked bench writes 0x3FFF_FFFE. Its register model and
its prediction of CHAL_STALE follow the mask. The cases of section 3.3 of
the interface specification close the ``commands`` run, since sign-off's
bench takes at most twelve runs, and each prints its verdict. The cycle of
a CTRL write against a build start is found from the ports by moving the
BUILD against the write in steps of 8 and then 1 cycle until the outcome
turns, in both directions. The bound CHAL_STALE checker of the four-state
runs follows the mask. Six faults put into scratch copies of the changed
RTL (mask ignored at a build start, not reset by a core reset, bit 1 read
without the reset term, mask written from bit 0, mask clearing
CHAL_STALE, mask reset by a ring reset) each failed at least one new case.

The reference model's mask has tests of its own (``make mask-model-test``),
seen failing on a model that ignores the mask. Sign-off's equivalence
compares the final netlist with the synthesis of the patched copy, and
its rtl check with the changed RTL. ``make scan-idle-mask`` holds the
final netlist against the changed RTL with ``scan_en`` low (equal) and
free (different). ``make checks-mask`` runs the grade's own checks on the
changed top (scan flush through every chain, the three flops of the change
included, four-state X check, SLVT, clock cells, keep-out, IR drop, RC
correlation with the wire table of 1.1, flat timing with the four slices,
the spare check with the used spares, the abstract against release 1.4,
the mask count and the path timing above).

8 Figures
=========

The table gives the figures of the release 1.4 top and of the changed top
from their sign-off runs in the release run of 1.5 (release record
``runs/signoff/release_1_5.txt``).

=============================== =============== ===============
Figure                          1.4 top         changed top
=============================== =============== ===============
sign-off verdict                PASS, 30 checks PASS, 30 checks
cells (synthesis)               14,987          15,303
cells added, removed            --              0, 0
cells resized, moved            --              0, 0
spares taken                    --              14 (3 flops, 11 gates)
nets rerouted                   --              33, none moved aside
masks changed                   --              8 (V1 to V4, M2 to M5)
setup WNS, SS                   +59.7 ps        +59.7 ps
hold WNS, FF                    +9.7 ps         +9.7 ps
timed endpoints                 15,144          15,150
static IR drop                  1.43%           1.43%
power on the workload           183.4 mW        183.4 mW
lines and branches covered      753, 343 of 345 755, 343 of 345
mutants caught (all, control)   30/30, 18/20    30/30, 18/20
RC correlation, worst path      +4.48%          +4.48%
flat timing, setup / hold       +33.2 / +9.7 ps +33.2 / +9.7 ps
=============================== =============== ===============

The goals of the change pass: no cell added, removed, resized or moved
(each at most 0) and 33 nets rerouted (at most 66, twice the trial's
count). The frozen table finds no change to the base layers, ports, pins,
pin order, outline and the layers V5 to M9. The synthesis of the patched
copy has 316 more cells than that of release 1.4, since it is a new
synthesis; the layout takes none of them, and equivalence holds the
rewired spares to it.

9 Not checked
=============

* The timing of section 6 is the project's own: the router's timer with
  each sign-off's parasitics, without sign-off's derates. Sign-off itself
  reports the worst slack of the whole top.
* The bench runs on the changed netlist only in sign-off's gate
  simulation. The mask's cases close the ``commands`` run, since
  sign-off's bench takes at most twelve runs.
* The own equivalence check gives the three spare flops their registers'
  names in its copy of the netlist (section 5 of the run record
  "Release 1.5: stale-challenge mask on the grade top").
* The change took the ring node's nearest cluster. 611 of the 872
  ring-domain cells now lie beyond 30 um of a free NAND of their clock,
  up to 49 um, and a later fix there must take spares from further away.
