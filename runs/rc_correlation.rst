=====================================
RC correlation and first flat timing
=====================================

1 Run
=====

The wire values of the global-route estimate were fitted to extraction at
both levels. The reference is OpenRCX with the platform's rules
(``rcx_patterns.rules``), run in OpenROAD on the routed DEF with the cut
layers set to the platform's via resistances, as sign-off extracts. The
estimate is the router's ``estimate_parasitics -global_routing`` on the same
database. ``scripts/rc_layers.tcl`` prices one layer at a time at 1 kohm and
1 fF per micron, so that each net's length on every layer is read as the
estimate sees it. ``scripts/rc_fit.py`` then fits R and C of each layer by
least squares on the relative error of each signal net of 2 um or more, and
writes ``flow/common/rc_table.tcl``. ``scripts/rc_paths.tcl`` takes the
1,000 worst setup paths at SS in functional mode under extraction, one per
endpoint, and times the same pins again under the fitted estimate.
``scripts/rc_correlate.py`` judges each path against 5%.

Two databases were used, because the top had no routed layout of the flow.
The trial top was given a clock tree, global and detailed route from an
earlier ``4_place`` of the flow, with no repair, and ended with no router
marker.

========== ===================== ================== =============
Level      Database              Routing layers     Nets fitted
========== ===================== ================== =============
mle_slice  ``6_final`` of flow   M2 to M6           4,802
top        ``5_route`` of trial  M2 to M7           10,330
========== ===================== ================== =============

2 Layer values
==============

A single table for both levels left 5 slice paths (worst -7.50%) and 3 top
paths outside 5% on the trial layouts. With values of its own for each level
the slice had 1 path and the top 2 outside, so the table holds one set for
each level, picked by the name of the loaded block. M1 carries no signal
wire at either level and keeps the platform's value. The table below gives
the fitted values as scale factors on the platform's ``setRC.tcl``.

===== ============= ============= ============= =============
Layer Slice R scale Slice C scale Top R scale   Top C scale
===== ============= ============= ============= =============
M2    0.599         0.763         0.489         0.715
M3    0.742         0.817         0.633         0.714
M4    0.986         0.777         0.937         0.746
M5    1.089         0.761         1.103         0.851
M6    1.050         0.774         1.144         0.767
M7    --            --            1.299         0.942
===== ============= ============= ============= =============

Per net, the errors of the estimate against extraction are given below as
median, mean of the absolute error and 95th percentile.

========== ========= ======================= =======================
Level      Values    C error                 R error
========== ========= ======================= =======================
mle_slice  platform  +23.7%, 25.8%, 55.5%    +5.4%, 13.5%, 39.9%
mle_slice  fitted    -3.0%, 11.1%, 28.2%     -2.2%, 10.9%, 28.0%
top        platform  +23.3%, 28.3%, 66.7%    +7.9%, 20.9%, 63.5%
top        fitted    -7.6%, 14.8%, 33.8%     -5.9%, 15.4%, 40.1%
========== ========= ======================= =======================

3 Path delays
=============

A path's delay counts from the clock edge, launch tree included, or from
the end of the input delay at a port. The table compares the 1,000 worst
setup paths before and after the fit.

========== ========= ============ ============ ===========
Level      Values    Within 5%    Worst        Mean
========== ========= ============ ============ ===========
mle_slice  platform  69.9%        +11.06%      +4.74%
mle_slice  fitted    100.0%       -4.41%       +0.43%
top        platform  0.7%         +20.80%      +8.15%
top        fitted    99.5%        +10.66%      +1.38%
========== ========= ============ ============ ===========

The slice meets the target. The top misses it on 5 paths::

  top      1000    99.5%  +10.66%  +1.38%  u_high_table.tag_entry[120]$_DFF_P_/QN -> scan_out[18]
          +10.66%    1088.3 ps extracted    1204.4 ps estimated  ...tag_entry[120]$_DFF_P_/QN -> scan_out[18]
           +8.61%     797.9 ps extracted     866.6 ps estimated  u_slice0/scan_out[3] -> scan_out[3]
           +6.08%     969.6 ps extracted    1028.6 ps estimated  u_slice3/scan_out[2] -> scan_out[14]
           +5.67%    1052.7 ps extracted    1112.5 ps estimated  ...slice_data[90]$_DFF_P_/QN -> u_slice1/wit_data[26]
           +5.36%    1052.7 ps extracted    1109.2 ps estimated  ...ctl_data[81]$_DFF_P_/QN -> u_slice2/ctl_data[19]
  FAIL top: 5 paths outside 5%

The worst path crosses two nets of 85 um on M6 (``net4964`` and
``net4966``). Global and detailed routes agree on their length, but the
estimate gives each 19.6 fF where extraction reads 9.7 fF. The estimate
prices those wires as crowded, whereas the routed wires have few
neighbours. A factor per layer cannot follow this, so these paths stay open
until the top's own routed layout is correlated. The trial top also has
setup slack down to -656 ps and no repair, which leaves long unbuffered
wires that a repaired layout will not have.

4 Flat timing
=============

``scripts/flat_timing.py`` links both levels' netlists at the top, reads
each level's SPEF (the slice's once for each ``u_slice0`` to ``u_slice3``)
and times both modes at SS and FF. Each mode runs in a session of its own
and takes about 5 s. On the placed layouts of the flow with placement
estimates and ideal clocks the run printed the lines below.

============= ====== ========== ========== ========== ==========
Mode, corner  Source Setup WNS  Setup TNS  Hold WNS   Hold TNS
============= ====== ========== ========== ========== ==========
func, SS      placed 9.5        0.0        -4.9       -566.3
func, FF      placed 300.4      0.0        -8.3       -809.7
shift, SS     placed -4434.9    -17559.7   -3.1       -268.2
shift, FF     placed -4271.3    -16939.9   -8.3       -809.7
============= ====== ========== ========== ========== ==========

Hold is not repaired before the clock tree, so only setup means something
here. The shift-mode miss is a constraint fault. ``core_rst_n`` reaches
``cmd_ready`` and ``wit_ready`` through logic in shift mode, and the
943 ps bound on the reset meets the 5 ns output delay of that mode::

  943.0  943.0   max_delay
  -5000.0 -4057.0   output external delay
  -4434.9   slack (VIOLATED)

Every net with a load was annotated in the flat session except 291 nets
driven by tie cells. Another 468 drivers have no load at all. Among them
are 42 ``rebuffer`` cells in each slice and 195 at the top that drive
nothing, and 23 unused bits of ``cmd_data``.

A run on the trial top and the slice's ``6_final``, with OpenRCX SPEFs and
propagated clocks, read -307.5 ps of setup at SS and -378.6 ps of hold. It
shows that the extracted mode runs, and its figures stand for no layout of
the flow.

5 Extraction by the router
==========================

The slice's ``6_final.spef`` comes from the router's own extraction, which
places resistors of about 1 kohm at pins and via stacks where OpenRCX has
none, so its per-net resistance differs widely from OpenRCX. Its path delays
on the same 1,000 paths are within +1.85% of OpenRCX, with a mean of
+0.86%. The fit therefore uses OpenRCX alone.

6 Not checked
=============

No routed top of the flow exists yet. Its global route stopped at the
congestion gate, and a detailed route of that database in a trial left
45,642 router markers, so it was not extracted. Hold paths and the FF
corner were not correlated. Clock nets are left out of the per-net fit,
although clock wire counts in the path delays. The flat timing has not
been run on routed layouts of both levels.
