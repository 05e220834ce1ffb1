.. ============================================================================
.. integration.rst : notes for placing the block in the chip
.. ============================================================================

==================================
Chiffonier-MLE integration notes
==================================

Chiffonier-MLE is delivered as one hard block, ``chiffonier_mle``, for the
ASAP7 kit. It contains four copies of the hardened partition ``mle_slice``
and 38 SRAM macros, routes signals on M1 to M7 and carries its power grid
on M8 and M9. The chip places it as a macro beside the memory fabric and
transcript unit on its west side and the sumcheck engine on its east side.
The port behaviour is specified in the Chiffonier-MLE interface document
and the design in the Chiffonier-MLE specification.

1 Views
=======

The chip team receives the views in the table below for the top and, for
reference, for the partition. ``make handoff`` writes them to
``build/handoff/<design>/``, and every file is named after its design.
From release 1.2 the top is the changed top, an ECO on the routed top of
release 1.1 (make level ``eco``, ``make final-eco``). It keeps the name and
folder ``chiffonier_mle``. ``make handoff HANDOFF_LEVELS="slice top"``
writes the set of release 1.1 instead.

============================= ================================================ =================================
File                          Content                                          Made from
============================= ================================================ =================================
``<design>.gds``              merged layout with the kit's cells, fakeram      final DEF, in KLayout
                              macros as empty cells
``<design>.lef``              outline, pins, supply pins and obstructions      final database, one session
``<design>_ss.lib``           timing view at SS, 0.63 V, 100 C                 final database and SPEF, one
                                                                               session for each corner
``<design>_tt.lib``           timing view at TT                                the same
``<design>_ff.lib``           timing view at FF                                the same
``<design>.v``                final netlist with scan chains, without fillers  final database
``<design>.spef``             parasitics of the final layout                   final DEF, OpenRCX with the
                                                                               kit's rules and via resistance
``<design>_func.sdc``         constraints of the functional mode               final DEF, SPEF and the mode's
                                                                               constraints, in OpenROAD
``<design>_shift.sdc``        constraints of the scan shift mode               the same
``<design>_scan_chains.txt``   every scan flop with chain, clock and position  scan stitch at placement
============================= ================================================ =================================

The SPEF is the extraction that the sign-off timing uses. The timing views
are written without a driving cell on the inputs, to keep a driver from
being counted into every arc of the view. The Liberty views of the slice
and of the top rest on the typical-only SRAM views, so their timing is an
estimate.

The views reproduce the sign-off timing. Loaded alone into OpenSTA, with
the kit's Liberty and, at the top, the slice's views of the hand-off, they
give the setup and hold WNS of sign-off within 0.4 ps at SS and FF in both
modes (run record "Hand-off views against sign-off timing"), and within
0.6 ps for the slice and the changed top in the release run of 1.2.
``make handoff-timing`` repeats that comparison on a hand-off folder. For
the changed top it takes the report of its own sign-off configuration,
``build/signoff/chiffonier_mle_eco/report.json``.

1.1 Constraints
---------------

The constraints of each mode are written out with every value resolved.
They hold plain SDC commands with literal values and source no other file,
so they read in any tool that reads SDC. Times are in ps and capacitances
in fF, the units of the kit's Liberty. The clocks are propagated.

Each port budget counts from the mean clock arrival at the registers of
its clock. The written file gives that reference as the clock pin of one
register (``-reference_pin``), whose arrival lies within 0.7 ps of the mean
at SS and at FF. The budgets of section 2 are therefore delays outside the
block measured from that register's clock edge, and the chip must time the
block's ports against the same edge. The reference registers of the
release build are listed below.

=========== ===================================================== =======
Clock       Reference pin                                         Level
=========== ===================================================== =======
core_clk    ``u_reduce_tree.in_sum[65]$_DFF_P_/CLK``              top
ring_clk    ``u_ring_node.stage_word[0][10]$_DFFE_PP_/CLK``       top
core_clk    ``g_lane[1].u_lane.entry_delay[4][11]$_DFFE_PP_/CLK`` slice
=========== ===================================================== =======

The pins change with every new layout, and the file of the same hand-off
names the right ones.

1.2 Shift constraints
---------------------

With its test enable held at 1, the kit's clock gate passes no rising edge
in OpenSTA, so a shift-mode run that holds ``scan_en`` at its port leaves
every memory behind a gate untimed, while sign-off times them. The shift
constraints of both hand-off sets of release 1.4, the 1.06 GHz set
(``make handoff``) and the 1.2 GHz grade's (section 11), therefore hold
``scan_en`` at 1 on the enable pin of every scan flop instead, and leave
the test enables of the clock gates, which ``scan_en`` alone drives, out of
the checks. The functional constraints are unchanged. The table below gives
the counts of the 1.06 GHz set in OpenSTA at SS and FF.

=================== ========== ============ ===============================
Design              Scan flops Gate enables Memory inputs timed in shift
=================== ========== ============ ===============================
``mle_slice``       1,700      8            328 of 336
``chiffonier_mle``  3,324      6            394 of 652
=================== ========== ============ ===============================

The memory inputs that stay untimed are tied to a constant (bit 31 of each
256x32 bank's write data and the write masks of the 64x64 macros), as at
sign-off, which times the same 328 and 394. The 1.06 GHz set as shipped
with releases 1.2 and 1.3 held ``scan_en`` at its port, and OpenSTA timed
none of these inputs with it. A chip-level run of shift mode that holds
``scan_en`` at the block's port meets the same gap.

2 Outline and pins
==================

The die is a 1.4:1 rectangle of 310.176 x 221.400 um, sized from the
synthesized area of the slice and fixed since the RTL freeze. The LEF of the build gives the exact
outline. The ports sit on three edges, as the
table below gives. None is on the north edge.

=========================================== ======== ======= =========== =========================
Ports                                       Edge     Layer   Count       Neighbour
=========================================== ======== ======= =========== =========================
``wit_*``, ``cmd_*``, ``core_clk``,         west     M4      326         memory fabric, transcript
``core_rst_n``                                                           unit
``res_*``                                   east     M4      34          sumcheck engine
``ring_*``, ``scan_*``                      south    M5      80          register ring, test
=========================================== ======== ======= =========== =========================

The east ports lie below the keep-out. The ring ports, ``scan_en``,
``scan_mode`` and chain 19 lie within the west band, below the ring node.
The other scan ports stand in the three free spans of the south edge,
below the west band, the column gap and the east band, each pair nearest
to its chain (specification, section 6.3). The LEF of the build gives
each pin's place. Pins are at least two tracks apart.

Each input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and each output
against a load of 5 fF. The budgets that the chip must meet outside the
block, measured from the mean register clock arrival, are listed below.

=============== =========== ======================================
Interface       Mode        Budget outside the block
=============== =========== ======================================
``wit_``        func        425 ps
``cmd_``        func        380 ps
``res_``        func        330 ps
``ring_``       func        5 ns
every port      shift       5 ns
=============== =========== ======================================

The scan ports carry no data in ``func``, where the block times only their
hold. The chip must not capture ``scan_out`` or launch ``scan_in`` in that
mode, and times them in ``shift``. The first register behind each input of
``wit_``, ``cmd_`` and ``res_ready``, and the last in front of each of their
outputs, stand in a strip along the port's edge (specification, section
6.4), so the port paths inside the block are short. The core reset
synchronizer, which gates both ``wit_ready`` and ``cmd_ready``, is the one
exception.

3 Power
=======

The block has one supply net and one ground net, ``VDD`` and ``VSS``, with
no power domains or switches. Its supply pins are the M9 straps. The block
expects to be fed at bump sites on a 30 um grid for each rail, 70 sites per
rail, each under a 10 um pad. In die coordinates the ``VDD`` sites are at
x = 8.796 + 30i um and y = 13.2 + 30j um, and the ``VSS`` sites half a pitch
away, at x = 23.796 + 30i um and y = 28.2 + 30j um. Each pad covers three
M9 straps of its own net, 1.6 um wide and 4 um apart, and no strap of the
other net. M8 and M9 straps also cross the keep-out. The top's power grid
stage writes the feed points that sign-off uses, nine per site, beside its
database as ``power_sources.toml``.

The static IR drop is at most 3% per rail, shared as 1.0% in each slice
and 2.0% in the top. These figures are computed with the workload's power
plus 2.5 mW for each 256x32 SRAM and 1.5 mW for each 64x64 register file,
and rest on typical-only macro views, so they are estimates. Sign-off
reads 0.29% in the slice and 1.24% in the changed top of release 1.2. A
bump grid coarser than 30 um was estimated not to hold the top's share.

4 Clocks and resets
===================

The block has two clocks and two resets at its boundary. They are listed
in the table below.

=============== ======== ========= ============================================
Port            Edge     Period    Use
=============== ======== ========= ============================================
``core_clk``    west     943 ps    all logic but the register ring node
``core_rst_n``  west     none      core domain reset, active low
``ring_clk``    south    10 ns     register ring node, asynchronous to
                                   ``core_clk``
``ring_rst_n``  south    none      ring domain reset, active low
=============== ======== ========= ============================================

Either reset may be asserted and released at any time without regard to
its clock, because assertion and release both pass a two-flop synchronizer
inside the block. Each pulse must last at least 40 ns with both clocks
running. A reset of one domain alone is allowed. Its effect on the other
domain is specified in the interface document, section 6. Both clocks
must run whenever the node can be addressed on the ring, because a
core-register access waits for the core domain and holds the ring
meanwhile.

In scan shift mode (``scan_mode`` and ``scan_en`` at 1) both clocks run at
10 ns, each domain's logic is reset only while its pin is low and its
synchronizer holds the domain in reset (interface, section 7), and every
clock gate inside the block is forced on. ``scan_mode`` is static in each
mode.

5 Register ring
===============

The block is one node of the chip's register ring. ``ring_in_*`` comes
from the previous node and ``ring_out_*`` goes to the next one, both under
valid and ready on ``ring_clk``. Words move only under valid and ready,
so any node may hold the ring back. A ring reset of this node holds
``ring_in_ready`` low and so stops the ring here for its length, while a
core reset leaves the ring moving.

Requests are addressed by a hop count in the frame header. A node serves a
request whose count is 1 and forwards one with a higher count after
decrementing it, so the controller reaches the k-th node after itself with
a count of k. The count field has five bits, which allows 31 nodes on one
ring. A response travels on with a count of 0 until it reaches the
controller. Frame format, registers and access outcomes are in the
interface document, section 5.

6 Scan
======

The block has 20 scan chains with ``scan_in[19:0]`` and ``scan_out[19:0]``
on the south edge. The chains are listed in the table below. Every chain
holds at most 1,500 flops of one clock.

=============== ============ ==================================================
Chains          Clock        Content
=============== ============ ==================================================
0 to 15         core_clk     slice s, chain k at index 4s + k
16 to 18        core_clk     the top's own core-domain flops
19              ring_clk     the register ring node
=============== ============ ==================================================

In the changed top of release 1.2 the 22 new core-domain flops join chain
16, which grows from 1,044 to 1,066 flops, and the new ring flop joins chain
19, which grows from 168 to 169. The chain file of the changed top lists
them.

The scan flops drive only their inverted output, so every stage of a chain
inverts. The flow writes a chain file for each level that lists every flop
with its chain, clock, position and instance name, for the chip's test
pattern generation. The hand-off holds it as ``<design>_scan_chains.txt``.
Each chain's ports stand on the south edge in the free span nearest to its
first flops (section 2).

7 Keep-out
==========

The northeast corner of the block is kept free for the chip's process and
thermal monitor. It spans the whole width of the east band from the north
edge down, with an area of at least one tenth of the die: 84.24 x 81.54 um
from (225.936, 139.86) to the corner. The block places no cells there and
routes no signals on M1 to M7 there. Only its M8 and M9 supply straps cross
the region.

The chip places the monitor inside the region and routes its wires there
on M1 to M7. The region touches the north and east edges of the block, so
the monitor's wiring can leave it across those edges without crossing the
block's logic.

The LEF leaves the region open on every layer below M8, the threshold
implant layers included, and obstructs only the straps on M8 and M9 there.
Everywhere else in the block every layer that it uses is obstructed.

8 Estimates
===========

The figures below rest on typical-only macro views or on the slice's
abstract timing view:

* every Liberty timing figure of the block and of the slice, from the
  typical-only SRAM views and, at the top, the slice's timing views,
* the power and the static IR drop, from the typical-only SRAM views and
  the fixed allowances per macro.

9 Hand-off manifest
===================

``build/handoff/manifest.rst`` lists every file of the hand-off with its
content, the make target that made it and the start of its SHA-256. It
names the release, the make level of each design, the commit that the set
was built from and whether the work tree was clean. Besides the views,
``build/handoff/flow/`` holds the data of the flow's bring-up that the table
below lists.

============================= =================================================
File                          Content
============================= =================================================
``barred_cells.txt``          kit cells that synthesis and repair may not use,
                              under their reasons
``hold_cells.txt``            hold buffers that repair may use
``clock_cells.txt``           clock buffers, inverters and gates of x4 and up
``rc_table.tcl``              per-layer wire R and C of the flow, fitted to
                              extraction of an earlier layout
``rc_table_refit.tcl``        the same fit made again on the hand-off layout
``rc_fit.txt``                per-layer values and per-net errors of that fit
``margins.tcl``               setup margins by design and stage
``rc_paths_<design>.tsv``     the 1,000 worst setup paths of each level, with
                              estimated and extracted delay and slack
``rc_correlate.txt``          the comparison of both levels, with its verdict
``rc_fit_nets_<design>.tsv``  nets of the fit made on the hand-off layout,
                              its input
============================= =================================================

The correlation report is kept whatever its verdict. On the layouts of
release 1.2 it reads PASS for the slice and the changed top, with every one
of the 1,000 paths within 5% at both levels.

10 Known limits
===============

Neither level of the 1.06 GHz layout holds spare cells. A logic change to
that part after the masks are made therefore needs new base layers, not
only new metal masks. The 1.2 GHz grade holds spares from release 1.4
(section 12).

11 The 1.2 GHz grade
====================

Release 1.3 adds a 1.2 GHz grade of the block for the chip's faster part.
It is a second layout of the same function and drops into the same chip
floorplan: the die, every port, its pin and the pins' order are those of
the release 1.2 top, and the keep-out stands where it did. The designs keep
their names, ``chiffonier_mle`` and ``mle_slice``, so a chip uses one grade
or the other, never both in one library.

``make handoff HANDOFF_LEVELS="slice_1200 top_1200"`` writes the grade's
set to ``build/handoff_1200/``, with the files of section 1 and a manifest
of release 1.4. Its ``flow/margins.tcl`` holds the grade's stage margins.
Its wire table is that of the 1.06 GHz part, with ``rc_table_1200.tcl``
laid over it for the slice (specification, section 13.4).

The core clock is 833 ps. The budgets outside the block are those of
section 2, measured from the mean register clock arrival as before, and
the asynchronous resets and the crossings between the clocks are bounded
to 833 ps. The resolved constraints of each mode name their own reference
registers, which differ from those of release 1.2.

The grade's chains are stitched afresh on its layout, spare flops
included: 16 slice chains of 430 or 431 flops, chains 16 to 18 of 1,062,
1,062 and 1,063 core-domain flops of the top, and the ring chain 19 of
176. The chain file of the set gives their order.

The top with its four slices draws 183.4 mW on the bench's workload
against 159.3 mW for release 1.2, and the static drop is 0.30% in the
slice and 1.43% at the top (1.73% in all), with the spares of release 1.4. Both figures rest on the
typical-only memory views and are estimates.

The grade's shift constraints hold ``scan_en`` at the scan flops and leave
the clock gates' test enables out, as section 1.2 describes.

Loaded alone into OpenSTA, the grade's set gives the setup and hold WNS of
sign-off within 0.74 ps in both modes at SS and FF on the spare base of
release 1.4 (``make handoff-timing HANDOFF_LEVELS="slice_1200 top_1200"``),
and the 1.06 GHz set within 0.57 ps. In release 1.3, with ``scan_en`` held
at the port instead, the grade slice's setup WNS in shift mode at FF read
4,770.8 ps against 4,757.7 ps at sign-off, whose worst shift path ended at
a memory input.


12 Spare cells and metal-only changes
=====================================

From release 1.4 both levels of the 1.2 GHz grade hold spare cells in
their base, so that a logic fix found after the masks are made can be
wired on metal alone. The specification, section 13, gives the clusters,
their reach and how they are clocked and chained.

12.1 Spare inventory
--------------------

Each design folder of the grade's hand-off set holds
``<design>_spares.tsv``, one line for each spare cell, written by the own
check (``make check-spares-1200``) from the final database. Its columns
are listed below.

================ ====================================================================
Column           Content
================ ====================================================================
instance         cell name, ``spare_<domain>_<nn>_<kind>``
domain           ``core`` or ``ring``, the clock domain that the cluster serves
cluster, kind    cluster number and kind (tiea, nand, nor, aoi, tieb, xor, inv0,
                 inv1, buf, flop)
master           library cell
x, y, x0 .. y1   centre and outline in um
orient           orientation in its row
dont_touch       1 for the combinational spares and ties, 0 for the flop
inputs           pin, net and driver of each input (the cluster's tie, or for
                 the flop the clock leaf, scan_en and the previous chain stage)
outputs          pin, net and loads of each output (open for the logic spares)
clock_*          for the flop: leaf net, leaf driver, clock port, clock gates
                 on the way (0) and the tree's buffers from leaf to root
se_*, si_*       for the flop: scan enable net and its port, scan input net
                 and its driver
================ ====================================================================

The flops also stand in the chain file of the set, in the chain of their
clock. In the slice there are 22 clusters, at the top 32 of the core
clock and 7 of the ring clock.

12.2 Making a change
--------------------

A change is a text file of ``take`` and ``connect`` lines. ``take SPARE``
clears dont_touch on a spare and takes its inputs off the tie, and
``connect INSTANCE PIN NET`` moves a pin to a net, which is made if it does
not exist. From release 1.5 a line ``layers LOW HIGH`` keeps the routes of
the touched nets on those layers, which decides the masks that change. ``make final-slice_1200_metal`` or ``final-top_1200_metal``
runs the change stage (``flow/common/metal_change.tcl``) on the routed
database of the level, with the change file given by
``METAL_CHANGE_slice_1200`` or ``METAL_CHANGE_top_1200``. The stage
destroys the wires of every net whose pins changed, routes them again
incrementally at the level's own global-route adjustment (0.25 in the
slice, 0.10 at the top), and writes ``build/pnr/<level>_metal/6_final``
as database, DEF, netlist, constraints and parasitics, then the GDS. It
stops when a cell of the base changed its master or place, when a shape
above the routing layers changed, or when detailed routing leaves a
violation.

The changed level is signed off by ``signoff/mle_slice_1200_metal.toml``
or ``signoff/chiffonier_mle_1200_metal.toml``. Each includes the grade's
locked limits and holds, in its frozen table, the base layers (every cell,
fill and taps included, in its place with its master), the ports, the pins
and the outline of the level's final layout. A functional change also
needs the changed RTL and its synthesis as ``[files] synth``, as for the
changed top of release 1.2. The new metal masks are those of M1 to M6 in a
slice and M1 to M7 at the top, with their vias.

The stage was tried with an inverter pair spliced into a net with more than
340 ps of setup slack at each level (``tests/cases/metal_change_*.txt``).
The run record "Spare cells of the 1.2 GHz grade" gives the results.

12.3 The changed top of release 1.5
-----------------------------------

Release 1.5 adds the stale-challenge mask (CTRL bit 1) to the grade's top
as a metal-only change of its release 1.4 layout, level ``top_1200_mask``
(specification, section 14, and the engineering change note "Engineering
change: stale-challenge mask (1.5)"). The grade's slice is unchanged. The
die, ports, pins, pin order, keep-out and abstract are those of release
1.4: ``make check-abstract-mask`` finds the changed top's LEF equal to that
of the release 1.4 top.

``make handoff HANDOFF_LEVELS="slice_1200 top_1200_mask"`` writes the set
to ``build/handoff_1200_mask/`` with a manifest of release 1.5. The top's
folder holds, beside the files of section 1, ``chiffonier_mle_spares.tsv``
of the changed layout and ``chiffonier_mle_spares_check.txt``, the spare
check's report, which lists the 14 spares that the change took and the
reach of those left. The change uses clusters ``spare_core_10``,
``spare_core_11`` and ``spare_ring_05`` in the west band. After it, the
ring-domain cells beside the register ring node lie up to 49 um from the
nearest free NAND, NOR or AOI22 of their clock (30 um before), so a later
fix there would take spares from further away.

Loaded alone into OpenSTA, the set gives the setup and hold WNS of
sign-off within 0.87 ps in both modes at SS and FF (``make handoff-timing
HANDOFF_LEVELS="slice_1200 top_1200_mask"``).

The masks that change are those of M2 to M5 and of V1 to V4, eight in all,
counted from the GDS of both releases (``make mask-layers``). M1 and
everything from V5 up, the base layers included, are those of release 1.4.


13 The low-power revision of release 1.6
========================================

Release 1.6 adds a low-power revision of the 1.06 GHz part for chips that
carry many units and need less power from each. It has the function of
release 1.2 (the stale-challenge flag, without the mask of release 1.5)
and drops into the same chip floorplan: the die, every port, its pin and
the pins' order are those of the release 1.2 top, the keep-out stands
where it did, and the slice keeps its outline and place in the array.
The designs keep their names, ``chiffonier_mle`` and ``mle_slice``, so a
chip uses the revision or the part of release 1.2, never both in one
library.

``make handoff HANDOFF_LEVELS="slice_lp top_lp"`` writes the revision's
set to ``build/handoff_lp/``, with the files of section 1, a manifest of
release 1.6 and, for each design, ``<design>_power.txt``. Its
``flow/margins.tcl`` holds the revision's stage margins and its
``flow/barred_cells.txt`` the revision's cell list, in which the kit's
clock gates of x4 and up other than the DC variants may be used. The
budgets outside the block and the clock are those of release 1.2. The
shift constraints hold ``scan_en`` at the scan flops and leave the clock
gates' test enables out, as section 1.2 describes, and the reference
register of each mode is chosen in that state.

The power file gives sign-off's figure for the bench's workload run
(``test=workload``) in the functional mode at the typical corner, with
the activity of the final netlist and extracted parasitics, by component
and by class, and the fixed power that the limits add for each memory
macro: 2.5 mW for each 256x32 bank and 1.5 mW for each 64x64 register
file. The unit draws 151.3 mW on that run, each slice 33.8 mW, against
159.3 mW and 34.8 mW for release 1.2, and 91.0 mW of the unit's figure is
that fixed memory power. The static drop is 0.29% in the slice and 1.20%
at the top, 1.50% in all. Power and drop rest on the typical-only memory
views and are estimates.

The revision adds 16 clock gates to each slice and 18 to the top, besides
the memories' gates of every release, each stopping the clock of a
register group while it holds. Every gate's test enable is ``scan_en``, so shift
clocks every flop. The chains are stitched afresh: 16 slice chains of 425
or 426 flops, chains 16 to 18 of 1,051 or 1,052 core-domain flops at the
top, and the ring chain 19 of 169.

Loaded alone into OpenSTA, the revision's set gives the setup and hold
WNS of sign-off within 0.67 ps in both modes at SS and FF (``make
handoff-timing HANDOFF_LEVELS="slice_lp top_lp"`` in the release run of
1.6).

14 The compact derivative of release 1.7
========================================

Release 1.7 adds a compact derivative of the low-power revision for a
smaller slot in the chip. It has the revision's function, ports, clocks,
modes, budgets and power measure, in a die of 273.888 x 195.480 um
(53,540 um2) instead of 310.176 x 221.400 um. It takes a new slot, so no
earlier frame is kept: the die, the pins and the keep-out below are its
own, and the LEF of its set gives each pin's place. The designs keep
their names, ``chiffonier_mle`` and ``mle_slice``, so a chip uses one of
the parts in one library.

The ports sit on the edges of section 2, as the table below gives, placed
by the same rules: witness, command and core clock ports on the west
edge, the result ports on the east edge below the keep-out, and the ring
and scan ports in the free spans of the south edge. Pins are at least two
tracks apart.

=========================================== ======== ======= =========== =========================
Ports                                       Edge     Layer   Count       Neighbour
=========================================== ======== ======= =========== =========================
``wit_*``, ``cmd_*``, ``core_clk``,         west     M4      326         memory fabric, transcript
``core_rst_n``                                                           unit
``res_*``                                   east     M4      34          sumcheck engine
``ring_*``, ``scan_*``                      south    M5      80          register ring, test
=========================================== ======== ======= =========== =========================

The keep-out spans the east band from the north edge down, 78.192 x
68.580 um from (195.696, 126.900) to the corner, 10.0% of the die. As in
section 7 the block places no cells and routes no signals there on M1 to
M7, and only its M8 and M9 supply straps cross it. The bumps of the
derivative stand on the 30 um grid of section 3 placed by its own
channels: 54 VDD and 48 VSS sites on the die.

``make handoff HANDOFF_LEVELS="slice_compact top_compact"`` writes the
derivative's set to ``build/handoff_compact/``, with the files of section
1, a manifest of release 1.7 and, for each design, ``<design>_power.txt``
in the form of the revision's. Its ``flow/margins.tcl`` holds the
derivative's stage margins, its ``flow/rc_table_compact.tcl`` the slice's
refitted wire table, and its ``flow/barred_cells.txt`` the revision's
cell list. The budgets outside the block, the clock and the shift
constraints are those of the revision.

The unit draws 151.2 mW on the workload, each slice 33.8 mW, as the
revision does, and 91.0 mW of the unit's figure is the fixed memory
power of the limits. The static drop is 0.37% in the slice and 1.36% at
the top, 1.73% in all. Power and drop rest on the typical-only memory
views and are estimates.

15 Mended tops
==============

Each released part has a mended top that replaces its shipped top in the
same slot: ``chiffonier_mle_eco_reset`` for the 1.06 GHz part,
``chiffonier_mle_1200_reset`` for the 1.2 GHz grade and
``chiffonier_mle_lp_reset`` for the low-power revision, and
``chiffonier_mle_compact_reset`` is the top of the compact derivative
that release 1.7 is to ship. Each is a metal
change on the shipped top's routed layout, so its die, pins, pin order,
cells and their places, fill, the supply grid and every mask from V7 up
are those of the shipped top. The designs keep the name
``chiffonier_mle`` and take the slice of their part unchanged.

Only test mode behaves differently. With ``scan_mode`` at 1 the logic of
each domain is reset only while its pin is low and its synchronizer holds
the domain in reset, so no input port takes a transfer while the logic
behind it is in reset (interface document, section 7). In functional use
the mended tops behave as the shipped ones. A tester that resets the
block in test mode must hold each pin low across at least three rising
edges of its clock, which the minimum length of section 4 gives at every
test-mode clock period.

``make handoff HANDOFF_LEVELS="slice eco_reset"``, ``"slice_1200
top_1200_reset"``, ``"slice_lp top_lp_reset"`` and ``"slice_compact
top_compact_reset"`` write the four sets to ``build/handoff_reset/``,
``build/handoff_1200_reset/``, ``build/handoff_lp_reset/`` and
``build/handoff_compact_reset/`` with the files of section 1 and a
manifest of release 1.7, the last two with their power files. The grade's mended set holds no spare inventory of its own.
The mend takes no spare, so the inventory of the set of release 1.5
(``build/handoff_1200_mask/``) holds for it. Loaded alone into OpenSTA,
each mended set gives the setup and hold WNS of its sign-off within 1 ps
in both modes at SS and FF (``make handoff-timing``: 0.57 ps for the
1.06 GHz part, 0.87 ps for the grade, 0.67 ps for the revision and
0.24 ps for the derivative, on the development build of ``f2ba91c``).
