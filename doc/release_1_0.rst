.. ============================================================================
.. release_1_0.rst : release note of Chiffonier-MLE 1.0
.. ============================================================================

=============================
Chiffonier-MLE release 1.0
=============================

Release 1.0 of Chiffonier-MLE is the first build that a clean-checkout
``make signoff`` judged at both levels after the closure of the flow
bring-up, with ``make handoff`` from the same build. It is handed to chip
integration as it stands. It is not signed off as a whole, because one
target of the flow bring-up, the RC correlation at the top, stays open.

1 Contents
==========

The release holds the RTL of the top ``chiffonier_mle`` and the partition
``mle_slice``, frozen at commit 7a42e48, with its testbench, constraints
by mode, the layout flow of both levels and its hand-off views. The
hand-off set is written by ``make handoff`` into ``build/handoff/``. The
table lists it for each level.

============================== ==================================================
File                           Content
============================== ==================================================
``<design>.gds``               final layout, fakeram macros as empty cells
``<design>.lef``               abstract, the top's keep-out open below M8
``<design>_ss.lib``,           timing views at SS, TT and FF, each written in a
``_tt.lib``, ``_ff.lib``       session of its own from the reference extraction
``<design>.v``                 final netlist with scan chains
``<design>.spef``              reference extraction, as sign-off extracts
``<design>_func.sdc``,         constraints of each mode with every value
``<design>_shift.sdc``         resolved
``<design>_scan_chains.txt``   scan flops by chain
``flow/``                      cell lists of the set-up, fitted wire table,
                               stage margins and correlation data
``manifest.rst``               every file with its make target and checksum,
                               and the commit
============================== ==================================================

2 Figures
=========

The figures below come from ``make signoff`` in a fresh clone of commit
f9339dc with an empty ``build/`` (``runs/signoff/clean_checkout.txt``),
whose build inputs equal those of this release, and from ``make handoff``
and ``make handoff-timing`` on the same layouts. The release run repeats
them in a fresh clone of the release commit (04e7e6a) and is recorded in
``runs/signoff/release.txt``. It took 22 minutes for ``make signoff`` and
gave the same figures, correlation lines and hand-off timing, to the
last digit.

=========================================== ==================== ====================
Figure                                      ``mle_slice``        ``chiffonier_mle``
=========================================== ==================== ====================
Sign-off verdict                            SIGNOFF PASS, 28     SIGNOFF PASS, 29
                                            checks               checks
Setup slack, SS, functional                 +29.3 ps             +70.8 ps
Hold slack, FF                              +10.7 ps             +9.4 ps
Setup slack, SS, shift                      +4,518 ps            +247.9 ps
Static IR drop (limit 1.0%, 2.0%)           0.32%                1.24%
Power on the workload (estimate)            34.8 mW              159.2 mW with slices
Die area (goal 8,700, 68,700 um2)           8,689.2 um2          68,673 um2
Placed cells                                12,907               20,185 own
SLVT share (limit 28%)                      4.7%                 9.2% own, 6.0% chip
RC correlation, paths within 5%             1,000 of 1,000       995 of 1,000 (open)
Hand-off timing against sign-off            within 0.3 ps        within 0.4 ps
=========================================== ==================== ====================

Flat timing across both levels gives +29.0 ps of setup at SS and +9.2 ps
of hold at FF. The bench reads 614 cycles for the build (limit 800), 8,212
for a 2^16-entry table (8,216) and a tail of 21 (24). Every scan chain
flushes, no control output is unknown after reset, the IR drops add to
1.55% of 3%, and no endpoint escapes its stage margin.

3 Open items
============

The one row of ``signoff/pending`` is open.

* ``rc_correlate``: at the top 995 of the 1,000 worst setup paths lie
  within 5% of extraction (worst -13.90%, ``cmd_data[29]`` to the
  sequencer), against every one. The best figure seen was 997 (worst
  +6.40%). The detailed router picks the layer of about half of each long
  net's length on its own, so no per-layer value follows the one or two
  long nets of a short port or scan path. Three attempts at the cause
  were made and recorded (run record "RC correlation and flat timing").

``signoff run --release`` was run on both levels in the release run. It
gave SIGNOFF PASS for ``mle_slice`` (28 checks) and for
``chiffonier_mle`` (29 checks) and listed nothing as open, because its
release bars judge its own checks, and the ``rc_correlate`` row is one of
the project's own. That row stays open, ``make checks`` fails on it, and
the design is therefore not signed off as a whole.

4 Known limits
==============

* The SRAM and register-file macros have typical-only timing views and no
  layout. Every timing, power and IR figure through them is an estimate,
  and so are the Liberty views of both levels on paths that touch them.
* The power figures are sign-off's estimate on the bench workload, with
  fixed allowances per macro.
* The stage margins cover setup at SS in the functional mode. They meet
  the specification's target on the builds checked, but the largest
  shift near the target exceeds margin + 10 ps at five of eight stages.
* Six mutants survive, each argued unobservable at the ports by reasoning
  (run record "Surviving mutants").
* The equivalence job treats the reference's x as don't-care.
* The slice is planned at two lanes and about 12,900 placed cells, the
  unit at about 71,800, against the plan's 24,000 and 111,000.

5 Rebuilding
============

On a machine with the ASAP7 kit, the tools of ``tools/README.rst`` and the
sign-off command, a fresh clone rebuilds the release with::

  make THREADS=4 signoff
  make THREADS=4 handoff handoff-timing picture

``build/`` may be a link to a cache folder and must start empty. The runs
repeat exactly at four threads.
