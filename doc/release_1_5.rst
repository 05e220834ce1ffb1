.. ============================================================================
.. release_1_5.rst : release note of Chiffonier-MLE 1.5
.. ============================================================================

=============================
Chiffonier-MLE release 1.5
=============================

Release 1.5 of Chiffonier-MLE adds a stale-challenge mask, CTRL bit 1, to
the top of the 1.2 GHz grade as a metal-only change of its release 1.4
layout. Every cell of that top keeps its place and its master, and only
wires and vias change, on eight masks. The grade's slice, the release 1.4
base and the 1.06 GHz part are unchanged. In one clean-checkout ``make
signoff``, whose sign-off runs are held to the release bars, the eight
configurations give SIGNOFF PASS and every own check passes on them, so
release 1.5 is signed off as a whole. One own check, ``mask-paths``, failed
in that run on its make rule, which gave the timing script no output
folder. The rule was fixed and the check passed on the same build.

1 Changes since 1.4
===================

The table lists the changes and their reasons.

=================================== ==========================================
Change                              Reason and effect
=================================== ==========================================
STALE_MASK, CTRL bit 1              While it is 1, a build start does not set
                                    CHAL_STALE, for firmware that runs several
                                    sessions over one set of challenges on
                                    purpose. Changed grade top only
                                    (specification, section 14; interface,
                                    sections 3.3 and 5.3).
Mask patches in ``eco/mask/``       RTL, model and bench patches applied by
                                    ``make mask-src`` to a copy of the grade's
                                    sources, with their own synthesis and
                                    design file. The patch lists of 1.2 and of
                                    the grade are unchanged (SM-1).
Level ``top_1200_mask``             The hand-written change on 14 spares of
                                    three clusters, run by the metal-only
                                    stage on the routed release 1.4 top,
                                    beside the stage's trial level (SM-3).
``layers`` line of the metal stage  Keeps the touched nets' routes on chosen
                                    layers: the change routes on M2 to M5, so
                                    33 nets are rerouted, none moved aside,
                                    and eight masks change (SM-2).
Changed top's sign-off              ``chiffonier_mle_1200_mask``: locked
                                    limits of the grade top, the
                                    resynthesized RTL as reference, the new
                                    registers in the crossings, a frozen table
                                    of base layers, ports, pins, pin order,
                                    outline and the layers V5 to M9, and goals
                                    of no cell changed and at most 66 nets
                                    rerouted.
Own checks of the changed top       ``make checks-mask``, in ``make checks``.
                                    The spare check takes change files and
                                    reports the used spares; ``mask-layers``
                                    counts the changed masks from both GDS
                                    files; ``mask-paths`` times the change's
                                    paths before and after.
``make signoff``                    Also signs off the metal stage's trial
                                    configurations and the changed top.
Hand-off set of the changed top     ``HANDOFF_LEVELS="slice_1200
                                    top_1200_mask"``, release 1.5, with the
                                    spare inventory and the spare check's
                                    report.
CI                                  The mask's model test, its bench in the
                                    four-state simulator, and sign-off's lock,
                                    design and bench of the changed top.
=================================== ==========================================

2 Figures
=========

The figures below come from ``make THREADS=4 signoff SIGNOFF_FLAGS=--release``
in a fresh clone of commit 95ee121 with an empty ``build/``
(``runs/signoff/release_1_5.txt``), and from ``make handoff`` and ``make
handoff-timing`` for the three hand-off sets, ``make released-compare``
against the release build of 1.4 and ``make spareless-compare`` against
that of 1.3, on the same build. The changed top's recorded sign-off
figures and the picture rule were committed during the run and pulled into
the clone before its sign-off started. Later commits change documents,
records and pictures only.

Every released level is unchanged: the final DEF of the slice, the 1.1 top
and the changed top of 1.06 GHz and of both grade levels of release 1.4
equal those of the release 1.4 build byte for byte, and their GDS equal it
in cells and shapes. The grade built without spares equals the release
1.3 build. Their sign-off figures are those of release 1.4.

=========================================== ================ ================
Figure                                      top 1.2 GHz      changed top
                                            (release 1.4)    (release 1.5)
=========================================== ================ ================
Sign-off verdict                            PASS, 30 checks  PASS, 30 checks
Setup slack, SS, functional                 +59.7 ps         +59.7 ps
Hold slack, FF                              +9.7 ps          +9.7 ps
Static IR drop (limit 2.0%)                 1.43%            1.43%
Power on the workload (estimate)            183.4 mW         183.4 mW
Cells added, removed, resized, moved        --               0, 0, 0, 0
Spares taken                                --               14 of 390
Nets rerouted                               --               33 (at most 66)
Masks changed                               --               V1 to V4, M2 to M5
Lines and branches covered                  100%, 99.4%      100%, 99.4%
Mutants caught (all, control)               30/30, 18/20     30/30, 18/20
RC correlation, worst of 1,000 paths        +4.48%           +4.48%
Flat timing, setup SS / hold FF             +33.2 / +9.7 ps  +33.2 / +9.7 ps
=========================================== ================ ================

Loaded alone, the changed top's hand-off set gives sign-off's setup and
hold within 0.87 ps, the grade's set within 0.74 ps and the 1.06 GHz set
within 0.57 ps (``make handoff-timing``).

The new paths meet setup by at least 341.4 ps at SS and hold by at least
38.9 ps at FF (``make mask-paths``; the engineering change note, section 6,
gives each path before and after). The metal-only stage ran in 8 s. Both
trial configurations of the stage give SIGNOFF PASS in the same build.

3 Open items
============

``tb/pending`` holds no row.

4 Known limits
==============

* The change used the ring node's nearest spare cluster. 611 of the 872
  ring-domain cells now lie beyond 30 um of a free NAND of their clock (up
  to 49 um), so a later fix there must take spares from further away.
* The own equivalence check of the changed top gives the three spare flops
  of the change their registers' names in the checker's copy of the
  netlist. Sign-off's equivalence takes the netlist as it is.
* Sign-off's bench takes at most twelve runs, which the locked bench
  fills, so the mask's cases close the ``commands`` run.
* The grade top's setup slack stays at +59.7 ps: its tree stage kept the
  repair's sizing step (run record "Release 1.4: two review findings").
  The 1.4 base does not change in this release, and the next base build is
  planned without that step at the grade top.
* The SRAM and register-file macros have typical-only timing views and no
  layout. Every timing, power and IR figure through them is an estimate.
* The RC correlation holds with little to spare: +4.48% on the grade's
  top, -4.87% on its slice with the refitted table, and +4.99% on the tops
  of 1.06 GHz.
* No spares in the 1.06 GHz part. The grade keeps the design names
  ``mle_slice`` and ``chiffonier_mle``.
* The CHAL_STALE checker reaches inside the design, so sign-off's own bench
  and the netlist runs do not take it.
* Six mutants of 1.1 survive, argued unobservable (run record "Surviving
  mutants"). The equivalence job treats the reference's x as don't-care.

5 Rebuilding
============

On a machine with the ASAP7 kit, the tools of ``tools/README.rst`` and the
sign-off command, ``make THREADS=4 signoff`` in a fresh clone rebuilds every
level, the changed grade top included, and judges all eight
configurations. ``make handoff`` writes the 1.06 GHz set, ``make handoff
HANDOFF_LEVELS="slice_1200 top_1200"`` the grade's and ``make handoff
HANDOFF_LEVELS="slice_1200 top_1200_mask"`` the changed grade top's, and
``make handoff-timing`` with the same setting times a set against
sign-off.
