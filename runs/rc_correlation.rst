=====================================
RC correlation and flat timing
=====================================

1 Run
=====

The wire values of the global-route estimate are fitted to extraction of
the flow's own final layouts at both levels. The reference is OpenRCX with
the platform's rules (``rcx_patterns.rules``), run in OpenROAD on the final
DEF with the cut layers set to the platform's via resistances, as sign-off
extracts. On the slice this reference reproduces sign-off's own setup
report. Of the 3,736 endpoints that both list, none differs by more than
3.5 ps, and the worst slack is 35.7 ps in both.

The estimate is the router's ``estimate_parasitics -global_routing`` on
the same database. ``scripts/rc_layers.tcl`` prices one layer at a time at
1 kohm and 1 fF per micron, so that each net's length on every layer is
read as the estimate sees it. ``scripts/rc_fit.py`` fits R and C of each
layer by least squares on the relative error of each signal net of 2 um or
more, and writes ``flow/common/rc_table.tcl``. ``scripts/rc_paths.tcl``
takes the 1,000 worst setup paths at SS in functional mode under
extraction, one per endpoint, with the built tree and port budgets, and
times the same pins again under the fitted estimate.
``scripts/rc_correlate.py`` judges each path against 5%.

The commands below run the whole chain. ``make rc-correlate`` is part of
``make checks`` and fails when a path is outside 5%.

=========================== ================================================
Command                     Result in ``build/timing/``
=========================== ================================================
``make rc-fit``             ``<level>/extracted.spef``, the per-layer parts, and a
                            new ``flow/common/rc_table.tcl``
``make rc-correlate``       ``<level>/paths.tsv``, ``rc_correlate.txt``
``make flat-timing``        ``flat/flat_<mode>.log``
=========================== ================================================

The fit was made on the flow's ``6_final`` of both levels as built at the
top's bump and via-stack grid (``flow/top/pdn.tcl`` as committed), saved
from ``build/`` before the next top run replaced it. The layouts were then
built again with the new table from the same commit in a separate build
folder, and the correlation was run on that build.

========== ==================== ============== ============ ============
Level      Database             Routing layers Nets fitted  Clock nets
========== ==================== ============== ============ ============
mle_slice  ``pnr/slice/6_final`` M2 to M6      4,729        63
top        ``pnr/top/6_final``   M2 to M7      9,968        174
========== ==================== ============== ============ ============

Every layout stage sources ``flow/common/rc_table.tcl`` from
``set_wire_values`` in ``flow/common/setup.tcl``, after the platform's
``setRC.tcl``, and the stage stamps count the table. The table picks the
values of the loaded block by its name.

2 Layer values
==============

Each net is weighted by its estimated length in the fit of its relative
error (``--weight length``, the default). A long net carries more of a
path's wire delay, and with one weight for each net the many short stubs set the
values. The earlier factor of 0.905 on the top's C, set on the worst
paths, is dropped. The fitted values are given below as scale factors on
the platform's ``setRC.tcl``.

===== ======= ============= ============= ======= ============= =============
Layer Slice   Slice R scale Slice C scale Top     Top R scale   Top C scale
      share                               share
===== ======= ============= ============= ======= ============= =============
M2    10.2%   0.783         0.750         23.8%   0.470         0.707
M3    30.3%   0.759         0.953         17.8%   0.588         0.871
M4    18.0%   1.049         0.712         26.9%   1.098         0.706
M5    25.0%   1.083         0.801         10.5%   0.929         0.817
M6    16.6%   1.031         0.757         13.8%   1.607         0.816
M7    --      --            --            7.2%    1.202         0.937
===== ======= ============= ============= ======= ============= =============

Per net, the errors of the estimate against extraction are given below as
median, mean of the absolute error and 95th percentile.

========== ================ ======================= =======================
Level      Values           C error                 R error
========== ================ ======================= =======================
mle_slice  platform         +23.1%, 25.0%, 54.0%    +7.7%, 14.1%, 40.3%
mle_slice  fitted           -0.0%, 11.7%, 30.4%     +1.7%, 10.7%, 29.5%
top        platform         +22.1%, 25.2%, 58.2%    +8.4%, 19.4%, 58.7%
top        fitted           -4.5%, 12.2%, 29.0%     -4.4%, 13.5%, 32.3%
========== ================ ======================= =======================

3 Path delays
=============

A path's delay counts from the clock edge, launch tree included, or from
the end of the input delay at a port. The table below gives the 1,000
worst paths of each level under each set of values. The first five rows
are timed on the fitted layouts, the last two on the rebuilt ones.

=========================== ========= ======== ======== ========= ========
Values, layout              Level     Within   Lowest   Highest   Mean
                                      5%
=========================== ========= ======== ======== ========= ========
old table (C x 0.905)       mle_slice 100.0%   -3.27%   --        +0.22%
old table (C x 0.905)       top       97.9%    -9.28%   --        -0.57%
net fit, one weight a net   top       99.2%    -6.65%   --        +1.12%
length weight (new table)   mle_slice 100.0%   --       +3.06%    +0.71%
length weight (new table)   top       99.5%    -5.57%   +4.99%    +1.24%
new table, rebuilt          mle_slice 100.0%   --       +4.45%    +1.11%
new table, rebuilt          top       98.3%    --       +8.03%    +2.00%
=========================== ========= ======== ======== ========= ========

Dashes mark the side that was not listed. On the rebuilt top, a refit on
that layout itself still left 18 paths outside 5% (worst +7.51%, mean
+1.77%), so no set of per-layer values meets the target there.

The top fails the target. ``make rc-correlate`` printed on the rebuilt
layouts::

  slice    1000   100.0%   +4.45%  +1.11%  wit_chunk_end_q$_DFF_P_/QN -> u_bank[3].u_macro/ce_in
  top      1000    98.3%   +8.03%  +2.00%  u_sequencer.chal[63]$_SDFFE_PP0P_/QN -> scan_out[17]
           +7.11%     350.3 ps extracted     375.2 ps estimated  res_ready -> u_core_regs.result_count[6]$_SDFFE_PP0P_/D
  FAIL top: 17 paths outside 5%
  correlation FAIL

3.1 Cause of the port-path misses
---------------------------------

The port's own net is not the cause. On the fitted top, ``res_ready``
reads 3.17 fF and 734 ohm extracted against 3.60 fF and 842 ohm
estimated, and port nets as a group are estimated high (C +5.8% at the
median). The 31 ps of the ``res_ready`` paths come from three nets of
about 100 um behind the port buffer (``net2168``, ``net2169``,
``net2167``), which run along the centre channel at y = 106 um. The
global route gave ``net2168`` 86 um on M6, and the detailed router laid
it as 29 um on M2, 27 um on M4 and 31 um on M6 with 35 vias. Its
extracted R is 2,320 ohm against 1,585 ohm estimated, and its wire delay
20.3 ps against 11.5 ps. Vias alone take 519 ohm of it against 202 ohm in
the estimate. The ``scan_in`` paths miss on the net into the slice pin
(``net5045``), which the guides put on M5 and the router laid on M7 and M3
with jogs round the grid's via stacks, at 10.6 fF against 6.9 fF.

R of every routed net is reproduced to 0.1% from its routed lengths and
via counts, so the misses are the router leaving the guides, not the layer
values. Such a net is estimated short on one build and long on the next.
On the rebuilt top the same ``res_ready`` paths are estimated 7% slow.
The ports' paths of 100 to 380 ps carry one or two such nets and so cross
5%, while the register paths of about 1 ns do not.

3.2 Wire length limit at the top
--------------------------------

On the signed-off layouts the top had four paths outside 5%, all short
paths from or to a port. The scan paths into the slices are chains of
slew buffers whose nets run 40 to 55 um (5 to 11 fF), and the detailed
router lays such nets off their guides. A limit on the wire length of
the top's nets at placement was tried, so that cell delay would carry a
larger share of these paths. ``repair_design`` in the top's placement
took ``-max_wire_length 40``. At about 0.02 kohm and 0.14 fF per micron a
40 um wire adds some 5.6 fF and 2 ps of RC. The slice kept its own flow
and layout. At placement the repair found 941 long wires and inserted
2,091 buffers in 925 nets, and the setup repair after legalization removed
1,381 buffers again. ``make rc-correlate`` printed::

  top      1000    97.4%   -9.49%  +1.86%  cmd_data[52] -> u_sequencer.cmd_q_index[4]$_DFFE_PP_/D
           -9.49%     249.5 ps extracted     225.8 ps estimated  cmd_data[52] -> u_sequencer.cmd_q_index[4]$_DFFE_PP_/D
           -9.41%     296.8 ps extracted     268.9 ps estimated  res_ready -> u_result_port.slots[0]$_SDFF_PP0_/D
  FAIL top: 26 paths outside 5%

The table below compares the top before and after the limit.

========================== ============== ==============
Figure                     No limit       40 um limit
========================== ============== ==============
Paths within 5%            99.6%          97.4%
Paths outside 5%           4              26
Worst deviation            +8.32%         -9.49%
Mean deviation             +1.83%         +1.86%
Long wires at placement    101            941
Global route overflow      0              0
Setup WNS at global route  61.1 ps        72.4 ps
Router violations          0              0
========================== ============== ==============

The slice read 100.0% within 5% (worst +4.45%) on both. Flat timing
passed on the new layouts, with setup WNS of 43.1 ps and hold WNS of
25.1 ps in functional mode at SS, and hold WNS of 9.5 ps at FF.

The attempt failed, and the limit was taken out of the flow again. The
misses moved from the scan paths to the ``cmd_data`` and ``res_ready``
port paths, now estimated 9% fast. Seven nets of the two worst paths run
along the centre channel between y = 100 and 111 um, and extraction gives
each of them 17% to 31% more capacitance than the estimate. The one net
that leaves the channel (``net2161``) is within 6%. The table below lists
the channel nets of the ``res_ready`` path.

=========== ============== ============== ====== ===================
Net         Extracted (fF) Estimated (fF) Vias   Routed length (um)
=========== ============== ============== ====== ===================
net4234     5.59           4.76           11     46 (M2 36, M6 9)
_05420_     10.26          7.99           25     58 (M2 13, M4 43)
net6158     13.41          10.69          18     75 (M2 52, M4 22)
net6160     17.41          13.42          30     77 (M2 20, M4 14, M6 41)
=========== ============== ============== ====== ===================

The error has the same sign and a similar size on all seven, which points
to the coupling of the crowded channel tracks rather than to single
detours.
Note also that ``net6158`` and ``net6160`` are longer than the limit,
because the setup repair removed their buffers again. A per-layer table
cannot follow a density effect of this kind. Pin placement closer to the
port logic, and a limit held through the setup repair, were not tried.
The table was not refitted on the new layout.

4 Flat timing
=============

``make flat-timing`` links both final netlists at the top, reads the
OpenRCX SPEF of each level (the slice's once for each of ``u_slice0`` to
``u_slice3``) and times both modes at SS and FF with propagated clocks and
the top's constraints. It fails on any negative setup or hold slack. It
printed the lines below.

============= ========== ========== ========== ==========
Mode, corner  Setup WNS  Setup TNS  Hold WNS   Hold TNS
============= ========== ========== ========== ==========
func, SS      35.4       0.0        26.8       0.0
func, FF      245.8      0.0        6.0        0.0
shift, SS     276.1      0.0        26.8       0.0
shift, FF     581.4      0.0        6.0        0.0
============= ========== ========== ========== ==========

The worst setup path lies inside ``u_slice3`` (``u_mont_mul.y[0]`` to
``write_low_data[29]``), as in the slice's own sign-off.

Sign-off counts the clock of one level's registers only. The flat run
therefore also reports the late arrival at the clock pin of every
flip-flop of both levels, memories left out, derates included. The table
gives ``core_clk`` in functional mode. Shift mode reads the same.

========== ========= ======= ======== ======== ======== ========
Corner     Registers Count   Min      Max      Mean     Skew
========== ========= ======= ======== ======== ======== ========
SS         all       9,932   295.2    342.4    312.3    47.2
SS         top       3,132   324.6    342.4    334.1    17.7
SS         u_slice0  1,700   300.7    309.6    304.9    8.9
SS         u_slice3  1,700   295.2    304.1    299.4    8.9
FF         all       9,932   187.0    213.4    198.1    26.4
FF         top       3,132   200.5    213.4    206.8    12.9
========== ========= ======= ======== ======== ======== ========

At SS the mean arrival of each slice copy's registers is 29 to 35 ps
earlier than that of the top's own registers. The 168 registers of ``ring_clk`` arrive between 95.9 and 97.7 ps at SS.

5 Not checked
=============

The top misses the target on the rebuilt layout, and per-layer values
cannot meet it there. What is left is a per-net treatment of the nets that
the detailed router moves off their guides, or guides that the router can
keep in the centre channel and past the via stacks. Neither was tried.
The flat timing above was run on the earlier layouts, not on the rebuilt
ones. Hold paths and the FF corner were not correlated, and clock nets are
left out of the fit. The FF Liberty of ``XOR2`` and ``XNOR2`` (RVT) lacks
an arc that the SS view has, and the flat run warns that the arc is
passed by (STA-1122), so hold through those cells at FF rests on the
remaining arcs.
