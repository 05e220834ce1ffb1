=========================================================
Release 1.7: compact derivative of the low-power part
=========================================================

1 Outline
=========

The derivative's first synthesis is the revision's: the same sources,
script, cell list and synthesis margin give 11,105 cells and 1,686.5 um2
after the scan swap, with 2,809.0 um2 of banks. The cores on the 0.432 um
and 2.16 um grids with an aspect within 1% of 1:1.25 nearest 70% are
71.280 x 88.560 um (71.2%), 72.144 x 90.720 um (68.7%, aspect 1.257) and
70.848 x 88.560 um (71.7%). The first is taken, which gives a slice of
73.440 x 90.720 um (6,662.5 um2) and a top of 273.888 x 195.480 um
(53,539.6 um2). Later builds, with the derivative's own latency files,
synthesize to 1,669.5 um2, and the same core stays nearest (70.9%).

2 Over-repair of the revision's slice
=====================================

The revision's slice and the released slice were compared stage by stage
on the release build of 1.6. The table below counts LVT and SLVT among
logic cells, taps left out, and gives each stage's own worst setup slack.

=================== ================================ ================================
Stage               Released slice                   Revision's slice
=================== ================================ ================================
synthesis           1,637 um2, 27.3%, 30.4%, +175 ps 1,562 um2, 29.6%, 31.2%, +181 ps
global placement    22.4%, 5.7%, +60.2 ps            18.7%, 5.4%, +58.7 ps
placement (195 ps)  21.1%, 29.1%, +230.1 ps          25.9%, 30.4%, +243.2 ps
tree (145 ps)       32.5%, 11.7%, +146.1 ps          32.0%, 10.2%, +161.7 ps
global route (15)   15.6%, 6.4%, +21.4 ps            31.8%, 10.2%, +170.8 ps
sign-off            +26.8 ps                         +171.2 ps
=================== ================================ ================================

Both slices were sized up alike by the placement and tree repairs. The
released slice's global-route repair then resized 4,470 cells (3,943 of
them to another threshold) and gave the slack back; the revision's
changed nothing, so it signed off with the tree stage's cells. The
placement and tree margins had been derived as stage slack less
sign-off slack on the released build, so they include that give-back.
Repeated on copies of the revision's tree database, the global-route
repair gave nothing back at margins of 0, 15, 20 and 50 ps and did at 16
and 100 ps, so the released slice passed through that step by chance. The
tree-stage repair at 25 ps on the revision's tree database gave +43.3 ps
with 21.7% LVT and 5.7% SLVT; at 145 ps it reproduced the build. The
revision's own shifts are at most 39 ps from placement to the built tree
(memory pins), 30 ps at the gate enables, 3.6 ps from global route to
sign-off and negative from the tree to sign-off. The derivative's slice
takes 45 ps at placement and 25 ps at the tree; the clock-gate latency
files were ruled out as the cause.

3 Builds
========

Every build is of the development build folder at ``THREADS=4``, except
where the table says otherwise. Trials of one setting were built in
scratch copies of the folder, from the same stamps.

=== ============================================= ===============================================
Run Change                                        What it gave
=== ============================================= ===============================================
1   first placement of the slice, edge variant,   placement slack +233.5 ps: the revision's
    the revision's margins                        195 ps placement margin at work
2   both bank variants at placement with the      see section 4; edge variant kept
    derivative's margins
3   slice and top routed, latency files seeded    slice +41.6 ps, top +74.5 ps in the flow, no
    from the revision                             router violation; a first slice run at eight
                                                  threads was discarded
4   latency files of run 3 (the second build)     slice SIGNOFF PASS but record (no row yet):
                                                  +27.7 / +9.9 ps, 33.745 mW, drop 0.253%;
                                                  correlation slice -5.53% (8 paths), top
                                                  +12.33% (7 paths)
5   the slice's own wire table, fitted on run 4   slice -5.07% (4 paths), top 1,000 of 1,000
                                                  within 5%; flat hold at FF -4.2 ps at scan
                                                  and witness inputs
6   trial: slice's long nets held to M5 and M6    slice -6.34%, top -5.48%; not kept
7   trial: 3.36 um between the bank tiers         slice -8.63% and -9.66% (with and without the
                                                  table), new misses at the sum outputs through
                                                  the 1.08 um south strip; not kept
8   trial: 40 um wire length limit at placement   slice -6.92% and -6.25%; not kept
9   trial: top route hold margin 20 ps            flat hold at FF -1.2 ps, with hold buffers
                                                  added across the top; not kept
10  run 5 with the top's port hold margin of      flat +34.4 / +9.1 ps; top correlation -3.81%
    30 ps                                         and +3.62%; both levels SIGNOFF PASS
=== ============================================= ===============================================

Run 10 is the development build of commit ``b312fff`` and later, and its
slice is that of run 5 unchanged (the same DEF).

4 Bank arrangement at placement
===============================

Both variants of the plan were placed from the same netlist with the
derivative's margins, and ``make bank-paths-compact`` reported the worst
path into and out of each bank and the global route's overflow. The outer
banks are 1, 2, 5 and 6.

=============================== =============================== ===============================
Figure                          Outer pins toward the edge      Outer pins toward the inner bank
=============================== =============================== ===============================
Worst setup slack               +82.6 ps                        +88.3 ps
Outer banks' inputs, worst      +105.9 ps (bank 2, ce)          +169.1 ps (bank 2, addr)
Inner banks' inputs, worst      +182.7 ps (bank 3)              +187.2 ps (bank 0)
Outputs of every bank           +400 ps and more                +400 ps and more
First global route overflow     898 tracks on 765 edges         3,604 tracks on 1,114 edges
Overflow after repair           0                               0
Wire length                     100,124 um                      97,206 um
=============================== =============================== ===============================

The outer banks' worst inputs run from the stream's valid register and
the build's read index to the banks' enables and addresses. Timing met with room in both. The edge variant was kept,
because the dense slice's routing is the risk and its first global route
overflows a quarter as many tracks.

5 Wire-table correlation
========================

With the table of release 1.1 the slice's worst paths were the read-bank
select paths from ``u_addr.read_bank`` through the select buffers to the
outer banks' read multiplexers, which the placer put in the edge channels
beside the outer banks' pins. There x1 cells (``AO32x1``, ``AO221x1``)
drive nets of up to 42 um along the channel on M5 and across the tiers,
whose extracted capacitance was 37 to 46% above the estimate (11.0 fF
against 7.7 fF, 4.8 against 3.5 fF). Over all long nets of the slice the
extracted capacitance lies a median 4% above the estimate, 10% for nets
in the edge channels, against 2% in the revision's slice (56% placed).

A table fitted on run 4 (``make rc-fit-compact``) raises the slice's
estimate: C of M2 to M6 within -7% to +10% of the table of release 1.1,
R of M2 and M4 by 72% and 29%. Checked on run 5 it moves the worst path
from -5.53% to -5.07%, and the top passes. Holding the long nets to M5
and M6, a wider gap between the tiers and a wire length limit each made
the slice worse (section 3). The item stays open in ``tb/pending``.

The top's worst paths of run 4 were the witness and sum nets along the
centre channel, split by repeaters into 14 um segments on M2, whose
estimate lies 30 to 60% above extraction. They left the 1,000 worst with
the slice of run 5, whose views changed the top's repairs, and in run 10
the top reads -3.81% and +3.62%.

6 Flat hold at the ports
========================

Flat timing with the four slices (run 5) missed hold at FF by up to
4.2 ps on the top's scan and witness inputs. The SDC references the ports
to the register whose clock lies nearest the mean arrival, and with the
slices' registers in the design that register clocks 27.6 ps earlier at
FF (149.7 ps against 177.3 ps for ``wit_data[140]``, the second at the
top's own global-route estimate), so the inputs' hold
slack of the top alone is that much too kind. A route hold margin of
20 ps for every endpoint left -1.2 ps (run 9). The routing stage of the
derivative's top instead lowers the minimum input delay of its 342 core
inputs by 30 ps for its own hold repair (``PORT_HOLD_MARGIN=30``), and
flat timing reads +9.1 ps at FF. Sign-off reads the constraints as
written.

7 Result
========

Both levels give SIGNOFF PASS on the development build (run 10), the
slice with 28 checks and the top with 29, recorded with ``--record``.
``make checks-compact`` passes every check but ``rc-correlate-compact``.
The table below gives the figures against release 1.6.

===================================== ===================== =====================
Figure                                Release 1.6           Derivative
===================================== ===================== =====================
Slice die, top die                    8,689.2, 68,673.0 um2 6,662.5, 53,539.6 um2
Slice utilization, start and placed   54.2%, 56.3%          71.2%, 73.5%
Slice setup, hold                     +171.2, +8.6 ps       +34.5, +10.0 ps
Top setup, hold                       +80.7, +6.0 ps        +69.4, +9.3 ps
Flat setup at SS, hold at FF          +86.7, +6.1 ps        +34.4, +9.1 ps
Scan shift, slice and top             +4.58 ns, +312.1 ps   +4.45 ns, +176.8 ps
Slice LVT, SLVT                       31.8%, 10.2%          19.6%, 5.3%
Top SLVT, chip SLVT                   10.1%, 10.1%          8.4%, 6.2%
Static drop, slice, top, sum          0.294, 1.201, 1.495%  0.371, 1.359, 1.730%
Wire length, slice and top            72,913, 193,249 um    77,915, 183,025 um
Top band use at placement, west, east 17.9%, 17.9%          24.7%, 21.7%
Slice power, unit power               33.808, 151.261 mW    33.766, 151.244 mW
Standard cells, slice and top own     6.968, 4.247 mW       6.915, 4.396 mW
RC correlation, slice and top         -2.82, +4.84%         -5.07, -3.81%
===================================== ===================== =====================

The top's drop was estimated at its first placement, before its grid was
kept, from the revision's 1.201% scaled by the worse rail's bumps (70
against 48) at equal power: about 1.75%. Sign-off measured 1.359%. The
stage-margin check finds no escape, and seven of the eight stages shift
more than margin + 10 ps at endpoints that meet their targets with room
(slice placement 104.8 ps against 45 ps, top global route 42.1 ps against
10 ps). Hand-off timing of the derivative's set on the development build
gives sign-off's WNS within 0.244 ps.

8 What failed or went unchecked
===============================

* The slice's wire-table correlation misses by 0.07% on 4 paths.
* The early drop estimate is a scaling by bump count, not an analysis of
  the placed grid.
* The power split of the top's rise in combinational power (+0.133 mW)
  was not broken down.
* ``make stage-margins-compact`` was not run, so the margins that shift
  more than margin + 10 ps were kept.
* The inner variant was placed and globally routed only; it was not
  routed in detail.
