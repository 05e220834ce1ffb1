.. ============================================================================
.. release_1_2.rst : release note of Chiffonier-MLE 1.2
.. ============================================================================

=============================
Chiffonier-MLE release 1.2
=============================

Release 1.2 of Chiffonier-MLE ships the slice of release 1.1 and a changed
top that adds the stale-challenge flag, STATUS bit 12 (CHAL_STALE) with
ERR_CLEAR bit 4. The change is made as a functional ECO on the routed top of
release 1.1, which stays buildable as it was. In one clean-checkout
``make signoff`` the slice, the 1.1 top and the changed top give SIGNOFF
PASS and every own check passes on all three, so release 1.2 is signed off
as a whole.

1 Changes since 1.1
===================

The table lists the changes and their reasons.

=================================== ==========================================
Change                              Reason and effect
=================================== ==========================================
Stale-challenge flag (changed top)  A session whose commands miss a CHAL was
                                    evaluated against the previous session's
                                    challenge without a sign. 20 written flags
                                    and a sticky STATUS bit now show it
                                    (interface specification, section 3.3).
Change as an ECO on the 1.1 top     RTL, testbench and model of 1.1 are not
                                    edited. Patches in ``eco/`` apply to a copy,
                                    and two layout stages put 143 cells into
                                    free sites of the routed 1.1 top with no
                                    cell of 1.1 moved (engineering change note
                                    "Engineering change: stale-challenge flag
                                    (1.2)").
Own sign-off of the changed top     ``signoff/chiffonier_mle_eco.toml``: the
                                    top's locked limits, the patched RTL and
                                    bench, a frozen table whose start is the
                                    1.1 top's final layout, and goals on the
                                    cells added, removed and moved and the nets
                                    rerouted.
Own checks on the changed top       ``make checks-eco``, part of ``make
                                    checks``.
Hand-off of the changed top         ``make handoff`` ships the slice and the
                                    changed top (``HANDOFF_LEVELS``).
Run table and notes of 1.1          Rows of builds of 1.1 filled from their
                                    records, with a note of what each did not
                                    measure. The 1.1 note's port-path wire
                                    share names its run. The integration
                                    notes list the absence of spare cells.
=================================== ==========================================

2 Figures
=========

The figures below come from ``make signoff`` in a fresh clone of commit
ef41f1b with an empty ``build/`` (35 minutes, ``runs/signoff/release_1_2.txt``),
and from ``make handoff`` and ``make handoff-timing`` on the same layouts.
The build inputs of that commit equal those of the release, and later
commits change documents, records and pictures only.

=========================================== ================ ================ ================
Figure                                      ``mle_slice``    1.1 top          changed top
=========================================== ================ ================ ================
Sign-off verdict                            PASS, 28 checks  PASS, 29 checks  PASS, 30 checks
Setup slack, SS, functional                 +26.8 ps         +117.6 ps        +117.6 ps
Setup slack, SS, shift                      +4,475 ps        +266.4 ps        +265.6 ps
Hold slack, FF                              +10.4 ps         +11.3 ps         +11.3 ps
Static IR drop (limit 1.0%, 2.0%)           0.29%            1.24%            1.24%
Power on the workload (estimate)            34.8 mW          159.2 mW         159.3 mW
Cells after synthesis                       12,040           14,234 own       14,577 own
Cell area                                   1,851.5 um2      2,779.2 um2      2,798.4 um2
RC correlation, paths within 5%             1,000, -2.22%    1,000, +4.99%    1,000, +4.99%
Flat timing, setup SS / hold FF             --               +26.1 / +9.6 ps  +26.1 / +9.8 ps
=========================================== ================ ================ ================

The changed top's own targets pass: no cell of 1.1 moved, 143 cells added
(at most 166), 3 removed (at most 3) and 289 nets rerouted (at most 331).
The bench reads 614 cycles for the build (limit 800), 8,212 for a
2^16-entry table (8,216) and a tail of 21 (24) on both tops. Every scan
chain of the changed top flushes (chain 16 now 1,066 flops, chain 19 169),
no control output is unknown after reset, the IR drops add to 1.52% of 3%,
and the final netlist of the changed top equals the patched RTL with
``scan_en`` held low and differs with it free. Hand-off timing of the slice
and the changed top lies within 0.6 ps of sign-off.

3 Open items
============

``signoff/pending`` is empty. ``signoff run --release`` gave SIGNOFF PASS
on the slice, the 1.1 top and the changed top in the release run
(section 2).

The listing of the largest shift near the target against margin + 10 ps
stays over at four of eight stages, as in 1.1 (run record "Setup margins by
stage"). The change did not rebuild any stage of 1.1, so the margins were
not derived again.

4 Known limits
==============

* The SRAM and register-file macros have typical-only timing views and no
  layout. Every timing, power and IR figure through them is an estimate.
* The RC correlation of the 1.1 top and of the changed top has its worst
  path at +4.99%, 0.01% inside the target. The change moved that path's
  estimate by 0.1 ps (972.1 against 925.8 ps extracted), but a rebuilt
  layout may miss again (release note 1.1).
* The layout holds no spare cells. A change after masks would need new
  base layers.
* The bench does not check exactly that a set of CHAL_STALE wins over
  ERR_CLEAR bit 4 in the same cycle, because the cycle in which a ring
  write acts in the core is not visible at the ports.
* All 22 new core flops joined chain 16, the nearest, which is now the
  longest chain at 1,066 flops and sets the shift length.
* The top's global route is at the edge of its capacity in the centre
  channel, and the core reset synchronizer keeps a net of about 45 um to
  ``wit_ready`` and ``cmd_ready`` (release note 1.1).
* Six mutants of 1.1 survive, argued unobservable (run record "Surviving
  mutants"). The equivalence job treats the reference's x as don't-care.

5 Rebuilding
============

On a machine with the ASAP7 kit, the tools of ``tools/README.rst`` and the
sign-off command, ``make THREADS=4 signoff`` in a fresh clone rebuilds the
slice, the 1.1 top and the changed top and judges all three, and ``make
handoff`` writes the hand-off set of the slice and the changed top.
