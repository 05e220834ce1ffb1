.. ============================================================================
.. release_1_1.rst : release note of Chiffonier-MLE 1.1
.. ============================================================================

=============================
Chiffonier-MLE release 1.1
=============================

Release 1.1 of Chiffonier-MLE takes the two bring-up targets that release
1.0 left short, the RC correlation and the stage margins, to their
measured causes, and is judged again by a clean-checkout ``make signoff``
at both levels, with ``make handoff`` from the same build. In that run both
levels give SIGNOFF PASS and every own check passes, the RC correlation at
both levels included, so the design is signed off as a whole.

1 Changes since 1.0
===================

The table lists the changes and their reasons. The RTL changed in one
place, for a reason that the correlation report gave.

=================================== ==========================================
Change                              Reason and effect
=================================== ==========================================
``res_ready`` reaches only the      The port paths of ``res_ready`` ran into the
result port's registers; the        result counter across the die. RESULT_COUNT
transfer is registered before the   now counts a transfer one cycle after it.
result counter                      The bench, mutants and equivalence follow.
Scan ports out of setup timing in   In ``func`` they carry no data. The check
``func``, hold kept                 ``make scan-idle`` shows both placed
                                    netlists equal to the RTL with ``scan_en``
                                    at 0 and different with it free.
Interface registers in strips at    The first register of every core input and
their ports' edges (top)            the last of every core output stand in an
                                    exclusive region along the port's edge
                                    (specification, section 6.4). Wire share of
                                    the port paths at most 1.3% on the routed
                                    scratch copy with strips (run record "RC
                                    correlation and flat timing", section 3.5,
                                    column "New netlist, strips").
Long nets held to their guides'     Nets of 30 um of guide and more keep their
layers (both levels)                guide's layers in routing: 89% of the
                                    channel length on the guide layer, against
                                    47%, at no cost in overflow or setup.
Wire table with via resistance and  One fitted scale on the via resistances, and
clock nets                          the clock nets in the fit, whose absence
                                    made the estimated clock 19.6 ps late on
                                    one launch register.
Clock gate latency before the tree  Synthesis and placement give each clock
                                    gate the early clock of the built tree
                                    (``make gate-latency``).
Hold repair at the tree stage       The padding of memory inputs is made before
                                    the tree stage's slack is taken.
Stage margins derived again         Slice 210/195/145/15 ps, top 175/75/45/10
                                    ps, checked on two later builds.
Check build at another period       ``CLOCK_PERIOD`` copies the constraints. At
                                    580 ps the slice misses sign-off on 8
                                    endpoints and none escapes its margins.
=================================== ==========================================

The spread of the top's own ``core_clk`` registers was 36.3 ps at SS on
the layouts of 1.0. It came from 21 challenge registers whose leaves the
tree builder hung on the far end of a west-band branch, and it cost no
setup or hold margin (run record "Clock trees across both levels"). On
the layouts of 1.1 it is 25.8 ps.

2 Figures
=========

The figures below come from ``make signoff`` in a fresh clone of commit
a132f81 with an empty ``build/`` (``runs/signoff/release_1_1.txt``), and
from ``make handoff`` and ``make handoff-timing`` on the same layouts.

=========================================== ==================== ======================
Figure                                      ``mle_slice``        ``chiffonier_mle``
=========================================== ==================== ======================
Sign-off verdict                            SIGNOFF PASS, 28     SIGNOFF PASS, 29
                                            checks               checks
Setup slack, SS, functional                 +26.8 ps             +117.6 ps
Setup slack, SS, shift                      +4,475 ps            +266.4 ps
Hold slack, FF                              +10.4 ps             +11.3 ps
Static IR drop (limit 1.0%, 2.0%)           0.29%                1.24%
Power on the workload (estimate)            34.8 mW              159.2 mW with slices
Die area (goal 8,700, 68,700 um2)           8,689.2 um2          68,673 um2
Cells after synthesis                       12,040               14,234 own
SLVT share (limit 28%)                      6.4%                 8.1% own, 6.9% chip
RC correlation, paths within 5%             1,000 of 1,000       1,000 of 1,000
                                            (worst -2.22%)       (worst +4.99%)
Hand-off timing against sign-off            within 0.3 ps        within 0.9 ps
=========================================== ==================== ======================

Flat timing across both levels gives +26.1 ps of setup at SS and
+9.6 ps of hold at FF. The bench reads 614 cycles for the build (limit
800), 8,212 for a 2^16-entry table (8,216) and a tail of 21 (24). Every
scan chain flushes, no control output is unknown after reset, the IR drops
add to 1.52% of 3%, every interface register lies in its strip from
placement to the final layout, and no endpoint escapes its stage margin.

3 Open items
============

``signoff/pending`` is empty. ``signoff run --release`` was run on both
levels in the release run (section 2).

The listing of the largest shift near the target against margin + 10 ps
is over at four of eight stages on the release layout. Its cause is named
in the run record "Setup margins by stage": the later repairs size cells
on paths that meet and spend slack down to their own margins, so the
largest shift grows with the margin. The specification's target, no
endpoint escaping its margin, holds on every build checked.

4 Known limits
==============

* The SRAM and register-file macros have typical-only timing views and no
  layout. Every timing, power and IR figure through them is an estimate,
  and so are the Liberty views of both levels on paths that touch them.
* The RC correlation is met on the release layout with little to spare:
  the top's worst path lies at +4.99%. Five of the six builds of 1.1
  before it missed at one level by up to eight paths, on register paths
  whose long nets extract up to 44% more capacitance than estimated with
  their layers held (run record "RC correlation and flat timing",
  section 3.7). A changed layout may miss again.
* The top's global route is at the edge of its capacity in the centre
  channel. Builds in which the challenge store and the high-table
  multiplier split between the column gap and the bands overflowed by
  hundreds to tens of thousands of tracks (run record "RC correlation and
  flat timing", sections 3.5 and 3.7). The release layout has no overflow.
* The core reset synchronizer gates both ``wit_ready`` and ``cmd_ready``
  and has no strip, so those two outputs keep a net of about 45 um.
* Six mutants survive, each argued unobservable at the ports by reasoning
  (run record "Surviving mutants").
* The equivalence job treats the reference's x as don't-care.
* The slice is planned at two lanes and 13,101 placed cells, the unit at
  72,233, against the plan's 24,000 and 111,000.

5 Rebuilding
============

On a machine with the ASAP7 kit, the tools of ``tools/README.rst`` and the
sign-off command, a fresh clone rebuilds the release with::

  make THREADS=4 signoff
  make THREADS=4 handoff handoff-timing picture

``build/`` may be a link to a cache folder and must start empty. The runs
repeat exactly at four threads.
