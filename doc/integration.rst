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
reference, for the partition.

=================== ======================================== =================
View                Content                                  Levels
=================== ======================================== =================
GDS                 merged layout with the kit's cells and   top, slice
                    macros
LEF                 outline, pins, obstructions and supply   top, slice
                    pins
Liberty             timing view at the slow corner (SS,      top, slice
                    0.63 V, 100 C) and the fast corner (FF)
Netlist             final Verilog netlist with scan chains   top, slice
SPEF                parasitics extracted from the final      top, slice
                    layout
SDC                 constraints of the ``func`` and          top, slice
                    ``shift`` modes
=================== ======================================== =================

At this revision the build writes only the slice's LEF and slow-corner
Liberty, which the top uses in its own flow. ``make abstract-slice`` writes
them to ``build/abstract/slice/`` (``mle_slice.lef`` and
``mle_slice_ss.lib``). The other views are not yet produced by the build.

The constraints of each level are ``constraints/<design>_func.sdc`` and
``constraints/<design>_shift.sdc``, which read ``environment.sdc`` and, at
the top, ``crossings.sdc`` beside them. They take the mean register clock
arrival from the SDC procedures of the sign-off installation, so they are
read where those are installed.

The Liberty views of the slice and of the top rest on the typical-only
SRAM views, so their timing is an estimate. The slice views are written
without a driving cell on the inputs, to keep a driver from being counted
into every arc of the view.

2 Outline and pins
==================

The die is a 1.4:1 rectangle of about 310 x 221 um, derived from the first
synthesis of the slice. It will follow later syntheses, and the LEF of the
final build gives the exact outline. The ports sit on three edges, as the
table below gives. None is on the north edge.

=========================================== ======== ======= =========== =========================
Ports                                       Edge     Layer   Count       Neighbour
=========================================== ======== ======= =========== =========================
``wit_*``, ``cmd_*``, ``core_clk``,         west     M4      326         memory fabric, transcript
``core_rst_n``                                                           unit
``res_*``                                   east     M4      34          sumcheck engine
``ring_*``, ``scan_*``                      south    M5      80          register ring, test
=========================================== ======== ======= =========== =========================

The east ports lie below the keep-out. The south ports lie within the
west band, below the ring node, within 49 um of the southwest corner. Pins are at least
two tracks apart.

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

3 Power
=======

The block has one supply net and one ground net, ``VDD`` and ``VSS``, with
no power domains or switches. Its supply pins are the M9 straps. The block
expects to be fed at bump sites on a 30 um grid for each rail, with the
sites of ``VSS`` on multiples of 30 um and those of ``VDD`` offset by half
a pitch (15 um) in both directions, in die coordinates. Each site sits
under a 10 um pad.

M9 (vertical) and M8 (horizontal) straps 1.6 um wide run through every
bump column and row of their net, with a second strap of the net 7.5 um
beside each, so a pad placed on the grid always lands on its own net. The
straps also cross the keep-out. The top's power grid stage writes the
feed points that sign-off uses, three per site on the M9 strap, beside its
database as ``power_sources.toml``.

The static IR drop is at most 3% per rail, shared as 1.0% in each slice
and 2.0% in the top. These figures are computed with the workload's power
plus 2.5 mW for each 256x32 SRAM and 1.5 mW for each 64x64 register file,
and rest on typical-only macro views, so they are estimates. A bump grid
coarser than 30 um does not hold the top's share.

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
domain is specified in the interface document, section 6.

In scan shift mode (``scan_mode`` and ``scan_en`` at 1) both clocks run at
10 ns, the reset synchronizers are bypassed, and every clock gate inside
the block is forced on. ``scan_mode`` is static in each mode.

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

The scan flops drive only their inverted output, so every stage of a chain
inverts. The flow writes a chain file for each level that lists every flop
with its chain, clock, position and instance name, for the chip's test
pattern generation.

7 Keep-out
==========

The northeast corner of the block is kept free for the chip's process and
thermal monitor. It spans the whole width of the east band from the north
edge down, with an area of at least one tenth of the die, about
84 x 82 um at the first synthesis. The block places no cells there and routes no
signals on M1 to M7 there. Only its M8 and M9 supply straps cross the
region. The region touches the north and east edges of the block, so the
monitor's own wiring can leave it on M1 to M7 across those edges without
crossing the block's logic.

8 Estimates
===========

The figures below rest on plan estimates or on typical-only macro views
and will be replaced by measured ones:

* the die size, the band widths and the keep-out size, from the first
  synthesis of the slice,
* every Liberty timing figure of the block and of the slice, from the
  typical-only SRAM views and, at the top, the slice's abstract timing
  view,
* the power and the static IR drop, from the typical-only SRAM views and
  the fixed allowances per macro.
