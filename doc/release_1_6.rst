.. ============================================================================
.. release_1_6.rst : release note of Chiffonier-MLE 1.6
.. ============================================================================

=============================
Chiffonier-MLE release 1.6
=============================

Release 1.6 of Chiffonier-MLE adds a low-power revision of the 1.06 GHz
part, ``mle_slice_lp`` and ``chiffonier_mle_lp``, which drops into the
place of the release 1.2 part with the same function, bench, frame and
targets. Clock gates on the register groups that hold while a table
streams take the unit from 159.280 mW to 151.261 mW on the locked
workload, against a goal of at most 153.3 mW. Every released level is
unchanged. In one clean-checkout ``make signoff``, whose sign-off runs are
held to the release bars, the ten configurations give SIGNOFF PASS and
every own check passes on them, so release 1.6 is signed off as a whole.

1 Changes since 1.5
===================

The table lists the changes and their reasons.

=================================== ==========================================
Change                              Reason and effect
=================================== ==========================================
Levels ``slice_lp`` and ``top_lp``  The revision, with its own sources
                                    (``lp/rtl`` over the release 1.2 copy),
                                    synthesis, cell list, stage margins,
                                    latency files, wire-table settings and
                                    output folders, each chosen by a level
                                    setting in ``lp/lp.mk``. No released file
                                    that decides a released level is edited
                                    (LP-1).
Clock gates                         16 gates a slice and 18 at the top, x4 and
                                    up, each with a test enable from scan.
                                    Each enable is the OR of its registers'
                                    load conditions with the synchronous
                                    reset, per register group (LP-2). The top
                                    gates take their reset term from the core
                                    reset synchronizer's ``port_block``
                                    branch (LP-5). Specification, section 15.
Cell list of the revision           ``ICGx4`` and ``ICGx5`` allowed for the
                                    revision alone; the DC variants stay
                                    barred.
Long nets of the revision's top     Held to M4 and above
                                    (``ROUTE_HOLD_LOWEST=M4``), so that none
                                    runs on M2 in the crowded centre channel.
                                    The top's RC correlation went from -5.47%
                                    on 12 paths to +4.84% at worst.
Configurations and design files     ``signoff/mle_slice_lp.toml``,
                                    ``signoff/chiffonier_mle_lp.toml``,
                                    ``designs/*_lp.json``, with the locked
                                    limits of their names; the top keeps the
                                    release 1.2 top's outline, ports, pins,
                                    pin order and keep-out under
                                    ``[frozen]``.
Own checks of the revision          ``make checks-lp``, in ``make checks``,
                                    with ``gate-fault-lp`` (nine planted short
                                    enables) and ``check-xoutputs-lp`` (every
                                    output known after reset).
Power records                       ``make power-baseline`` and ``make
                                    power-lp``: sign-off's power by unit and
                                    class, idle registers of the baseline and
                                    the gates' enable duty
                                    (``runs/power/``).
Hand-off set of the revision        ``HANDOFF_LEVELS="slice_lp top_lp"``,
                                    with each level's power file naming the
                                    workload, mode, corner and fixed memory
                                    power.
Shift constraints of hand-off sets  The hold on the scan flops is applied
                                    before the constraints are read, so that
                                    the shift constraints' reference register
                                    is chosen with the gates open. The three
                                    released hand-off sets give the same
                                    figures as in release 1.5.
``make signoff``                    Also signs off both levels of the
                                    revision and runs ``make checks-lp``.
CI                                  The locked bench on the revision's
                                    sources in the four-state simulator, and
                                    sign-off's lock, design and bench of both
                                    revision levels. The tops' function runs
                                    go beside the other steps.
=================================== ==========================================

2 Figures
=========

The figures below come from ``make THREADS=4 signoff SIGNOFF_FLAGS=--release``
in a fresh clone of commit ``a90e26b`` with an empty ``build/``
(``runs/signoff/release_1_6.txt``), and from ``make handoff`` and ``make
handoff-timing`` for the four hand-off sets, ``make released-compare``
against the release build of 1.5 and ``make spareless-compare`` against
that of 1.3, on the same build. ``make signoff`` took 218 min 54 s. The
short-reset bench of the revision and its run on the new mutant survivor
(``make reset-short-lp``, ``make reset-short-mutant-lp``, commit
``a84bbd6``) were added during the run and passed on the same build after
it. Later commits change documents, records and pictures only. The test
command, run alone in a fresh clone, passed in 21 min 36 s on commit
``e4d8dc1``.

Every released level is unchanged: the final DEF of the slice, the 1.1 top
and the changed top of 1.06 GHz, of both grade levels of release 1.4 and of
the changed grade top of release 1.5 equal those of the release 1.5 build
byte for byte, and their GDS equal it in cells and shapes. The grade built
without spares equals the release 1.3 build. Their sign-off figures are
those of release 1.5.

=========================================== ================ ================
Figure                                      1.06 GHz part    low-power
                                            (release 1.5)    revision
=========================================== ================ ================
Sign-off verdict, slice                     PASS, 28 checks  PASS, 28 checks
Sign-off verdict, top                       PASS, 30 checks  PASS, 30 checks
Power of the unit on the workload           159.280 mW       151.261 mW
Standard cells of the unit                  40.153 mW        32.119 mW
Power of a slice                            34.844 mW        33.808 mW
Setup slack, SS, slice / top                +26.8 / +117.6   +171.2 / +80.7
                                            ps               ps
Hold slack, FF, slice / top                 +10.4 / +11.3 ps +8.6 / +6.0 ps
Flat timing, setup SS / hold FF             +26.1 / +9.8 ps  +86.7 / +6.1 ps
Static IR drop, slice / top                 0.29% / 1.24%    0.294% / 1.201%
SLVT share of the chip                      6.9%             10.1%
RC correlation, worst of 1,000, slice / top -2.22% / +4.99%  -2.82% / +4.84%
Lines and branches covered, top             100%, 99.4%      100%, 99.1%
Mutants caught at the top (all, control)    30/30, 18/20     30/30, 17/20
Hand-off views against sign-off             within 0.57 ps   within 0.67 ps
=========================================== ================ ================

The table below gives the standard cells' power by class, from
``runs/power/baseline_1_5.txt`` and ``runs/power/revision_1_6.txt``.

======================== ================ ================ ================ ================
Class (mW)               Slice, 1.5       Slice, 1.6       Top own, 1.5     Top own, 1.6
======================== ================ ================ ================ ================
registers                3.150            2.169            4.678            1.846
clock gates              0.011            0.023            0.002            0.014
clock tree               0.885            0.568            1.706            0.911
combinational            3.961            4.207            1.736            1.475
standard cells           8.008            6.968            8.121            4.247
======================== ================ ================ ================ ================

The gates clock 5,524 of the unit's 10,128 flops. Weighted by their
flops, their enables are on in 0.89% of the workload in the slice and
0.60% at the top. The cycle goals hold: build 614, table 8,212 and tail 21
cycles.

The grade's hand-off set gives sign-off's figures within 0.74 ps, and the
changed grade top's set within 0.87 ps, as in release 1.5.

3 Open items
============

``tb/pending`` holds no row.

4 Known limits
==============

* The RC correlation holds with little to spare: +4.84% on the revision's
  top (the port path from the core reset synchronizer to ``cmd_ready``),
  +4.48% on the grade's top and +4.99% on the 1.06 GHz tops.
* The revision's slice draws 0.25 mW more in combinational cells than
  release 1.5. Its repairs sized more cells to LVT and SLVT and left
  +171 ps of setup slack, and no sizing pass for power was made.
* The revision's top keeps the released stage margins, and its synthesis
  and placement stages shift more than margin + 10 ps at endpoints with
  room to spare. No endpoint escapes.
* A new survivor of the top's mutant draw, the slice control's read pipe
  without its reset, is argued in the run record "Surviving mutants" and
  simulated with short core resets (``make reset-short-mutant-lp``), added
  after the release run. Sign-off's bench is locked, so it cannot take the
  mutant.
* The SRAM and register-file macros have typical-only timing views and no
  layout. Every timing, power and IR figure through them is an estimate.
* The grade's limits listed in the release note of 1.5 stand: the grade
  top's +59.7 ps with the repair's sizing step, the ring reach after the
  mask change, and the spare names in the own equivalence check.
