.. ============================================================================
.. interface.rst : ports, commands, registers and resets
.. ============================================================================

==============================
Chiffonier-MLE interface
==============================

Chiffonier-MLE evaluates the multilinear extension of a witness table at a
point given by up to twenty challenges. This document states what is seen at
the ports and in the registers, cycle by cycle where it matters, so that the
unit can be verified from it alone.

1 Conventions
=============

Field elements are residues modulo p = 15 * 2^27 + 1 = 2013265921
(0x78000001) and are carried in Montgomery form with R = 2^32 at every port,
register and memory. The Montgomery product of a and b is
a * b * 2^-32 mod p, fully reduced into [0, p). Montgomery one is
2^32 mod p = 268435454 (0x0FFFFFFE).

A transfer on a valid/ready interface takes place at a rising clock edge at
which both valid and ready are 1. A sender holds valid and data stable until
the transfer. Cycle numbers count rising edges of ``core_clk``. Each bit
vector is little-endian.

2 Ports
=======

2.1 Top level ``chiffonier_mle``
--------------------------------

The table lists every port of the top. Inputs are sampled and outputs are
launched on the rising edge of the clock in the last column.

================== ===== ===== ======================================= ========
Port               Dir   Width Function                                Clock
================== ===== ===== ======================================= ========
core_clk           in    1     core clock, 943 ps                      --
core_rst_n         in    1     core reset, active low (section 6)      async
wit_valid          in    1     witness beat valid                      core_clk
wit_ready          out   1     witness beat ready, registered          core_clk
wit_data           in    256   eight 32-bit witness elements           core_clk
cmd_valid          in    1     command valid                           core_clk
cmd_ready          out   1     command ready, registered               core_clk
cmd_data           in    64    command word (section 3)                core_clk
res_valid          out   1     result valid, registered                core_clk
res_ready          in    1     result ready                            core_clk
res_data           out   32    result word (section 4.4)               core_clk
ring_clk           in    1     register ring clock, 10 ns              --
ring_rst_n         in    1     ring reset, active low (section 6)      async
ring_in_valid      in    1     ring word valid from the previous node  ring_clk
ring_in_ready      out   1     ring word ready, registered             ring_clk
ring_in_data       in    16    ring word (section 5)                   ring_clk
ring_out_valid     out   1     ring word valid to the next node        ring_clk
ring_out_ready     in    1     ring word ready from the next node      ring_clk
ring_out_data      out   16    ring word                               ring_clk
scan_en            in    1     scan shift enable                       --
scan_mode          in    1     test mode (section 7)                   static
scan_in            in    20    scan chain inputs (section 7)           --
scan_out           out   20    scan chain outputs                      --
================== ===== ===== ======================================= ========

Element k of a witness beat (k = 0 to 7) is ``wit_data[32k+31:32k]``.

2.2 Partition ``mle_slice``
---------------------------

The top places four copies, ``u_slice0`` to ``u_slice3``. Slice s takes
elements 2s and 2s+1 of every beat. Every input is registered inside the
slice before it reaches logic, except that ``wit_valid`` and the slice's
beat counter address the eqL banks in the cycle in which the input register
captures the beat.

================== ===== ===== ==============================================
Port               Dir   Width Function
================== ===== ===== ==============================================
core_clk           in    1     core clock
rst_n              in    1     synchronous reset, active low
scan_en            in    1     scan shift enable, clock gate test enable
scan_in            in    4     scan chain inputs
scan_out           out   4     scan chain outputs
ctl_valid          in    1     control word valid
ctl_op             in    5     control opcode (section 2.3)
ctl_data           in    31    control operand, a field element
wit_valid          in    1     beat valid
wit_data           in    64    elements 2s (bits 31:0) and 2s+1 (bits 63:32)
wit_chunk_end      in    1     this beat is the last of a 4,096-entry chunk
sum_valid          out   1     one-cycle pulse with the chunk sum
sum_data           out   31    chunk sum of this slice, modulo p
sts_build_done     out   1     the slice's part of eqL is complete
sts_busy           out   1     a build is running
================== ===== ===== ==============================================

2.3 Slice control opcodes
-------------------------

The top sends these words to each slice on ``ctl_``. The challenges are the
same for all slices. The seeds differ per slice.

=========== ============ ===================================================
ctl_op      Name         Action
=========== ============ ===================================================
0x01        SEED0        seed of lane 0, eqL index 2s over variables 0 to 2
0x02        SEED1        seed of lane 1, eqL index 2s+1
0x03        BUILD        clear sts_build_done, run levels 3 to 11
0x10 + m    CHAL         challenge of variable 3 + m, m = 0 to 8
other       --           ignored
=========== ============ ===================================================

3 Command stream
================

A command is one 64-bit word. Bits 63:60 hold the opcode. Bits that the
table does not name are ignored.

=========== ======= ============================================================
Opcode      Name    Fields
=========== ======= ============================================================
0x1         CHAL    index v in bits 52:48 (0 to 19), value in bits 31:0
0x2         BUILD   h in bits 19:16 (0 to 8), table count T in bits 15:0
other       --      command error
=========== ======= ============================================================

A CHAL with v above 19 or a value of p or more, a BUILD with T = 0 or h
above 8, and an unknown opcode are command errors. Such a command is
accepted and dropped. It sets its sticky bit in STATUS (section 5.4) and
changes nothing else. A dropped command does not lower ``cmd_ready``.

3.1 Sessions
------------

A session is a BUILD and the T witness tables that follow it. A CHAL
writes challenge register v, and every BUILD accepted after the CHAL sees
the new value. A BUILD takes h, T and the challenges it needs when it
starts, so a CHAL accepted after that affects only the next session. Challenges keep
their values across sessions and are cleared to zero by a core reset.

A BUILD is accepted into a one-entry command register. It starts at once
when no session is open. Otherwise it waits there until the result of the
open session's last table has entered a result slot (section 4.4). It then
starts as a BUILD accepted at the edge at which that result enters its
slot would start, so its first ``wit_ready`` comes ``build_cycles`` later.

``cmd_ready`` is 0 while a BUILD waits or a build runs, while CTRL.CMD_EN
is 0, and while the core domain is in reset. It is 1 otherwise, so a CHAL
can be accepted while tables stream.

3.2 Build
---------

The build computes eqL over variables 0 to 11 and eqH over variables 12 to
11 + h, where eq over a set of variables at index i is the product over
those variables of r_v where bit v of i (counted from the set's first
variable) is 1, and 1 - r_v where it is 0. All products are Montgomery
products, so each table entry is in Montgomery form.

The build ends when eqL and eqH are complete. In the cycle after it ends,
``wit_ready`` and ``cmd_ready`` rise together (``cmd_ready`` only if no
other condition holds it low).

The figure ``build_cycles`` counts the cycles from the cycle in which the
BUILD is accepted to the first cycle in which ``wit_ready`` is 1, both
included, for a BUILD that starts at once. Its limit is 800.

3.3 Stale challenges (releases 1.2 and 1.5)
-------------------------------------------

The changed top of release 1.2 flags a build that uses a challenge which
no CHAL has written for its session. The top of release 1.1 has no such
flag.

Each of the 20 challenge registers has a written flag. A CHAL that is
accepted without a command error sets the flag of its variable v. In the
cycle in which a BUILD starts, STATUS bit 12 (CHAL_STALE) is set if the
flag of any variable that the build uses, 0 to 11 + h, is 0, and every
written flag is cleared in that same cycle. The build, its results and
every other register behave as in release 1.1.

The following cases and outcomes hold.

=============================================== ===============================
Case                                            Outcome
=============================================== ===============================
CHAL for every v from 0 to 11 + h, then BUILD   CHAL_STALE unchanged
BUILD with one of 0 to 11 + h not written       CHAL_STALE set at build start
since the last build start
only v above 11 + h not written                 CHAL_STALE unchanged
CHAL with a command error (v above 19 or a      sets no flag
value of p or more)
BUILD with a command error                      never starts: sets no bit and
                                                clears no flag
CHAL accepted while a session streams           counts for the next BUILD's
                                                start, not for the open one
BUILD that waits behind an open session         flags are tested and cleared
                                                when it starts, not when it is
                                                accepted
ERR_CLEAR write with bit 4                      clears CHAL_STALE
ERR_CLEAR bit 4 in the cycle of a build start   CHAL_STALE stays set
that sets it
core reset                                      clears CHAL_STALE and every
                                                flag
ring reset                                      changes neither
=============================================== ===============================

The ring reads CHAL_STALE through the copy of the core registers, like the
other STATUS bits (section 5.4).

The changed top of release 1.5 adds a mask, CTRL bit 1 (STALE_MASK), for
firmware that evaluates several sessions over one set of challenges on
purpose. While the mask is 1, a build start does not set CHAL_STALE. The
written flags are tested and cleared at every build start whatever the
mask, and the mask does not clear a CHAL_STALE that is set. The mask's
value in the cycle of the build start decides, so a CTRL write performed
in that cycle counts for the next build. Every other level has no mask
(section 5.3).

The following cases and outcomes hold in the changed top of release 1.5.

=============================================== ===============================
Case                                            Outcome
=============================================== ===============================
mask 1, BUILD with one of 0 to 11 + h not       CHAL_STALE unchanged, every
written since the last build start              written flag cleared
mask 0, the same BUILD                          CHAL_STALE set at build start
mask set by a CTRL write while CHAL_STALE is    CHAL_STALE stays set
set
ERR_CLEAR write with bit 4 while the mask is 1  clears CHAL_STALE, the mask
                                                stays 1
ERR_CLEAR bit 4 in the cycle of a build start   clears CHAL_STALE, since the
with the mask 1                                 masked start sets nothing
CTRL write performed in the cycle of a build    the mask's value before the
start                                           write decides for that build,
                                                the written value for the next
CTRL write of 0x3 (bits written together)       CMD_EN and STALE_MASK both 1
CTRL write of 0x1 or 0x2 (bits written apart)   each bit takes its own value,
                                                ``cmd_ready`` follows CMD_EN
                                                alone, so 0x2 holds it at 0
core reset with the mask 1                      CTRL reads 0x1 while the ring
                                                sees the core domain in reset
                                                and after it, with the mask 0
ring reset with the mask 1                      the mask stays 1, CTRL reads
                                                it back once a fresh copy has
                                                been loaded
CTRL write in flight when a core reset begins   not performed, NACK = 1, CTRL
                                                reads 0x1 after the reset
                                                whatever the written value
CTRL write in flight when a ring reset begins   no response, CTRL holds its
                                                old value or the new one in
                                                both bits, never a mixture
=============================================== ===============================

4 Witness stream and results
============================

4.1 Tables and chunks
---------------------

A table of a session with parameter h has 2^(12+h) entries, so 2^(9+h)
beats. Beat b of the table carries entries 8b to 8b+7, element k being
entry 8b+k. Entry n belongs to chunk c = n / 4096 at index i = n mod 4096.
The result of the table is

   sum over c of eqH[c] * ( sum over i of eqL[i] * w[4096c + i] )

with every product a Montgomery product and every sum modulo p. Tables
follow each other without any separator. After the last beat of the
session's last table, ``wit_ready`` stays 0 until the next session's
build ends.

4.2 Elements of p or more
-------------------------

A witness element is any 32-bit value. An element of p or more is not a
field element. It is used as its value modulo p, so the result is still
exact for that value. It sets bit 31 of its table's result word and the
sticky bit WIT_RANGE. A challenge of p or more is a command error (section
3).

4.3 Witness ready
-----------------

``wit_ready`` is a register output. It is 1 only while a session's build
has ended and beats of the session remain. On top of that it is 0:

* while the core domain is in reset,
* while the unit holds back the last beat of a table because both result
  slots are taken or reserved (section 4.4), and from then until the skid
  buffer is empty again.

Because ``wit_ready`` is registered, up to two beats can arrive after the
unit starts to hold a beat back. They are kept in the 64-beat skid buffer
and are never lost. A table that meets no hold streams without passing
through the skid buffer. After a hold, ``wit_ready`` is 1 again at most
three cycles after the transfer that frees a slot, while beats of the
session remain.

4.4 Results
-----------

Each table gives one result word, in table order. ``res_data[30:0]`` is the
result in Montgomery form, below p. ``res_data[31]`` is 1 when any element
of the table was p or more. ``res_valid`` stays 1 and ``res_data`` stays
unchanged until the transfer. After a core reset ``res_data`` reads 0 until
the next result reaches the port.

The unit has two result slots, the port register and one pending register.
A slot is reserved when the last beat of a table enters the datapath and
freed when its result is transferred. The last beat of a table enters the
datapath only while fewer than two slots are reserved. When ``res_ready``
stays 0, the unit therefore completes two tables and then holds the third
table's last beat. No result is lost or reordered. A result in the pending
register takes the port at the transfer of the result ahead of it, so
``res_valid`` stays 1.

4.5 Latency figures
-------------------

``stream_cycles`` counts the cycles from the first accepted beat of a
table to the first cycle with ``res_valid`` 1 for that table, both
included, for a table of 2^16 entries streamed without gaps and without
back-pressure. Its limit is 8,216.

``tail_cycles`` counts the cycles from the cycle in which the last beat of
a table is accepted to the first cycle with ``res_valid`` 1 for that
table, both included, when the result slots are free. Its limit is 24.
The datapath gives 21 (the stage allocation is in the specification).

The 1.2 GHz grade of releases 1.3 and 1.4 and its changed top of release
1.5 have the pipeline of release 1.2, so every cycle figure of this
document holds for them unchanged: a build of both tables takes 614
cycles (617 at h = 8), a 2^16-entry table 8,212 and the tail 21. Only the core clock
period differs (833 ps).

5 Register ring
===============

5.1 Words and frames
--------------------

The ring carries 16-bit words under valid and ready on ``ring_clk``. Bit 15
of a word is the first-word mark. A frame is exactly three words: a header
with the mark set, then two data words with the mark clear.

=========== ========== ========================================================
Word        Bits       Field
=========== ========== ========================================================
header      15         FIRST, 1
header      14         WRITE, 1 for a write, 0 for a read
header      13         RESP, 1 in a response
header      12:8       HOPS, hop count
header      7          NACK, 1 in a response whose access was not performed;
                       ignored in a request
header      6:0        ADDR, register address
data 1      15         FIRST, 0
data 1      14:0       VALUE[29:15]
data 2      15         FIRST, 0
data 2      14:0       VALUE[14:0]
=========== ========== ========================================================

5.2 Forwarding and serving
--------------------------

Every word passes a two-entry stage in the node. The node handles each
frame by its header:

* A response (RESP = 1) or a request with HOPS = 0 is forwarded unchanged.
* A request with HOPS of 2 or more is forwarded with HOPS reduced by one.
* A request with HOPS = 1 is served by this node. Its three words are
  taken in, and a response frame of three words is sent in its place with
  RESP = 1, HOPS = 0 and the same WRITE and ADDR. A read response carries
  the register value. A write response carries the request's data words.
  NACK is set as section 5.4 states.

A word with FIRST = 1 always starts a new frame. If it arrives in the
place of a data word, the frame in progress is dropped. Words already
forwarded stay forwarded, so the next node drops its part of the frame in
the same way. After a ring reset and after a dropped frame, the node
discards words until one with FIRST = 1 arrives.

``ring_in_ready`` is 0 while the ring domain is in reset, while the stage
is full, and while a served write waits for its crossing to the core
domain. Frames keep moving during a core reset.

5.3 Registers
-------------

Register values are up to 30 bits wide. Bits not listed read as 0 and are
ignored on write.

======= ============= ===== ====== =============================================
ADDR    Name          Acc   Reset  Fields
======= ============= ===== ====== =============================================
0x00    CTRL          RW    0x1    bit 0 CMD_EN: 0 holds cmd_ready low;
                                   from release 1.5, in the changed top
                                   only, bit 1 STALE_MASK: 1 keeps a
                                   build start from setting STATUS bit
                                   12 (section 3.3)
0x01    SCRATCH       RW    0x0    bits 29:0, no function
0x02    ERR_CLEAR     WO    --     a 1 in bit k clears STATUS bit 8+k,
                                   k = 0 to 3; from release 1.2 a 1 in
                                   bit 4 clears STATUS bit 12; reads as 0
0x04    STATUS        RO    0x0    see below
0x05    RESULT_COUNT  RO    0x0    bits 15:0, results transferred, wraps;
                                   counts a transfer one cycle after it
0x06    SESSION       RO    0x0    bits 15:0 tables not yet started in the
                                   open session, bits 19:16 its h; the
                                   open session is the one whose BUILD
                                   started last, also while an older one
                                   still has results in the slots; a
                                   table has started once its first beat
                                   is accepted, also while that beat
                                   waits in the skid buffer; with no
                                   session open, bits 15:0 read 0 and
                                   bits 19:16 keep the h of the last
                                   session, 0 after a core reset
0x10    NODE          RO    --     bit 0 CORE_IN_RESET, as the ring sees it
======= ============= ===== ====== =============================================

STATUS has these bits.

===== =============== ==========================================================
Bit   Name            Meaning
===== =============== ==========================================================
0     SESSION_OPEN    a BUILD has started and not every result is transferred
1     BUILDING        a build runs
2     BUILD_WAITING   a BUILD is in the command register and has not
                      started, which one that starts at once is for the
                      cycle after its accept
4:3   SLOTS           result slots reserved, 0 to 2
8     OPCODE_ERR      sticky: a command with an unknown opcode
9     CHAL_ERR        sticky: a CHAL with v above 19 or a value of p or more
10    BUILD_ERR       sticky: a BUILD with T = 0 or h above 8
11    WIT_RANGE       sticky: a witness element of p or more
12    CHAL_STALE      sticky, from release 1.2: a build started with a
                      challenge that no CHAL had written since the last
                      build start (section 3.3)
===== =============== ==========================================================

A sticky bit that is set and cleared in the same cycle stays set. Bit 12
and ERR_CLEAR bit 4 exist in the changed top of release 1.2 and in every
later level. In the top of release 1.1, STATUS bit 12 reads as 0 and
ERR_CLEAR bit 4 is ignored.

CTRL bits 1:0 act in each level as the table below gives. In the changed
top of release 1.5 every performed CTRL write loads both bits.

======================= ============================= ====== ================
Release and level       Configuration                 Bit 0  Bit 1
======================= ============================= ====== ================
1.1 top                 ``chiffonier_mle``            CMD_EN reads 0, ignored
1.2 changed top         ``chiffonier_mle_eco``        CMD_EN reads 0, ignored
1.3 and 1.4 grade top   ``chiffonier_mle_1200``       CMD_EN reads 0, ignored
1.4 metal-only trial    ``chiffonier_mle_1200_metal`` CMD_EN reads 0, ignored
1.5 changed top         ``chiffonier_mle_1200_mask``  CMD_EN STALE_MASK
1.6 low-power top       ``chiffonier_mle_lp``         CMD_EN reads 0, ignored
1.7 compact top         ``chiffonier_mle_compact``    CMD_EN reads 0, ignored
mended tops (section 7) as their released top
======================= ============================= ====== ================

5.4 Access outcomes
-------------------

CTRL, SCRATCH, ERR_CLEAR, STATUS, RESULT_COUNT and SESSION are core
registers: they live in the core domain. A write to one crosses by a
four-phase handshake, and its response leaves only after the handshake has
closed. A read returns the ring domain's copy, which the core domain
refreshes continuously. NODE lives in the ring domain.

============================================ ================================
Case                                         Outcome
============================================ ================================
read of a core register                      NACK = 0, value from a copy
                                             loaded in the core domain after
                                             the last performed write and
                                             after the end of the last ring
                                             reset, and at most 12 rising
                                             edges of ``ring_clk`` before the
                                             response header is first
                                             offered; the read waits for
                                             such a copy
read of a core register while the ring       NACK = 0, the register's reset
sees the core domain in reset (section 6)    value, without waiting
read of NODE                                 NACK = 0, its value
write of CTRL, SCRATCH or ERR_CLEAR          performed, NACK = 0
write whose last word is taken, or whose     not performed, NACK = 1, ring
crossing is open, while the ring sees the    keeps forwarding
core domain in reset (section 6)
write of a read-only register                not performed, NACK = 1
access to an unlisted ADDR                   not performed, NACK = 1, a read
                                             returns 0
============================================ ================================

ERR_CLEAR is a core register for reads too, so it reads 0 from a fresh
copy as the others do. A write is decided when its last word is taken, so
it is in flight from that cycle until its response starts. A write that
the core reset meets in flight is not performed, as the table gives, and
the register then holds its reset value. A write whose header came before
that reset and whose last word came after the ring saw its end is
performed. A write in flight when
a ring reset begins gets no response, because the ring reset drops the
frame. Whether the core register takes that write is free: it holds either
its old value or the whole new one, never a mixture.

Both clocks must run whenever the node can be addressed on the ring,
because a core-register access waits for the core domain and holds the
ring meanwhile.

6 Resets
========

Both resets are active low and may be asserted and released at any time.
Each is sampled by two flip-flops of its own domain on assertion and on
release, so the domain enters reset at the second rising edge of its clock
after the pin falls and leaves it at the second edge after the pin rises.
The minimum length of either reset is four ``ring_clk`` cycles (40 ns), with
both clocks running. A shorter core reset is outside this specification.
In scan mode it can leave registers behind the clock gates of the
low-power top as released in 1.6 with their old values, and SESSION may
then read the old table count (specification, section 5.3), and in the
mended tops of section 7 it resets nothing if it spans fewer than three
rising edges.

A core reset alone clears the command register, challenges, the written
flags of release 1.2, sessions, the skid buffer, the datapath, the result
slots, CTRL, SCRATCH, STATUS, RESULT_COUNT and the core side of both
crossings. CTRL takes its reset value 0x1, so in the changed top of
release 1.5 the mask is 0 after a core reset. ``wit_ready`` and
``cmd_ready`` are 0 from the cycle in which the core domain enters reset,
and ``res_valid`` is 0 from the next cycle. A beat or command accepted in
the two cycles before that is discarded with everything else. The core
reset also reaches the ring domain through two flip-flops there. The ring
sees the core domain in reset from the second rising edge of ``ring_clk``
after the core domain enters reset to the second edge after it leaves
reset, give or take the one edge by which a synchronizer may resolve
late. In that window core-register reads return reset values and writes
are not performed (section 5.4), while frames keep moving.

A ring reset alone clears the node, its copy of the core registers and the
ring side of both crossings. ``ring_in_ready`` and ``ring_out_valid`` are 0
from the cycle in which the ring domain enters reset. The core domain keeps
CTRL and SCRATCH and evaluation goes on. In the changed top of release
1.5 the kept CTRL includes the mask. The first read after the reset waits
for a fresh copy (section 5.4).

In the first cycle after a reset ends, each port behaves as after power-up:
``cmd_ready`` rises with CTRL.CMD_EN at its reset value 1, and the ring
accepts a frame header.

7 Test
======

``scan_mode`` is 1 in the test modes and 0 in functional use. With it at 1
the logic of each domain is held in reset only while both its pin is low
and its synchronizer holds the domain in reset as section 6 gives it. The
logic thus enters reset as in functional use and leaves it as soon as the
pin rises, two edges before the ports resume. A pin held low across fewer
than three rising edges resets nothing. The ready and valid outputs keep
the timing of section 6, so ``cmd_ready``, ``wit_ready`` and
``ring_in_ready`` are 0 at every edge at which the logic behind them is in
reset, and ``res_valid`` is 0 from the cycle after the domain enters
reset, as in functional use. The ring node sees the core logic's reset
through its two flip-flops, so the window of section 6 opens as in
functional use and closes up to two ``core_clk`` edges earlier, and a ring
write that meets it is not performed and gets NACK = 1 (section 5.4). The
function is otherwise the same as in functional use, and the unit works
with ``core_clk`` at any period from 943 ps to 10 ns.

This holds for the mended tops of the table below. The tops as released up
to release 1.6 and the compact derivative's top take the logic's reset in
test mode from the pin alone, while the ready outputs keep the timing of
section 6. In test mode the command and ring input ports of those tops can
each take a transfer at the first two edges at which the logic behind them
is in reset and the witness port at the first, ``res_valid`` and
``ring_out_valid`` fall at the first edge after the pin falls, and the
ring node sees the logic's reset, which follows the pin. Each mended top
is its part's top with a metal change, so it keeps that top's frame, cells
and pins. The compact derivative is not yet released, and its mended top
is the one to ship.

=============================== ================================== ===========
Top as released                 Mended top                         Part
=============================== ================================== ===========
``chiffonier_mle_eco``          ``chiffonier_mle_eco_reset``       1.06 GHz
``chiffonier_mle_1200_mask``    ``chiffonier_mle_1200_reset``      1.2 GHz
``chiffonier_mle_lp``           ``chiffonier_mle_lp_reset``        low-power
``chiffonier_mle_compact``      ``chiffonier_mle_compact_reset``   compact
=============================== ================================== ===========

The top of release 1.1 and the grade top of release 1.4 stand only as the
bases of their changed tops and are not mended.

``scan_en`` = 1 shifts every chain and forces every clock gate on.
``scan_in[i]`` and ``scan_out[i]`` belong to the same chain. Chains 0 to 15
are those of the slices (slice s, chain k at index 4s + k), chains 16 to
18 hold the top's core-domain flip-flops and chain 19 its ring-domain
flip-flops.
