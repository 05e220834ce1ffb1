.. ============================================================================
.. specification.rst : design, budgets, floorplan and clocking
.. ============================================================================

==================================
Chiffonier-MLE specification
==================================

Chiffonier-MLE evaluates the multilinear extension of a witness table at a
point given by up to twenty challenges r0 to r(11+h), with h from 0 to 8. It
builds two equality tables from the challenges and then streams witness
tables against them, one result per table. The unit is the top
``chiffonier_mle`` with one hardened partition, ``mle_slice``, placed four
times as ``u_slice0`` to ``u_slice3``. It is built in ASAP7 for a core clock
of 1.06 GHz (943 ps).

The ports, commands, register ring and reset behaviour are specified in the
Chiffonier-MLE interface document and are not repeated here. Figures that
rest on the typical-only SRAM views or on the slice's abstract timing view
are marked as estimates.

1 Function
==========

1.1 Field and Montgomery form
-----------------------------

Field elements are 31-bit residues modulo p = 15 * 2^27 + 1 = 2013265921.
Every element is held in Montgomery form with R = 2^32 at every port,
register and memory, so the unit never converts in or out. The Montgomery
product of a and b is a * b * 2^-32 mod p, and Montgomery one is
2^32 mod p = 268435454.

The prime makes the reduction cheap. Its constant -p^-1 mod 2^32 is
0x77FFFFFF = 15 * 2^27 - 1, so the reduction factor and its product with p
are formed from shifts and one small multiplication by 15. The multiplier
(``mont_mul``) accepts any 32-bit first operand with a second operand below
p and returns a fully reduced result. A witness element of p or more is
therefore used as its value modulo p without a separate reduction step.

1.2 Equality tables
-------------------

The equality table over a set of variables holds, at index i, the product
over those variables of r_v where bit v of i is 1 and of 1 - r_v where it is
0. Two tables are built for each session:

* eqL over variables 0 to 11, 4,096 entries, spread over the four slices.
* eqH over variables 12 to 11 + h, 2^h entries, in the top.

Both are built by tensor doubling. Level v reads every entry e at index
i < 2^v of the current table, writes e - e * r_v at index i and e * r_v at
index i + 2^v of the other ping-pong side, and swaps sides. One Montgomery
product per entry read gives both writes, because e - e * r_v needs only a
subtraction.

1.3 Chunked evaluation
----------------------

A witness table of 2^(12+h) entries is split into 2^h chunks of 4,096. The
equality table over all 12 + h variables factors into eqL times eqH, so the
result of a table is

   result = sum over c of eqH[c] * ( sum over i of eqL[i] * w[4096c + i] )

with every product a Montgomery product and every sum modulo p. The slices
form the inner sum, the top weights each chunk sum by eqH[c] and accumulates
the weighted sums. At h = 0 the single chunk is weighted by Montgomery one.

2 Units
=======

2.1 Top
-------

The top contains the units listed in the table below. Each has its own
module.

======================= ================ ========================================
Unit                    Module           Function
======================= ================ ========================================
Witness port            ``wit_port``     port register and the 64-beat skid
                                         buffer in four ``fakeregfile_64x64``
                                         macros, bypassed while empty
Witness distribution    ``wit_dist``     two register stages carrying 64 bits
                                         and a chunk-end flag to each slice
Sequencer               ``sequencer``    command decode, challenges, build
                                         control, beat and chunk counts,
                                         ready signals
High-table unit         ``high_table``   one Montgomery lane with two
                                         ``fakeram7_256x32`` banks, for the
                                         seeds, eqH and the chunk weighting
Reduction tree          ``reduce_tree``  registers the four slice sums and adds
                                         them modulo p in one cycle
Evaluation accumulator  ``eval_acc``     accumulates eqH[c] times the chunk sum
Result port             ``result_port``  two result slots and their reservation
Core registers          ``core_regs``    CTRL, SCRATCH, sticky errors, counts and
                                         the core side of both crossings
Ring node               ``ring_node``    word stage, frame handling, NODE and the
                                         ring side of both crossings
Reset synchronizers     ``reset_sync``   one per domain; in scan mode the pin
                                         qualified by the second flip-flop
======================= ================ ========================================

2.2 Slice
---------

Each slice contains the units in the table below. The sizing parameter
``LANES`` (multiply lanes per slice) is 2, and the top instantiates the
slice without overriding it. The RTL supports two lanes only and stops at
elaboration for any other value. One lane misses both the build and the
streaming limits, and a third lane cannot be fed evenly from an
eight-element beat. The run record "Lane count of the partition" gives the
figures.

======================= ================ ========================================
Unit                    Module           Function
======================= ================ ========================================
Control                 ``slice_ctl``    decodes ``ctl_`` words, holds the
                                         challenges, runs levels 3 to 11
Multiply lanes          ``slice_lane``   one Montgomery multiplier per lane,
                                         e * r during the build and eqL * w
                                         during streaming
Addressing and crossbar ``slice_addr``   bank and row of each local index, the
                                         2 x 2 write crossbar of each lane
Banks                   ``sram_256x32``  eight ``fakeram7_256x32``, four per
                                         lane, two per lane and side
Accumulators            ``slice_acc``    one modular accumulator per lane and
                                         the chunk sum register
======================= ================ ========================================

2.3 Mapping of eqL
------------------

Global index i of eqL (12 bits) is spread over slices, lanes and local
indices as the table below gives. Element k of a beat is entry i with
i[2:0] = k, so a slice receives exactly the witness elements that match its
own eqL entries.

============= ============ ==============================================
Field         Bits of i    Meaning
============= ============ ==============================================
lane l        i[0]         lane within the slice
slice s       i[2:1]       slice, which takes beat elements 2s and 2s + 1
local j       i[11:3]      local index, 512 entries per lane and side
============= ============ ==============================================

The bank of local index j is the parity (XOR of all bits) of j, and its row
is j[8:1]. A level writes j and j + 2^m with j < 2^m, which differ in
exactly one bit, so the two writes of one read always fall in different
banks and the crossbar sends them in the same cycle. Each lane owns four
banks, one of each parity on side A and one of each parity on side B.

3 Operation and cycle budgets
=============================

3.1 Session
-----------

A session is one or more CHAL commands, then a BUILD that gives h and the
table count T, then T witness tables, each giving one result. The command
fields, the command register and the error cases are in the interface
document, section 3.

3.2 Build
---------

At the start of a build the sequencer sends the challenges of variables 3
to 11 to every slice. The high-table unit then computes the eight seeds,
eqL over variables 0 to 2, in three dependent levels (seven products). Seed
k goes to slice k[2:1], lane k[0], as its local index 0. Levels 3 to 11 then
run in every lane at once with no traffic between lanes or slices. Level v
reads j < 2^(v-3) and writes j and j + 2^(v-3). A level starts only when
the writes of the previous level are done, which costs a drain of about 8
cycles (bank read, five product stages, subtraction, write). After nine
levels the table lies on side B.

The build is counted from the cycle in which BUILD is accepted to the first
cycle with ``wit_ready`` high, both included. The table below gives the
budget stage by stage, with the planning estimates.

=========================================== ============
Step                                        Cycles
=========================================== ============
Seeds on the top multiplier                 about 25
Seed and challenge transfer to the slices   3
Slice levels 3 to 11 (1 + 2 + ... + 256)    511
Drains between levels (9 x 8)               72
Total                                       about 611
Limit (``build_cycles``)                    800
=========================================== ============

The high table runs on the top multiplier after the seeds, in parallel with
the slice levels. Its banks are single-port, so level k reads 2^k entries
from one bank and writes 2^(k+1) into the other at one write a cycle. It
issues a read every other cycle, and after the last read the level drains
for ten cycles (bank read, operand register, five multiplier ranks, both
writes and the idle check) before the next level starts. Level k thus
takes 2^(k+1) + 9 cycles, and eqH takes

   2 * (2^h - 1) + 9h cycles

which is 582 at h = 8 and 317 at h = 7. Up to h = 7 it ends before the
slice levels and the build takes 614 cycles. At h = 8 it ends three cycles
after them, and the build takes 617. The build is done when all four
slices report ``sts_build_done`` and eqH is complete.

BUILD also writes Montgomery one into eqH[0] of the start bank. The start
bank is chosen by the parity of h, so that the finished eqH always lies in
bank 0 and is defined at h = 0.

3.3 Streaming
-------------

Each lane takes one product per cycle, so the four slices with two lanes
take eight products, one beat, per cycle. A 2^16-entry table of 8,192 beats
streams in 8,192 cycles. With the tail of section 3.4, ``stream_cycles``
(first accepted beat to first ``res_valid`` cycle, both included) is
8,192 + 21 - 1 = 8,212 against its limit of 8,216.

A slice issues the eqL bank read for a beat in the cycle in which its input
register captures that beat. Chip enable comes from ``wit_valid`` and the
address from the slice's beat counter. The bank output register then lines
up with the input register and the read adds no stage. The bank is clocked
only in cycles with chip enable, so an idle cycle cannot turn its output
unknown.

The sequencer counts beats and chunks and marks the last beat of each
chunk with ``wit_chunk_end``. Each lane accumulates its products over the
chunk, and the slice adds its two lane sums into the chunk sum register,
which drives ``sum_valid`` for one cycle. The reduction tree adds the four
slice sums, the high-table unit multiplies the total by eqH[c], and the
evaluation accumulator adds the weighted sums of the table's chunks.

3.4 Tail
--------

The tail runs from the cycle in which the last beat of a table is accepted
to the first cycle of ``res_valid``, both included. The register stages of
that path are fixed by the table below. Edges are counted from edge P, at
which the last beat is accepted into the port register. Neither multiplier
nor the reduction tree may take more stages than listed.

=============================================== ======== ==============
Stage                                           Stages   Edges
=============================================== ======== ==============
Witness port register                           1        P
Distribution (west band, channel)               2        P+1, P+2
Slice input register (eqL read issued with it)  1        P+3
Montgomery product eqL * w                      5        P+4 to P+8
Lane accumulate                                 1        P+9
Lane sum into the slice sum register            1        P+10
Top input register and reduction tree           2        P+11, P+12
Weighting product eqH[c] * sum                  5        P+13 to P+17
Evaluation accumulate                           1        P+18
Result register                                 1        P+19
Total                                           20
=============================================== ======== ==============

Twenty register stages give a tail of 21 cycles counted at both ends,
because ``res_valid`` is first seen in the cycle after edge P+19. The limit
is 24 cycles, so at most three more stages can be added, for example
repeater registers in the channels. Each lane accumulate closes in one
cycle, which is what allows the two chunk-level stages to be a single
register each.

3.5 Back-pressure
-----------------

The result port has two slots, the port register and one pending
register. ``res_ready`` reaches only the registers of the result port,
which is placed at the result pins (section 6). The transfer reaches
RESULT_COUNT one cycle later through a register of the result port. The
sequencer holds the last beat of a table in the skid buffer
until a slot is free for that table's result. ``wit_ready`` falls as soon
as a beat is held back, whatever the buffer count, and stays low until the
buffer is empty. Up to two beats arrive after it falls, because it is
registered, and the 64-beat buffer takes them. A table that meets no hold
therefore always takes the bypass and keeps the 21-cycle tail. A BUILD
waits until the last result of the open session is in a result slot, so
its seeds never meet a weighting product on the top multiplier.

4 Memories
==========

The unit uses the ASAP7 kit's generated SRAM macros listed in the table
below, 38 in all.

===================== ============== ======== ======= ===== =============================
Macro                 Size (um)      um2      Count   Level Use
===================== ============== ======== ======= ===== =============================
``fakeram7_256x32``   8.36 x 42.0    351.1    32      slice eqL, two sides of four banks
                                                            in each of four slices
``fakeram7_256x32``   8.36 x 42.0    351.1    2       top   eqH ping and pong
``fakeregfile_64x64`` 8.36 x 28.0    234.1    4       top   witness skid buffer, 64 beats
                                                            of 256 bits
===================== ============== ======== ======= ===== =============================

Every macro stands behind a wrapper (``sram_256x32``, ``regfile_64x64``)
that gates its clock with its enable through a clock gate of x4 drive. The
gate is forced on by ``scan_en`` in shift mode. A 256x32 bank returns read
data in the cycle after a read. The register file is never read at the
address written in the same cycle.

The kit provides typical views only for these macros. Their cell delays
therefore carry a derate of 10% (early 0.90, late 1.10) in place of the 5%
of the standard cells, and every timing and power figure that rests on them
is an estimate. The kit's simulation model of ``fakeregfile_64x64`` does not
behave correctly, so the project supplies its own behavioural models of
both macros for simulation, with the kit's port names. They are not part
of the synthesized design.

For static IR drop each macro is taken to draw more than its Liberty power
by the allowance in the table below. The IR figures that follow from them
are estimates.

===================== ================ ====================================
Macro                 Allowance (mW)   Total per level
===================== ================ ====================================
``fakeram7_256x32``   2.5              20 mW per slice, 5 mW at the top
``fakeregfile_64x64`` 1.5              6 mW at the top
===================== ================ ====================================

By its Liberty view a bank draws about 2.85 mW when it is enabled every
cycle at 1.06 GHz, so with the allowance an active bank draws about
5.4 mW (estimate).

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The unit has two clocks, asynchronous to each other. Their targets are
given in the table below.

=============== =============== =============== ==================================
Clock           Period (func)   Period (shift)  Clocks
=============== =============== =============== ==================================
``core_clk``    943 ps          10 ns           everything but the ring node
``ring_clk``    10 ns           10 ns           the ring node and the ring side of
                                                both crossings
=============== =============== =============== ==================================

Setup is checked at SS, 0.63 V, 100 C and hold at both SS and FF, with an
uncertainty of 28 ps for setup and 8 ps for hold. On-chip variation is
modelled by derates of 0.95 and 1.05 on cell and net delays, and of 0.90
and 1.10 on the typical-only macros.

5.2 Modes
---------

The functional mode ``func`` holds ``scan_en`` and ``scan_mode`` at 0. The
scan shift mode ``shift`` holds both at 1 and runs both clocks at 10 ns.
In ``shift`` every clock gate is forced on through its test enable. With
``scan_mode`` at 1 the logic's reset is the pin qualified by the
synchronizer: the bypass cell gives a reset only while the pin is low and
the second flip-flop holds the domain in reset. ``port_block``, the
second flip-flop, blocks the ready and valid outputs in every mode, so
no input port takes a transfer while the logic behind it is in reset, and
the pin never reaches an output port. The bypass is an AND-OR kit cell
inside the ``reset_sync`` wrapper, so that case analysis on ``scan_mode``
blocks the pin structurally in ``func``. Synthesis had otherwise folded
the mux into a consensus term that let the raw reset reach every
synchronous reset in the crossing analysis.

The tops as released up to release 1.6 and the compact derivative's top
take the logic's reset in scan mode from the pin alone. A registered ready
output cannot fall at the edge at which the pin first resets the logic, so
in test mode their command and ring input ports take transfers at the
first two edges at which their logic is in reset and the witness port at
the first. The mend (``eco/reset/rtl.patch``) moves the bypass cell's
second AND input from the inverted ``scan_mode`` to the second flip-flop,
so that its output is the OR of the pin's term and the second flip-flop.
It changes ``rtl/reset_sync.sv`` alone and nothing in functional use, and
the inverter of ``scan_mode`` goes. The mended tops are metal changes on
the routed tops of the released parts and of the compact derivative
(interface document, section 7), which move one pin in each domain and
leave the inverter without loads. ``make reset-test-mode-eco``, ``-mask``
and ``-lp`` offer a transfer on every input port in every cycle across
resets at random phases, on each part's sources with the mend, in test
mode at the part's period and at 10 ns and in functional use. The
``reset-test-mode-before-*`` targets run the same bench on the sources
without the mend and pass only when it fails there.

5.3 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are active low. Assertion and release of
each pass two flip-flops of its own domain (``reset_sync``) before they
reach any other logic. Every other register uses a synchronous reset,
because no ASAP7 scan flop has an asynchronous one, and pure datapath
pipelines have no reset. The top registers the core reset once more before
it drives the slices' ``rst_n``.

The core reset is also synchronized into the ring domain by a two-flop
synchronizer in the ring node. There it parks the ring side of both
crossings and makes core-register reads return reset values, while frames
keep moving. What each reset clears, and how each port behaves, is given in
the interface document, section 6.

The minimum length of either reset pin pulse is four ``ring_clk`` cycles
(40 ns), with both clocks running. A synchronizer can shorten a pulse by
up to one cycle of its domain, because its first stage may resolve either
way at each end. The internal reset therefore lasts at least three
``ring_clk`` cycles (30 ns) in the ring domain and 41 ``core_clk`` cycles
(38.7 ns) in the core domain. The table below lists what each reset must
clear and what that needs.

=============================================== ==================== ===============
Requirement                                     Needs                Given
=============================================== ==================== ===============
Ring synchronizer catches the pin even when     pin of 2 ring        40 ns
one sample is metastable                        cycles (20 ns)
Every ring register reset (synchronous)         1 ring cycle         3 ring cycles
Core synchronizer catches the pin               pin of 2 core        40 ns
                                                cycles (1.9 ns)
Every core register reset, in the top and       2 core cycles        41 core cycles
through the slices' registered ``rst_n``
Ring node sees the core reset even when one     core reset of 2      38.7 ns
sample is metastable                            ring cycles (20 ns)
Core side of both crossings idle after a ring   ring request and     30 ns
reset                                           acknowledge low for
                                                3 core cycles
                                                (2.8 ns)
=============================================== ==================== ===============

The tightest row is the ring node's view of the core reset, with 18.7 ns
to spare. It matters because a ring node that missed a core reset would
wait forever for the acknowledge of an open write, while the core waits
for that request to fall (section 5.4). Four cycles at the pin also keep
at least three ring cycles of internal reset after a synchronizer has
shortened the pulse.

A core reset shorter than the minimum is outside this specification. The
ring node needs the core reset for two ``ring_clk`` cycles in every part,
so a shorter pulse can leave an open register write waiting for its
acknowledge. With ``scan_mode`` at 0 every part behaves alike: the core
synchronizer either misses the pulse, and nothing is reset, or passes it
as an internal reset of at least one ``core_clk`` cycle, which clears
every core register, those behind the clock gates of the low-power
revision included.

With ``scan_mode`` at 1 in a mended top,
the core logic is reset only while the pin is low and the synchronizer's
second flip-flop holds the core in reset, and the top gates of the
low-power revision and the derivative take their reset term from that
flip-flop. A pin held low across fewer than three
rising edges of ``core_clk`` therefore resets nothing, and a longer one
resets every core register, those behind clock gates included, from the
second flip-flop's edge until the pin rises. In the tops as released up
to release 1.6 the core reset follows the pin. In the 1.06 GHz part of
releases 1.0 to 1.2 and in the 1.2 GHz grade the only clock gates stand in
the memory wrappers, so a pin held low across one rising edge clears every
core register there.
In the low-power top of release 1.6 the top's gates take their reset term
from ``port_block``, which is asserted two ``core_clk`` edges after the
pin falls (section 15.7). A register behind such a gate is reset only at
an edge at which both hold the core in reset, so the pin must stay low
across at least three rising edges. After a pulse across one or two
edges every ungated register is reset, and the groups in the table below
keep their values until they are next loaded. The first session after
such a pulse gives correct results, because the next BUILD loads every
kept register again.

============================ ============================ ===========================
Gate                         Registers kept               Seen at the ports
============================ ============================ ===========================
``u_sequencer.u_cg_session`` session count, chunk mask,   SESSION keeps the old table
                             tables and results left      count (after one edge only)
``u_sequencer.u_cg_chal``    challenges and written flags old challenges stay in use
``u_core_regs.u_cg_control`` CTRL.CMD_EN, SCRATCH         CTRL and SCRATCH keep their
                                                          values
``u_core_regs.u_cg_count``   RESULT_COUNT                 RESULT_COUNT is not cleared
``u_result_port.u_cg_slot``  result and pending data      ``res_data`` keeps the last
                                                          result
``u_high_table`` build and   build phase, ``eqh_done``,   none, the next build start
weight gates                 weight index                 reloads them
============================ ============================ ===========================

The session gate is also enabled by a zero beat count, which the ungated
count register takes at the first edge of the reset, so the session
registers are cleared by a pulse across two edges. At the longest
scan-mode period of 10 ns a pin of 40 ns spans at least three rising
edges, so the minimum clears every register of every part. ``make
reset-short-lp`` and ``make reset-short-eco`` run the short-reset bench
on the revision and on the sources of release 1.2 at lengths of four to
six cycles, and with ``SHORT_RESET_CYCLES=1`` at one cycle, where the
revision's SESSION check fails as described and release 1.2 passes. ``make
reset-short-mended-lp`` runs the lengths of four to six cycles on the
revision's mended sources, which pass.

5.4 Crossings
-------------

Every signal between the two domains uses one of the schemes in the table
below. Nothing else crosses.

================================ ============== =================================
Crossing                         Direction      Scheme
================================ ============== =================================
Register write (select, value)   ring to core   four-phase request and
                                                acknowledge, data held from
                                                request to acknowledge low
Snapshot of core registers       core to ring   free-running four-phase
                                                handshake, data held
Core reset                       core to ring   two-flop synchronizer
Reset pins                       pin to domain  two-flop synchronizer of the
                                                domain, assertion and release
================================ ============== =================================

Each handshake's request and acknowledge pass two flip-flops on the
receiving side (``sync_bit``), whose first stage drives nothing but the
second. The ring node holds ``ring_in_ready`` low while a write transfer is
open, so held data never changes under a request. Paths between the
domains are bounded to one core period (943 ps) with clock latency ignored,
and their hold checks are removed because the handshake orders them.

A reset of one side must not let the other side start a transfer on a
stale level. The core's copies of the write request and of the snapshot
acknowledge, and the ring's copy of the write acknowledge, are therefore
reset to 1. After a reset each side waits until it has seen the other side
low before it starts or takes a new transfer. A write that was open when
the core reset began is answered with NACK by the ring node, which sees
the core reset through its own synchronizer, and the core never performs
it, since it first waits for the request to fall. A write that was open
when a ring reset began may or may not have been performed by the core,
and no response is sent for it.

The core loads the next snapshot only when it sees the acknowledge fall. A
copy in the ring node counts as fresh only when it was captured after an
acknowledge fall that followed the last performed write, the end of the
last ring reset and the end of the last core reset as the ring saw it. A
core-register read is served only from a fresh copy. A ring write that
meets the window in which the ring sees the core domain in reset
(interface document, section 6) is not performed, and its response
carries NACK.

5.5 Register ring
-----------------

The ring carries 16-bit words under valid and ready on ``ring_clk``. Every
word passes a two-entry stage in the node. Bit 15 marks the first word of
a frame, and a frame is exactly three words. A marked word in mid-frame
drops the partial frame, and after a ring reset or a dropped frame the
node discards words until a marked one arrives. Frames are addressed by a
hop count that each node decrements, and the node that receives a request
with a count of one serves it. The word format and outcomes are in the
interface document, section 5.

6 Floorplan
===========

6.1 Slice
---------

The slice core holds its cells and banks at a starting utilization of 54%
(cells and macros over core area), with an aspect of 1:1.25 width to
height. Its width is rounded up to 0.432 um (eight sites) and its height up
to 2.16 um (eight rows), and a margin of 1.08 um surrounds the core. The
cell area is taken after the flops have been swapped for their scan twins.

The table below derives the outline twice. The first column uses the
planning estimate of 24,000 cells of 0.14 um2. The second uses the first
synthesis of the slice, which has 10,879 cells (1,700 of them flops) and
1,530.5 um2 of cells, 1,654.4 um2 after the scan swap. The second column
is the outline frozen with the RTL. From the freeze on, the floorplan
stage places a core of exactly 81.648 x 101.520 um inside a die of
83.808 x 103.680 um (8,689.2 um2), whatever netlist it reads, so that a
change of synthesis or repair shows as a change of utilization and never
moves the banks, the pins or the top's array. The die area is bounded at
8,700 um2 by the outline goal of the sign-off limits.

The plan counted 24,000 cells a slice and about 111,000 placed cells for
the unit. The slice has two lanes, the only count that gives the 38 SRAMs
and takes a beat's eight elements one per lane (run record "Lane count of
the partition"). Its planned size is therefore 11,845 cells after
synthesis and about 12,900 placed. With the top's own 20,200 placed cells
the unit is planned at about 71,800 placed cells and 38 SRAMs.

=================================== ================= =================
Quantity                            Planning estimate First synthesis
=================================== ================= =================
Cell area                           3,360 um2         1,654.4 um2
Bank area (8 x 351.1 um2)           2,809 um2         2,809 um2
Core area at 54%                    11,424 um2        8,265 um2
Core width, sqrt(area / 1.25)       95.60 um          81.32 um
Core width, rounded                 95.904 um         81.648 um
Core height, rounded                120.96 um         101.52 um
Outline with margins                98.06 x 123.12    83.81 x 103.68
Utilization after rounding          53.2%             53.8%
End and inner bank channels         3.63, 7.26 um     1.85, 3.69 um
=================================== ================= =================

The figure shows the routed slice without its supply grid and signal
wires, drawn by ``make picture`` (caption in ``doc/mle_slice.txt``).

.. figure:: mle_slice.png
   :width: 60%

   Routed ``mle_slice``: the bank row along the north edge, the lanes'
   cells below it, pins on the south edge.

The banks stand in one row along the north edge, away from the pins, in
back-to-back pairs. Lane 0 takes the west four and lane 1 the east four.
The pins of a bank are on its west edge, so the west bank of a pair is
placed R0 and the east bank MY, and every pin edge faces a channel. The
free width is shared so that the three inner channels, which serve two pin
edges each, are twice as wide as the two end channels. The multipliers
and accumulators sit between the bank row and the pin edge.

All slice pins are on the south edge, which faces the top's centre
channel. Each lane's witness bits are centred under the channel between
that lane's bank pairs, and the controls and outputs that both lanes share
are centred under the middle channel. The slice routes signals on M1 to M6.
Its pins are on M5 (the vertical layer on a horizontal edge).

6.2 Top
-------

The top places the four slices in a 2 x 2 array. ``u_slice0`` and
``u_slice1`` form the north row in R0 with pins on their south edges.
``u_slice2`` and ``u_slice3`` form the south row mirrored (MX), so that all
slice pins face the horizontal centre channel. Witness data flows from the
west band along the centre channel, and the slice sums flow on to the east
band. The channels between slices are at most 12 um, rounded down to the
x grid of 0.432 um and the row height of 0.27 um.

The array fills the core height, and the die is 1.4 times as wide as it
is tall. The width left beside the array is shared by two bands:

* The west band holds the witness and command ports, the four skid buffer
  macros in one column, the sequencer and the ring node. It is at most
  51 um wide.
* The east band holds the high-table banks and multiplier, the reduction
  tree, the evaluation accumulator and the result port.

The keep-out for the chip's process and thermal monitor fills the east band
from the northeast corner down, with an area of at least one tenth of the
die. It holds no cells and no signal wires. Only the M8 and M9 supply
straps cross it. Its bottom must stay above the centre channel by half a
high-table bank plus the core margins, because the slice sums leave the
channel eastward into the band below it. That room sets the least width of
the east band, and the west band takes the rest up to 51 um.

The table below derives the top outline from each slice outline of
section 6.1. The second column is the outline frozen with the RTL. From the
freeze on, the floorplan stage places a die of exactly 310.176 x 221.400 um
(68,673 um2) and stops when the slice's view has another size. The bands,
channels and keep-out follow from these fixed dimensions, so they stay
where the table puts them. The die area is bounded at 68,700 um2 by the
outline goal of the sign-off limits.

=================================== ================= =================
Quantity                            Planning estimate First synthesis
=================================== ================= =================
Slice outline                       98.06 x 123.12    83.81 x 103.68
Channels (x, y)                     11.664, 11.88     11.664, 11.88
Array width                         207.79 um         179.28 um
Array height                        258.12 um         219.24 um
Die height (array + 2 x 1.08)       260.28 um         221.40 um
Die width (1.4 x height)            364.61 um         310.18 um
One tenth of the die area           9,490 um2         6,867 um2
Width beside the array              156.82 um         130.90 um
Keep-out room (die top less         101.04 um         81.60 um
channel top, half a bank, margins)
Least east band (tenth / room)      93.92 um          84.16 um
West band                           50.98 um          46.66 um
East band                           105.84 um         84.24 um
Keep-out                            105.84 x 89.91    84.24 x 81.54
Keep-out area                       9,516 um2         6,869 um2
=================================== ================= =================

The west band is capped at 51 um. The keep-out starts where the array
ends, so a wider west band would leave the east band too narrow for a
keep-out of a tenth of the die above the sum path. With the first
synthesis the keep-out room is the tighter limit, and the west band is
46.66 um. It still holds the four skid buffer macros (8.36 um wide) and
the top's own 2,044 um2 of cells (first synthesis of the top, 14,449
cells) with room to spare.

The four ``fakeregfile_64x64`` macros stand in one column about 60% across
the west band, R0 so that their pins face the witness port, two above and
two below the centre channel line. The channel's own rows stay free for
the distribution registers. The two eqH banks stand one above the other in
the middle of the east band, pins west toward the multiplier and the
reduction tree, centred on the channel line and a bank gap below the
keep-out.

6.3 Ports and layers
--------------------

Top ports are placed by interface on the edges in the table below.

============================== ========== =====================================
Ports                          Edge       Remark
============================== ========== =====================================
``wit_*``, ``cmd_*``,          west       from the memory fabric and the
``core_clk``, ``core_rst_n``              transcript unit
``res_*``                      east       below the keep-out, to the sumcheck
                                          engine
``ring_*``, ``scan_en``,       south      within the west band, beside the
``scan_mode``, chain 19                   ring node
``scan_in``, ``scan_out`` of   south      in the free span of the edge nearest
chains 0 to 18                            to the chain's first flops (west
                                          band, column gap or east band)
============================== ========== =====================================

The south edge is free in three spans, below the west band, below the
column gap between the slices and below the east band. A slice chain's
ports take the span below its slice's scan pins, so chains 0 to 3 and 8
to 11 stand at the east end of the west band and chains 4 to 7 and 12 to
15 below the column gap. The top's chains 16, 17 and 18 take the west, gap
and east spans. With all scan ports in the west band, the scan nets to the
east slices ran the length of the centre channel and were laid off their
global-route guides (run record "RC correlation and flat timing").

Ports on the west and east edges are on M4 and those on the south edge on
M5, at least two tracks apart. The top routes signals on M1 to M7. M8 and
M9 carry power only.

The centre channel carries every slice input and the sums of the west
slices. Each slice has 110 input and 38 output pins, and every slice has
its own control bus and reset, so at the west end of the channel up to 433
signal wires run east (the clock and the shared ``scan_en`` counted once).
The 11.88 um channel gives 247 horizontal tracks on M4 and 185 on M6, of
which the M6 straps take about a fifth. The bus therefore also needs M2
between the channel's cell rows, and the mouth of the channel is the most
congested point of the top. The slice's pins are grouped by destination
(witness, scan and reset pins in the west part of its edge, command, sum
and status pins in the east part), scan chains are ordered by nearest
flop, and a soft blockage keeps placement out of the channel. Global
routing then leaves no overflow.

6.4 Interface registers
-----------------------

The first register behind every core input of the top and the last
register in front of every core output stand in a strip along the edge of
their port, so that the delay of a port path does not depend on where the
logic inside the unit is placed. The placement stage finds these registers
in the timing graph of the functional mode: every register that an input
of ``wit_``, ``cmd_`` or ``res_`` reaches first, and every register that
starts a path to one of their outputs. Macro, slice and clock gate pins
are not taken, and neither is a register that serves two interfaces (the
core reset synchronizer, which gates both ``wit_ready`` and
``cmd_ready``). The scan ports carry no data in the functional mode and
the ring ports run at 100 MHz, so neither has a strip.

The strips follow the pins that the pin stage placed. Pins of ports that
reach a member and lie within 10 um of each other form a cluster, and the
strip of a cluster spans its pins and 2 um beyond, rounded out to whole
rows. The command bits that no opcode defines reach no register, so their
pins in the corners of the west edge get no strip. Where the clusters of
two interfaces overlap on one edge, the one with fewer pins takes a strip
right behind the other's. The registers fill their strips to half, because
the hold buffers that repair puts on the port paths join the group of
their register and bring it to about 60% after global routing. The depth
is counted in whole columns of the interface's widest register, plus the
tap cell at the core edge. Each interface is one exclusive region with a
group of the same name (``fence_wit``, ``fence_cmd``, ``fence_res``), so no
other cell is placed in a strip. The placement stage stops when a strip
meets a macro or the keep-out.

The table below gives the strips of the release layout. They move with
the pins, and the placement log prints them.

========= ===== ========= ============================== ======== =========
Interface Edge  Registers Strips, y (um)                 Depth    Register
                                                         (um)     share
========= ===== ========= ============================== ======== =========
``wit_``  west  293       50.76-61.29, 80.73-91.26,      5.508    42%
                          119.07-130.68, 146.61-156.87;
                          105.57-109.89 behind ``cmd_``
``cmd_``  west  44        103.14-112.86                  4.158    41%
``res_``  east  69        103.14-120.96                  4.158    35%
========= ===== ========= ============================== ======== =========

The witness registers are the 256 port data registers, the port's valid
and ready registers and 35 registers of the sequencer that count the
accepted beats and tables. The command registers all belong to the sequencer (the command
word, index and opcode, its valid bit, ``cmd_ready`` and the build wait).
The result registers are the port and pending words, their valid bits,
the slot count and the registered transfer. ``make check-fences`` fails
when a group is empty or one of its cells lies outside its region after
placement, the tree, global routing or finishing, and prints the largest
distance from a register to a pin of its own ports.

7 Power grid
============

7.1 Slice
---------

The slice carries rails on M1 and M2 along the rows. M5 straps 0.12 um
wide every 5.4 um feed them, and M6 straps 0.288 um wide every 4.32 um
above become the slice supply pins. Four M5 straps of each net cross every
bank, because the banks draw most of the slice power through M4 pins that
run across their full width.

7.2 Top
-------

The top feeds each rail at bump sites on a 30 um grid in both directions,
with the VDD sites offset from the VSS sites by half a pitch (15 um), 70
sites per rail on the current die. The grid is placed from the floorplan
so that each 10 um pad lands on three M9 straps of its own net, 1.6 um
wide and 4 um apart, with no strap of the other net under it. Sign-off
feeds each bump at nine points on those three straps. M8 runs
horizontally and M9 vertically, and both cross the keep-out.

The bands and channels carry M5 and M6 straps, with four M5 straps of each
net over every macro, and stacked vias from M6 to M9 with a cut pitch of
0.34 by 0.114 um, which meets the V6 spacing rule and keeps the M7 landing
pads within the M7 width rule.

M6 and M8 both run horizontally, and the slice rows are mirrored, so one M8
pattern cannot serve both slice rows. Each slice therefore gets a grid of
its own, placed from its pin shapes and orientation. M8 straps 1.6 um wide
run over the slice midway between its M6 pin pairs, 12 of each rail, and
one M7 spine 0.544 um wide runs up the slice's centre line on the rail
whose nearest M9 strap lies far from that line (VDD over the west slices,
VSS over the east ones). The spine joins all 24 M6 pins of its rail. M9
reaches the slice pins through the M8 straps and the stacked vias. The
run record of the top's power grid gives the steps that led here.

7.3 IR budget
-------------

The static drop is at most 3% per rail. The drops of the two levels add,
so the budget is split into 1.0% in the slice and 2.0% in the top. Each
level is checked at its own share with the workload's power and the macro
allowances of section 4, and a project script adds the two measured drops
against 3%. These figures rest on the typical-only macro views and are
estimates. At a bump pitch of 30 um the top drop was estimated at about
1.2%, against 2.2% to 5.0% at 40 um, and sign-off reads 1.23% on the grid
above.

8 Clock tree
============

Clock nets use only buffers, inverters and clock gates of x4 drive and up.
Each bank and each skid buffer macro has its own clock gate, enabled by
the macro's enable.

The slice builds its own tree from its ``core_clk`` pin. The top tree
feeds the slices' ``core_clk`` pins, its own registers and its macros. It
is balanced against the insertion delay that the slice's timing view gives
for its clock pin, so that the registers on both sides of a slice port see
the clock at nearly the same time. A skew of up to 30 ps between the
levels is allowed for in the slice port budgets of section 10.2.

9 Scan
======

Scan chains hold at most 1,500 flops each, and every chain holds flops of
one clock only. Synthesis maps every register to a flop type that has a
scan twin, and the floorplan stage swaps each one for that twin. Chains
are stitched by location after the first global placement. A chain never
ends on the first stage of a synchronizer, because that stage must drive
its second stage and nothing else.

The chains are numbered as the table below gives. The numbers are the
indices of ``scan_in`` and ``scan_out``.

======= =============== ============ ========================================
Level   Chains          Clock        Content
======= =============== ============ ========================================
slice   0 to 3          core_clk     every flop of the slice
top     4s + k          core_clk     chain k of slice s (0 to 15)
top     16 to 18        core_clk     the top's own core-domain flops
top     19              ring_clk     the ring node
======= =============== ============ ========================================

Four chains per slice allow up to 6,000 flops in a slice, and three top
core chains up to 4,500. The first synthesis has 1,700 flops in a slice,
about 425 per chain, and 3,298 in the top, of which 168 are in the ring
domain. The three top core chains then hold about 1,043 flops each.

10 Timing budgets
=================

10.1 Top ports
--------------

Every top port is constrained against the mean register clock arrival. The
budgets in the table below apply to every signal of an interface in both
directions. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and every output
carries 5 fF.

=============== =========== ======================================
Interface       Mode        Budget outside the unit
=============== =========== ======================================
``wit_``        func        425 ps
``cmd_``        func        380 ps
``res_``        func        330 ps
``ring_``       func        5 ns
every port      shift       5 ns
=============== =========== ======================================

The asynchronous reset inputs and every path between the two clocks are
bounded to 943 ps.

The scan ports carry no data in ``func``. They keep the witness budget
there, but setup through them is a false path in that mode, and only their
hold is checked. With ``scan_en`` low no scan input reaches a register or
an output of either level. ``make scan-idle`` shows it: the placed netlist
of each level with ``scan_en`` held at 0 is equivalent to the RTL, which
reads no scan input below the slices' ports, and the same check with
``scan_en`` free finds the difference. ``scan_out`` is read only while
shifting, and its timing is checked in ``shift``.

10.2 Slice ports
----------------

Every slice input is launched by a top register and every slice output is
captured by one, and every slice port is registered inside the slice. The
budgets therefore follow from the channel wire between the two registers.
The longest such wire is taken as 210 um, repeated (about 0.75 ps/um at
SS, with a BUFx6f every 60 to 80 um), which gives 158 ps. On the outline of
the first synthesis the longest run, from the west band to the far slice
pins and from the west slices to the east band, is about 180 um. The table below
derives the budgets. The slice's own share is what remains of the
915 ps left after the setup uncertainty.

=============== ======================================= =========== ===========
Direction       Outside the slice                       Budget      Inside
=============== ======================================= =========== ===========
input           clock-to-q 90 + wire 158 + skew 30      280 ps      635 ps
output          wire 158 + setup 20 + skew 30           210 ps      705 ps
=============== ======================================= =========== ===========

Both levels use the same split, so the flat timing across the hierarchy
closes when each level closes at its own boundary.

10.3 Stage setup margins
------------------------

Each layout stage (synthesis, placement, clock tree, global route) repairs
setup to a margin of its own, so that no endpoint that meets its margined
target after the clock tree misses by more than 10 ps at sign-off. A
margin is derived endpoint by endpoint from the shift between the stage's
slack and the extracted sign-off slack of the same build, at SS in the
functional mode. The margin of a stage is the largest shift among the
endpoints within 200 ps of the stage's target, less the 10 ps allowance,
rounded up to 5 ps, and never below the margin that the build used. The
table gives the values in ps.

======== =========== =========== =========== =============
Level    Synthesis   Placement   Clock tree  Global route
======== =========== =========== =========== =============
slice    210         195         145         15
top      175         75          45          10
======== =========== =========== =========== =============

Synthesis adds its margin to the setup uncertainty of each clock, and the
repairs after placement, after the clock tree and after global routing
leave their stage's margin. The margins cover setup in the functional mode
at SS. Synthesis and placement time with ideal clocks, and each clock
gate's clock pin then takes the latency, relative to the registers' mean,
that the last built tree gave it (``flow/<level>/clock_gate_latency.tcl``,
written by ``make gate-latency``). The clock tree stage repairs hold on
global routes, so that the padding of memory inputs is made before its
slack is taken. The repairs also size cells on paths that meet, and spend
slack down to their own margin, so the largest shift near the target
exceeds margin + 10 ps at some stages and grows when the margins are
raised. ``make check-margins`` fails when an endpoint meets its margin at
a stage and misses by more than 10 ps at sign-off, which no build that
signs off can show, and when a stage's largest shift among the endpoints
within 200 ps of their margined target is over margin + 10 ps, since such
an endpoint would escape on a build whose clock put it at its target. On
the development build of the reset mend the slice fails at synthesis,
placement and the clock tree and the top at global route, and every other
margin set fails too (run record "Reset synchronizer mend in test mode,
and stage margins"). The margins therefore stand as unmet in
``tb/pending``. The run record "Setup margins by stage" gives the
derivation and a build of the slice at a shorter period.

10.4 Parasitic correlation
--------------------------

The per-layer resistance and capacitance used before routing are fitted to
OpenRCX extraction of this block, one set for each level, and every stage
of the flow times with them. The estimated delay at global route of each of
the 1,000 worst setup paths must lie within 5% of the extracted delay at
both levels. The fit weighs each signal net by its length and each clock
net by three times its length, and scales the platform's via resistances
by one factor fitted with the metal resistances. Routing holds every
signal net with 30 um or more of global-route guide to the horizontal
layer that carries most of its guide and the vertical layers next to it,
and routes those nets first. A held net that crosses a gcell edge over
capacity is released, so the holds add no overflow. ``make rc-correlate``
repeats the comparison and fails on any path outside 5%. The run record
"RC correlation and flat timing" gives the fit, the holds and the figures
of each build. Both levels meet the target on the release layout (worst
path +4.99% at the top, -2.22% in the slice). Builds before it missed by
up to eight paths, on register paths across the die whose long repeated
nets extract up to 44% more capacitance than estimated, so the target has
no margin that a changed layout can be expected to keep.

10.5 Cell use
-------------

Cells below unit drive are not used, except for hold repair. At most 28%
of the cells may be SLVT.

The technology set-up (``flow/tech/setup.py``) bars a cell below unit
drive by the kit's name for such drives, ``xp`` and a fraction (``xp33``,
``xp5``, ``xp67``), and keeps the hold buffers ``HB1xp67`` to ``HB4xp67``.
It wrote 171 such cells over the three flavors, read one by one. Cells of
drive 1.5 (``NAND2x1p5``, ``NOR2x1p5``) are at unit drive or above and
stay in use. An earlier pattern also barred those two under the same
reason, and was corrected. Other cells are barred only with their own
reason: flops without a scan twin, flops with asynchronous set and reset,
the scan flops, which the flow swaps in, and the clock gates, which stand
in their wrappers.

11 Changed top of release 1.2
=============================

Release 1.2 ships the slice and a changed top. The changed top adds the
stale-challenge flag, STATUS bit 12 (CHAL_STALE) with ERR_CLEAR bit 4, as the
interface specification defines it in section 3.3. Everything else at the
ports and registers is as in release 1.1.

The change is made as a functional ECO, so that the signed-off top of
release 1.1 keeps its layout. The RTL, testbench and model of 1.1 stay as
they are, and ``make`` still builds both levels of 1.1. The change is a set
of patches in ``eco/`` that ``make eco-src`` applies to a copy, and the
changed top is two layout stages on the final database of the 1.1 top
(``make final-eco``), judged by a sign-off configuration of its own,
``signoff/chiffonier_mle_eco.toml``.

The change adds 20 written flags and the sticky bit in the core domain
(sequencer and core registers), a snapshot bit, which takes the snapshot
from 76 to 77 bits, and one bit of the ring node's copy. In the layout these
are 23 registers and 120 gates in free sites beside the logic they join, in
the west band. No cell of 1.1 moves. The new registers hang on the nearest
leaves of their clock's tree and join the top's chains 16 (core clock) and
19 (ring clock). The engineering change note "Engineering change:
stale-challenge flag (1.2)" gives the steps and figures.

12 The 1.2 GHz grade of release 1.3
===================================

Release 1.3 adds a second speed grade beside the 1.06 GHz part of release
1.2, which stays as it is. The grade is a new implementation of both levels
from the same sources, ``mle_slice_1200`` and ``chiffonier_mle_1200`` in
sign-off, and drops into the chip floorplan of release 1.2. Its function,
ports, registers, commands and cycle figures are those of release 1.2, the
stale-challenge flag included.

12.1 Clocks and budgets
-----------------------

The core clock runs at 833 ps at SS, 0.63 V, 100 C with 5% OCV, with
uncertainties of 28 ps for setup and 8 ps for hold, and hold is checked at
FF. The ring clock, the ring ports and scan shift keep their 10 ns. The
port budgets outside the unit stay at the delays that the chip gives, so
the table below leaves the inside of the unit 110 ps less than at 943 ps.

=============== =========== =========================== ======================
Interface       Mode        Budget outside the unit     Inside, after 28 ps
=============== =========== =========================== ======================
``wit_``        func        425 ps                      380 ps
``cmd_``        func        380 ps                      425 ps
``res_``        func        330 ps                      475 ps
``ring_``       func        5 ns                        --
every port      shift       5 ns                        --
=============== =========== =========================== ======================

The asynchronous reset inputs and every path between the two clocks are
bounded to 833 ps. The slice's port budgets (280 ps in, 210 ps out) follow
from the channel wire and stay, which leaves the slice 525 and 595 ps
inside. The grade's constraints stand in ``constraints/grade_1200``. The
slice's shift mode has no period of the core clock in it and takes the
released file. The macro power assumptions follow the clock: 2.83 mW for
each 256x32 bank and 1.70 mW for each 64x64 skid buffer.

12.2 RTL and cell use
---------------------

The grade has no RTL change. Its sources are the patched copy of release
1.2 (``make grade-src``), and a change of its own would be a patch in
``grade/``. Synthesis and the repairs take SLVT cells on the critical cones
and size them, which gave the slice the time it needed: 14.8% SLVT in the
slice and 21.3% in the top's own cells (16.5% over the chip), against the
limit of 28%. The placed utilization of the slice rose from 56.8% to 58.7%,
inside the grade's ceiling of 60%. The run record "1.2 GHz grade:
synthesis and layout" gives the comparison with release 1.2.

12.3 Floorplan inside the frame
-------------------------------

The floorplan of release 1.2 is kept. The slice keeps its outline and its
place in the 2x2 array, so the channels stay at 11.664 and 11.880 um, and
the bands, the memories, the interface strips and the keep-out are placed
as before. The top takes every signal pin from the final layout of the
changed top of release 1.2, so the die, the ports, the pin positions and
their order are those of release 1.2, which the grade's frozen table in
sign-off holds. The slices' worst paths lie inside their lanes and the
top's port paths meet, so nothing called for a change. The grade's repairs
put more buffers into the centre channel, whose west mouth the global
route fills, so the top's global routing keeps less in reserve there
(adjustment 0.10 in place of 0.15).

12.4 Stage margins and wire table
---------------------------------

The grade repairs each stage to margins derived at 833 ps in the same way
as in section 10.3. They stand in ``flow/common/margins_1200.tcl`` and are
listed in the table below in ps.

======== =========== =========== =========== =============
Level    Synthesis   Placement   Clock tree  Global route
======== =========== =========== =========== =============
slice    210         195         145         15
top      230         115         45          20
======== =========== =========== =========== =============

``make check-margins-1200`` finds no endpoint that meets its margin after
the clock tree and misses by more than 10 ps at sign-off. The slice passes
the shift bar of section 10.3 at every stage, and the top fails it at all
four (256.5 ps against 240 at synthesis, 200.8 against 125 at placement,
55.3 against 55 at the tree, 35.1 against 30 at global route). The wire table
of section 10.4 is used unchanged, and the 1,000 worst setup paths of each
grade level lie within 5% of extraction (worst -4.00% in the slice and
+4.18% at the top).

13 Spare cells of release 1.4
=============================

Release 1.4 lays out both levels of the 1.2 GHz grade again with spare
cells in the base, so that a fix found after masks costs metal masks only.
Function, RTL, constraints, cycle figures and frame are those of release
1.3, and the 1.06 GHz part is unchanged. With ``GRADE_SPARES=0`` the flow
still gives the layouts of release 1.3.

13.1 Cluster
------------

Spares come in clusters of ten cells, placed side by side in one row. The
table below lists them. Every cell is of unit drive or more and of the
regular threshold flavour, which leaks least.

======== ======================== ======== ====================================
Kind     Cell                     Inputs   Tied to
======== ======================== ======== ====================================
tiea     ``TIELOx1_ASAP7_75t_R``  --       drives ``<cluster>_low_a``
nand     ``NAND2x1_ASAP7_75t_R``  2        ``<cluster>_low_a``
nor      ``NOR2x1_ASAP7_75t_R``   2        ``<cluster>_low_a``
aoi      ``AOI22x1_ASAP7_75t_R``  4        ``<cluster>_low_a``
tieb     ``TIELOx1_ASAP7_75t_R``  --       drives ``<cluster>_low_b``
xor      ``XOR2x1_ASAP7_75t_R``   2        ``<cluster>_low_b``
inv0     ``INVx1_ASAP7_75t_R``    1        ``<cluster>_low_b``
inv1     ``INVx1_ASAP7_75t_R``    1        ``<cluster>_low_b``
buf      ``BUFx2_ASAP7_75t_R``    1        ``<cluster>_low_b``
flop     ``SDFHx1_ASAP7_75t_R``   4        D on ``<cluster>_low_b``, CLK, SE, SI
======== ======================== ======== ====================================

A cluster is 4.104 um of row and 1.108 um2. Its cells are named
``spare_<domain>_<nn>_<kind>``, where the domain is ``core`` or ``ring``
and ``nn`` counts the clusters of a domain from 00. The outputs of the
combinational spares are left open. The second tie holds the flop's data
input with the other gates of one input, so that a change that takes the
flop leaves the tie net of the NAND, NOR and AOI alone.

13.2 Reach and count
--------------------

Every logic cell of a level lies within a reach of a spare of each kind of
its own clock domain, 20 um in a slice and 30 um at the top, measured as
the Manhattan distance between cell centres. A cell belongs to the clock
domains of the registers whose data cones hold it, and a cell that reaches
no register belongs to the core clock. Two areas are exceptions, where
cells are measured and their distance stated but no cluster is placed:

* the slice's bank gaps, from the lower edge of the eight banks up to the
  core's top edge (the three gaps between bank pairs and the strips beside
  the outer banks), which keep their room for the memories' hold buffers;
* the top's centre channel between the slice rows, which keeps its tracks
  for the witness bus. No cluster stands in the channel or within 2 um of
  it, which is more than one routing gcell from its mouths.

The count follows from the reach. After global placement, the placement
stage counts every logic cell in 2 um bins, and also the places where later
stages add cells: the ports, the pins of the memories and the loads of
every constant net. Candidate centres lie on a grid of 2.16 um (40 sites by
8 rows) in the open rows, clear of macros by 2 um, of the bank gaps by
1 um and of the interface strips. Clusters are chosen greedily, each where
it covers the most cells not yet covered, until every counted cell of the
domain lies within the reach less a margin (5 um in the slice, 7 um at the
top) for legalization and for the buffers that the repairs add. Detailed
placement then only legalizes them. The table below gives the result.

============= ======== ============= ========= =========== =====================
Level         Domain   Clusters      Cells     Area        Share of level cells
============= ======== ============= ========= =========== =====================
slice         core     22            220       24.4 um2    1.5%
top           core     32            320       35.5 um2    1.6%
top           ring     7             70        7.8 um2     0.4%
============= ======== ============= ========= =========== =====================

The count exceeds the plan's estimate (16 a slice, about 30 and 4 at the
top) because ports, memory pins and constant loads count as cells and
because of the margin. The top's core clusters stand in the west band (13),
the east band (13) and the vertical channel between the slice columns (6),
and its ring clusters in the west band beside the ring node. Seventeen core
clusters lie within the reach of the sequencer's registers, seven of the
core registers and two of the result port, and five ring clusters of the
ring node.

13.3 Holding, clocking and scan
-------------------------------

The combinational spares, the ties and the two tie nets of each cluster
are set dont_touch, so that no repair sizes, buffers or removes them. The
spare flops stay free, because the clock tree, the scan stitch and hold
repair must connect their pins. Each spare flop is connected to its
domain's clock port before the tree is built, so the tree builder makes it
a sink on an ungated leaf. The stitch then puts it into its domain's scan
chains with the other flops, which balances the chains again: 430 or 431
flops in each slice chain, 1,062 or 1,063 in the top's core chains and 176
in the ring chain, all under 1,500.

13.4 Wire table of the spare base
---------------------------------

With the wire table of release 1.1, two of the slice's 1,000 worst paths on
the spare base read 5.38% and 5.02% faster than extracted. Both run from
``wit_valid`` to the enables of bank clock gates, through chains of x1
inverters that the repair built and whose nets climb a bank gap on M3 and
M5, where extraction gives 36 to 38% more capacitance than the table. The
grade's slice therefore takes a table refitted on that layout by the
procedure of section 10.4 (``flow/common/rc_table_1200.tcl``, written by
``make rc-fit-1200`` on a spare base built with ``GRADE_RC_FIT=0``), laid
over the released table. The top keeps the released table. The 1,000 worst
paths then lie within 5% at both levels (worst -4.87% in the slice and
+4.48% at the top).

13.5 Metal-only change
----------------------

A metal-only change keeps every cell of the base in its place with its
master, fill and taps included, and alters wires and vias only, M1 to M6
in a slice and M1 to M7 at the top. M8 and M9 carry the supply and do not
change. The change stage runs on the routed database of a grade level. It
clears dont_touch on the spares that it takes, removes their ties,
connects them, destroys the wires of every net whose pins changed, routes
them again incrementally at the level's own global-route adjustment
(0.10 at the top), and writes a final database, DEF, netlist and GDS of
its own. Its sign-off configuration keeps the base layers, ports, pins and
outline of its start in a frozen table. The integration notes give the
procedure.

14 Stale-challenge mask of release 1.5
======================================

Release 1.5 adds a mask for the stale-challenge flag to the top of the
1.2 GHz grade. Firmware that evaluates several sessions over one set of
challenges on purpose (a batch of witness tables opened at the same point)
gets CHAL_STALE on every session after the first and must clear it each
time, which hides a real stale session. CTRL bit 1, STALE_MASK, keeps a
build start from setting the flag. The change is made on the signed-off top
of release 1.4 as a metal-only change (section 13.5). The grade slice and
the 1.06 GHz part are not touched.

14.1 Function
-------------

STALE_MASK is read-write and sits beside CMD_EN, which one CTRL write
loads with it. A core reset clears the mask and a ring reset keeps it.
While the mask is 1, a build start does not set CHAL_STALE, and
everything else at a build start is as in release 1.2. The interface
specification defines the bit in section 3.3, with its cases and
outcomes, and in section 5.3. Everything else at the ports and registers,
the cycle figures included, is as in release 1.4.

14.2 Registers
--------------

The change adds the three registers listed below. The snapshot grows from
77 to 78 bits, with the mask as bit 77 above CHAL_STALE.

================= ====== ============= ====================================
Register          Domain Reset         Loaded
================= ====== ============= ====================================
``stale_mask``    core   0, core reset by a performed CTRL write, from bit 1
``snap_data[77]`` core   none          with the other snapshot bits
``copy[77]``      ring   none          at the ring's capture of a snapshot
================= ====== ============= ====================================

The mask lives in the core registers, the snapshot bit beside the other
snapshot bits, and the copy bit in the ring node. The write of the mask
and the snapshot bit into the copy are qualified crossings like the other
bits of their handshakes, bounded to 833 ps.

14.3 Logic
----------

The base infers no clock gate on these registers and loads them by enable,
so each of the three has a hold multiplexer. The mask has in addition the
synchronous term of the core reset. Two terms carry the function, as the
table below gives.

=================== ============================================================
Term                Logic
=================== ============================================================
stale set           CHAL_STALE is set by the build start's stale set AND NOT
                    the mask
CTRL bit 1 read     CTRL decode AND NOT the ring's view of the core reset AND
                    the copy bit
=================== ============================================================

Bit 1 needs its own read term. Bit 0's term forces a 1 during a core reset
and cannot be shared, and the copy bit is never reset, so without the reset
term CTRL would read 0x3 during a core reset once the mask had been set.
In all, the change takes three flops and about fifteen gates.

14.4 Levels and sources
-----------------------

The mask exists only in the changed top, level ``top_1200_mask``, signed off
by the configuration ``chiffonier_mle_1200_mask``, with the grade slice
``mle_slice_1200`` as its macro. In every earlier level (the 1.06 GHz part
and the grade of releases 1.3 and 1.4) CTRL bit 1 reads 0 and is ignored
on write, and each level keeps building from its own sources. The change's
patches of the RTL, the model and the testbench stand in ``eco/mask/``, and
``make mask-src`` applies them to a copy of the grade's sources. The patch
lists of the release 1.2 change and of the grade stay as they are, so no
released level sees the mask. The patched copy is synthesized as the
reference of the change.

14.5 Metal-only change
----------------------

Every cell of the release 1.4 top keeps its place and its master, fill and
taps included, and only wires and vias change. The new logic is taken from
spares of release 1.4 within their reach of the core registers, the
sequencer's stale set and the ring node. The frame and the abstract of the
top are those of release 1.4. Sign-off proves the changed top equal to the
synthesis of the patched copy and to the changed RTL. The engineering
change note "Engineering change: stale-challenge mask (1.5)" gives the
spares, nets, rerouted nets, changed masks and timing of the new paths.

15 Low-power revision of release 1.6
====================================

The accelerator carries sixteen of these units, and its power budget at
1.06 GHz asks each of them for less. Release 1.6 therefore implements the
1.06 GHz part again as a low-power revision, a drop-in for the part of
release 1.2. The saving comes from clock gates on the register groups that
are loaded by an enable and hold while a witness table streams. The
released levels are not changed and keep building: the 1.06 GHz part of
releases 1.1 and 1.2 and every level of the 1.2 GHz grade.

15.1 Levels and sources
-----------------------

The revision has two levels, ``slice_lp`` and ``top_lp``, signed off by the
configurations ``mle_slice_lp`` and ``chiffonier_mle_lp``. Each includes
the locked limits of its name, which are those of the 1.06 GHz part with a
power measurement on the workload and, at the top, the power goal of
section 15.3. The designs keep their names, ``mle_slice`` and
``chiffonier_mle``, so a chip uses either the revision or the part of
release 1.2, never both in one library.

The units that change are files of their own in ``lp/rtl``. The revision's
file list (``lp/lp.mk``) is that of the patched copy of release 1.2 with
each of these files in place of its namesake, and the released sources are
not edited. The table below lists the files that the revision's levels
read in place of the released ones. Each is chosen by a level setting, as
for the grade, so no released level reads any of them (design review,
LP-1).

=============== ==================================== ======================================
Item            1.06 GHz part of release 1.2         Revision
=============== ==================================== ======================================
Sources         ``rtl/*.sv``, patched by ``eco/``    the patched copy, with the units of
                for the changed top                  ``lp/rtl``
Cell list       ``build/tech``                       ``build/tech_lp``, written by
                                                     ``lp/cell_list.py``
Stage margins   ``flow/common/margins.tcl``          ``flow/common/margins_lp.tcl``
Gate latency    ``flow/*/clock_gate_latency.tcl``    ``flow/*/clock_gate_latency_lp.tcl``
Wire table      ``flow/common/rc_table.tcl``         the same, with ``LP_RC_TABLE_<level>``
                                                     laid over it when set
Results         ``build/*/slice``, ``eco``           ``build/*/slice_lp``, ``top_lp``
=============== ==================================== ======================================

The revision's cell list is the set-up of every level with the kit's clock
gates of x4 drive and up taken off the barred list, so that synthesis and
the repairs may use and size them. The released set-up bars them for every
level, because there they stand only in the memory wrappers. The DC
variants stay barred. Their clock pin takes 2.7 times the capacitance of
ICGx4, and in a first build, where the repairs sized gates up to them, six
of the slice's eight memory clocks arrived 30 to 41 ps after the mean of
its registers and the top's registers 50 ps after the slices'.

15.2 Function and frame
-----------------------

The revision has the function of release 1.2, with the stale-challenge
flag and without the mask of release 1.5, so CTRL bit 1 reads 0 and is
ignored on write. Its ports, registers, commands and cycle budgets are
those of release 1.2 (sections 3 and 11, and the interface specification).
A clock gate stops the clock of registers only in cycles in which they
would hold, and it adds no register stage, so the build, stream and tail
cycles are unchanged. The testbench is the locked bench with its release
1.2 patch and the CHAL_STALE checker. ``make bench-sim-lp`` runs each of
its runs on the revision's sources in the simulator.

Every target of the requirements holds as for release 1.2: the 943 ps core
clock at SS with OCV, hold at FF, the uncertainties, the ring clock, scan
shift, the port budgets, at most 28% SLVT cells, a static IR drop of 1.0%
in the slice and 2.0% at the top, the cell rules, clock cells of x4 and
up, the routing layers and the channels.

The revision drops into the chip floorplan of release 1.2. The top keeps
the die of 310.176 x 221.400 um, every port with its pin position and pin
order, and the keep-out. It takes its signal pins from the final layout of
the changed top of release 1.2, and its sign-off configuration holds the
ports, pins, pin order and outline to that layout in a frozen table. The
slice keeps its core of 81.648 x 101.520 um and its place in the 2 x 2
array, so the channels stay at 11.664 and 11.880 um. Every cell is placed
afresh inside this frame by the floorplan of section 6.

15.3 Baseline and goal
----------------------

Power is sign-off's figure on the workload run of the locked bench, in the
functional mode at the typical corner, over the whole run, with the
activity of the final netlist and extracted parasitics. The top counts
each slice at the slice's own run of the same workload. The run loads
sixteen challenges, builds both tables at h = 4, streams four 2^16-entry
tables with no gap and no back-pressure, and ends with two ring reads. Of
its 34,027 core cycles, 32,788 stream.

The baseline is sign-off's breakdown of the release 1.5 build of
``mle_slice`` and ``chiffonier_mle_eco`` by unit and class, taken before
any change (``runs/power/baseline_1_5.txt``, written by ``make
power-baseline``). The table below splits it by what the revision can
move. The memories' own power is the clock energy and leakage that their
timing views charge, and their allowance is the fixed power of section 4,
which the limits add for each macro.

================= ============== ============== ============== ==========
Level             Standard cells Memories, own  Allowance      Total
================= ============== ============== ============== ==========
Slice, each       8.008 mW       6.836 mW       20.000 mW      34.844 mW
Top, own          8.121 mW       0.783 mW       11.000 mW      19.904 mW
Unit              40.153 mW      28.127 mW      91.000 mW      159.280 mW
================= ============== ============== ============== ==========

The memories' power cannot move (design review, LP-3). Each lane must
read one bank for every beat, and every bank and skid buffer macro is
already clocked only through its enable. Their own power rests on the
typical-only views and is an estimate. Registers and their clock tree take
4.035 mW of a slice's standard-cell power and 6.384 mW of the top's.

The goal is at most 153.3 mW for the unit on the workload, set on
``power_mw`` of ``chiffonier_mle_lp`` in the locked limits. It asks a cut
of 5.98 mW, 14.9% of the unit's standard-cell power. The slice's figure is
recorded, and the cut may be taken in either level, since the top counts
the slice four times.

A monitor bound into the bench on the release 1.5 sources counted, for
every register group, the cycles of each phase of the workload in which
any of its bits changed (``runs/power/idle_registers_1_5.txt``). Of the
unit's 10,124 flops, 4,943 never change while streaming, and they draw
6.252 mW of its 17.280 mW of register power. The table below lists the
largest of these groups, with the slice's groups counted four times.

======= ============================================== ========= ==========
Level   Register group                                 Flops     Power
======= ============================================== ========= ==========
slice   ``g_lane[].u_lane.entry_delay``                1,240     1.604 mW
slice   ``u_ctl.challenges``                           1,116     1.428 mW
top     ``u_sequencer.chal``                           620       0.793 mW
slice   ``g_lane[].u_lane.write_low_data``,            496       0.640 mW
        ``write_high_data``
top     ``u_high_table.seed``                          248       0.317 mW
top     ``u_high_table.tag_entry``                     155       0.199 mW
slice   ``ctl_data_q``                                 124       0.159 mW
top     ``u_sequencer.ctl_data``                       124       0.159 mW
slice   ``u_ctl.challenge``                            124       0.159 mW
======= ============================================== ========= ==========

The lane multipliers, the accumulators, the slices' witness registers, the
witness port register and the distribution change in every streaming
cycle. They stay on the free-running clock, and no hold multiplexer is
added to the cones of the lane multipliers. The slice's worst paths run
through them (+26.8 ps of setup slack in release 1.2), and they would
switch in every cycle all the same (design review, LP-4).

15.4 Clock gates
----------------

Every new gate is an instance of the clock gate wrapper of section 4
(``clock_gate``, a kit clock gate of x4 drive), written in the RTL beside
the registers that it clocks, with ``scan_en`` as its test enable.
Synthesis infers no gate of its own. Each gate clocks one register group,
and its enable is the OR of every load condition of the registers in that
group, the synchronous reset included (design review, LP-2). Groups follow
the registers that load together, never a unit or a phase, so that a
reset, a pending result under back-pressure and a count still load while
the rest of the unit holds.

An enable may be wider than the exact load condition of its group, so that
the group is clocked in some cycles in which it holds. That costs a little
power and never changes a value that is read. Section 15.6 lists the four
enables of this kind.

15.5 Gates of the slice
-----------------------

The slice keeps the eight bank gates of every release (``u_bank[0]`` to
``u_bank[7]``, each enabled by its bank's chip enable) and adds the sixteen
gates listed in the table below. None of the registers behind them has a
reset, so no enable has a reset term. They clock 811 of the 1,701 flops of
the slice's synthesized netlist.

========================================== ===================== ======= ============================ ===========
Gate                                       Registers             Flops   Enable                       Test enable
========================================== ===================== ======= ============================ ===========
``u_cg_command``                           ``ctl_op_q``,         36      a command word arrives       ``scan_en``
                                           ``ctl_data_q``                (``ctl_valid``), since the
                                                                         word is read only with its
                                                                         valid
``u_ctl.g_challenge[m].u_cg_challenge``    ``challenges[m]``,    31 each a CHAL word of level m       ``scan_en``
                                           m = 0 to 8                    (``ctl_valid`` and
                                                                         ``ctl_op`` = 0x10 + m)
``u_ctl.u_cg_select``                      ``challenge``         31      ``challenge_load``           ``scan_en``
``g_lane[l].u_lane.u_cg_entry``            ``entry_delay``       155 a   the build runs               ``scan_en``
                                                                 lane    (``building``)
``g_lane[l].u_lane.u_cg_write``            ``write_low_data``,   62 a    a product of the build       ``scan_en``
                                           ``write_high_data``   lane    reaches the write registers
                                                                         (``write_load``)
``u_acc.u_cg_sum``                         ``sum_data``          31      a chunk ends                 ``scan_en``
                                                                         (``chunk_done``)
========================================== ===================== ======= ============================ ===========

The select register ``challenge`` passes the challenge of the running level
to both lanes. ``challenge_load`` is a flop of its own, set in the cycle
after a reset, a build start, the end of a level or any CHAL word. These
are the only cycles in which the level or the stored challenge of the
level can have changed, and so the only ones in which the select can
change. The flop adds one to the slice's flops of release 1.2.

15.6 Gates of the top
---------------------

The top keeps the gates of its two eqH banks and its four skid buffer
macros and adds the eighteen gates listed in the table below. They clock
2,280 of the 3,324 flops of the top's synthesized netlist. The reset term
of an enable is ``gate_rst`` (section 15.7).

=================================== ========================== ======= ================================= ===========
Gate                                Registers                  Flops   Enable                            Test enable
=================================== ========================== ======= ================================= ===========
``u_sequencer.u_cg_command``        ``cmd_q_op``,              41      a command is offered to a ready   ``scan_en``
                                    ``cmd_q_index``,                   port (``cmd_valid`` and
                                    ``cmd_q_word``                     ``cmd_ready_q``)
``u_sequencer.u_cg_chal``           ``chal``,                  640     ``gate_rst``, a CHAL in the       ``scan_en``
                                    ``chal_written``                   command register (``is_chal``)
                                                                       or a build start
``u_sequencer.u_cg_session``        ``session_h``,             44      ``gate_rst``, a build start, a    ``scan_en``
                                    ``chunk_mask``,                    zero beat countdown, or a result
                                    ``tables_to_finish``,              entering a slot
                                    ``results_left``                   (``result_entered``)
``u_sequencer.u_cg_control``        ``step``, ``chal_step``,   155     ``gate_rst``, ``session_go``, or  ``scan_en``
                                    ``ctl_valid``,                     any step but ``STEP_IDLE``
                                    ``ctl_op``, ``ctl_data``
``u_high_table.u_cg_build``         ``phase``, ``level``,      19      ``gate_rst``, ``build_go``, or    ``scan_en``
                                    ``issue_index``,                   any phase but ``PHASE_IDLE`` and
                                    ``issue_wait``,                    ``PHASE_STREAM``
                                    ``init_write``,
                                    ``seeds_done``
``u_high_table.u_cg_operand``       ``op_a``, ``op_b``,        78      a table is built (``build_mode``, ``scan_en``
                                    ``op_index``,                      seed or high-table phase)
                                    ``read_index_q``
``u_high_table.u_cg_multiplier``    the five ranks of          551     an operand enters (``op_valid``   ``scan_en``
                                    ``u_mont_mul``,                    or ``weight_issue``) or a product
                                    ``tag_index``,                     is in ranks 1 to 4
                                    ``tag_entry``,                     (``tag_build``, ``tag_weight``)
                                    ``tag_first``,
                                    ``tag_last``
``u_high_table.u_cg_seed``          ``seed``                   248     ``build_go``, or a product        ``scan_en``
                                                                       returns in the seed phase
``u_high_table.u_cg_write``         ``write_index``,           70      a product of the build returns    ``scan_en``
                                    ``write_low_data``,                (``tag_build[5]``)
                                    ``write_high_data``
``u_high_table.u_cg_weight``        ``weight_index``,          41      ``gate_rst``, ``build_go``, a     ``scan_en``
                                    ``weight``,                        weight read (``weight_read``) or
                                    ``weight_load``,                   a weight load (``weight_load``)
                                    ``eqh_done``
``u_reduce_tree.u_cg_input``        ``in_sum``                 124     all four slice sums are valid     ``scan_en``
``u_reduce_tree.u_cg_output``       ``tree_sum``               31      ``in_valid``                      ``scan_en``
``u_eval_acc.u_cg_result``          ``result``                 31      a weighted chunk sum arrives      ``scan_en``
                                                                       (``product_valid``)
``u_result_port.u_cg_slot``         ``res_data``,              64      ``gate_rst``, ``result_valid``,   ``scan_en``
                                    ``pending_data``                   or ``pending_valid``
``u_core_regs.u_cg_control``        ``cmd_en``, ``scratch``    31      ``gate_rst``, or a performed      ``scan_en``
                                                                       ring write (``write_perform``)
``u_core_regs.u_cg_count``          ``result_count``           16      ``gate_rst``, or a result taken   ``scan_en``
                                                                       (``result_taken``)
``u_core_regs.u_cg_snapshot``       ``snap_data``              77      a snapshot is loaded (request     ``scan_en``
                                                                       and seen acknowledge both low)
``u_wit_port.u_cg_buffer``          ``write_pointer``,         19      ``gate_rst``, a buffer that is    ``scan_en``
                                    ``read_pointer``,                  not empty, or a port beat behind
                                    ``count``                          a read (``read_q``) or at a
                                                                       table end (``entry_table_end``)
=================================== ========================== ======= ================================= ===========

The beat countdown of the sequencer changes with every accepted beat, so
it was split from the session registers and stays on the free-running
clock, as do the valid and tag bits from which the enables are formed.

Four enables are wider than the exact load condition of their group. An
enable is timed against the gate's early clock (section 15.8), so three of
them leave a late signal out of the enable:

* ``u_sequencer.u_cg_session``. ``tables_to_finish`` moves only when the
  last beat of a table is accepted, and that beat has a zero countdown.
  The enable takes the zero countdown alone and leaves out the witness
  port's accept, which depends on ``wit_valid`` with its 425 ps outside
  the unit. The group is then also clocked in cycles with a zero countdown
  and no beat.
* ``u_result_port.u_cg_slot``. The port word takes the pending word only
  when the port is taken. A pending result always has a port word in front
  of it, so ``pending_valid`` covers that move, and ``res_ready``, with its
  330 ps outside the unit, stays out of the enable. The slots are clocked
  in every cycle in which a result is pending.
* ``u_wit_port.u_cg_buffer``. An empty buffer is written only behind a read
  or in a hold, and a hold needs ``entry_table_end``. The enable takes
  ``entry_table_end`` without ``slots_full``, which comes from the result
  port's slot count in the east band. The pointers are then also clocked
  when the last beat of a table passes the empty buffer in the bypass.

The fourth is ``u_high_table.u_cg_multiplier``. A product and its tags are
used only at rank 5, with ``tag_build`` or ``tag_weight``. All five ranks
and the tag data are clocked together while an operand enters or any
product is in ranks 1 to 4, so that a product never parts from its tags,
and a rank without a product is clocked as well. The slice lanes use the
same multiplier module on the free-running clock.

15.7 Reset term of the top's gates
----------------------------------

The top's worst correlated paths start at the last stage of the core reset
synchronizer, ``u_core_reset_sync.stage2_n``, and run through the reset
bypass cell and the core reset net to ``u_result_port.result_taken``
(+4.99%, section 10.4) and to ``pending_valid``. A reset term taken from
that net would add load and wire to exactly these paths (design review,
LP-5). The top's gates therefore take their reset term, ``gate_rst``, from
the synchronizer's other branch, ``port_block``, the inverted
``stage2_n`` that already holds the ready outputs low. Outside scan mode
it equals the core reset in every cycle. It adds no load to ``stage2_n``,
which drives the same inverter as in release 1.2, and none to the core
reset net. In scan mode ``port_block`` follows the synchronizer's flop
while the core reset follows the pin.
The gated registers of the top are therefore reset in scan mode only
when the pin stays low across at least three rising edges of
``core_clk``, which the minimum reset length of section 5.3 ensures.

The mend of section 5.2 leaves ``port_block`` as it is and resets the
logic in scan mode only while ``port_block`` holds, so the gated registers
of the mended low-power and compact tops are reset
with the others at every length of the pulse.

A second flop beside the last stage, loaded from the first stage, was
tried first. Sign-off's crossing check requires the first stage of a
synchronizer to feed one flop of its own clock and nothing else, and
failed it. The slice's gates take no reset term, and the reset
synchronizers are those of release 1.2.

15.8 Timing and test
--------------------

A gate's enable is timed against the clock at the gate's own pin, which the
tree reaches ahead of the registers behind the gate. Before the clock
tree, synthesis and placement time with ideal clocks and give each gate's
clock pin the latency of the revision's latency file of its level
(``flow/slice/clock_gate_latency_lp.tcl``,
``flow/top/clock_gate_latency_lp.tcl``). Each file names every gate of its
level, the memories' gates included. ``make gate-latency-lp`` writes both
from the extracted final layouts of the revision, and ``make
check-gate-latency-lp`` fails when a gate of a level's synthesized netlist
is missing from its file or the file names another pin.

The revision's stage margins stand in ``flow/common/margins_lp.tcl``, with
the values of the 1.06 GHz part. ``make check-margins-lp`` holds them to
the rule of section 10.3 on the revision's layouts. No endpoint escapes,
and the slice passes at every stage, but the top's synthesis and
placement stages shift more than margin + 10 ps (185.7 ps against 185 and
121.0 ps against 85), so the check fails there. ``make stage-margins-lp``
would raise those two margins, which was not done. The gated branches add insertion delay and skew between gated and
free-running registers, which hold repair at FF must absorb. Setup is
checked at SS and hold at SS and FF, as for release 1.2. At sign-off the
slice has +171.2 ps of setup slack and +8.6 ps of hold slack, the top
+80.7 ps and +6.0 ps, and flat timing with the four slices +86.7 ps at SS
and +6.1 ps at FF.

Both levels time with the wire table of release 1.1, since
``LP_RC_TABLE_slice_lp`` and ``LP_RC_TABLE_top_lp`` are empty, and the
1,000 worst setup paths of each must lie within 5% of extraction (``make
rc-correlate-lp``). A miss is refitted only with its cause, fitted on one
build of the revision and checked on another, and laid over the released
table for that level alone. No refit is taken. The top holds its long
nets to M4 and above (``ROUTE_HOLD_LOWEST=M4``), because held to M2 in the
crowded centre channel their capacitance ran up to 26% above the table's
and 12 paths missed by up to 5.47%. The slice reads -2.82% and the top
+4.84% at worst.

Every gate's test enable is ``scan_en``. In shift mode every gate is on and
each flop is clocked in every shift cycle, so the chains keep every flop
in the numbering of section 9. ``make check-scan-lp`` flushes every chain
of both gated netlists, ``make check-xcheck-lp`` runs the four-state check
that no control output is unknown after reset on the revision's sources,
and ``make scan-idle-lp`` proves the placed and final netlists of each
level equal to the revision's RTL with ``scan_en`` held at 0 and different
with it free. Sign-off's gate simulation runs the bench on the gated
netlists, the ``core_reset``, ``backpressure`` and ``reset_min`` runs
included, and equivalence is proved against the synthesis of the
revision's RTL with its gates. ``make check-clock-cells-lp`` holds every
clock cell of both trees, the gates included, to x4 drive and up.

15.9 Power
----------

The revision is measured on the workload in the same way as the baseline
of section 15.3, and sign-off of ``chiffonier_mle_lp`` holds the unit's
figure to the goal of 153.3 mW. The table below gives the figures of the
sign-off runs of both levels against the baseline, by class
(``runs/power/revision_1_6.txt``).

======================== ============ ============ ============ ============
Class                    Slice, 1.5   Slice, 1.6   Top own, 1.5 Top own, 1.6
======================== ============ ============ ============ ============
registers                3.150 mW     2.169 mW     4.678 mW     1.846 mW
clock gates              0.011 mW     0.023 mW     0.002 mW     0.014 mW
clock tree               0.885 mW     0.568 mW     1.706 mW     0.911 mW
combinational            3.961 mW     4.207 mW     1.736 mW     1.475 mW
standard cells           8.008 mW     6.968 mW     8.121 mW     4.247 mW
memories, own            6.836 mW     6.840 mW     0.783 mW     0.783 mW
level total              34.844 mW    33.808 mW    159.280 mW   151.261 mW
======================== ============ ============ ============ ============

The unit draws 151.261 mW on the workload, 8.019 mW less than release 1.5
and 2.04 mW under the goal. Its standard cells fall from 40.153 to
32.119 mW. The gates clock 3,244 flops in the four slices and 2,280 at the
top, 5,524 of the unit's 10,128 flops, and their enables are on in 0.89%
of the run in the slice and 0.60% at the top, weighted by the flops behind
them.

At most 28% of the cells may be SLVT, which ``make check-slvt-lp`` checks
on both levels: 10.2% in the slice, 10.1% at the top and 10.1% in the
chip. The static drop is 0.294% in the slice and 1.201% at the top,
1.495% in all (``make check-ir-lp``), and rests on the typical-only memory
views.

16 Compact derivative of release 1.7
====================================

The accelerator's next floorplan gives each of its sixteen units a smaller
slot. Release 1.7 implements the low-power revision of section 15 again
in an outline that starts the partition at 70% utilization instead of
54%, with the top derived from the partition by the rules of section 6.2.
Function, ports, registers, clocks, modes, the bench and every target of
the revision stand unchanged, the power goal of 153.3 mW included. The
released levels, the eight of release 1.6, are not changed and keep
building.

16.1 Levels and sources
-----------------------

The derivative has two levels, ``slice_compact`` and ``top_compact``,
signed off by the configurations ``mle_slice_compact`` and
``chiffonier_mle_compact``. Each includes the locked limits of its name,
which are those of the revision with an outline goal of their own. The
designs keep their names, ``mle_slice`` and ``chiffonier_mle``.

The derivative reads the revision's sources, file list, synthesis, cell
list and clock gates unchanged. The table below lists what it has of its
own. Each item is a level setting in ``compact/compact.mk``, and no
released level reads any of them.

============== ===================================== =============================================
Item           Revision                              Derivative
============== ===================================== =============================================
Slice outline  frozen at the RTL freeze              ``CORE_WIDTH``, ``CORE_HEIGHT``
Bank placement one row of back-to-back pairs         ``BANK_ARRANGEMENT=sides``, outer pins
                                                     toward the edge
Top outline    frame of release 1.2                  ``SLICE_*``, ``DIE_*``, no frame
Top pins       those of release 1.2                  placed by the rules of section 6.3
Stage margins  ``flow/common/margins_lp.tcl``        ``flow/common/margins_compact.tcl``
Gate latency   ``flow/*/clock_gate_latency_lp.tcl``  ``flow/*/clock_gate_latency_compact.tcl``
Wire table     release 1.1                           release 1.1, with
                                                     ``flow/common/rc_table_compact.tcl``
                                                     laid over it for the slice
Bump feed      ``signoff/chiffonier_mle.power.toml`` ``signoff/chiffonier_mle_compact.power.toml``
Results        ``build/*/slice_lp``, ``top_lp``      ``build/*/slice_compact``, ``top_compact``
============== ===================================== =============================================

16.2 Outline
------------

The slice's starting utilization is 70%, counted as section 6.1 counts
it: cells after the scan swap and banks, over the core, from the first
synthesis of the level. The released rule rounds the core width up to the
0.432 um grid and the height up to the 2.16 um bank grid. At this size one
step of height costs the top about 2,400 um2, and rounded up on both grids
the slice and the top both miss their goals (design review, CD-1). The
derivative therefore takes the core on those grids whose utilization is
nearest 70% and whose aspect lies within 1% of 1:1.25. The table below
derives both outlines beside the released ones. The first synthesis of the
derivative, equal to the revision's, holds 1,686.5 um2 of cells after the
scan swap. From then on the floorplan stages place exactly the outlines of
the last column, whatever netlist they read.

=================================== ================= =================
Quantity                            Release 1.6       Derivative
=================================== ================= =================
Cells after the scan swap           1,654.4 um2       1,686.5 um2
Banks (8 x 351.1 um2)               2,809 um2         2,809 um2
Starting utilization                54%               70%
Core width                          81.648 um         71.280 um
Core height                         101.520 um        88.560 um
Utilization of the chosen core      53.8%             71.2%
Aspect, height over width           1.243             1.242
Slice die                           83.808 x 103.680  73.440 x 90.720
Slice die area                      8,689 um2         6,662 um2
Channels (x, y)                     11.664, 11.88     11.664, 11.88
Array width                         179.28 um         158.54 um
Die height (array + 2 x 1.08)       221.40 um         195.48 um
Die width (1.4 x height, rounded)   310.176 um        273.888 um
Top die area                        68,673 um2        53,540 um2
One tenth of the die area           6,867 um2         5,354 um2
Width beside the array              130.90 um         115.34 um
Keep-out room (die top less         81.60 um          68.64 um
channel top, half a bank, margins)
Least east band (tenth / room)      84.16 um          78.00 um
West band                           46.66 um          37.15 um
East band                           84.24 um          78.19 um
Keep-out                            84.24 x 81.54     78.19 x 68.58
Keep-out area                       6,869 um2         5,362 um2
=================================== ================= =================

The nearest cores on the grids are 70.848 x 88.560 um (71.7%) and
72.144 x 90.720 um (68.7%, aspect 1.257). The second one misses the aspect
and, with a die of 6,901 um2, the slice's goal of 6,800 um2. The chosen
core holds up to about 1,725 um2 of cells at 71.7%, and the later builds
of the derivative synthesize to 1,669.5 um2. The slice's die stays wider
than the 72.6 um that its 148 pins need at the released 0.48 um spacing.
The unit's area falls by 22%, from 68,673 to 53,540 um2, and both dies
lie within the sign-off goals of 6,800 and 55,200 um2.

16.3 Slice floorplan
--------------------

A ``fakeram7_256x32`` is 8.36 x 42.0 um with its 75 signal pins on M4
along one long side, and it blocks M1 to M4 over its area, so only R0 and
MY keep its pins reachable. In a core 71.3 um wide the released row of
eight banks takes 66.9 um and leaves under 4 um for its five pin gaps, two
tiers of four leave under 5 um of height for the logic, and a column of
four is 168 um tall. The derivative therefore places each lane's four
banks in a block of two columns and two tiers at its side of the core,
lane 0 at the west edge and lane 1 at the east (design review, CD-3).

The figure shows the routed slice without its supply grid and signal
wires, drawn by ``make picture`` (caption in ``doc/mle_slice_compact.txt``).

.. figure:: mle_slice_compact.png
   :width: 60%

   Routed ``mle_slice`` of the derivative: a block of four banks at each
   side, the lanes between them, pins on the south edge.

The tiers stand at the north edge of the core, the south tier at y 4.32 um
and the north tier at 47.52 um, both on the bank grid, which leaves a
1.2 um gap between the tiers and a south strip of 3.24 um for the pin
escape and port registers. Only the inner column's pins can face the
lane. The outer column stands 2.05 um in from the core edge, with its pins
toward the slice edge, so its pins and their hold buffers take that edge
channel, and its nets reach the lane through the tier gap and the south
strip or over the inner column on M5 and M6. Bank 4l + 2s + q belongs to
lane l, ping-pong side s and parity q. The inner column takes parity 0 of
side A (north tier) and parity 1 of side B (south tier), so each side has
one inner and one outer bank and no side is all outer.

The other variant of the plan, the outer column at the core edge with its
pins toward the inner column's back across a channel of the same width,
was placed beside it with the same netlist and margins. The table below
gives both at placement (``make bank-paths-compact``). Timing is alike,
the outer banks' inputs have more slack in the second variant, and its
first global route overflows four times as many tracks. The edge variant
is kept for the congestion of the dense slice, whose routing is judged at
global route.

==================================== =============== ===============
Figure at placement                  Pins to edge    Pins to inner
==================================== =============== ===============
Worst setup slack                    82.6 ps         88.3 ps
Worst outer bank input               105.9 ps        169.1 ps
Worst inner bank input               182.7 ps        187.2 ps
First global route overflow          898 tracks      3,604 tracks
Overflow after repair, M1 to M6      0               0
Wire length                          100,124 um      97,206 um
==================================== =============== ===============

``make check-floorplan-compact`` derives the core from the floorplan
log's starting area and checks the outline, aspect, starting and placed
utilization, die area and the bank blocks: two columns and two tiers per
lane on its side, the inner pins toward the lane and the outer pins
toward the edge, one inner and one outer bank on every ping-pong side,
and pin channels of 1 to 3 um. The slice pins stay on the south edge,
which faces the top's centre channel, split between witness and control
pins as in section 6.1.

16.4 Top floorplan
------------------

The top places the derivative's slice four times as section 6.2 places
the released one, with channels of 11.664 and 11.88 um. The keep-out
keeps the released rule: its bottom clears the channel top by half a
high-table bank and the core margins, which leaves a room of 68.64 um, so
the keep-out takes an east band of 78.19 um and is 78.19 x 68.58 um,
5,362 um2 of a tenth of 5,354 um2 (design review, CD-2). The west band is
37.15 um against 46.66 um. It still holds the four skid buffer macros in
one column, the witness and command ports, the sequencer and the ring
node. The east band holds the high-table banks and multiplier, the
reduction tree, the evaluation accumulator and the result port below the
keep-out. The witness bus and the slice control fan out from the west
edge along the centre channel.

.. figure:: chiffonier_mle_compact.png
   :width: 80%

   Routed ``chiffonier_mle`` of the derivative: the slice array, the skid
   buffer column in the west band, the high-table banks in the east band
   and the keep-out at the northeast corner.

``make check-floorplan-compact`` derives the top's outline from the
placed slices and checks the channels, 1.4:1, the bands, the keep-out's
area and room and the die area. ``make check-keepout-compact`` finds no
cell and no signal wire on M1 to M7 in the keep-out.

16.5 Pins and power grid
------------------------

The derivative takes a new slot in the chip, so it keeps no frame of an
earlier release. Its pins are placed for the new outline by the rules of
section 6.3: witness, command and core clock ports on the west edge, the
result port on the east edge below the keep-out, the ring and scan ports
on the south edge, scan pairs in the free span below their chains, and the
interface registers in fenced strips along their edges. The interface
document gives the outline and ports, and the integration notes the pins.

Both grids are drawn by the released scripts on the new outlines. The
slice has its M5 and M6 straps and supply pins on M6, and the top its M8
and M9 straps, which cross the keep-out. The top's bumps stand on the
30 um grid by the channels, VDD a quarter pitch on one side of each
channel's centre line and VSS a quarter pitch on the other, with every
site that falls on the die: 54 VDD and 48 VSS bumps against 70 and 70
(design review, CD-4). ``make power-sources-compact`` writes their feed
points to ``signoff/chiffonier_mle_compact.power.toml``, and ``make
check-power-sources-compact`` fails when that file differs from the
build's.

Before the grid was kept, the top's drop was estimated at its first
placement from the revision's measured 1.201%, scaled by the bumps of the
worse rail (70 against 48) at equal power: about 1.75%, inside the top's
share of 2.0%. The slice's grid has the revision's strap pitch on a
smaller area at equal power, and was estimated at its 0.29%.

16.6 Timing, margins and wire table
-----------------------------------

The revision's slice went to sign-off with +171.2 ps of setup slack and
31.8% LVT and 10.2% SLVT cells, against 15.6% and 6.4% in release 1.5.
Both slices were sized up alike through the tree stage by the placement
and tree margins of 195 and 145 ps. Those margins were derived from the
stage slack less the sign-off slack of a released build, a shift that
contains the slack which the global-route repair later gave back by
resizing (3,943 threshold swaps in the released slice). In the revision
that repair changed no cell, so the slack bought for the margins went to
sign-off as power. The shifts measured on the revision's own build are at
most 39 ps from placement to the built tree, at most 3.6 ps from global
route to sign-off, and negative from the tree to sign-off. The
derivative's slice therefore repairs to 45 ps at placement and 25 ps at
the tree (``flow/common/margins_compact.tcl``), and keeps 210 ps at
synthesis, so that its synthesis equals the revision's, and 15 ps at
global route. The top keeps the revision's margins.

``make check-margins-compact`` holds the margins to the rule of section
10.3 on the derivative's layouts. No endpoint escapes, but seven stages
shift more than margin + 10 ps, the slice's placement by 104.8 ps
against 45 ps, so the check fails. ``make stage-margins-compact`` would
raise them, which was not done. The latency
files are written from the derivative's own routed levels by ``make
gate-latency-compact``.

The wire table of release 1.1 was used first. On the derivative's second
build it left 8 slice paths and 7 top paths outside 5% (-5.53% and
+12.33%). The slice is denser than the one the table was fitted on (73%
placed against 56%), so a table of its own was fitted on that build
(``make rc-fit-compact``, ``flow/common/rc_table_compact.tcl``) and laid
over the released one for the slice alone. On the next build the slice
reads -5.07% at worst, with 4 of its 1,000 paths outside 5%, and the top
1,000 of 1,000 within (-3.81% and +3.62%). The remaining misses are the
read-bank select paths into the outer banks' read multiplexers, which
stand in the edge channels, and the item stays open with the attempts
that missed it. The top holds its long nets to M4 and above from the
start, as the revision does.

Flat timing with the four slices references the top's core input ports
to a register clock that the top alone cannot see, up to 28 ps earlier at
FF than the top's own reference. The routing stage of the derivative's top
therefore keeps 30 ps more hold slack at those ports
(``PORT_HOLD_MARGIN=30``). Without it flat timing missed hold at FF by
4.2 ps at the scan and witness inputs.

The table below gives the sign-off figures of both levels beside the
revision's (``make checks-compact`` for the flat, threshold and IR
figures).

======================================== ================ ================
Figure                                   Revision         Derivative
======================================== ================ ================
Slice setup at SS, hold at FF            +171.2, +8.6 ps  +34.5, +10.0 ps
Top setup at SS, hold at FF              +80.7, +6.0 ps   +69.4, +9.3 ps
Flat setup at SS, hold at FF             +86.7, +6.1 ps   +34.4, +9.1 ps
Scan shift setup, slice and top          +4.58 ns, +312.1 +4.45 ns, +176.8
                                         ps               ps
Slice LVT and SLVT share                 31.8%, 10.2%     19.6%, 5.3%
Top and chip SLVT share                  10.1%, 10.1%     8.4%, 6.2%
Static drop, slice and top               0.294%, 1.201%   0.371%, 1.359%
Wire-table error, slice and top          -2.82%, +4.84%   -5.07%, -3.81%
======================================== ================ ================

The test structure is the revision's. ``make check-scan-compact`` flushes
every chain of both netlists, ``make scan-idle-compact`` proves the placed
and final netlists equal to the revision's RTL with ``scan_en`` held at 0
and different with it free, ``make check-xcheck-compact`` and ``make
check-xoutputs-compact`` run the four-state checks, and ``make
check-clock-cells-compact`` holds every clock cell to x4 and up. Sign-off
runs the locked bench on the derivative's netlists, proves them
equivalent to the synthesis of the revision's RTL and draws the mutants
as for the revision.

16.7 Area and power
-------------------

Area is sign-off's ``die_area_um2`` and power the revision's measure, the
whole locked workload in the functional mode at the typical corner. The
tables below give both against release 1.6 (``runs/power/compact_1_7.txt``
and ``runs/power/revision_1_6.txt``).

======================================== ================ ================
Figure                                   Release 1.6      Derivative
======================================== ================ ================
Slice die                                8,689.2 um2      6,662.5 um2
Top die, the unit                        68,673.0 um2     53,539.6 um2
Slice utilization, start and placed      54.2%, 56.3%     71.2%, 73.5%
Slice wire length                        72,913 um        77,915 um
Top wire length                          193,249 um       183,025 um
Top band use, west and east, placed      17.9%, 17.9%     24.7%, 21.7%
======================================== ================ ================

======================== ============ ============ ============ ============
Class                    Slice, 1.6   Slice, 1.7   Top own, 1.6 Top own, 1.7
======================== ============ ============ ============ ============
registers                2.169 mW     2.210 mW     1.846 mW     1.805 mW
clock gates              0.023 mW     0.024 mW     0.014 mW     0.014 mW
clock tree               0.568 mW     0.622 mW     0.911 mW     0.968 mW
combinational            4.207 mW     4.059 mW     1.475 mW     1.608 mW
standard cells           6.968 mW     6.915 mW     4.247 mW     4.396 mW
level total              33.808 mW    33.766 mW    151.261 mW   151.244 mW
======================== ============ ============ ============ ============

The unit's area falls by 22.0% and the slice's by 23.3%. The unit draws
151.244 mW on the workload, 0.017 mW less than release 1.6 and 2.06 mW
under the goal. In the slice the combinational power falls by 0.148 mW
with the over-repair gone, and its clock tree draws 0.054 mW more. At the
top the combinational power rises by 0.133 mW and the clock tree by
0.057 mW, which was not broken down further. Power and drop rest on the
typical-only memory views.
