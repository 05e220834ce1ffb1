.. ============================================================================
.. design_review.rst : review findings against the plan
.. ============================================================================

==============================
Chiffonier-MLE design review
==============================

The plan was reviewed against the requirements by reviewers who had no part
in writing it. They worked concrete cases through the plan, recomputed its
budgets, and reported only faults that they could show with a failing case.
Every finding below was fixed in the plan before the RTL was written, and the
specification states the plan as fixed.

1 First review
==============

The first review covered ordinary operation, limits, errors and mode
changes, and the budgets. Its ten findings are listed in the table below.
Bench runs and sign-off checks are named as the testbench and the sign-off
command name them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-1
     - BUILD with h = 0 and three tables while ``res_ready`` is held low.
       The second result arrives while the first still waits in the result
       register, and one of them is overwritten or dropped because nothing
       can stall the stream.
     - high
     - Two result slots. The last beat of a table is held in the skid
       buffer until a slot is free, and ``wit_ready`` falls on the buffer
       count plus the beats still in flight.
     - Bench run ``backpressure``, with ``res_ready`` low across three
       tables. Every result must arrive, in order.
   * - DR-2
     - A stall leaves k beats in the skid buffer, which then fills as fast
       as it drains. A later table without back-pressure sees a tail of
       about 22 + k cycles, up to 86.
     - medium
     - After a stall ``wit_ready`` stays low until the skid buffer is
       empty, so later tables take the bypass.
     - Bench run ``backpressure``, with short stalls followed by tables
       that meet no hold. Their tails must be at most 24 cycles.
   * - DR-3
     - A BUILD accepted one cycle after the last beat starts its seeds on
       the top multiplier while the last weighting product is still in it,
       and the new high table overwrites the banks that the old tail reads.
       A BUILD with zero tables leaves ``wit_ready`` high with no table
       defined.
     - high
     - A BUILD waits until the last result of the open session is in a
       result slot. A BUILD with zero tables or h above 8 is a command
       error and is dropped with a sticky error bit.
     - Bench run ``commands``, with a BUILD directly behind the last beat
       of a session, a BUILD of zero tables and one of h = 9.
   * - DR-4
     - ``core_rst_n`` falls just before an edge at which ``cmd_valid`` and
       the registered ``cmd_ready`` are both high. The sender sees the
       command taken and the unit discards it. ``wit_ready`` behaves the
       same, and a ring node in reset drops frames meant for later nodes.
     - high
     - Every ready output is gated by its domain's synchronized reset and
       is low from the cycle in which reset is entered. The ring gets
       ``ring_in_ready`` and ``ring_out_ready``.
     - Bench runs ``core_reset`` and ``ring_reset``, which assert each
       reset in each phase of a transfer on every port and access each
       port in the first cycle after the reset ends.
   * - DR-5
     - A core reset alone leaves the ring's copy of STATUS showing busy. A
       ring reset alone clears the control registers that the ring serves
       while the core keeps the old values. A ring write during an open
       transfer changes the held data under a request.
     - high
     - Control registers live in the core domain and are read back through
       a free-running snapshot. The core reset is synchronized into the
       ring domain, where it parks the ring side and returns reset values.
       ``ring_in_ready`` is low while a transfer is open. Each reset has a
       stated minimum length.
     - Bench run ``reset_min``, with each reset alone and both together at
       the minimum length, from a random start state and across a ring
       write.
   * - DR-6
     - At h = 0 no level writes eqH[0]. After power-up the result is
       unknown, and after a session with h = 3 it is scaled by the old
       product of (1 - r) over variables 12 to 14.
     - medium
     - BUILD writes Montgomery one (268435454) into eqH[0] of the start
       bank, chosen by the parity of h.
     - Bench run ``heights`` (h = 0 after h = 3), and sign-off gatesim
       from random start states.
   * - DR-7
     - The eqL read for the next beat is issued while the current beat
       waits in the input register. A gap in ``wit_valid`` lets the bank
       see a clock edge without chip enable, the bank model then drives X,
       and the next beat multiplies X.
     - medium
     - The bank read is issued in the cycle in which the slice captures
       the beat, with chip enable and address from ``wit_valid`` and the
       beat counter. No stage is added.
     - Bench run ``gaps``, on the RTL in sign-off bench and on both
       netlists in sign-off gatesim.
   * - DR-8
     - A bank draws 2.85 mW by its Liberty view at 1.06 GHz plus the
       2.5 mW allowance. Scaled from the kit's measured case, feed points
       40 um apart give 2.2% to 5.0% drop at the top, over its 2.0% share.
     - high
     - Feed points for each rail on a 30 um grid, each fed over the straps
       under a 10 um pad (about 1.2%, an estimate). Each bank clock is
       gated by its chip enable, and the slice has denser M5 straps over
       the bank row. The split stays 1.0% slice and 2.0% top.
     - Sign-off ir at both levels, and the project script in the sign-off
       run that adds the two drops against 3%.
   * - DR-9
     - M6 and M8 both run horizontally. With the row offset of the slice
       array, the M6 pins of the R0 and MX copies fall 2.5 um apart modulo
       the strap pitch, so one M8 pattern misses one row of slices.
     - medium
     - The top drops from M9 to the slice M6 pins through stacked vias
       where they cross, and each slice gets a top grid of its own with M8
       straps between its pin pairs and an M7 spine on one rail. The top
       bands carry their own M5 and M6 straps.
     - Sign-off grid and macros at the top, and the M7 tracks taken,
       counted in the top floorplan run record.
   * - DR-10
     - A keep-out of 116 x 85 um is 9,860 um2, below a tenth of a
       372 x 266 um die (9,895 um2). A west band wider than 51.6 um pushes
       the slice array under the keep-out.
     - medium
     - Keep-out of at least 117 x 85 um, west band at most 51 um, east
       band about 117 um, all recomputed from the first synthesis.
     - The floorplan check in CI, which checks the keep-out area and
       corner and that no cell or signal wire lies in it.

2 Second review
===============

A second review of the fixed plan worked the resets and the two crossings
through cycle by cycle. Its five findings are listed in the table below. All
five were fixed in the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R2-1
     - The reset pins were asserted asynchronously. Assertion reached the
       synchronous-reset flops, the ready gating and the other domain
       without a clock edge, so a request could be taken while its held
       data was partly reset.
     - high
     - Assertion and release of both resets pass two flip-flops of their
       own domain first. The minimum reset length is four ``ring_clk``
       cycles (40 ns).
     - Sign-off crossings, which shows that a raw reset pin reaches only
       synchronizer chains, and bench runs ``core_reset``, ``ring_reset``
       and ``reset_min``.
   * - R2-2
     - A ring read issued just after a write response, or just after a
       ring reset, returned a copy of the register taken before the write
       or the reset.
     - medium
     - A core-register read is served only from a copy loaded after the
       last performed write and after the end of the last ring reset.
     - Bench run ``ring``, with a read issued right after each write
       response, and run ``ring_reset`` with reads after a ring reset.
   * - R2-3
     - A ring reset in mid-frame left the node counting words from the
       middle of a frame, so every later frame was misaligned.
     - high
     - Bit 15 of every word marks the first word of a frame. A frame is
       exactly three words. A marked word in mid-frame drops the partial
       frame, and after a reset the node discards words until a marked
       one arrives.
     - Bench run ``ring``, with a marked word in mid-frame, and run
       ``ring_reset``, with a reset in each phase of a frame.
   * - R2-4
     - A short result stall left beats queued in the skid buffer because
       ``wit_ready`` fell only near a full buffer. Tables streamed after
       the stall went through the buffer and exceeded the 24-cycle tail.
     - high
     - ``wit_ready`` falls as soon as a beat is held back, whatever the
       buffer count, and stays low until the buffer is empty.
     - Bench run ``backpressure``, which measures the tail of every table
       after each short stall.
   * - R2-5
     - A ring write during a core reset, or just after it, had no defined
       outcome.
     - medium
     - While the ring sees the core domain in reset, and until two
       ``ring_clk`` edges after that reset ends, a write is not performed
       and its response carries NACK. Frames keep moving.
     - Bench run ``core_reset``, with ring writes across a core reset and
       just after one.

3 Review of the release 1.2 change
==================================

The stale-challenge change of release 1.2 was reviewed against the
requirements, the plan and the landed design of release 1.1 before any
patch was written. The functional cases worked through held (a CHAL and a
BUILD in consecutive cycles, a BUILD waiting behind a streaming session,
sessions back to back, command errors, h from 0 to 8, ERR_CLEAR against a
set, each reset alone in mid-session, and a STATUS read during the snapshot
handshake), and so did the figures (22 core registers and one ring copy bit,
a 77-bit snapshot, chains of about 1,052 and 169 flops). One fault was
shown.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - ECO-1
     - The top's worst correlated path, from the core reset synchronizer
       to ``u_result_port.result_taken``, read 972.0 ps estimated against
       925.8 ps extracted (+4.99%), 0.09 ps inside 5%. The new registers
       take the core reset, so as planned 21 new loads would join the net
       that this path starts on, and incremental routing could move
       neighbouring wires and clock trunks, which "no cell moves" does not
       protect.
     - medium
     - The new registers join the reset distribution at its nearest
       leaves in the west band, not at its trunk. Nets that the change
       does not touch are held in routing, and those that the router
       still moves aside are counted. ``make rc-correlate`` runs on the
       changed top.
     - ``make rc-correlate`` on the changed top (worst path +4.99%,
       972.1 ps against 925.8 ps); bench run ``core_reset`` of the
       changed top, with a CHAL in the first cycle after a core reset.

4 Review of the release 1.3 plan
================================

The plan of the 1.2 GHz speed grade was reviewed against the requirements,
the grade's limits and the landed design of release 1.2. The clocks,
crossings and resets at 833 ps, the macro power and the IR drop scaled by
the clock (slice 0.33%, top 1.40%, sum 1.73%), the cycle budgets, the SLVT
share, the top outline, the routing layers and the locked bench held. Four
faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - GR-1
     - An open-items row ``*`` would let a released level stand open. A
       row such as ``mle_slice:slack`` then passes the lock, so a shared
       script changed for the grade could turn a failing release 1.2
       level into SIGNOFF OPEN and still land.
     - high
     - The open items stand in ``tb/pending``, whose only locked row,
       ``*_1200*``, covers the grade's two levels and own checks whose
       key names the grade. A shared script that the grade changes is
       switched by the grade's settings, so the released levels build as
       before.
     - ``make released-compare`` against a build of release 1.2: the final
       DEF of the slice, the 1.1 top and the changed top equal byte for
       byte and their GDS equal in cells and shapes; the record check of
       their sign-off in the release run; ``signoff lock``.
   * - GR-2
     - Port budgets scaled by 833/943 give 376, 336 and 292 ps. A witness
       path that needs 400 ps inside the block passes such a limit but
       misses by 20 ps against the 425 ps that the chip states.
     - medium
     - The grade keeps the chip's outside delays, 425, 380 and 330 ps,
       which leave 380, 425 and 475 ps inside after the uncertainty.
     - Sign-off of ``chiffonier_mle_1200`` (sdc, slack) with these
       budgets in its constraints.
   * - GR-3
     - The released slice places at 56.8% of an 8,288.9 um2 core, and the
       floorplan check holds 52 to 58%. Raising the stage margins by 75
       to 85 ps alone took it to 57.9%, and the grade tightens every stage
       by 110 ps.
     - medium
     - The grade's floorplan check holds the slice's placed utilization
       at 60% at most (about 265 um2 of cells more than release 1.2), and
       the levers that cost no area come first.
     - ``make check-floorplan-1200`` and ``ci-layout-1200`` in CI; the
       utilization of each grade build in ``runs/runs.csv``.
   * - GR-4
     - The Montgomery multiplier serves the slice lanes and the top's
       high-table multiplier, so a stage in it adds two tail cycles and
       twelve build cycles. With one more stage in the reduction tree and
       one in a channel the tail reaches 25 against 24.
     - low
     - A stage in the shared multiplier counts as two tail and twelve
       build cycles, one in the slice lanes alone as one and nine.
     - The bench figures of the grade (``workload``, ``backpressure``,
       ``heights``): build, stream and tail cycles.

5 Review of release 1.2
=======================

A review of the landed release 1.2 found two faults, listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R12-1
     - The bench does not check that a CHAL_STALE set wins over ERR_CLEAR
       bit 4 in the same cycle, because the core cycle in which a ring
       write acts is not visible at the ports. Core registers in which
       the clear wins passed every run.
     - medium
     - A checker bound into the core registers
       (``tb/chal_stale_check.sv``) asserts that CHAL_STALE is 1 in the
       cycle after every set and reports each cycle in which a set and a
       clear meet. It runs in the four-state bench runs of the changed top
       and of the grade. Sign-off's own bench cannot take it, because its
       design check refuses a bench that reaches inside the design, and
       the netlist runs have no core registers to bind to.
     - ``make stale-fault-eco``: the ``commands`` run meets the case once
       (the ERR_CLEAR sweep) and passes on the RTL, and the same run on a
       copy where the clear wins stops at the assertion; the target fails
       when no run catches that copy or when the copy cannot be made.
   * - R12-2
     - The comment of ``clock_leaves`` in ``eco/insert.tcl`` said that the
       walk passes clock gates, while the code follows buffers and
       inverters only, so a register behind a clock gate can never be
       chosen.
     - low
     - The comment now says what the code does.
     - ``make released-compare``: the changed top's final DEF is equal to
       that of release 1.2.

6 Review of the release 1.4 plan
================================

The plan of the spare cells in the 1.2 GHz grade was reviewed against the
requirements, the grade's limits and the landed design of release 1.3.
Three faults were shown before the layout work, and two more were found
while the spare base was built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - SP-1
     - The plan held every cluster by dont_touch, the spare scan flops
       included. OpenROAD refuses to connect a pin of a dont_touch
       instance, so the tree builder stops, and the scan stitch, the
       buffering of scan_en and hold repair on a spare's scan input fail
       too.
     - high
     - dont_touch holds the combinational spares, the ties and the tie
       nets only. The spare flops stay free. The change stage clears
       dont_touch on the spares that it takes.
     - ``make final-1200`` with spares; ``make check-spares-1200`` finds
       each spare flop on a built leaf of its domain's tree, ungated, and
       in its chain file, and no dont_touch on a flop.
   * - SP-2
     - The reach of 15 and 25 um could not be met where the clusters were
       planned: the top's registers in the vertical channel and
       ``u_sequencer.chal`` lie 74 um or more from either band, and cells
       at the slice's bank pins lie up to about 50 um from a cluster below
       the banks. The distance measure was not stated.
     - medium
     - The reach is 20 um in a slice and 30 um at the top, Manhattan
       between cell centres, to a spare of each kind of the cell's own
       clock domain. Clusters stand in the free rows of the vertical
       channel too. Cells in the slice's bank gaps are measured and their
       distance stated, and the gaps keep their room for hold buffers.
     - ``make check-spares-1200`` reports each kind's worst distance over
       every logic cell and over the gap cells, and ``make
       spare-fault-1200`` sees it fail with a cluster removed.
   * - SP-3
     - The first grade build overflowed by 20 tracks on 19 gcell edges at
       the centre channel's west mouth, and release 1.3 is still one track
       over there at an adjustment of 0.15. A cluster there adds ten
       cells, a clock leaf, scan hops and tie nets under the witness bus's
       tracks.
     - medium
     - No cluster stands in the centre channel or within 2 um of it. The
       change stage routes incrementally at the level's own adjustment.
     - The grade top with spares routed at 0.10 without overflow; a
       global route at 0.15 compared with release 1.3, with the mouth's
       gcells (run record "Spare cells of the 1.2 GHz grade").
   * - SP-4
     - At the top, the centre channel holds repair and hold buffers up to
       about 65 um from its ends, and no cluster may stand in it, so these
       cells cannot lie within 30 um of a spare.
     - low
     - The channel's cells are measured and their distance stated, as the
       slice's gap cells are. A change there takes a spare from a band or
       from the vertical channel.
     - ``make check-spares-1200``: the excepted cells' worst distance per
       kind.
   * - SP-5
     - On the first spare base the slice's two worst paths of its 1,000
       read 5.38% and 5.02% fast against extraction with the wire table of
       release 1.1. Repair had rebuilt the enables of two bank clock gates
       into chains of x1 inverters whose nets climb a bank gap, where
       extraction gives 36 to 38% more capacitance than the table.
     - medium
     - The slice of the spare base takes a wire table refitted on its own
       layout (``make rc-fit-1200``, the procedure of ``make rc-fit``),
       laid over the released one. The top keeps the released table.
     - ``make rc-correlate-1200`` on the grade's layouts.

7 Review of release 1.3
=======================

A review of the landed release 1.3 found three items.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R13-1
     - The grade's run record gives the high-table multiplier's worst
       endpoints as +126.8 ps at both 943 and 833 ps, which looked like a
       copied figure.
     - low
     - Both figures were taken again from sign-off's slack tables
       (+126.757 ps at 943 ps, +126.767 ps at 833 ps). They agree by
       coincidence, and the row stands.
     - Run record "Release 1.3: three review findings", section 2.
   * - R13-2
     - The hand-off set of release 1.2 keeps shift constraints that hold
       scan_en at the port, with which OpenSTA times no memory behind a
       clock gate.
     - medium
     - Both hand-off sets hold scan_en at the scan flops and leave the
       gates' test enables out. Views and constraints only.
     - ``make handoff-timing`` on both sets: 328 and 394 memory inputs
       timed in shift, as at sign-off.
   * - R13-3
     - The slice's layout picture shows a void in the middle of its logic
       area.
     - low
     - None needed. The placement density stands at its floor of 0.55,
       above what the cells below the banks need, and the centre between
       the two lanes stays empty. No path within 180 ps of the worst
       crosses it, and it costs at most 1.5% of wire.
     - Run record "Release 1.3: three review findings", section 4.

8 Review of the release 1.5 plan
================================

A review of the plan for the stale-challenge mask as a metal-only change of
the grade's top found four items before the change was made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - SM-1
     - The change of release 1.2 applies every ``eco/*.patch`` in sorted
       order and the grade copies the result. A mask patch there would
       enter the 1.06 GHz changed top and the release 1.4 sources, or stop
       every change and grade build.
     - high
     - The mask's RTL, model and bench patches stand in ``eco/mask/``, and
       ``make mask-src`` applies them to a copy of the grade's sources,
       with a synthesis and design file of its own. The patch lists of
       release 1.2 and of the grade are unchanged.
     - ``make released-compare`` of all five released levels against the
       release 1.4 build, and the changed top's equivalence with its own
       synthesis (release record of 1.5).
   * - SM-2
     - The stage destroys the whole wire of every touched net, so a layer
       list or a rerouted-net ceiling fixed in advance cannot hold.
     - medium
     - Tap points were chosen on short nets of the west band, and the
       change file routes the touched nets on M2 to M5 (a ``layers``
       statement of the stage). The trial gave 33 rerouted nets, none moved
       aside, and no change above M5. The frozen table names V5 to M9, the
       ceiling is 66, and the masks are counted from both GDS files.
     - The changed top's sign-off (frozen with ``layers``, goals) and
       ``make mask-layers`` (8 masks: V1 to V4 and M2 to M5).
   * - SM-3
     - The trial change and the mask change would share one change file
       and one output folder, and whichever ran last would overwrite the
       other.
     - medium
     - The changed top is level ``top_1200_mask`` with its own change
       file, synthesis, design file and output folder. The stage's rules
       take the changed level and its change file as arguments.
     - ``make signoff`` signs off both trial configurations and
       ``chiffonier_mle_1200_mask`` in one build.
   * - SM-4
     - CTRL bit 1 could read 1 during a core reset once the mask had been
       set, since the copy is never reset and bit 0's term forces a 1.
     - low
     - Bit 1's read term is the CTRL decode AND NOT the ring's view of the
       core reset AND the copy bit, built from spares on the read
       multiplexer's qualified enable.
     - The patched bench sets the mask, asserts a core reset and reads
       CTRL as 0x1 during and after it.

9 Review of release 1.4
=======================

A review of the landed release 1.4 raised two items, which were examined
without changing its base.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R14-1
     - The grade top lost 52 ps of setup (+111.7 to +59.7 ps) at its tree
       stage, which the release notes put down to 16 hold misses left by
       the setup repair's hold pass.
     - medium
     - The 16 endpoints are write-data pins of the two witness skid
       memories, and the hold pass mended all of them. The loss comes from
       the repair's step that sizes every cell down for area, which release
       1.3 took back and release 1.4 kept. The next base build is planned
       with that step switched off at the grade top's tree stage.
     - Run record "Release 1.4: two review findings" and the flow notes,
       section 1.1. The 1.4 base is unchanged.
   * - R14-2
     - The grade slice's refitted wire table was only correlated on the
       layout that it was fitted on.
     - low
     - None needed. On the release 1.3 grade slice and on the 1.06 GHz
       slice the 1,000 worst paths lie within 5% with it (worst -4.33% and
       -2.30%).
     - Run record "Release 1.4: two review findings". No table changed.

10 Review of the release 1.6 plan
=================================

The plan of the low-power revision of the 1.06 GHz part was reviewed
against the requirements, the locked limits, the RTL of the result port,
the core registers and the slice, the flow's set-up, margin and gate
latency files, the bench's workload run and the memories' timing views.
The baseline of the release 1.5 build (34.84 mW a slice, 159.28 mW for
the unit) agreed with the run records. Five faults were shown, and the
plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - LP-1
     - Every level's synthesis reads all of ``rtl/*.sv`` and the grade
       copies it, so a changed unit added there would either redefine a
       module that the released levels and the locked bench use or change
       every released synthesis. The technology set-up bars the kit's
       clock gates for every level, the stage margins and the gate latency
       file are found by block name, and the latency file names only the
       memories' gates, so new gates would be timed with ideal clocks
       before the tree.
     - high
     - The revision has its own sources, cell list, stage margins, latency
       files naming every gate, wire-table setting and output folders,
       each chosen by a level setting as the grade's are. No released file
       is edited.
     - The source folder ``lp/rtl`` with its file list in ``lp/lp.mk``,
       the cell list ``build/tech_lp`` from ``lp/cell_list.py``, the
       margins ``flow/common/margins_lp.tcl``, the latency files
       ``flow/slice/clock_gate_latency_lp.tcl`` and
       ``flow/top/clock_gate_latency_lp.tcl`` (``make
       check-gate-latency-lp`` holds them to every gate), the wire-table
       settings ``LP_RC_TABLE_slice_lp`` and ``LP_RC_TABLE_top_lp``, and
       the results in ``build/*/slice_lp``
       and ``top_lp``. ``make released-compare`` of the six released
       levels against release 1.5 in the release run. The revision's
       stage-margin check at 943 ps (``make check-margins-lp``).
   * - LP-2
     - With the result port's clock stopped while it holds (``res_valid``
       1, ``res_ready`` 0), a core reset leaves ``res_valid`` set and the
       bench's ``core_reset`` run fails. Under back-pressure across three
       tables at h = 0, result 1 must load the pending slot and the slot
       count must move while the port holds, so a gate per unit or phase
       loses a result and releases a last beat with no free slot (DR-1).
     - high
     - Each gate's enable is the OR of every load condition of the
       registers behind it, the synchronous reset included, taken per
       register group and never per unit or phase.
     - The enables per register group in the gate tables of the
       specification, sections 15.5 and 15.6. Sign-off's gate simulation of the ``core_reset``, ``backpressure``
       and ``reset_min`` runs on the gated netlists, and ``make
       check-xcheck-lp``. ``make gate-fault-lp`` plants nine short
       enables and each is caught: no pending term in the result slot
       gate, no ``result_entered``, no ``session_go``, a shortened
       multiplier enable, no buffer count, no reset term in the count
       gate, no level end in the slice's challenge select and the entry
       delay on the write strobe fail bench runs. The result slot gate
       without its reset term passes the locked bench, which reads
       ``res_data`` only with ``res_valid``, and fails ``make
       check-xoutputs-lp``, which holds ``res_data`` at 0 after a core
       reset.
   * - LP-3
     - A 256x32 bank's timing view charges 1.345 pJ on both clock edges,
       2.85 mW when it is clocked every cycle, and leaks 0.13 mW. Each
       lane reads one bank for every beat and the banks are already gated
       by their chip enables, so about 6.9 mW of a slice's 14.84 mW above
       the allowance cannot move, and a goal of 85% of those 14.84 mW
       asked about 28% of the slice's standard-cell power.
     - high
     - The goal is set on the unit at 153.3 mW, a cut of 5.98 mW or 14.9%
       of its 40.15 mW of standard-cell power. The split is measured from
       sign-off's breakdown of the release 1.5 build before any change.
     - ``runs/power/baseline_1_5.txt`` (``make power-baseline``).
   * - LP-4
     - The workload streams four 2^16-entry tables with no gap and no
       back-pressure, 32,788 of its 34,027 core cycles. Gating in idle
       phases, stalls and the tail barely moves the figure, and hold
       multiplexers on the multiplier stages would sit on the slice's
       +26.8 ps paths for no gain.
     - medium
     - Register groups are gated by how long they stay idle while a table
       streams. No hold multiplexer is added to the multiplier cones.
     - ``runs/power/idle_registers_1_5.txt``, and no hold multiplexer on
       the multiplier cones.
   * - LP-5
     - The top's worst correlated paths run from
       ``u_core_reset_sync.stage2_n`` to ``u_result_port.result_taken``
       (+4.99%) and to ``pending_valid`` (+4.65%). A reset term of a new
       gate enable taken from that net adds load and wire to these paths,
       and the plan had no course for a miss of the released wire table
       on a new layout.
     - medium
     - The gates take their reset term from the synchronizer's
       ``port_block`` branch, which equals the core reset outside scan
       mode, so ``stage2_n`` and the core reset net carry no new load. The
       released wire table is used first, and a miss is refitted only with
       its cause, on one build of the revision, checked on another and
       laid over the released table for that level alone. The top's miss
       on crowded long nets in the centre channel was cured by holding
       its long nets to M4 and above, with no refit.
     - ``gate_rst`` taken from ``port_block`` in ``lp/rtl/chiffonier_mle.sv``,
       ``ROUTE_HOLD_LOWEST=M4`` in ``lp/lp.mk``, and ``make
       rc-correlate-lp`` on both levels of the revision (slice -2.82%,
       top +4.84%).

11 Review of the release 1.7 plan
=================================

The plan of the compact derivative of the low-power part was reviewed
against the requirements, the locked limits, the released outline
derivation, the keep-out rule, the bank macro's LEF and the top's bump
placement. Four faults were shown, and the plan was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Cover
   * - CD-1
     - With about 1,654 um2 of cells and 2,809 um2 of banks at 70%, the
       released rule (width up to 0.432 um, height up to 2.16 um) gives a
       core of 71.712 x 90.72 um, a slice of 6,861 um2 and a top of
       55,931 um2, both over their goals, at an aspect of 1.265, outside
       the floorplan check's 1% of 1:1.25. One step of slice height costs
       the top about 2,400 um2.
     - high
     - The core is taken on the grids whose utilization is nearest 70%
       and whose aspect lies within 1%: 71.280 x 88.560 um for the
       derivative's first synthesis (1,686.5 um2 after the scan swap),
       a slice of 6,662 um2 and a top of 273.888 x 195.480 um
       (53,540 um2).
     - ``make check-floorplan-compact`` (start outline, aspect, die area)
       and sign-off's ``die_area_um2`` goals of both levels.
   * - CD-2
     - The keep-out's bottom must clear the channel top by half a
       high-table bank and the core margins, which leaves a room of about
       68.6 um on the derivative's die. The plan's 72 x 75 um keep-out
       reached 6 um below its allowed bottom, and at 72 um wide it covered
       only 9.1% of the die.
     - high
     - The bands follow the released rule: an east band of 78.19 um, a
       keep-out of 78.19 x 68.58 um (5,362 um2 of a tenth of 5,354 um2)
       and a west band of 37.15 um, which still holds the skid buffer
       column, the port strips, the sequencer and the ring node.
     - ``make check-floorplan-compact`` (keep-out room, east and west
       band) and ``make check-keepout-compact`` (area, no cells, no signal
       wires on M1 to M7).
   * - CD-3
     - A bank has its 75 pins on M4 along one 42 um side and blocks M1 to
       M4, so only R0 and MY keep the pins reachable. In a core about
       71 x 89 um a row of eight leaves under 4 um for five pin gaps and
       two tiers of four leave under 5 um for the logic, so only a 2 x 2
       block at each side fits, where the outer column's 292 nets face
       the slice edge or the inner bank's back. The 148 slice pins also
       crowd the south strip.
     - high
     - Each lane's banks form a 2 x 2 block at its side, the outer pins in
       a 2.05 um edge channel, one inner and one outer bank on each
       ping-pong side, the tiers at the north edge so that the south
       strip stays for the pin escape and port registers. Both variants
       were placed, and the edge variant is kept for its congestion.
     - The placement record of both variants (specification, section
       16.3), ``make bank-paths-compact`` and the bank checks of ``make
       check-floorplan-compact``.
   * - CD-4
     - The released top places its bumps by the channels, a quarter pitch
       either side of each channel's centre line, not from the die's
       origin. On the derivative's die that rule leaves about 54 sites a
       rail against 70, while the same power falls on 78% of the area
       and the top already used 1.20% of its 2.0% share.
     - medium
     - The plan states the released rule with every site that falls on
       the die (54 VDD and 48 VSS bumps), and the top's drop was
       estimated at its first placement, about 1.75%, before the grid was
       kept.
     - Sign-off's IR figures of both levels (slice at most 1.0%, top at
       most 2.0%) and ``make check-ir-compact``.
