=====================================
Top from placement to a routed GDS
=====================================

1 Run
=====

``chiffonier_mle`` was placed on the slice's routed views and taken through
the clock tree, routing and fill to ``6_final.gds`` by ``make final-top``.
The views of both levels and the hand-off sets were written by
``make handoff``. Sign-off was run with
``--only slack,electrical,placement,routing``. The level takes about 70 s
from floorplan to GDS on four threads, most of it in global routing and its
repair.

2 Placement
===========

The first placement missed setup by 74 ps (TNS -129 ps) after
legalization. The worst path ran from ``u_result_port.res_valid`` in the east
band to gates in the west band and back to its own D pin, behind two
buffers named ``load_slew`` that were not there after global placement::

    ^ u_result_port.res_valid$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)    72.1
    ^ load_slew4979/Y (BUFx3_ASAP7_75t_R)                          132.4
    ...
                                                   -73.9   slack (VIOLATED)

After global placement the same design had +64 ps. The scan stitch hangs a
chain load on each functional output, and the slew repair that follows
buffered those nets. Placement had no timing repair. It now repairs setup
after legalization. In the final run the top stood at -77 ps after global
placement, with the channel kept free as below, and at +76 ps at the end of
placement. The slice ends placement at +52 ps.

3 Centre channel
================

The first global route of the top overflowed by 26,658 tracks, 263% of the
capacity at its worst gcell, all on the horizontal layers of the centre
channel. Spreading the slice pins over the whole south edge, instead of
20 um windows, brought that only to 23,812. The cause was the placement:
11,290 cells filled 57% of the channel, most of them buffers, and global
routing then had no horizontal tracks left there, since M8 is supply only
and the slices block M1 to M6.

A soft placement blockage now covers the channel, which keeps global
placement out while legalization and repair may still put buffers there.
In a trial the channel then held 1,462 cells (129 um2). The remaining
overflow lies in the east half of the channel, where the router still
reported free tracks, so the top takes a layer adjustment of 0.15 in place of
0.25 and lets the detailed router judge up to 400 tracks of overflow.

After global routing, ``repair_design`` inserted 6,470 buffers into nets
into or over the slices against crosstalk, with no slew, load or fanout miss
reported before it. The top leaves it out at that stage.

In the final run, hold buffers and their routes pushed a path of the
reduction tree in the channel's east end from +22.9 to -39.5 ps, and the
routing stage stopped at its gate. One more round of setup repair on the
new routes took it to +24.2 ps, and the stage now runs up to two such rounds
while setup fails.

4 Results
=========

The table gives the figures of the first attempt and of the final layout.
Slack and hold of the final layout are sign-off's, the others the flow's.

================================== =============== ===============
Figure                             First attempt   Final
================================== =============== ===============
Setup slack after placement (ps)   -73.9           +75.9
Global route overflow (tracks)     26,658          439
Worst gcell of global route        263 %           118 %
Setup slack, SS (ps)               not routed      +39.2
Hold slack, worst (ps)             not routed      +10.7
Detailed route violations          not routed      0
Cell area (um2)                    2,776           2,857
Placed cells                       n/a             20,757
Utilization, before fill           58.0 %          58.4 %
================================== =============== ===============

Sign-off's slack of the final layout by mode and corner is given below.

====== ======= ============ ===========
Mode   Corner  Setup (ps)   Hold (ps)
====== ======= ============ ===========
func   SS      +39.2        +26.8
func   TT      +204.8       +18.1
func   FF      +270.2       +10.7
shift  SS      +289.3       +26.8
shift  TT      +494.8       +18.1
shift  FF      +585.3       +10.7
====== ======= ============ ===========

The core clock tree reaches 3,146 sinks, the slices' clock pins among them,
with latencies at SS of 134 to 330 ps. The slice pins are the earliest, and
the insertion of about 175 ps in the slice's view puts the slice registers
at the top's mean register latency of 310 ps. The memory clock pins arrive
8 to 16 ps after that mean. The ring clock tree has 168 sinks and 2 ps of
skew. Hold repair added about 1,470 buffers, most
of them on scan paths.

5 Not checked
=============

Only the four checks named above were run. The top was timed on the slice's
Liberty views, not flat, so the slices' inner paths and the skew between the
two levels' registers are unchecked. Clock slew at TT, port skew, DRC, LVS,
IR drop and the rest of sign-off were not run. Paths that touch a memory are
estimates, and the memories are empty cells in the GDS.
