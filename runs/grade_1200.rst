=====================================
1.2 GHz grade: synthesis and layout
=====================================

1 Runs
======

Every build below ran as ``make THREADS=4`` in the build folder
``/var/cache/chiffonier/build``. The grade's levels are ``slice_1200`` and
``top_1200`` (``make final-1200``), built by the stage scripts of the
released levels with the grade's constraints (``constraints/grade_1200``),
margins (``flow/common/margins_1200.tcl``) and stage settings
(``grade/grade.mk``). Before the grade existed, a check build of the
release 1.2 sources with ``CLOCK_PERIOD=833`` gave the first look.

=========== ======== ================================================================
Build       Commit   What changed
=========== ======== ================================================================
probe       cbcbc37  released flow and RTL of 1.1, constraints copied at 833 ps
G1          d7dfb36  the grade's levels on the patched sources of 1.2, released margins,
                     the top still at the routing adjustment of 0.15 (work tree)
G2          d7dfb36  top routing adjustment 0.10 instead of 0.15 (``ROUTE_ADJUSTMENT``)
G3          578f014  stage margins derived at 833 ps on G2
G4          7f1effc  the top's pins taken from the changed top of 1.2 (``PIN_FRAME``)
=========== ======== ================================================================

G4 is the grade's layout. Sign-off ran on G1 (slice) and G3 (top) without
a record, and on G4 with ``--record``.

2 Where the time came from
==========================

The slice met 943 ps with +26.8 ps, so it needed about 84 ps more. The
levers were judged at placement in the order of the plan.

SLVT on the critical cones comes first, and synthesis and the repairs take
it by themselves. Synthesis maps every flavor by slack, and the repairs
size and swap flavors on the paths that miss. On G1 the slice came out of
synthesis 46 ps short by its own estimate (61 ps on the probe) and met its
placement margin after repair, and the worst endpoints at placement stayed
in the lanes' Montgomery multipliers (``u_mont_mul.partial``), as at
943 ps. The slice then routed with +40.3 ps by the router's estimate and
signed off with +46.2 ps. The table compares the released slice with the
grade's.

=============================== ============ ============
Slice figure                    943 ps       833 ps
=============================== ============ ============
synthesis, cells                12,040       12,820
synthesis, SLVT share           30.4%        33.6%
worst slack at placement        +230.1 ps    +210.3 ps
placed utilization              56.8%        58.7%
final cells (check-slvt)        13,101       14,242
final SLVT share                6.4%         14.8%
cell area at sign-off           1,851.5 um2  1,988.1 um2
setup slack at sign-off (SS)    +26.8 ps     +46.2 ps
=============================== ============ ============

The time came from SLVT and sizing, for 7% more cell area and 1.9 points of
placed utilization, inside the grade's 60%. Useful skew, a faster
reduction in the multiplier and a pipeline stage were not needed and not
tried, so the RTL of the grade is that of release 1.2 and ``grade/`` holds
no patch. The cycle figures stay at 614 (build), 8,212 (stream) and 21
(tail).

The top had +117.6 ps at 943 ps. At 833 ps its port paths keep the chip's
outside delays, so the witness, command and result ports lose the whole
110 ps. On G4 the worst endpoints at sign-off by group are listed below
(extracted, SS, from ``build/timing/top_1200/slack_final.tsv``).

=================================== ============ ============
Endpoints                           943 ps       833 ps (G4)
=================================== ============ ============
first registers of the witness port +199.7 ps    +116.8 ps
result port outputs                 +315.1 ps    +251.5 ps
slice input pins                    +219.9 ps    +199.2 ps
reduction tree                      +117.6 ps    +153.7 ps
high-table multiplier               +126.8 ps    +126.8 ps
all                                 +117.6 ps    +110.1 ps
=================================== ============ ============

3 Top floorplan and routing
===========================

The floorplan inside the frame is kept. The slices' worst paths lie inside
their lanes, not at their ports, and the top's port paths meet with the
released positions of the interface strips, the bands and the memories, so
nothing in the floorplan called for a change. The 2x2 array, the channels
(11.664 and 11.880 um), the bands and the keep-out are those of release
1.2.

G1 stopped at global route with 20 tracks of overflow on 19 gcell edges,
all in the centre channel: a column at its west mouth (x = 49.6 um, y =
105 to 115 um) and a few edges at x = 120 um. Its long-net holds had not
settled after the 20 rounds allowed (still five released in the last). The
channel held 1,010 cells against 896 in release 1.2, 888 of them
``rebuffer`` buffers of the setup repair. Two routes of G1's clock tree
database separated the causes:

=================================== ======= ====================== ==============
Trial on G1                         rounds  overflow               detailed route
=================================== ======= ====================== ==============
60 hold rounds, adjustment 0.15     22      17 tracks on 14 edges  not reached
20 hold rounds, adjustment 0.10     7       none                   0 violations
=================================== ======= ====================== ==============

The holds settle once given rounds, and the overflow stays, so it comes
from the grade's extra buffers at the channel's mouth, where the tracks
left by the 0.15 adjustment are used up. The grade routes with 0.10
(``ROUTE_ADJUSTMENT``), with which detailed routing ends clean. On G4, with
the framed pins, 0.15 still left one edge over by one track (trial from
G4's placement).

G3's sign-off failed its frozen table: the pins stage had placed the ports
anew for the grade's netlist, and 333 pins and 329 pin orders differed
from the changed top of 1.2. The pins stage now reads every signal pin
from the changed top's final DEF when ``PIN_FRAME`` is set (440 of 440
signal ports on G4). With the released pins the top also gained time
(global route +69.0 ps on G3, +110.9 ps on G4).

4 Stage margins at 833 ps
=========================

The margins were derived on G2 with ``make stage-margins-1200``, which
writes ``flow/common/margins_1200.tcl``, and checked on G3 and G4 with
``make check-margins-1200``. The slice's margins came out as those of
release 1.2. The top's synthesis, placement and global route margins
rose.

======== =========== =========== =========== =============
Level    Synthesis   Placement   Clock tree  Global route
======== =========== =========== =========== =============
slice    210         195         145         15
top      230         115         45          20
======== =========== =========== =========== =============

No endpoint that met its margined target at any stage missed by more than
10 ps at sign-off, on G3 or G4. The largest shift near the target exceeds
margin + 10 ps at the top's placement on G4 (147.1 ps against 115) and at
the top's synthesis and placement on G3 (270.3 and 214.0 ps), for the
cause named in the record "Setup margins by stage": the repairs spend
slack on paths that meet.

.. code-block:: text

   top_1200 synthesis       2331    202.9     230     240        0  pass
   top_1200 placement       1899    147.1     115     125        0  over
   top_1200 CTS             1514     37.7      45      55        0  pass
   top_1200 global route    1005     14.2      20      30        0  pass
   stage margins check PASS

5 Wire table on the grade
=========================

The per-layer table of release 1.1 (``flow/common/rc_table.tcl``) is used
unchanged. ``make rc-correlate-1200`` on G4 puts all 1,000 worst setup
paths of each level within 5% of extraction, so no refit was made.

.. code-block:: text

   level   paths   within    worst    mean  worst path
   slice_1200   1000   100.0%   -4.00%  +0.05%  wit_valid -> u_bank[2].u_clock_gate.u_icg/ENA
   top_1200   1000   100.0%   +4.18%  +0.54%  u_core_reset_sync.stage2_n$_DFF_P_/QN -> u_sequencer.session_go$_SDFF_PP0_/D
   correlation PASS

On G2 the worst paths read -4.00% and +4.20%. The top's worst path again
starts at the core reset synchronizer, as in release 1.1 (+4.99%), and
the margin to 5% remains small on every build.

6 Released levels
=================

The grade changed shared scripts (``flow/common/setup.tcl``,
``flow/top/pins.tcl``, ``flow/top/routing.tcl``) and the Makefile's stage
rules, each switched by a setting that only the grade gives. The released
levels were rebuilt after each change, and ``make released-compare
REFERENCE=<build of release 1.2>`` found the final DEF of the slice, the
1.1 top and the changed top equal byte for byte and their GDS equal in
cells and shapes. Against a build with another slice it failed, as it
must:

.. code-block:: text

   slice: DEF differs
   slice: GDS differs, see build/pnr/slice/gds_compare.txt
   top: DEF equal d371d54160e6f6b1
   eco: DEF equal 018e9250180ac8a8
   released-compare FAIL: slice-def slice-gds

7 Hand-off timing
=================

The first hand-off set of the grade (G4, constraints as released) missed
the 1 ps tolerance in one figure. In shift mode at FF the slice's setup WNS
read 4,770.8 ps in OpenSTA against 4,757.7 ps at sign-off. Sign-off's
worst shift path runs from ``wit_valid`` to ``u_bank[2].u_macro/ce_in``,
a memory behind a clock gate, and OpenSTA found no path to that pin at
all. With the gate's test enable held at 1 through ``scan_en``, the kit's
clock gate passes no rising edge in OpenSTA, so every memory behind a gate
was untimed in shift mode. The reference registers were not the cause:
sign-off's and the hand-off's lie within 0.04 ps of the mean at FF.

The grade's resolved shift constraints now hold ``scan_en`` at 1 on the
enable pin of each scan flop (1,700 in the slice, 3,324 at the top) and
leave the clock gates' test enables out of the checks. The memory paths
are then timed, and the set matches sign-off:

.. code-block:: text

   design          mode   corner       setup   sign-off    diff       hold   sign-off    diff
   mle_slice       shift  ss        4608.201   4608.190  +0.011     29.235     29.235  +0.000
   mle_slice       shift  ff        4757.678   4757.665  +0.013     10.493     10.493  +0.000
   chiffonier_mle  func   ff         235.935    236.164  -0.229      9.881      9.881  +0.000
   hand-off timing PASS

The set of release 1.2 keeps its released constraints, and its shift-mode
memory paths behind the gates are untimed in OpenSTA in the same way. Its
hand-off timing passed because sign-off's worst shift paths of the 1.2
slice end at clock gate enables (``u_bank[7].u_clock_gate.u_icg/ENA`` at SS
and FF), not at a memory.
