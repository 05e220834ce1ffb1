======================================
Spare cells of the 1.2 GHz grade
======================================

1 Runs
======

Every build below ran as ``make THREADS=4 final-1200`` in the build folder
``/var/cache/chiffonier/build``, on the synthesis of release 1.3, which the
spares leave unchanged. The clusters are inserted after global placement
(``flow/common/spares.tcl``, settings in ``flow/common/spares_1200.tcl``),
and the own check is ``make check-spares-1200``.

====== ============ ==============================================================
Build  Commit       What changed
====== ============ ==============================================================
S1     work tree    clusters chosen over the cells alone, cover margin 5 um (slice)
                    and 6 um (top), tie nets named as their tie cells
S2     work tree    ports, memory pins and the loads of constants counted as cells,
                    tie nets named ``<cluster>_low_a`` and ``_low_b``
S3     work tree    cover margin of the top 8 um
S4     ``65988d5``  cover margin of the top 7 um
S5     ``3333191``  wire table of the grade's slice refitted on S4's slice
====== ============ ==============================================================

S5 is the spare base of release 1.4. Sign-off ran on S1 (slice only, ended
by the slice's failure), on S4 and on S5.

2 Reach
=======

S1 chose its clusters over the cells that global placement had placed. The
slice met its reach, but the top's check found 33 core cells and 2 ring
cells beyond 30 um, all added after the clusters: the buffers of
``scan_in[16]`` and ``scan_in[19]`` at the die's southwest corner (62 um),
26 tie cells that the repairs put on the pins of the skid buffer
``u_wit_port.u_skid0`` (30.0 to 32.6 um), that memory's clock gate and
three leaf buffers (34 to 35 um), a hold buffer (38.6 um) and, in the ring
domain, the buffer of ``core_rst_n`` (41 um). Sign-off of the S1 slice
failed in six groups because the tie nets had the names of their tie
cells, which the netlist reader of sign-off refuses::

    ERROR: Cannot add cell `\spare_core_00_tie0' because a signal with the
    same name was already created

S2 counts the ports, the memories' pins and the loads of every constant net
as cells, since later stages put buffers, tie cells and tree and hold
buffers there, and renames the tie nets. One repair buffer of the top was
then 30.43 um from a tie A and 30.19 um from a NAND. S3 raised the top's
cover margin to 8 um, 38 core clusters, and its global route left one
track over on one gcell edge at (245.1, 76.4) um in the east band, where
the high-table multiplier is densest. S4 took 7 um: 36 and 6 clusters,
routed without overflow, and no core cell lay more than 27.7 um from a
spare of any kind.

3 Wire table
============

The own checks of S4 all passed except the correlation of the slice, whose
two worst paths of 1,000 read fast against extraction::

    slice_1200   1000    99.8%   -5.38%  -0.36%  wit_valid -> u_bank[7].u_clock_gate.u_icg/ENA
             -5.38%     209.7 ps extracted     198.4 ps estimated  wit_valid -> u_bank[7].u_clock_gate.u_icg/ENA
             -5.02%     204.7 ps extracted     194.4 ps estimated  wit_valid -> u_bank[3].u_clock_gate.u_icg/ENA

The same path read -2.78% in release 1.3. On S4 the repair had rebuilt the
gate enable's cone into an AND, an AOI and three inverters, two of them
x1, whose nets
(``_03207_``, ``_03324_``, ``net1713``) climb the gap between banks 3 and 4
on M3 and M5 to the clock gates at the top of the gaps. Extraction gives
these nets 36 to 38% more capacitance than the table (5.10 against 3.69 fF
for ``_03207_``), against a median of 4.9% over all nets of the slice,
because they run beside the memories' blockages and the hold buffers'
wires. Release 1.3 reached the same gates through an AO21 and one buffer,
with fewer of these nets on the path.

The table was fitted again on S4's slice by the procedure of the released
table (``make rc-fit-1200``, clock nets at three times their length). On
S4's own layout the refit gave -5.33% and the length weighting alone
-4.71%, so a refit on the old layout alone would not have shown a pass.
S5 builds the slice with the refitted table laid over the released one
(``RC_TABLE``), while the top keeps the released table. On S5 the 1,000
worst paths of both levels lie within 5%:

================ ============= ============= =====================================
Level            S4 (1.1)      S5 (refit)    worst path on S5
================ ============= ============= =====================================
slice_1200       -5.38%        -4.87%        ``ctl_op_q[2]`` to ``u_ctl.level_bit[8]``
top_1200         -3.46%        +4.48%        ``u_sequencer.chal_step[0]`` to ``ctl_data[68]``
================ ============= ============= =====================================

4 Spare base against release 1.3
================================

The table compares S5 with the grade of release 1.3, both from full
sign-off runs in ``/var/cache/chiffonier/build`` (S5) and in the release
run of 1.3, and from ``make checks-1200`` on S5. Clock pins are those of
sign-off's clock check, and the spread of the register clock arrivals is
the router's own figure at the tree stage.

=================================== ============== ============== ============== ==============
Figure                              slice 1.3      slice S5       top 1.3        top S5
=================================== ============== ============== ============== ==============
spare clusters                      --             22             --             32 + 7 ring
spare cells, area                   --             220, 24.4 um2  --             390, 43.2 um2
final cells                         14,242         14,586         20,176         19,841
cell area at sign-off               1,988.1 um2    2,031.7 um2    2,848.1 um2    2,791.7 um2
placed utilization                  58.7%          59.3%          58.3%          58.3%
SLVT share of cells                 14.8%          13.1%          21.3%          7.3%
clock pins                          1,708          1,730          3,334          3,373
register arrival spread, tree stage 39.2 ps        43.0 ps        66.8 ps        63.3 ps
setup slack, SS                     +46.2 ps       +33.5 ps       +111.7 ps      +59.7 ps
hold slack, FF                      +10.5 ps       +10.4 ps       +9.9 ps        +9.7 ps
wire length                         79,266 um      79,913 um      194,739 um     194,817 um
leakage, TT                         1.054 mW       1.052 mW       0.827 mW       0.796 mW
power on the workload, TT           40.17 mW       40.25 mW       183.28 mW      183.44 mW
static IR drop                      0.43%          0.30%          1.43%          1.43%
=================================== ============== ============== ============== ==============

The spares cost the slice 24.4 um2 (0.3 points of placed utilization). The
rest of its 43.6 um2 of growth is the repairs' sizing on the new
placement. The slice stays under the grade's 60% (GR-3). The clock pins
grow by the 22 and 39 spare flops.

The top lost 52 ps of setup slack to its repair, not to the spares. At
the tree stage its repair met 16 hold misses that the setup
repair's own hold pass could not mend (release 1.3 met three and mended
them). With a failing end left, the repair sized every cell for slack and
area, and kept only the stage's margin of 45 ps::

       0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  124.758 |        0.0 |      0 | wit_ready
      31c |     978 |    5511 |       25 |      0 |     4 |    -0.3% |   57.715 |        0.0 |      0 | u_reduce_tree.tree_sum\[18\]$_DFF_P_/D
    [INFO RSZ-0051] Resized 5511 instances: 455 up, 0 up match, 1046 down, 4010 VT

That took 978 buffers out and swapped 4,010 cells to a slower threshold,
so the top's SLVT share fell from 21.3% to 7.3%, its area by 56 um2 and
its leakage by 4%, while the slack fell to what the margins keep. The
hold misses are mended by the hold repair that follows in the same stage,
as in release 1.3. The flat timing of both levels gives +33.2 ps setup at SS and +9.7 ps
hold at FF, and ``make check-margins-1200`` finds no escape. Its listing
of the largest shift near the target now exceeds margin + 10 ps at all
four stages of the top (one in release 1.3), because the sizing above
shifts many endpoints by the same step.

5 Global route of the top at 0.15
=================================

Release 1.3 left one track over on one gcell edge at the centre channel's
west mouth with an adjustment of 0.15. The clock tree and routing stages of
S5's top were run again from its placement with ``ROUTE_ADJUSTMENT=0.15``
in a scratch folder. Global routing ended without overflow after ten hold
rounds, and detailed routing with no violation::

    [INFO GRT-9011] Tightest area (45.6, 104.9) (47.9, 107.2) um: 106% of what detailed routing can fill; 0.1% of the die is above 100%.
    global route: 0 gcell edges over derated capacity by 0 tracks, worst setup slack 65.1 ps
    [INFO DRT-0199]   Number of violations = 0.

The tightest gcells are those of release 1.3, at the west mouth
(x = 45.6 to 47.9 um, y = 104.9 to 107.2 um), where no cluster stands
within 2 um of the channel. The grade keeps 0.10, with which S5's top
routed without overflow in eight hold rounds (worst setup +63.7 ps at
global route).

6 Metal-only change
===================

The change stage (``flow/common/metal_change.tcl``, ``make
final-1200-metal``) ran on S5 in the release run, with a trial change at
each level that splices the spare inverter pair of one cluster into a net
with large setup slack, so that the function stays:

================ ========================================= =============================
Level            Change                                    Net, slack on the base
================ ========================================= =============================
slice_1200       ``spare_core_10`` inv0 and inv1 before     ``_12039_`` (OAI22 to
                 ``a_q[0]`` of lane 0's multiplier          ``a_q[0]``), 360 ps
top_1200         ``spare_core_20`` inv0 and inv1 before     ``_04739_`` (INVx1 to
                 the repair buffer ``rebuffer1325``         ``rebuffer1325``), 346 ps
================ ========================================= =============================

Each stage touched four nets (the spliced net, the two new nets and the
tie net that lost its loads), routed them without overflow or violation
and moved no neighbour aside::

    metal: 4 nets rerouted, 4 touched by the change and 0 moved aside
    metal: cells unchanged: 1, shapes above the routing layers unchanged: 1
    metal change of slice_1200: 5 s
    metal change of top_1200: 10 s

Sign-off of the changed levels (``signoff/mle_slice_1200_metal.toml``,
``signoff/chiffonier_mle_1200_metal.toml``, run with ``--record``) gave the
figures below.

=============================== ======================== ========================
Figure                          slice_1200_metal         top_1200_metal
=============================== ======================== ========================
verdict                         SIGNOFF PASS, 28 checks  SIGNOFF PASS, 29 checks
frozen: base layers, ports,     0 changes each           0 changes each
pins, outline
cells added, removed, resized,  0, 0, 0, 0               0, 0, 0, 0
moved
nets rerouted                   4                        4
equivalence with the synthesis  pass                     pass
setup SS / hold FF              +33.5 / +10.4 ps         +59.7 / +9.7 ps
DRC, LVS                        pass, pass               pass, pass
stage run time                  5 s                      10 s
sign-off run time               9 min                    17 min
=============================== ======================== ========================

The slack of each level equals that of its base, because the spliced nets
had over 340 ps to spare. A real fix would also bring its own RTL and
synthesis as the reference of the equivalence check.

7 Not checked
=============

The counts of the plan (about 16 clusters a slice, 30 and 4 at the top)
were estimates. The ports, memory pins and constant loads and the cover
margin raise them to 22, 32 and 7. The reach is measured on the final
layout by the own check, not by sign-off, and a cell that a later change
adds is not covered by it.
