====================================
Release 1.3: three review findings
====================================

1 Runs
======

Every figure below comes from one of two builds, as listed in the table.

============== ==================================================================
Build          Content
============== ==================================================================
reference      the release 1.3 reference build (fresh clone of ``4be9aa2``,
               ``make THREADS=4 signoff``), with the hand-off sets of release
               1.3 (the 1.06 GHz set written at ``4be9aa2``, the grade's at
               ``7cea5ab``)
review copy    a hard-link copy of the reference build without its hand-off
               folders, driven from a clone of ``3d8d36a`` with the Makefile
               change of section 3
============== ==================================================================

In the review copy only the hand-off targets ran, each with ``THREADS=4``:
``make handoff`` and ``make handoff-timing`` with the default
``HANDOFF_LEVELS``, then the same two with ``HANDOFF_LEVELS="slice_1200
top_1200"``. Before the first run every stage stamp was recomputed without
writing and found equal to the reference build's, and no layout, abstract
or extraction step ran. Because the clone's tracked files change, the
manifests read "work tree not clean". The counts of timed memory inputs and
the slice's placement figures come from short OpenSTA and Python queries on
the files of these builds, which are not kept.

2 High-table multiplier at 943 and 833 ps
=========================================

The record "1.2 GHz grade: synthesis and layout", section 2, gives the
high-table multiplier +126.8 ps at both periods. Both figures were taken
again with one definition: the worst setup slack in the functional mode at
SS over the endpoints of the registers in ``u_high_table.u_mont_mul``, from
the ``slack max`` rows of sign-off's ``timing/func/SS/sta.tsv``. The
reference build holds no flow slack table of the grade's top, so sign-off
is the source at both periods.

=========== ============================ ========= ===================================== =========
Period      Sign-off configuration       Endpoints Worst endpoint (from ``a_q[10]``)     Slack
=========== ============================ ========= ===================================== =========
943 ps      ``chiffonier_mle_eco``       691       ``partial[1][34]``                    +126.757
943 ps      ``chiffonier_mle`` (1.1 top) 691       ``partial[1][34]``                    +126.757
833 ps      ``chiffonier_mle_1200``      690       ``partial[1][35]``                    +126.767
=========== ============================ ========= ===================================== =========

The flow's own table of the 1.1 top (``timing/top/slack_final.tsv``) gives
+126.76 ps for the same endpoint. The two periods agree to 0.01 ps by
coincidence, not by a copy. The same paths timed from the hand-off views in
OpenSTA show that the grade's path is 116.2 ps shorter in logic and loses
7.0 ps more to skew:

.. code-block:: text

   943 ps  launch clock 278.72  data path 750.30  capture clock 240.62  slack 126.76
   833 ps  launch clock 342.62  data path 634.09  capture clock 297.52  slack 126.77

The table row is correct as it stands and was not changed.

3 Shift constraints of the 1.06 GHz hand-off set
================================================

The 1.06 GHz set (levels ``slice`` and ``eco``) was still written with
``scan_en`` held at its port in shift mode. With its test enable held at 1
the kit's clock gate passes no rising edge in OpenSTA, so every memory
behind a gate went untimed in that mode. Its hand-off timing passed in the
release run of 1.3 only because sign-off's worst shift paths of these
designs end at a clock gate's enable or at a register, not at a memory.

The Makefile now gives both levels' shift constraints ``GATES_FREE=1``
(``HANDOFF_SDC_SETTINGS_slice_shift`` and
``HANDOFF_SDC_SETTINGS_eco_shift``), as the grade has had since release
1.3. ``scan_en`` is then held at 1 on the scan flops' enables, and the test
enables of the clock gates are left out of the checks. The logs of the
review copy read:

.. code-block:: text

   handoff_work/slice/sdc_shift.log:scan_en held at 1700 scan flops, 8 clock gate test enables left out
   handoff_work/eco/sdc_shift.log:scan_en held at 3324 scan flops, 6 clock gate test enables left out

The functional constraints came out equal to those of the reference set
apart from the header. The table compares the memory data inputs with a
setup check in shift mode. The inputs that stay untimed are tied to a
constant (bit 31 of each 256x32 bank's write data, and the write masks of
the 64x64 macros).

=================== ====== ========= ========= ========= ============ ============
Design              Corner Inputs    Old set   New set   New set      Sign-off
                                     timed     timed     worst (ps)   worst (ps)
=================== ====== ========= ========= ========= ============ ============
``mle_slice``       SS     336       0         328       4,578.999    4,578.985
``mle_slice``       FF     336       0         328       4,748.667    4,748.628
``chiffonier_mle``  SS     652       0         394       9,217.368    9,217.368
``chiffonier_mle``  FF     652       0         394       9,531.868    9,531.868
=================== ====== ========= ========= ========= ============ ============

Sign-off times the same 328 and 394 inputs, and its worst ones are
``u_bank[6].u_macro/ce_in`` in the slice and
``u_high_table.u_eqh_bank0.u_macro/addr_in[6]`` at the top, as in the new
set. The WNS of each mode does not change, since no memory input is the
worst endpoint, and ``make handoff-timing`` passes with the figures of the
release run of 1.3:

.. code-block:: text

   design          mode   corner       setup   sign-off    diff       hold   sign-off    diff
   mle_slice       shift  ss        4474.575   4474.562  +0.013     26.493     26.493  +0.000
   mle_slice       shift  ff        4719.964   4719.924  +0.040     10.643     10.424  +0.219
   chiffonier_mle  func   ff         314.230    313.661  +0.569     11.345     11.345  +0.000
   chiffonier_mle  shift  ss         265.628    265.628  +0.000     27.989     27.989  +0.000
   chiffonier_mle  shift  ff         557.759    557.759  +0.000     11.345     11.345  +0.000
   hand-off timing PASS

The largest difference of the eight rows is +0.569 ps (top, func, FF
setup). The corrected set ships with release 1.4, so the manifests of both
sets now name release 1.4 (``HANDOFF_RELEASE``), while
``HANDOFF_LEVELS="slice top"`` still writes the set of release 1.1. The grade's set, written again
in the review copy, has shift constraints equal to those of release 1.3
apart from the header, and its hand-off timing passes within 0.229 ps.

4 Void in the slice's logic area
================================

The routed slice shows an empty patch in the middle of the logic below the
banks. It was measured on the final DEF as the largest enclosed region of
1.08 um bins (four rows) that hold no cell other than fillers and taps. The
table gives the figures of both slices in the reference build, from the
place stage logs and the final DEF.

=========================================== ============== ==============
Figure                                      1.06 GHz slice Grade slice
=========================================== ============== ==============
cell area below the bank row (final)        1,726.0 um2    1,868.3 um2
area below the bank row, less the halo      4,761.7 um2    4,761.7 um2
cells' share of that area                   36.2%          39.2%
movable area at global placement            1,760.9 um2    1,864.3 um2
minimum feasible density (placer)           0.349          0.369
target density (``placement density``)      0.55           0.55
area the cells need at 0.55                 3,138 um2      3,397 um2
area below the banks left free at 0.55      1,624 um2      1,365 um2
void, area                                  95.6 um2       170.3 um2
void, bounding box                          14.0 x 13.0 um 16.2 x 20.5 um
void, centre                                (40.8, 33.5)   (39.9, 29.3)
routed wire length                          73,841 um      79,265 um
=========================================== ============== ==============

The void comes from the density target. ``placement_density`` takes the
larger of 0.55 and the cells' share of the free area plus 0.10. The share
is 0.32 in the 1.06 GHz slice and 0.34 in the grade, so the floor of 0.55
applies. At that density the cells need only 66% (1.06 GHz) and 71%
(grade) of the area below the banks, and the global placer leaves the rest
empty where no net pulls. The ports stand on the south edge (148 of 150
pins) and the banks on the north, the two lanes' multipliers gather west
and east (register centroids at x = 22 and 62 um), the controller lies
south of the centre and the accumulator north of it. The centre between
them stays empty. The void of the grade slice is already there after global
placement (165.6 um2 in ``4_1_global.def``) and keeps its size through
legalization, repair and the clock tree.

The void costs no timing. Sign-off's five worst setup paths of the grade
slice (+46.2 to +51.3 ps) run inside the lanes' Montgomery multipliers,
four in lane 0 at x = 3.5 to 15.0 um, 16 um west of the void's bounding
box, and one in lane 1 along its east edge. The flow's ten worst endpoints
lie at least 9.9 um from the bounding box (median 19 um). Of the 1,000
paths of the wire table correlation, 26 have a start and end whose
connecting line crosses the void. They run in the controller and the
accumulator and from ``ctl_op_q`` to the controller and the banks, with at
least +182.2 ps extracted slack against +45.6 ps for the worst path, and a
mean error of the wire table of -0.91%.

The wire cost is small. In the grade slice 31 signal nets span the void's
width within its height, and 35 its height within its width. Closing the
void could shorten each by at most the void's size, 1,220 um in all, or
1.5% of the 79,439 um of half-perimeter wire between cell centres. Of the
35, 21 connect a buffer of the timing repair and fan out over the logic
area. The 1.06 GHz slice gives 861 um (1.1%) by the same bound.

5 Not checked
=============

* Placement was not run again with another target density. The wire
  figure of section 4 is a bound, and the timing finding rests on where
  the worst paths run, not on a placement without the void.
* The void's size depends on the bin. With 0.54 um bins the grade slice's
  void reads 210 um2 (17.8 x 21.1 um), and with 2.16 um bins stray cells
  inside split it into pieces of 84 um2 and less.
* Sign-off was not run in the review copy. The hand-off sets were timed
  only against the sign-off reports of the reference build.
* The 1.1 top's set (``HANDOFF_LEVELS="slice top"``) was not written. Its
  slice now takes the corrected shift constraints, while its top keeps
  ``scan_en`` held at the port.
