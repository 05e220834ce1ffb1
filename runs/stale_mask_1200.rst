=========================================================
Release 1.5: stale-challenge mask on the grade top
=========================================================

1 Runs
======

The change was made and tried on the development build of this checkout,
whose grade levels equal those of the release 1.4 build (final DEF of
``top_1200`` and ``slice_1200`` byte for byte). The release run of 1.5
repeats every step from a clean checkout (release record
``runs/signoff/release_1_5.txt``).

================================ =====================================================
Run                              What it gave
================================ =====================================================
synthesis of the patched copy    ``build/synth/top_1200_mask/synth.v``, 15,303 cells
first trial, M2 to M7            35 nets rerouted, 2 of them moved aside, M6 and M7
                                 touched, 0 violations, 10 s
second trial, ``layers M2 M5``   33 nets rerouted, none moved aside, nothing above M5,
                                 0 violations, 8 s (the change as released)
sign-off ``--only logic``        size, structure, equiv, crossings and frozen (13 of
                                 13) pass on the second trial
sign-off ``--only timing``       parasitics, electrical, slack, corners pass
full sign-off                    every check passes but levels, which needs the grade
                                 slice's own run on the same GDS, and power, which then
                                 lacks the slices (22.4 mW); both come right in the
                                 release run, where the slice is signed off first
grade slice, then changed top    SIGNOFF PASS for both; the changed top's run with
with ``--record``                ``--record`` gave the figures of ``runs/signoff.csv``
                                 (183.44 mW, with each slice at 40.25 mW)
release run                      SIGNOFF PASS, 30 checks, with ``--release``
================================ =====================================================

2 Choice of spares and taps
===========================

The stale set was taken first. In the base netlist the set term of
``chal_stale`` is the A term of the AO32 ``_27522_`` (flags missing AND
build start), with the build start ``net2431`` on both A2 and A3. Moving
A3 to the inverted mask gates the set with no added cell, so the mask
register only had to lie where its own inputs are. Those inputs are the
CTRL write enable pair of ``cmd_en`` (``_15861_`` and ``_15860_``, at
34.9 and 35.4 um, 52.4 and 48.3 um), the inverted write bit 1 (the QN of
``u_ring_node.access_value[1]``) and an inverted core reset. Cluster
``spare_core_10`` lies 6 to 12 um from all of them. Its flop's QN then
runs about 42 um to the AO32, a net that has no timing to fear
(578.0 ps of setup at SS).

The snapshot bit went to ``spare_core_11``, on the same clock leaf as the
mask (``clknet_leaf_35_core_clk``), beside the snapshot bits 24 and 27 and
their load pair ``net1982`` and ``net2088``. The copy bit and the decode of
the read term went to the ring node's cluster ``spare_ring_05``, beside the
copy bits 21 and 26 with their capture pair ``net2276`` and ``_14791_``, and
beside the read multiplexer of ``access_value[1]``. The three clusters
hold the twelve gates that the change needs, and no cluster further away
was taken.

The read term needs two more inversions than the plan's count, because
the only free factor of bit 1's read value is pin C of the OA211
``_26289_``, which feeds every term. The new factor is ``_14634_`` AND NOT
(CTRL decode AND copy bit AND ``_14627_``), built from a NAND, a NOR, a
NAND, two inverters and a NOR. ``_14627_`` is the enable of every read
term: state READ with a fresh copy, outside a core reset as the ring sees
it, so CTRL bit 1 reads 0 during a core reset (SM-4).

The first inverted core reset chosen was ``net2297``, which drives
``_27522_`` too but runs on M6 and M7. ``net2296``, a leaf of the same
buffer tree with 11 loads around the cluster on M1 to M4, took its place,
so that no touched net had wires above M5 in the base.

3 Trials of the change file
===========================

The first trial routed the touched nets on the stage's full range, M2 to
M7. It rerouted 35 nets, of which 2 were moved aside (``_03824_`` and
``_15871_``), and took the inverted mask and ``_03824_`` up to M6 and M7.
The stage gained a ``layers`` line, and the change file keeps the touched
nets on M2 to M5. The second trial then rerouted exactly the 33 touched
nets, none moved aside, and used M1 to M5 with vias V1 to V4. The layers
of the rerouted nets before and after were read from both DEF files.

================================= ============= ==============
Figure                            M2 to M7      M2 to M5
================================= ============= ==============
nets touched                      33            33
nets rerouted                     35            33
neighbours moved aside            2             0
highest layer used                M7            M5
overflow, routing violations      0, 0          0, 0
stage run time                    10 s          8 s
================================= ============= ==============

The sign-off configuration names V5, M6, V6, M7, V7, M8, V8 and M9 as
untouched layers in its frozen table, with a ceiling of 66 rerouted nets,
twice the trial's count. ``make mask-layers`` counts the changed masks from
both GDS files: V1 to V4 and M2 to M5. M1's XOR is empty (the landing pads
of the new V1 vias lie inside the cells' pins).

4 Timing of the new paths
=========================

``make mask-paths`` times each path of ``eco/mask/paths.txt`` on the
release 1.4 top and on the changed top, each with its own sign-off
parasitics of SS and FF, and the project's constraints without sign-off's
derates. The figures below came from the development build first, and the
release build gave the same to 0.1 ps (release record). Slack in ps; a path
that does not exist reads ``-``, and crossings have no hold check.

==================== ============ ============ ============ ============
Path                 Setup SS     Setup SS     Hold FF      Hold FF
                     before       after        before       after
==================== ============ ============ ============ ============
write bit 1 to mask  --           603.5        --           --
CTRL enable to mask  --           405.3        --           104.2
mask hold loop       --           539.8        --           74.4
core reset to mask   --           341.4        --           141.7
mask to stale set    --           578.0        --           62.9
AO32 pin A3 to
``chal_stale``       290.5        578.0        118.9        62.9
``chal_stale`` D     239.5        238.8        55.5         55.6
mask to snapshot     --           577.7        --           59.5
snapshot hold loop   --           604.7        --           51.7
snapshot to copy     --           631.3        --           --
copy hold loop       --           9,795.7      --           38.9
copy to read value   --           9,611.0      --           94.7
OA211 pin C to bit 1 9,284.3      9,201.4      95.7         94.7
read value bit 1 D   9,165.6      9,141.5      51.6         51.6
read value bit 2 D   9,172.8      9,147.7      50.7         50.6
==================== ============ ============ ============ ============

The tightest new hold path is the copy bit's own hold loop, 38.9 ps at FF
through the ring cluster's AOI22. The top's worst setup and hold at
sign-off are those of release 1.4 (+59.7 ps and +9.7 ps), since no new
path comes near them. The stage ran in 8 s.

5 Equivalence
=============

Sign-off's equiv passes against the synthesis of the patched copy, with
the spare flops under their own names. The project's own check, which holds the
final netlist against the changed RTL with the equivalence checker
(``make scan-idle-mask``), gave no answer at first: the checker pairs
registers by name before it searches, and with the three spare flops under
their own names it reported "no relation between the registers was found"
after about a minute. A second try that named the reset was stopped after
15 minutes without an answer. With the three flops renamed to their registers in the checker's
copy of the netlist (``eco/mask/registers.txt``), it proved the netlist
equal with ``scan_en`` low in under two minutes and found the difference
with ``scan_en`` free. The layout keeps the spares' names.

6 Bench
=======

The bench of sign-off has at most twelve runs, which the locked bench
fills, so the eleven cases of the mask close the ``commands`` run (and can
run alone as ``+test=stale_mask``). Every run passes in the four-state
simulator with the bound CHAL_STALE checker and in sign-off's two-state
runs. Six faults were put into scratch copies of the changed RTL and each
failed at least one new case.

========================================== ======================================
Fault                                      Caught by
========================================== ======================================
mask ignored at the build start            masked stale builds; ERR_CLEAR with
                                           the mask set; bound checker
mask not reset by a core reset             core reset with the mask set (CTRL
                                           reads 0x3 after it)
bit 1 read without the core-reset term     core reset with the mask set (reads
                                           0x3 during it)
mask written from bit 0                    four cases and the existing ring runs
mask clears CHAL_STALE                     mask set after the flag; ERR_CLEAR;
                                           the write sweep; bound checker
mask reset by a ring reset                 ring reset with the mask set
========================================== ======================================

The exact cycle of a CTRL write against a build start is found from the
ports: the BUILD is moved in steps of 8 and then 1 cycle against a CTRL
write until the outcome turns, in both directions (0x1 to 0x3 and back),
and both turns must fall at the same offset, where the locked bench's
ERR_CLEAR sweep also turns. The four-state checker marked the write
performed in the build start's cycle at those steps.

Sign-off's mutants pass. The two survivors are the top's mutants 95 and
99, in the write handshake's reset and in the ring's view of the core
reset, which the run record "Surviving mutants" argues in section 3.

7 Spares after the change
=========================

The change takes 14 spares (``make check-spares-mask``). The spare check
now measures reach to the unused spares only and lists the cells that
only a used spare covered. Core cells that lose their reach lie around the
two core clusters (95 cells beyond 30 um of a free NAND, worst 46.4 um),
and in the ring domain the loss is larger: ``spare_ring_05`` was the
nearest cluster of most ring-node cells, and 611 of 872 ring-domain cells
now lie beyond 30 um of a free NAND (worst 49.0 um). The second inverter,
the XOR and the buffer of each taken cluster are still free.

8 Not checked
=============

* The path timing of section 4 uses the project's constraints in the
  router's timer with sign-off's parasitics, not sign-off's own timer, and
  reads up to about 5 ps apart from it on the same endpoint.
* The gate-level change was proved equal to the synthesis and to the RTL,
  but the bench runs on the changed netlist only in sign-off's gate
  simulation of its twelve runs.
* No further change was tried on the remaining spares of the three
  clusters.
