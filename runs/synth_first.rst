==============================
First synthesis of both levels
==============================

1 Run
=====

Both levels were synthesized from the complete RTL with the functional
constraints of each level, at the slow corner (SS, 0.63 V, 100 C) with RVT,
LVT and SLVT cells, by ``make synth``. The top saw ``mle_slice`` as a black
box with the ports of its RTL. Every register was kept under its source name
and mapped to ``DFFHQNx<n>``, and the clock gates of the wrappers were kept.
The slice was then taken through floorplan, grid and placement with the scan
chains stitched (``make ci-flow``), and the top through placement on the
slice's views from that placement.

2 Results
=========

The table gives the figures of the synthesized netlists. Cell counts and
areas leave out the macros and, at the top, the four slices. The slack by
ideal clocks comes from the synthesis report, with wires by fan-out and no
repair. The estimate includes the tool's own model of wires, clock tree and
port buffers.

============================== ============ ===============
Figure                         mle_slice    chiffonier_mle
============================== ============ ===============
Standard cells                 10,879       14,083
Flip-flops                     1,700        3,300
Clock gates (ICGx4)            8            6
Standard cell area (um2)       1,530.5      2,024.3
Macro area (um2)               2,751.9      1,605.3
LVT share of cells             20.3 %       9.8 %
RVT share of cells             64.8 %       85.4 %
SLVT share of cells            14.8 %       4.8 %
Worst slack, ideal clocks (ps) -37.4        -30.0
Total negative slack (ps)      -815.9       -290.7
Worst slack, estimate (ps)     +7           +2
============================== ============ ===============

The worst paths at both levels run through the Montgomery multipliers, for
example from ``g_lane[1].u_lane.u_mont_mul.a_q[10]`` to
``partial[1][31]`` in the slice (-37.4 ps by ideal clocks). After global
placement and legalization the slice reached a worst slack of +16.2 ps with
no negative slack at 54.8% utilization, which the estimate foretold better
than the ideal-clock report did.

The slice holds 10,879 cells against the 24,000 of the plan, and the top
14,083 against 15,000. The floorplan was sized from these counts and not
from the plan's. The top's own flops fill chains 16 to 18 with 1,044 each and
chain 19 with 168 ring flops, and each slice chain holds 425 flops, all
under the limit of 1,500.

3 Equivalence
=============

The synthesized netlists of both levels, and the placed netlists with their
chains stitched, were proved equal to the RTL. The placed netlists were
checked with ``scan_en`` held at 0 and ``scan_out`` removed. The reference
of each level holds a constant x, and at the first check of the top also a
read past the end of ``chal`` in ``high_table.sv``, so these checks let any
value pass where the RTL gives x. The top's first check without that
allowance ended without an answer, with the suspects at
``u_high_table.op_b``.

4 Not checked
=============

Hold is not timed by synthesis. No clock tree, routing, DRC or sign-off run
was made, and the macro figures rest on the typical-only views. Synthesis
warned of numbers cut to their size in ``reduce_tree.sv`` and of registers
in ``eval_acc.sv`` that give x after power-up in the netlist while the RTL
has a value.
