.. ============================================================================
.. release_1_4.rst : release note of Chiffonier-MLE 1.4
.. ============================================================================

=============================
Chiffonier-MLE release 1.4
=============================

Release 1.4 of Chiffonier-MLE lays out both levels of the 1.2 GHz grade
again with spare cells in their base, so that a fix found after masks costs
metal masks only, and adds the stage that makes such a metal-only change.
Function, RTL, constraints, cycle figures and frame of the grade are those
of release 1.3, and the 1.06 GHz part is unchanged. In one
clean-checkout ``make signoff``, whose sign-off runs are held to the
release bars, the five configurations give SIGNOFF PASS and every own
check passes on them, so release 1.4 is signed off as a whole.

1 Changes since 1.3
===================

The table lists the changes and their reasons.

=================================== ==========================================
Change                              Reason and effect
=================================== ==========================================
Spare clusters in the grade         Ten cells each (NAND, NOR, AOI, XOR, two
                                    inverters, buffer, scan flop, two ties),
                                    chosen after global placement so that
                                    every cell lies within 20 um (slice) or
                                    30 um (top) of a spare of each kind of
                                    its clock domain: 22 clusters a slice,
                                    32 core and 7 ring clusters at the top
                                    (specification, section 13).
Spare flops clocked and chained     The flops stay free of dont_touch, so the
                                    tree makes them sinks of ungated leaves
                                    and the stitch balances the chains again.
Wire table of the grade's slice     Refitted on the spare base, because two
                                    gate-enable paths through the bank gaps
                                    read 5.4% and 5.0% fast with the released
                                    table (specification, section 13.4).
Metal-only change stage             ``make final-<level>_metal`` rewires
                                    spares on the routed database and checks
                                    that no cell and no shape above the
                                    routing layers changed; its sign-off
                                    configurations freeze base layers, ports,
                                    pins and outline.
Spare check                         ``make check-spares-1200``: counts,
                                    ties, open outputs, dont_touch, reach,
                                    clock leaves and chains, in
                                    ``make checks-1200`` and, on the placed
                                    slice, in CI.
Spare setting                       ``GRADE_SPARES=0`` builds the layouts of
                                    release 1.3 (``make spareless-compare``).
Hand-off shift constraints of the   ``scan_en`` held at the scan flops, as in
1.06 GHz set                        the grade's set, so that OpenSTA times
                                    the memories behind the clock gates.
                                    Both sets are labelled release 1.4.
Spare inventory in the hand-off     ``<design>_spares.tsv`` in each design
                                    folder of the grade's set.
=================================== ==========================================

2 Figures
=========

The figures below come from ``make THREADS=4 signoff SIGNOFF_FLAGS=--release``
in a fresh clone of commit e177c4e with an empty ``build/`` (83 minutes,
``runs/signoff/release_1_4.txt``), and from ``make handoff``, ``make
handoff-timing``, ``make released-compare``, ``make spareless-compare``
and the metal-only stage with its sign-off on the same build. Later
commits change documents, records and pictures only. The 1.06 GHz figures
equal those of release 1.3.

=========================================== ================ ================ ================ ================
Figure                                      ``mle_slice``    changed top      ``mle_slice``    top
                                            1.06 GHz         1.06 GHz         1.2 GHz          1.2 GHz
=========================================== ================ ================ ================ ================
Sign-off verdict                            PASS, 28 checks  PASS, 30 checks  PASS, 28 checks  PASS, 30 checks
Setup slack, SS, functional                 +26.8 ps         +117.6 ps        +33.5 ps         +59.7 ps
Hold slack, FF                              +10.4 ps         +11.3 ps         +10.4 ps         +9.7 ps
Static IR drop (limit 1.0%, 2.0%)           0.29%            1.24%            0.30%            1.43%
Power on the workload (estimate)            34.8 mW          159.3 mW         40.3 mW          183.4 mW
Placed cells                                13,101           19,969 own       14,586           19,841 own
Spare clusters                              --               --               22               32 + 7
Cell area                                   1,851.5 um2      2,798.4 um2      2,031.7 um2      2,791.7 um2
SLVT share                                  6.4%             8.1%             13.1%            7.3%
RC correlation, paths within 5%             1,000, -2.22%    1,000, +4.99%    1,000, -4.87%    1,000, +4.48%
Flat timing, setup SS / hold FF             --               +26.1 / +9.8 ps  --               +33.2 / +9.7 ps
=========================================== ================ ================ ================ ================

The grade's slice places at 59.3% (ceiling 60%). Its chains hold 430 or
431 flops a slice chain and 1,062, 1,062, 1,063 and 176 at the top, and
every one flushes. The IR drops of the grade add to 1.73% of 3%.

The metal-only stage ran on both levels with a trial change, a spare
inverter pair spliced into a net with over 340 ps of slack. It took 5 s in
the slice and 10 s at the top, rerouted four nets at each level and moved
no neighbour. Sign-off of the changed levels gave SIGNOFF PASS (28 and 29
checks) with the frozen base layers, ports, pins and outline unchanged, no
cell added, removed, resized or moved, equivalence, timing (+33.5 and
+59.7 ps setup), DRC and LVS.

3 Open items
============

``tb/pending`` holds no row.

4 Known limits
==============

* The SRAM and register-file macros have typical-only timing views and no
  layout. Every timing, power and IR figure through them is an estimate.
* The RC correlation holds with little to spare: +4.48% on the grade's top,
  -4.87% on its slice with the refitted table, and +4.99% on the tops of
  1.06 GHz. The released table alone missed on the grade's slice.
* The grade's top keeps less global-route reserve in the centre channel
  (adjustment 0.10). On the spare base, 0.15 routed too.
* The grade top's setup slack fell to +59.7 ps, because its tree-stage
  repair sized every cell for area once 16 hold misses stood (run record
  "Spare cells of the 1.2 GHz grade", section 4). The largest shift near
  the target now exceeds margin + 10 ps at all four stages of the grade's
  top, while no endpoint escapes its margin.
* The spare count exceeds the plan's estimate (22 against about 16 a slice,
  32 and 7 against about 30 and 4 at the top). Cells in the slice's bank
  gaps and the top's centre channel lie up to 64 and 57 um from a spare.
* No spares in the 1.06 GHz part.
* The trial metal-only changes of both levels keep the function and do not
  ship.
* The CHAL_STALE checker reaches inside the design, so sign-off's own bench
  and the netlist runs do not take it.
* The grade keeps the design names ``mle_slice`` and ``chiffonier_mle``, so
  a chip takes one grade or the other.
* Six mutants of 1.1 survive, argued unobservable (run record "Surviving
  mutants"). The equivalence job treats the reference's x as don't-care.

5 Rebuilding
============

On a machine with the ASAP7 kit, the tools of ``tools/README.rst`` and the
sign-off command, ``make THREADS=4 signoff`` in a fresh clone rebuilds every
level of both grades and judges all five configurations. ``make handoff``
writes the 1.06 GHz hand-off set and ``make handoff HANDOFF_LEVELS="slice_1200
top_1200"`` the grade's, and ``make handoff-timing`` times either against
sign-off. ``make final-1200-metal`` runs the trial metal-only changes.
