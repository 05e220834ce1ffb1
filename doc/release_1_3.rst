.. ============================================================================
.. release_1_3.rst : release note of Chiffonier-MLE 1.3
.. ============================================================================

=============================
Chiffonier-MLE release 1.3
=============================

Release 1.3 of Chiffonier-MLE adds a 1.2 GHz speed grade of both levels,
``mle_slice_1200`` and ``chiffonier_mle_1200``, beside the 1.06 GHz part of
release 1.2. The grade has the function and cycle figures of release 1.2,
the stale-challenge flag included, and drops into the same chip floorplan.
The 1.06 GHz part stays as it was released and still builds. In one
clean-checkout ``make signoff`` the five configurations give SIGNOFF PASS
and every own check passes on them, so release 1.3 is signed off as a
whole.

1 Changes since 1.2
===================

The table lists the changes and their reasons.

=================================== ==========================================
Change                              Reason and effect
=================================== ==========================================
1.2 GHz grade of both levels        The accelerator's faster part runs the
                                    core clock at 833 ps. The grade is a new
                                    layout of both levels from the sources of
                                    1.2, with constraints, margins and
                                    sign-off configurations of its own
                                    (specification, section 12).
No RTL change in the grade          SLVT and sizing, which synthesis and the
                                    repairs take on the critical cones, gave
                                    the slice the 84 ps it needed; the cycle
                                    figures stay at 614, 8,212 and 21.
Top pins framed by 1.2              The top's pins stage copies every signal
                                    pin from the changed top of 1.2, so the
                                    grade keeps its die, ports, pin positions
                                    and order; sign-off's frozen table holds
                                    them.
Global-route reserve of the grade   The grade's top routes with an adjustment
                                    of 0.10 in place of 0.15, because the
                                    west mouth of the centre channel stayed
                                    over capacity.
Shared scripts switched by setting  Margins file, pin frame and routing
                                    adjustment are settings that only the
                                    grade gives. The released levels rebuild
                                    to the same final DEF and GDS
                                    (``make released-compare``).
Open items in ``tb/pending``        The locked list holds one row,
                                    ``*_1200*``, for items of the grade only.
CHAL_STALE checker                  A checker bound into the core registers
                                    catches a clear that wins over a set in
                                    the same cycle, in the four-state runs
                                    (``make stale-fault-eco``).
Hand-off shift constraints of the   ``scan_en`` is held at the scan flops, so
grade                               that OpenSTA times the memories behind the
                                    clock gates as sign-off does.
=================================== ==========================================

2 Figures
=========

The figures below come from ``make signoff`` in a fresh clone of commit
4be9aa2 with an empty ``build/`` (72 minutes, ``runs/signoff/release_1_3.txt``),
and from ``make handoff``, ``make handoff-timing`` and ``signoff run
--release`` on the same layouts. The grade's hand-off set was written again
on that build from commit 7cea5ab, which since 4be9aa2 changed only the
hand-off constraints script, its make settings and documents. Later
commits change documents, records and pictures only. The 1.06 GHz figures
equal those of release 1.2.

=========================================== ================ ================ ================ ================
Figure                                      ``mle_slice``    changed top      ``mle_slice``    top
                                            1.06 GHz         1.06 GHz         1.2 GHz          1.2 GHz
=========================================== ================ ================ ================ ================
Sign-off verdict                            PASS, 28 checks  PASS, 30 checks  PASS, 28 checks  PASS, 30 checks
Setup slack, SS, functional                 +26.8 ps         +117.6 ps        +46.2 ps         +111.7 ps
Setup slack, SS, shift                      +4,475 ps        +265.6 ps        +4,608 ps        +271.5 ps
Hold slack, FF                              +10.4 ps         +11.3 ps         +10.5 ps         +9.9 ps
Static IR drop (limit 1.0%, 2.0%)           0.29%            1.24%            0.43%            1.43%
Power on the workload (estimate)            34.8 mW          159.3 mW         40.2 mW          183.3 mW
Cells after synthesis                       12,040           14,577 own       12,820           14,987 own
Placed cells                                13,101           19,969 own       14,242           20,176 own
Cell area                                   1,851.5 um2      2,798.4 um2      1,988.1 um2      2,848.1 um2
SLVT share                                  6.4%             8.1%             14.8%            21.3%
RC correlation, paths within 5%             1,000, -2.22%    1,000, +4.99%    1,000, -4.00%    1,000, +4.18%
Flat timing, setup SS / hold FF             --               +26.1 / +9.8 ps  --               +45.6 / +9.9 ps
=========================================== ================ ================ ================ ================

The bench reads 614 cycles for the build (limit 800), 8,212 for a
2^16-entry table (8,216) and a tail of 21 (24) on every top, the grade
included. The grade's slice places at 58.7% (ceiling 60%). Its chains are
balanced at 4 x 425 a slice and 1,051, 1,052, 1,052 and 169 at the top,
and every one flushes. No control output is unknown after reset, the IR
drops add to 1.86% of 3%, and the placed and final netlists of both grade
levels equal the RTL with ``scan_en`` held low and differ with it free.
The grade's stage margins, derived at 833 ps, let no endpoint escape. Its
hand-off set lies within 0.23 ps of sign-off, and the 1.2 set within 0.6 ps.

3 Open items
============

``tb/pending`` holds no row. ``signoff run --release`` gave SIGNOFF PASS on
all five configurations in the release run (section 2).

4 Known limits
==============

* The SRAM and register-file macros have typical-only timing views and no
  layout. Every timing, power and IR figure through them is an estimate.
* The RC correlation holds with little to spare: +4.18% on the grade's
  top and +4.99% on the tops of 1.06 GHz, each worst path starting at the
  core reset synchronizer.
* The grade's top keeps less global-route reserve in the centre channel
  than the 1.06 GHz top. At the released 0.15 its west mouth stays one
  track over on one gcell edge.
* The largest shift near the target exceeds margin + 10 ps at the top's
  placement in the grade and at four of eight stages of the 1.06 GHz part,
  while no endpoint escapes its margin.
* The CHAL_STALE checker reaches inside the design, so sign-off's own bench
  and the netlist runs do not take it, and the bench meets a set and a
  clear in one cycle in one run only.
* The hand-off set of 1.2 keeps its released shift constraints, with which
  OpenSTA leaves the memories behind the clock gates untimed in shift mode
  (integration notes, section 11).
* The layout holds no spare cells. A change after masks would need new
  base layers.
* The grade keeps the design names ``mle_slice`` and ``chiffonier_mle``, so
  a chip takes one grade or the other.
* Six mutants of 1.1 survive, argued unobservable (run record "Surviving
  mutants"). The equivalence job treats the reference's x as don't-care.

5 Rebuilding
============

On a machine with the ASAP7 kit, the tools of ``tools/README.rst`` and the
sign-off command, ``make THREADS=4 signoff`` in a fresh clone rebuilds every
level of both grades and judges all five configurations. ``make handoff``
writes the hand-off set of release 1.2, and ``make handoff
HANDOFF_LEVELS="slice_1200 top_1200"`` that of the grade.
