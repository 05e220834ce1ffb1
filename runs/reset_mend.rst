=========================================================
Reset synchronizer mend in test mode, and stage margins
=========================================================

1 Defect
========

With ``scan_mode`` at 1 and ``scan_en`` at 0 the logic of each domain took
its synchronous reset from the pin through the bypass mux of
``reset_sync``, while ``port_block``, which holds the ready outputs low,
came from the synchronizer's second flop in every mode. The ready outputs
are registered, so none of them could fall at the first edge after the pin
fell, at which the logic already took its reset. The new bench
(``tb/reset_test_mode_tb.sv``, ``make reset-test-mode-before-*``) offers a
transfer on every input port in every cycle and counts transfers at edges
at which the design's own ``core_rst`` or ``ring_rst`` is 1. Ten resets of
each kind at random phases, 943 ps (833 ps for the grade):

=================================== =========== =========== ===========
Port, before the mend               1.2 sources grade 1.5   revision
=================================== =========== =========== ===========
command, no session (edges 1, 2)    20          20          20
command, a session streams          20          20          20
witness (edge 1)                    10          10          10
ring input (edges 1, 2)             20          19          20
=================================== =========== =========== ===========

Twelve seeds of 40 resets each gave failures in every unmended test-mode
run and none in functional use.

2 First mend, dropped
=====================

The first patch moved the bypass from the pin to the synchronizer's first
flop and blocked the ports by the logic's own reset, so that in test mode
each domain entered reset one edge after the pin and its ports were
blocked in that same cycle. The own bench passed on all three source
sets. Its metal change moved the loads of the old ``port_block`` onto
the root of the reset net (a buffer that served ``port_block`` alone
moved whole and its scan input went back onto the flop):

========================== ========== ========== ============== ===========
Run                        Base       Pins       Nets touched   Worst setup
                                      moved      and aside      (stage)
========================== ========== ========== ============== ===========
loads to the nearest leaf  ``eco``    6          10 and 1       -8.7 ps
loads to the root          ``eco``    6          11 and 1       +113.2 ps
loads to the root          mask top   8          13 and 0       +50.4 ps
loads to the root          ``top_lp`` 10         14 and 55      +72.5 ps
scan outputs left          ``top_lp`` 9          13 and 41      +72.5 ps
========================== ========== ========== ============== ===========

Moved to the nearest leaf of the reset tree, ``wit_ready`` left through
four buffers of the tree and missed its port budget by 8.7 ps at the
stage's own timing. The first change file of the low-power top also moved
the buffer from the ring domain's second flop to ``scan_out[19]``, and
the scan flush check caught it (chain 19, 168 of 169 flops).

Sign-off of the mended 1.06 GHz top then failed the locked bench in its
scan-mode ring run, on the RTL, the synthesized and the final netlist::

  FAIL  bench        15 of 16 items passed
        fail run/test=ring,seed=8,core_period_ns=10,scan_mode: BENCH FAIL [ring]
        t=13167.907 ns core cycle 1317: ring_in_ready is 1 while the ring domain
        is in reset

The locked bench holds the ready and valid outputs to the two-edge timing
of the interface's section 6 in test mode too, and this mend raised
``ring_in_ready`` one edge earlier at the end of a reset. The first mend
was dropped and its sign-off runs stopped.

3 Mend
======

The mend as kept leaves ``port_block`` and the port timing as they were
and qualifies the pin instead. The bypass cell's B1 pin leaves the
inverted ``scan_mode`` and joins B2 on the second flop, so the cell gives
the pin's term OR the second flop: in scan mode the logic is reset only
while the pin is low and the second flop holds the domain in reset, which
is always inside the window in which ``port_block`` holds the ports. In
functional use the cell selects the second flop as before. The inverter
of ``scan_mode`` goes from the RTL and stays without loads in the
layouts. Edges measured by the bench on the 1.06 GHz sources (n-th rising
edge of the port's clock after the pin falls, and after it rises; the
grade's and the revision's sources give the same):

====================== ================ ================ ================
Output                 test, before     test, mended     functional
====================== ================ ================ ================
logic in reset         1 / 1            3 / 1            3 / 3
``cmd_ready`` 0        3 / 3            3 / 3            3 / 3
``wit_ready`` 0        2                3                3
``res_valid`` 0        2                4                4
``ring_in_ready`` 0    3 / 3            3 / 3            3 / 3
====================== ================ ================ ================

On the mended sources the own bench passes in test mode at the part's
period and at 10 ns and in functional use, and on the sources as released
it fails in test mode (the table of section 1). The locked bench's runs
pass in sign-off (section 4). A pin held low across fewer than three edges
resets nothing in test mode: the revision's short-reset bench passes on
the mended sources at four to six cycles (``make reset-short-mended-lp``)
and at three, and at two cycles the power-up reset of the bench takes no
effect and its first command is never accepted.

4 Layout
========

Each mended top is a metal change on the routed top that its part ships
(``make final-reset``). ``eco/reset/change_file.py`` writes the change
file from the base's final netlist, one ``connect`` of B1 in each domain,
and checks that B1 sat on the inverter of ``scan_mode`` and that nothing
else loads it. ``eco/reset/free.tcl`` first clears the dont_touch marks
that the change stage of release 1.2 left on every cell and net of its
base (17 in ``eco``, none in the other two).

================== ============== ============== ============== ==============
Run                ``eco_reset``  ``top_1200``   ``top_lp``     ``top_compact``
                                  ``_reset``     ``_reset``     ``_reset``
================== ============== ============== ============== ==============
pins moved         2              2              2              2
nets rerouted      4, none aside  4, none aside  4, none aside  4, 1 aside
cells changed      0              0              0              0
worst setup, hold  +113.2, +11.4  +50.4, +9.8    +72.5, +4.8    +59.6, +7.5
(stage, ps)
================== ============== ============== ============== ==============

The worst slacks are those of the bases but for the compact top's setup
(+59.60 against +59.64 ps). The compact derivative's top, not yet released,
was first synthesized and laid out again with each patch instead. With
the first it read one path outside 5% of extraction (-5.07%, from the
second flop through the reset net to a clock gate enable), and with the
patch as kept four (+6.83%, +6.61%, +5.42%, +5.11%), where the top as
built before the mend reads 1,000 of 1,000 within 5%. It therefore takes
a metal change on its routed top like the released parts.

5 Sign-off and own checks
=========================

Each mended top was signed off on the development build of commit
``f2ba91c`` after its part's slice, with ``--record``, three or four runs
side by side on three cores each.

================================ ========= ================ ========= =========
Configuration                    Verdict   Setup / hold     Shift     Power
                                           (SS / FF, ps)    (ps)      (mW)
================================ ========= ================ ========= =========
``chiffonier_mle_eco_reset``     PASS 30   +117.6 / +11.3   +265.6    159.28
``chiffonier_mle_1200_reset``    PASS 30   +59.7 / +9.7     +191.8    183.441
``chiffonier_mle_lp_reset``      PASS 30   +80.7 / +6.0     +312.3    151.261
``chiffonier_mle_compact_reset`` PASS 30   +69.4 / +9.3     +176.9    151.244
================================ ========= ================ ========= =========

Every figure equals that of the released top (the compact top's that of
commit ``b312fff``). The frozen table finds no change in the base layers,
ports, pins, pin order and outline or on V7 to M9, and the goals count no
cell added, removed, resized or moved and 4 nets rerouted (5 in the
compact top). The locked bench passes all its runs, the scan-mode ring
run included, on the RTL and both netlists. The slices of the four parts
gave SIGNOFF PASS (29 checks) on the same build.

``make checks-reset`` on the same build: scan flush of every chain,
X check, the final netlists equal to the mended RTL with ``scan_en`` low
and different with it free, keep-out and channels, IR sum (1.524%,
1.730%, 1.495% and 1.730%), flat timing with the four slices (+26.1 /
+9.8, +33.2 / +9.7, +86.7 / +6.1 and +34.4 / +9.1 ps at SS and FF) and
RC correlation (+4.95%, +4.48%, +4.85% and -3.82% / +3.62%, every path
within 5%), all as for the released tops.

6 Stage margins
===============

``make check-margins`` and its ``-1200``, ``-lp`` and ``-compact`` forms
judged only escapes, endpoints that meet their margin at a stage and miss
by more than 10 ps at sign-off, which a build that signs off cannot show.
The check now fails as well on a stage whose largest shift among the
endpoints within 200 ps of their margined target is over margin + 10 ps,
the shift at which such an endpoint would escape on a build whose clock
put it at its target. On the development build of the mend:

================ ============ ============ ============ ============
Level            synthesis    placement    CTS          global route
================ ============ ============ ============ ============
slice            266.4 / 220  244.9 / 205  175.9 / 155  20.1 / 25
top              183.5 / 185  73.5 / 85    39.8 / 55    29.1 / 20
slice_1200       184.6 / 220  188.3 / 205  134.7 / 155  19.0 / 25
top_1200         256.5 / 240  200.8 / 125  55.3 / 55    35.1 / 30
slice_lp         143.3 / 220  161.3 / 205  64.9 / 155   3.6 / 25
top_lp           185.7 / 185  121.0 / 85   23.9 / 55    12.6 / 20
slice_compact    286.3 / 220  104.8 / 55   55.4 / 35    19.0 / 25
top_compact      231.7 / 185  153.2 / 85   78.8 / 55    42.1 / 20
================ ============ ============ ============ ============

Each cell is the largest shift in ps against margin + 10 ps. Seventeen of
the 32 stages are over, and every margin set fails. No endpoint escapes. The
grade's and the revision's slices pass at every stage. The margins were
not derived again: a new derivation moves the repair targets of every
stage of the level, so it needs a new layout of every released level and
its sign-off, which was not made. Each failing level stands in
``tb/pending`` (``margins_*``) with its figures.

7 Failed or not done
====================

* The top of release 1.1 and the grade top of release 1.4, which stand
  only as the bases of their changed tops, were not mended.
* No build at a clock period at which sign-off misses was made for any
  level, so the margins are judged by the shift bar alone.
* The first ``make handoff-timing`` of the 1.06 GHz mended set ran on a
  hand-off folder still written from the first patch's layout and missed
  sign-off by 153 ps in shift mode. With the folder written again it lies
  within 0.57 ps, and the other sets within 0.67 ps (revision), 0.24 ps
  (derivative) and 0.87 ps (grade).
* No picture of the mended tops was drawn: each differs from its base's
  picture by four rerouted nets.
