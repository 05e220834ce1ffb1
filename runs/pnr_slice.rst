=====================================
Slice from placement to a routed GDS
=====================================

1 Run
=====

``mle_slice`` was taken from placement through the clock tree, global and
detailed routing and fill to ``6_final.gds`` by ``make final-slice``, and its
views were written by ``make abstract-slice``. From the clock tree on, each
session held the SS and FF libraries as two corners. Sign-off was run with
``--only slack,electrical,placement,routing``. The whole level, floorplan to
GDS, takes about 40 s on four threads.

2 Findings and fixes
====================

The first tree met its skew but repair then mapped the bank clock gates to
``ICGx2`` and used cells below unit drive (1,028 ``INVxp33`` among them),
although synthesis had kept to the set-up list. No layout stage applied
that list. ``flow/common/setup.tcl`` now bars the listed cells in every
session, and the tree is built from the LVT buffers of the clock cell list.

The bank clock gates are placed early by the tree builder, so that each
memory's clock arrives 13 to 24 ps after the mean register clock. No
separate memory tree clocks them early, so their clock pins stay where the
tree builder puts them. The flow asks 50 ps more hold than the
specification's 8 ps on the memory clock pins alone. With that margin hold
repair added 532 buffers at the tree stage and 354 more after global
routing, most of them on scan paths and on the write crossbar into the
banks. In one run they took the setup slack of the tree stage from +36 to
+2 ps.

A sign-off of an earlier layout failed electrical, as reported::

    fail slew/func/SS: 1 pins over; worst hold1488/Y 0.3533 ns (at most 0.32)
    fail port_buffers: 5 ports meet logic with no buffer or pad between: ctl_valid, scan_out[0], scan_out[1], scan_out[2], scan_out[3]

A hold buffer placed after global routing drove a long wire, and the ports
had never been buffered. The routing stage now repairs slew after hold.
Placement buffers every port with ``BUFx4`` (left to choose, the command took
the ``HB1xp67`` hold cell) and keeps each such buffer from later repairs,
which had removed the top's buffer on ``core_rst_n`` at the tree stage.

Pins had been packed into 20 um windows under the bank channels, which
congested the top's channel (``pnr_top.rst``). They are now spread over the
south edge at least 0.48 um apart. Setup and hold in the slice did not change
by more than 5 ps.

3 Results
=========

The table gives the figures of the layout that failed electrical and of the
final one, which was also built with the scan port budgets of the current
constraints. Slack and hold are sign-off's, at SS for setup and over all
corners for hold.

============================ ============== ==============
Figure                       Earlier        Final
============================ ============== ==============
Setup slack, SS (ps)         +28.0          +35.7
Hold slack, worst (ps)       +8.4           +11.3
Electrical                   fail (2 items) pass
Global route overflow        0              0
Detailed route violations    0              0
Cell area (um2)              1,758          1,786
Placed cells                 n/a            12,408
Utilization, before fill     56.0 %         56.3 %
============================ ============== ==============

Sign-off's slack by mode and corner is given below for the final layout.

====== ======= ============ ===========
Mode   Corner  Setup (ps)   Hold (ps)
====== ======= ============ ===========
func   SS      +35.7        +28.9
func   TT      +289.2       +17.9
func   FF      +368.2       +11.3
shift  SS      +4,487.3     +28.9
shift  TT      +4,627.4     +17.9
shift  FF      +4,705.2     +11.3
====== ======= ============ ===========

The tree has 1,700 register sinks and 8 memory gates. By the tree builder
its latency at SS is 171 to 197 ps with 26 ps of skew, and the worst
register clock slew is 52.5 ps at SS. The mean register latency is 168 ps.

4 Not checked
=============

Only the four checks named above were run. Clock slew at TT, port skew, DRC,
LVS, IR drop and the rest of sign-off were not, and flat timing across the
levels was not run. Every path that touches a bank is an estimate, since
the memory views are typical only. The GDS holds the banks as empty cells, because the platform
has no layout of them.
