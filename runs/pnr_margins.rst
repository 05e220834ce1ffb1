=====================================
Stage margins and the centre channel
=====================================

1 Run
=====

Both levels were built from the RTL with ``make BUILD=<folder> THREADS=4
final-slice abstract-slice final-top`` in a build folder of their own. Every
stage now times with the fitted wire values of ``flow/common/rc_table.tcl``,
and setup repair after placement, after the tree and after global routing
leaves the margin of ``flow/common/margins.tcl`` (95, 75 and 15 ps in the
slice, 60, 45 and 10 ps at the top). Each level was then checked by sign-off
with ``--only slack,clocks,electrical,placement,routing``.

2 Memory hold margin
====================

The flow asked 50 ps of hold on the memory clock pins on top of the 8 ps
uncertainty. The fakeram Liberty already gives a hold time of 50 ps on every
input of both macros, and sign-off reads that view at every corner, so the
margin counted the same 50 ps twice. It is removed. The hold margin of
10 ps at both corners stays, because flat timing reads hold inside the
slice a few picoseconds worse than the slice alone. Hold buffers fell from
about 890 to 192 in the slice and from about 1,470 to 801 at the top.

3 Centre channel
================

The earlier top left 439 tracks over the derated capacity on 426 gcell
edges, all horizontal and all in the east half of the centre channel
(x from 141 to 222 um), with the worst gcell at 118%. The nets named in the
congestion report were traced through their buffers to the first cell or
pin at each end. The table counts them by kind, with the share of the
gcell edges that they loaded.

================================== ======= ==============
Nets                               Count   Share of load
================================== ======= ==============
scan chain hops                    346     29.4 %
command into a slice (``ctl_*``)   209     20.1 %
slice sums (``sum_*``)             181     16.8 %
witness into a slice (``wit_*``)   174     12.2 %
top logic and clocks               259     21.5 %
================================== ======= ==============

Two causes stood out. The stitch ordered each half of a chain group by
distance from the edge alone. At the top, the group east of the array held
the flops in the column between the slices and those in the east band, so
the chain stepped across the channel at almost every flop. The slice pins
were also ordered for the slice alone, so the witness pins, which come
from the west band, lay among the command and sum pins, which lead to the
sequencer and reduction tree in the east band. The east slices' nets of
both kinds then ran along most of the channel's east half.

The stitch now takes the nearest flop left within each half, and builds
the return half from ``scan_out``. The slice's south edge is split by
destination: witness, scan and reset pins in the west part, command, sum
and status pins in the east part, each part sized to its share of the
148 pins. The clock pin may lie anywhere on the edge. The scan wire between
flops fell from 32,026 to 6,313 um at the top and from 5,369 to 3,199 um
in the slice.

Global routing then left 1 track over on one gcell edge. That gcell lies
on the top edge of ``u_slice3`` at x = 150.5 um, where only M7 runs
vertically, and the general adjustment of 0.15 left it 3 tracks for 4
wires. M7 carries no cell pins, so its adjustment is now 0. The same gcell
is then 1 track over in the horizontal direction, on the clock net
``clknet_leaf_2_core_clk``.

4 Overflow gate
===============

The routing stage now stops whenever global routing leaves any gcell edge
over its derated capacity, in place of the 400 tracks allowed before. The
gate sums the ``congestion`` field of the router's report, because the
``usage`` field is counted on fewer layers than the capacity where the
slice edge cuts a gcell. The first version of the gate read
``capacity:4 usage:3`` as no overflow and let the top through to detailed
routing. The corrected gate stops the top with::

  global route: 1 gcell edges over derated capacity by 1 tracks, worst setup slack 55.4 ps
  Error: route.tcl, 30 global route left 1 tracks of overflow on 1 gcell edges

5 Results
=========

The table compares the final layouts of ``runs/pnr_slice.rst`` and
``runs/pnr_top.rst`` with this build. Slack is sign-off's at SS for setup
and at FF for hold. The top's figures after the change come from the
layout that the first version of the gate let through, which was routed
with 0 violations.

================================== ========== ========== ========== ==========
Figure                             Slice      Slice      Top        Top
                                   before     after      before     after
================================== ========== ========== ========== ==========
Setup slack, SS (ps)               +35.7      +21.6      +39.2      +53.9
Hold slack, FF (ps)                +11.3      +9.9       +10.7      +7.4
Global route overflow (tracks)     0          0          439        1
Worst gcell of global route        88 %       92 %       118 %      103 %
Detailed route violations          0          0          0          0
Placed cells                       12,408     11,978     20,757     18,467
Cell area (um2)                    1,786.4    1,758.5    2,857.5    2,630.3
SLVT share of cells                8.5 %      7.9 %      9.6 %      9.4 %
Utilization, before fill           56.3 %     55.9 %     58.4 %     58.1 %
================================== ========== ========== ========== ==========

Sign-off's slack of the slice by mode and corner is given below.

====== ======= ============ ===========
Mode   Corner  Setup (ps)   Hold (ps)
====== ======= ============ ===========
func   SS      +21.6        +25.5
func   TT      +290.5       +16.7
func   FF      +415.7       +9.9
shift  SS      +4,555.1     +25.5
shift  TT      +4,683.2     +16.7
shift  FF      +4,752.7     +9.9
====== ======= ============ ===========

Sign-off's slack of the top by mode and corner is given below, on the
slice's Liberty views.

====== ======= ============ ===========
Mode   Corner  Setup (ps)   Hold (ps)
====== ======= ============ ===========
func   SS      +53.9        +22.8
func   TT      +213.7       +14.3
func   FF      +278.5       +7.4
shift  SS      +308.4       +22.8
shift  TT      +480.5       +14.3
shift  FF      +573.2       +7.4
====== ======= ============ ===========

The slice's setup slack is lower than before because repair now works to
the stage margin and gives back what lies above it. After global routing
the slice read +24.4 ps against its 15 ps margin and ended at +21.6 ps,
within the 10 ps that the margins allow.

6 Open and not checked
======================

The top does not pass the overflow gate, by one track at one gcell on the
edge of ``u_slice3``, so the flow stops there and its sign-off figures
belong to a layout that the corrected gate would have stopped. Hold at FF
fell from +10.7 to +7.4 ps at the top, which the 10 ps hold margin of the
flow did not hold to sign-off. Only the five checks named
above were run. The synthesis margin is not applied, and the margins were
not derived again on this build.
