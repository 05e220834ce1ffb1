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

========== ===================== ============== ============ ============
Level      Database              Routing layers Nets fitted  Clock nets
========== ===================== ============== ============ ============
mle_slice  ``pnr/slice/6_final`` M2 to M6       4,729        63
top        ``pnr/top/6_final``   M2 to M7       9,968        174
========== ===================== ============== ============ ============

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

3.4 Layout of release 1.0
-------------------------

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

3.5 Interface registers at the edges
------------------------------------

On the layout of section 3.4 the first register of a port often stood
where the logic behind it pulled it. ``cmd_q_word[29]`` sat at x = 132 um
beside the column gap, the beat counters of ``wit_valid`` in the gap and
the result count of ``res_ready`` in the west band, so each port path
carried one to three nets of 40 to 65 um. ``make port-paths``
(``scripts/port_paths.tcl``) now reports, per interface on the final
layout under the reference extraction, the worst port slack, the share of
net delay in the port paths and the longest net on them.

Three changes were built together. ``res_ready`` reaches only the result
port's registers, the scan ports are false paths for setup in the
functional mode, and the placement stage holds the first and last
register of each core port in a strip at its edge (specification, section
6.4). The build stopped at global routing::

  global route: 52 gcell edges over derated capacity by 72 tracks, worst setup slack 83.7 ps

All of the overflow is horizontal, in the east half of the centre channel
at x = 140 and 220 to 240 um. The strips hold 79 registers of the
sequencer (the command word, index and opcode, and the beat and table
counts), and global placement then drew the sequencer and its 624
challenge registers from the column gap (x = 135 um) into the west band
(x = 20 um). The operand registers of the high-table multiplier
(``u_mont_mul.b_q``) take the challenge and feed the partial products in
the east band, and any point between costs them the same wire. They
settled in the column gap at x = 133 um with part of the partial-product
logic, and the multiplier's nets then cross the channel. Strips filled to
45% instead of 50% and a margin of 2.5 um instead of 2 um gave 44 and 26
tracks with the same operand placement, so the size of the strips is not
the cause. A region holding the high table's cells in the east band was
tried and dropped, because the placer kept every other cell out of it
(519,000 um of placed wire, -1.6 ns after placement). On the netlist
before the scan exceptions the strips routed clean at 50% and 45% and
overflowed by 35 tracks with the 2.5 um margin, so which side of the gate
a layout falls on is a matter of the placer's start.

To measure the port paths, the same database was routed past the overflow
in a scratch copy, with no router violation. The table below compares it
with the layout of section 3.4 and with the new netlist placed without
strips. Slacks are those of ``make port-paths`` (SS, functional mode), and
sign-off figures come from the slack check.

========================== ============= ============= =================
Figure                     Section 3.4   New netlist,  New netlist,
                                         no strips     strips
========================== ============= ============= =================
``wit_`` longest net       63.6 um       63.5 um       28.1 um (1)
``wit_`` net share         1.8%          1.2%          0.7%
``wit_`` worst slack       127.6 ps      146.6 ps      125.9 ps
``cmd_`` longest net       68.0 um       106.5 um      9.8 um
``cmd_`` net share         4.3%          4.6%          0.4%
``cmd_`` worst slack       179.7 ps      178.5 ps      156.2 ps
``res_`` longest net       60.6 um       74.7 um       38.9 um
``res_`` net share         3.9%          2.5%          1.3%
``res_`` worst slack       131.6 ps      158.3 ps      131.3 ps
``scan_`` longest net      78.8 um       none timed    none timed
Paths outside 5% (top)     5             8             7
Worst deviation            -13.90%       +6.33%        +5.42%
Worst port path deviation  -13.90%       +4.31%        +2.63%
Global route overflow      0             0             72 tracks
Setup WNS at global route  72.0 ps       80.6 ps       83.7 ps
Routed wire length         182,386 um    177,258 um    210,976 um
Setup WNS at sign-off      70.8 ps       77.6 ps       92.1 ps
Hold WNS at sign-off       9.4 ps        10.2 ps       10.3 ps
========================== ============= ============= =================

(1) On the registers in strips. The reset synchronizer, which serves two
interfaces and has no strip, drives a net of 44.6 um to ``wit_ready``.

With the strips the longest port net falls from 68.0 to 9.8 um on the
command port, from 63.6 to 28.1 um on the witness registers and from 60.6
to 38.9 um on the result port. No port path is outside 5% on either new
layout, so the scan exceptions and the registered result transfer already
remove the port misses of section 3.4, and the strips halve the worst port
deviation again. The misses of the top are now register paths: without
strips the result valid of ``u_eval_acc`` to the sequencer's result counts
(+6.33%), with them the multiplier's ``a_q`` to ``partial`` paths that
cross the channel (+5.01% to +5.42%). The top still fails the target.

The sign-off slack, clock and electrical checks passed on both new
layouts. The figures of section 3.4 come from the release run. The shift
mode, the other sign-off checks and flat timing were not run on the
scratch layout. On the flow of section 3.7, where the clock tree stage
also routes globally, the same strips route with no overflow, and the
challenge store then lies wholly in the west band (x = 10 to 39 um) with
the multiplier in the east band. The layouts overflow when the challenge
store and the multiplier split between the column gap and the bands
(section 3.7).

3.6 Long nets held to their guides' layers
------------------------------------------

The two measures that section 3.3 left untried were taken into the flow.
They were built from the layouts of section 3.4 as the baseline, at four
threads, with the baseline rebuilt from a clean copy of the same commit
(its ``6_route.def`` came out byte for byte the same). The fit was made on
the first build with the holds (build A, old table) and judged on a full
rebuild of both levels with the new table (build B).

Every long net of the paths outside 5% on the baseline was 30 um or longer
(30.2 to 79.8 um of guide). The error of a net's wire delay grows with its
length, as the table below gives for the baseline top, taken as half its RC
plus its C behind 1 kohm of driver.

============== ======= =============== ================= ==================
Guide length   Nets    Kept on guide   Delay error, sd   Delay error, p95
               layer
============== ======= =============== ================= ==================
10 to 20 um    1,922   54.3%           0.45 ps           1.03 ps
20 to 30 um    743     60.7%           0.87 ps           2.02 ps
30 to 40 um    633     53.9%           1.51 ps           3.35 ps
40 to 60 um    1,215   51.1%           2.42 ps           5.68 ps
60 to 80 um    233     52.0%           3.37 ps           7.72 ps
============== ======= =============== ================= ==================

From 30 um on, one net can miss by more than half of the 5 ps that 5%
leaves on a 100 ps port path, so the top's routing stage now holds every
signal net with 30 um of guide or more after the first global route
(``route_hold_length`` in ``flow/top/route.tcl``). A held net keeps its
horizontal runs on the horizontal layer that carries most of its guide,
and its vertical runs on the layers on either side of it. The design is
then routed globally again. A held net that crosses a gcell edge over
capacity is released and the route is repeated, until no held net is in
overflow. The held nets keep their layers through the repairs and are
routed first in detailed routing. The router's own commands for this stand
in ``tools/route_hold.tcl``, which the routing stage sources through
``ROUTE_HOOK``. Without the hook the stage routes as before. A global route
that stores no overflow leaves the markers of the one before it in its
report, so each round clears them first.

Four other holds were built on the baseline's global route and dropped.
Holding the whole guide range of each net, or routing the long nets first
alone, kept 58% and 47% of the channel length on the guides' layers. One
horizontal and one vertical layer for each net kept 95%, but its global
route ended 158 tracks over capacity on M2 and M3, and ten rounds of
releases still left one to three tracks on M4. Routing the held nets first
without timing gave the least spread of path errors (1.26% against 1.42%,
timed on a second seed of the detailed router with a table fitted on the
first), but those nets then kept clear of their neighbours. Their
capacitance a micron fell below that of the short nets, so that chains of
14 um buffers into the slices were estimated 40% low in C, and the worst
setup slack under extraction fell from 70.1 to 51.8 ps.

The estimate prices the vias of the guides on each cut layer with the value
of ``set_layer_rc -via``. With V2 set to 1 kohm, each net's estimated R
rose by exactly its V2 vias times the difference, and an estimate with one
cut layer at 1 kohm a via gives whole via counts, net by net.
``scripts/rc_layers.tcl`` now writes such a part for every cut layer, and
``scripts/rc_fit.py`` fits one scale on the platform's via values together
with the layers' R (``--vias fitted``, the default). The table gives
``set_layer_rc -via`` for each cut layer that carries vias of the fitted
nets, and every stage reads it through ``set_wire_values``. Over the top's
signal nets the router lays about as many vias as the guides count on V1
and V2 and fewer above, as the table below gives for the baseline.

======= =========== ===========
Cut     Estimated   Routed
======= =========== ===========
V1      57,155      60,063
V2      76,748      76,427
V3      30,187      23,236
V4      11,148      9,259
V5      6,224       3,736
V6      2,635       1,622
======= =========== ===========

A value for each cut layer was fitted first. It traded the sparse upper
cut layers against the metals (V3 at 0.43 and V6 at 0 times the platform's
value) and was dropped. The one scale came out at 1.126 for the top and
1.222 for the slice, and it stands for the resistance of the pin access
that the guides leave out more than for extra vias. With the holds, the
top's layer R came near the platform's values (M4 0.892, M6 1.002, M7
1.097), where the table of section 3.4 had 1.098, 1.607 and 1.202.

On build B, 1,874 of 2,057 long nets stayed held after three rounds (build
A needed ten rounds and kept 1,706). ``make rc-correlate`` printed::

  slice    1000    99.9%   +5.35%  +1.15%  u_ctl.write_index[4]$_DFFE_PP_/QN -> u_bank[0].u_macro/wd_in[10]
  FAIL slice: 1 paths outside 5%
  top      1000    99.4%   +7.81%  +0.36%  scan_in[0] -> u_slice0/scan_in[0]
           +7.81%      91.2 ps extracted      98.3 ps estimated  scan_in[0] -> u_slice0/scan_in[0]
           +7.60%      92.3 ps extracted      99.3 ps estimated  scan_in[10] -> u_slice2/scan_in[2]
           -6.00%      97.3 ps extracted      91.4 ps estimated  scan_in[15] -> u_slice3/scan_in[3]
           +5.58%     117.1 ps extracted     123.6 ps estimated  scan_in[14] -> u_slice3/scan_in[2]
           +5.45%      97.4 ps extracted     102.7 ps estimated  scan_in[9] -> u_slice2/scan_in[1]
           +5.20%     920.2 ps extracted     968.1 ps estimated  u_wit_port.count[5]$_SDFF_PP0_/QN -> u_wit_port.entry_table_end$_SDFFE_PP0P_/D
  FAIL top: 6 paths outside 5%
  correlation FAIL

The table below compares the baseline with build B. Sign-off figures come
from ``signoff run --only slack,electrical``, at SS for setup and FF for
hold.

=================================== =============== ===============
Figure                              Baseline        Held, B
=================================== =============== ===============
Top paths within 5%                 99.5%           99.4%
Top paths outside 5% (scan)         5 (4)           6 (5)
Top worst deviation                 -13.90%         +7.81%
Top deviation, mean and sd          +0.28%, 1.96%   +0.36%, 1.41%
Top register paths, worst           +3.97%          +5.20%
Slice paths within 5%               100.0%          99.9%
Slice worst deviation               +3.84%          +5.35%
Kept on guide layer, channel nets   47.3%           89.2%
Kept on guide layer, other nets     60.9%           80.0%
R of 40 to 60 um nets, median, sd   -9.0%, 22.6%    -1.6%, 12.0%
C of 40 to 60 um nets, median, sd   -9.7%, 14.4%    -3.9%, 16.4%
Delay error of 40 to 60 um nets, sd 2.42 ps         2.34 ps
Global route overflow, top          0               0
Router violations, both levels      0               0
Setup WNS at global route, top      72.0 ps         120.1 ps
Setup WNS at sign-off, top          70.8 ps         116.0 ps
Hold WNS at sign-off, top           9.4 ps          10.0 ps
Setup WNS at sign-off, slice        29.3 ps         104.4 ps
Hold WNS at sign-off, slice         10.7 ps         9.8 ps
=================================== =============== ===============

The kept shares count nets of 20 um of guide and more, as in section 3.3.
The holds took R of the long nets to within a few percent at the median and
halved its spread, and the spread of the path errors fell by a quarter. The
count outside 5% did not fall, because the error of a long net's wire delay
comes from its C, whose spread did not change. On the register path that
misses, its seven nets of 30 um and more kept 86% to 100% of their guides'
layers and read 17% to 39% more C estimated than extracted. Fitted by layer
on the baseline's nets of 30 um and more, extraction gives 0.15 to 0.20 fF
a micron in the channel and 0.09 to 0.13 outside it, so C follows the
density of the wiring around a net, which no value of a layer can follow.
Five of the six misses are ``scan_in`` paths.

The holds cost no setup slack. Build A, with the holds and the old table,
read 73.8 ps at global route against 72.0 ps. The gain of build B came
before routing, from the new table and the slice's new views (54.1 ps after
the tree at the top, 107.6 ps on B), and in the slice the repair after
global routing took back its sizing step, which on the baseline had given
about 80 ps of slack away. The SLVT share of the chip rose from 6.0% to
7.6%. Without the hook, the top of build B stopped at the global-route gate
with one track over capacity on one gcell edge, so that its global route is
at the edge of capacity with either setting.

The target is missed at both levels. Hold paths, the FF corner and shift
mode were not correlated. The fit was judged on one rebuild, and the
release rounds were seen to need between three and ten rounds.


3.7 Refits and rebuilds of release 1.1
--------------------------------------

The strips, the holds, the registered result transfer and the scan
exceptions were then built together with the clock gate latencies and the
hold repair at the tree stage of the run record "Setup margins by stage".
Each build below is a full build of both levels from the commit named, in
one build folder at four threads, judged by ``make rc-correlate``. A table
is always judged on a build after the one it was fitted on.

On the first build (F1) the top read two paths outside 5% (+6.01%), both
register paths about 1 ns long, and the mean deviation of the top was
+1.27%. On a layout of the same flow before the strips, the estimate
reached the launch register of such a path 19.6 ps late, on the nets of
the top's clock trunk, because the fit left the clock nets out. Two tables were
fitted on F1 and timed on F1 itself. With the signal nets alone the top
kept two paths outside 5% (worst +5.53%, mean +0.96%). With each clock net
weighed at three times its length (``--clock-weight 3``) every path of
both levels lay within 5% (top -4.84%, mean +0.35%, slice -4.28%), and
that table was committed with the gate latencies of F1. The stage margins
were derived on F2 and checked on F3 (run record "Setup margins by
stage").

On F3 the slice missed on its ``wit_valid`` port paths into the bank clock
gates, estimated 9.33% fast. The port buffer's net to the first hold buffer
extracts 17.4 fF against 13.6 fF estimated, and the net into the clock
gate 19.0 against 16.2 fF. A table fitted on F3 and timed on F3 still left
five (signal nets alone) and eight (clock nets counted) of these paths
outside 5%, so no per-layer value follows them. The slice's routing stage
then took the holds of the top (568 nets of 30 um and more, no overflow,
no router violation), and on F4 the slice read every path within 5%
(worst -2.22%), while the top, whose placement moved with the slice's new
views, read six paths outside.

A table fitted on F4 was built as F5 and read eight paths outside 5% at
the top, with the top's mean deviation at +1.43% against -0.85% on F4.
From one rebuild to the next the top's mean moved by up to two points with
the same table, so the F1 table stays. The table below gives the builds.

====== ============================== ============ ============ ==========
Build  Commit, change                 Slice        Top          Top mean
                                      within 5%    within 5%
====== ============================== ============ ============ ==========
F1     4565824, strips and holds      100.0%       99.8%        +1.27%
                                      (-3.71%)     (+6.01%)
F2     0536dc6, table fitted on F1    99.8%        100.0%       +0.44%
                                      (+5.56%)     (+3.66%)
F3     6afb52c, margins of F2         99.2%        100.0%       +0.49%
                                      (-9.33%)     (+4.38%)
F4     a63b28d, slice holds           100.0%       99.4%        -0.85%
                                      (-2.22%)     (-5.50%)
F5     table fitted on F4             100.0%       99.2%        +1.43%
                                      (+4.23%)     (+5.67%)
F6     6a8a3d5, scan sweep, slew      100.0%       100.0%       +0.31%
       margin at placement            (-2.22%)     (+4.99%)
====== ============================== ============ ============ ==========

The worst deviation is given in brackets. Every build had no global-route
overflow and no router violation. On F4 the six misses of the top were
paths from the challenge store in the west band, where the command strip
draws it, through its read multiplexer to the slice control registers,
about 1 ns long. On the worst of them the estimate reached the launch
register 15.7 ps early on one trunk net of the clock, and a chain of four
repeaters in the data path drove nets of 10 to 13 fF that extract 16% to
44% more capacitance than estimated. Their layers were held, so the error
is the capacitance of the crowded wiring around them, as in section 3.6.

F6 is the release layout. It adds two fixes that the full sign-off of F4
asked for: the scan stitch now sweeps the buffers left on the scan ports'
old nets, and the top's slew repair at placement keeps 20% of each limit
in hand, because a 196 um net along the channel reached 358 ps against
320 ps under extraction. Both move the top's placement. ``make
rc-correlate`` printed on F6::

  slice    1000   100.0%   -2.22%  -0.26%  u_ctl.write_index[3]$_DFFE_PP_/QN -> u_bank[4].u_macro/wd_in[28]
  top      1000   100.0%   +4.99%  +0.31%  u_core_reset_sync.stage2_n$_DFF_P_/QN -> u_result_port.result_taken$_SDFF_PP0_/D
           +4.99%     925.8 ps extracted     972.0 ps estimated  u_core_reset_sync.stage2_n$_DFF_P_/QN -> u_result_port.result_taken$_SDFF_PP0_/D
           +4.65%     972.8 ps extracted    1018.0 ps estimated  u_core_reset_sync.stage2_n$_DFF_P_/QN -> u_result_port.pending_valid$_SDFFE_PP0P_/D
  correlation PASS

Both levels meet the target on the release layout, the top with 0.01%
to spare on one path from the core reset synchronizer, which has no strip,
to the result port at the east edge. The builds before it show that a
rebuild moves the top's mean deviation by up to two points and its worst
path by several, so the target is met on this layout, not with a margin
that a changed layout can be expected to keep.

Two ways to keep the challenge store in the column gap, where the layout
of release 1.0 had it, were built and dropped. A region for the challenge
registers in the gap (alone, or with the gates that load them, and with
the channel's crossing left open) overflowed global routing by 53,053 and
44,574 tracks, because a region keeps every other cell out of it. A
register copy of the command word in front of the challenge store (an RTL
change, which passed the twelve bench runs) placed the store in the gap,
but the high-table multiplier then split between the gap and the east
band, and global routing overflowed by 1,732 tracks. Whenever the
multiplier split, the channel overflowed, on these builds as in
section 3.5.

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

The target is met on the release layout, with 0.01% to spare at the top.
Five of the six builds of section 3.7 missed it at one level or the other,
so a later layout may miss it again. The capacitance of crowded long nets,
which per-layer values cannot follow, is the remaining cause. A per-net
treatment of it, such as spacing rules on chosen nets, was not taken into
the flow after the trial of section 3.3. Each table was judged on the
builds after it, but the refit on F4 on one rebuild only. Hold paths and
the FF corner were not correlated. The FF Liberty of ``XOR2`` and
``XNOR2`` (RVT) lacks an arc that the SS view has, and the flat run warns
that the arc is passed by (STA-1122), so hold through those cells at FF
rests on the remaining arcs.
