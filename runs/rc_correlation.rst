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

3.3 Attempts at the cause
-------------------------

After the RTL freeze three attempts were made at the misses of the top,
each aimed at a measured cause, each judged first at global route and then
on a routed layout with ``make rc-correlate`` and the sign-off slack and
electrical checks. They were built from the same commit (89615ca) as a
baseline, at four threads, each in a build folder of its own. The baseline
read 98.5% within 5% at the top (15 paths outside, worst -7.48%, mean
+1.78%), with 13 of the 15 on scan paths.

``scripts/channel_routes.tcl`` measures the cause. For each net of a
routed database it gives the guide and the routed length on each layer,
in all and within the centre channel, and the vias. On the baseline 52.5%
of the routed length of the 1,222 long channel nets lies on the layer of
its guide, against 57.7% for the 1,346 other long nets. The detailed
router keeps a guide's direction but picks another layer for about half
of the length, in the channel and elsewhere. The fitted top table has
nearly one R for every layer (M2 0.0217, M4 0.0223, M6 0.0191 kohm/um,
where the platform has 0.0462, 0.0203 and 0.0119), because it averages
those changes. A net that keeps M2 is therefore estimated fast
(``net5247``, 75 um on M2 as guided, 2,333 ohm extracted against 1,745
ohm), and one moved up to M6 is estimated slow (``net960``, 1,015 ohm
against 1,811 ohm). The per-net errors have both signs, in the channel as
elsewhere (C 16% and R 22% standard deviation on channel nets of 40 um
and more, 14% and 19% on other long nets), so coupling in the channel is
not the cause. A path of about 1 ns averages them out, and a port path of
two to six long nets does not.

Guides that the router can keep. Global-route capacity over the channel
was cut with ``set_global_routing_region_adjustment``. Cuts of the three
main layers down to the router's own peak use there (M2 0.40, M4 0.38, M6
0.37) left 15,090 tracks of overflow, and uniform cuts of 0.18 to 0.25
left 438 to 2,485. Global routing is already at its derated capacity in
the channel, while the router filled at most 60% of the M2 tracks there,
so a lower capacity has nothing to correct. M6 at 0.25 alone routed (11
paths outside, worst +8.74%, 51.8% kept on the guide layer), and read 16
outside on another detailed-route seed. The M6 to M9 stacks of the top's
grid on the channel's tracks were then taken out (136 vias). On four
seeds the count of paths outside fell (6, 13, 10 and 9 against 15, 21, 43
and one global-route stop), but the layers kept, the vias and the per-net
errors did not change, and the sign-off grid check failed::

  FAIL  grid         6 of 7 items passed, 105 s
          fail connected/VSS: 1004 pins and shapes are cut off: u_slice2/VSS, u_slice0/VSS, u_slice3/VSS, u_slice1/VSS, ...

The slices' VSS pins reach M9 only through those stacks. With the VDD
stacks alone taken out the grid stayed whole, and the top read 15, 116 and
17 paths outside on three seeds. Both changes were dropped.

Shorter channel nets by construction. All south ports stood in the west
band, so the scan nets to the east slices ran the length of the channel.
``flow/top/pins.tcl`` now places each ``scan_in`` and ``scan_out`` pair in
the free span of the south edge nearest to its chain (specification,
section 6.3). On the scan paths among the 1,000 worst the routed length
fell from 200 to 137 um a path, the channel part from 53 to 21 um and the
vias from 43 to 31, while the share kept on the guides' layers stayed at
51%. The former worst path (``scan_in[4]`` to ``u_slice1/scan_in[0]``)
went from -5.60% to +0.61%. With the pins two, three and four tracks
apart as a neutral change of the layout, the scan paths outside 5% fell
from 13, 4 and 3 to 2, 2 and 2, and setup WNS at global route rose by 28
to 42 ps. The other misses, port paths through the channel
(``wit_valid``, ``res_ready``, ``cmd_data``), swung from 1 to 26 between
those layouts. The change was kept. It also removed a one-track overflow
that the top's global route had with the current stage margins. Placing
the slice's scan pins together at its west end (9 scan paths outside,
worst -12.93%) and the ports right below the slice pins (28 outside) were
tried and dropped.

A buffering rule that the setup repair keeps. ``repair_design
-max_wire_length`` at the top's placement, with every later setup repair
run with ``-skip_buffer_removal``, kept the buffers that the earlier 40 um
limit lost. Limits of 30 to 70 um were built. 30, 45 and 70 um overflowed
the channel by one to three tracks. The others read 9 (40 um), 26 (50 um),
7 (55 um) and 18 (60 um) paths outside 5%, and 40 um lost 43 ps of setup
at global route. The count follows the layout, not the limit, and each
net's error stays as it was. Keeping the buffers by ``dont_touch`` instead
gave -266 ps of setup after the tree. A routing rule of twice the spacing
(``create_ndr``) on nets of 40, 60 and 80 um and more overflowed by 106,
20 and 5 tracks. Routed past the overflow in a scratch copy, the 60 um
rule read 297 paths outside 5%, with the spaced nets estimated 17% low in
C and still 53% of it in coupling. All were dropped.

The table below compares the baseline with the best layout of each
attempt. Sign-off figures come from the slack check, at SS for setup and
FF for hold.

============================ =========== =========== =========== ===========
Figure                       Baseline    Channel M6  Ports by    Wire limit
                                         0.25        chain       55 um
============================ =========== =========== =========== ===========
Paths within 5%              98.5%       98.9%       99.3%       99.3%
Paths outside 5%             15          11          7           7
Worst deviation              -7.48%      +8.74%      +7.50%      -7.05%
Mean deviation               +1.78%      +1.09%      +2.09%      +1.22%
Global route overflow        0           0           0           0
Setup WNS at global route    51.2 ps     51.9 ps     92.8 ps     46.7 ps
Hold WNS at global route     10.5 ps     10.5 ps     10.1 ps     10.3 ps
Router violations            0           0           0           0
Setup WNS at sign-off        42.9 ps     44.0 ps     81.9 ps     46.2 ps
Hold WNS at sign-off         10.0 ps     10.2 ps     10.0 ps     6.5 ps
============================ =========== =========== =========== ===========

Two more findings came with the attempts. The estimated clock reaches the
top's registers 23.5 ps later than the extracted one on average, because
the clock nets are left out of the fit, and this adds about 2% to every
path launched from a register. A fit that counts the clock nets
(``rc_fit.py --clock-weight 3``) brought the mean of the register paths
from +1.39% to +0.09% on the layout it was fitted on. Rebuilt with that
table the top overflowed by one track, so it was not taken. The router's
own option that holds chosen nets to their guides' layers kept 58.4% of
the channel length on them, against 52.5%, and was not taken either,
since it is no command of the flow.

3.4 Current layout
------------------

The layouts of both levels were then built with the kept pin placement,
the stage margins of the run record "Setup margins by stage" and the
slice's timing views written from the reference extraction.
``make rc-correlate`` printed::

  level   paths   within    worst    mean  worst path
  slice    1000   100.0%   +3.84%  +0.95%  u_ctl.write_index[3]$_DFFE_PP_/QN -> u_bank[0].u_macro/wd_in[21]
           +3.84%     817.9 ps extracted     849.3 ps estimated  u_ctl.write_index[3]$_DFFE_PP_/QN -> u_bank[0].u_macro/wd_in[21]
           +3.44%     773.9 ps extracted     800.6 ps estimated  u_ctl.write_index[3]$_DFFE_PP_/QN -> u_bank[2].u_macro/wd_in[21]
           +3.27%     769.2 ps extracted     794.4 ps estimated  u_ctl.write_index[3]$_DFFE_PP_/QN -> u_bank[3].u_macro/wd_in[19]
           +3.25%     789.7 ps extracted     815.4 ps estimated  u_ctl.write_index[3]$_DFFE_PP_/QN -> u_bank[5].u_macro/addr_in[4]
           +3.23%     750.4 ps extracted     774.6 ps estimated  u_ctl.write_index[3]$_DFFE_PP_/QN -> u_bank[0].u_macro/wd_in[29]
  top      1000    99.5%  -13.90%  +0.28%  cmd_data[29] -> u_sequencer.cmd_q_word[29]$_DFFE_PP_/D
          -13.90%     227.0 ps extracted     195.4 ps estimated  cmd_data[29] -> u_sequencer.cmd_q_word[29]$_DFFE_PP_/D
           +7.69%     482.4 ps extracted     519.5 ps estimated  u_high_table.u_mont_mul.partial[3][28]$_DFF_P_/QN -> scan_out[18]
           +6.16%     467.7 ps extracted     496.5 ps estimated  u_sequencer.chal[266]$_SDFFE_PP0P_/QN -> scan_out[17]
           -6.04%     102.1 ps extracted      95.9 ps estimated  scan_in[10] -> u_slice2/scan_in[2]
           +5.36%      96.5 ps extracted     101.6 ps estimated  scan_in[1] -> u_slice0/scan_in[1]
  FAIL top: 5 paths outside 5%
  correlation FAIL

The top still misses the target. Its misses are one command port path
and four scan paths, with either sign. On the worst, ``cmd_data[29]`` runs
through three buffers in the west band to the sequencer, and each of its
three nets reads 22% to 29% more capacitance extracted than estimated
(5.8, 10.0 and 8.7 fF against 4.5, 7.8 and 7.0 fF). The layouts of the
clean-checkout run in ``runs/signoff/clean_checkout.txt`` gave the same
lines. After three attempts
the ``rc_correlate`` row stays in ``signoff/pending`` with this figure.
The best figure seen on a layout of the flow was 997 of 1,000 paths
within 5% (worst +6.40%), on the layout of the kept pin placement before
the timing views changed. What limits the figure is that the detailed
router picks the layer of about half of each long net's length on its own,
so that no per-layer value follows a single net of a short path, and
which nets miss changes with every layout.

4 Flat timing
=============

``make flat-timing`` links both final netlists at the top, reads the
OpenRCX SPEF of each level (the slice's once for each of ``u_slice0`` to
``u_slice3``) and times both modes at SS and FF with propagated clocks and
the top's constraints. It fails on any negative setup or hold slack. On
the layouts of the clean-checkout run it printed the lines below.

============= ========== ========== ========== ==========
Mode, corner  Setup WNS  Setup TNS  Hold WNS   Hold TNS
============= ========== ========== ========== ==========
func, SS      29.0       0.0        26.7       0.0
func, FF      264.3      0.0        9.2        0.0
shift, SS     244.3      0.0        26.7       0.0
shift, FF     550.0      0.0        9.2        0.0
============= ========== ========== ========== ==========

The worst setup path lies inside ``u_slice3`` (``u_mont_mul.a_q[18]`` to
``partial[2][17]``), as in the slice's own sign-off (29.3 ps).

Sign-off counts the clock of one level's registers only. The flat run
therefore also reports the late arrival at the clock pin of every
flip-flop of both levels, memories left out, derates included. The table
gives ``core_clk`` in functional mode. Shift mode reads the same.

========== ========= ======= ======== ======== ======== ========
Corner     Registers Count   Min      Max      Mean     Skew
========== ========= ======= ======== ======== ======== ========
SS         all       9,932   255.6    291.8    273.3    36.3
SS         top       3,132   255.6    291.8    265.9    36.3
SS         u_slice0  1,700   272.3    278.7    275.1    6.4
SS         u_slice1  1,700   275.7    282.1    278.6    6.4
FF         all       9,932   159.2    195.6    171.2    36.4
FF         top       3,132   159.2    195.6    165.9    36.4
========== ========= ======= ======== ======== ======== ========

The spread of all registers is the spread of the top's own, 36.3 ps at
SS, against 17.7 ps on the layouts before the closure runs. The slices'
registers lie within it, their mean 9 to 13 ps later than the top's, and
inside the 30 ps between the levels that the slice port budgets allow for
(specification, section 8). The 168 registers of ``ring_clk`` arrive
between 90.1 and 92.1 ps at SS.

5 Not checked
=============

The top misses the target on the current layout, and per-layer values
cannot meet it there. A per-net treatment of the nets that the detailed
router moves off their guides was not tried. Holding chosen nets to their
guides' layers was measured only outside the flow. The table was not
refitted after the pin placement changed, and the fit that counts the
clock nets was not taken into the flow. Hold paths and the FF corner were
not correlated. The FF Liberty of ``XOR2`` and ``XNOR2`` (RVT) lacks an
arc that the SS view has, and the flat run warns that the arc is passed by
(STA-1122), so hold through those cells at FF rests on the remaining arcs.
