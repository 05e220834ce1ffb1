====================================
Release 1.4: two review findings
====================================

1 Runs
======

The base layouts and the wire tables of release 1.4 are unchanged by this
review. Every figure below comes from one of the builds in the table, timed
again or repaired again in a folder of its own.

================================== ==============================================================
Build                              Content
================================== ==============================================================
release build                      ``/var/cache/chiffonier/build``, the spare base of release 1.4;
                                   the stamps of the grade top's tree stage and of the 1.06 GHz
                                   slice's routing and finishing list the same sources as commit
                                   ``261aea5``
release 1.3 build                  ``/var/cache/chiffonier/rel13/build``, the release run of 1.3
                                   in a fresh clone of ``4be9aa2`` (clone now at ``7cea5ab``)
review folder                      ``/var/cache/chiffonier/review``, driven from the main checkout
                                   at ``261aea5``
================================== ==============================================================

Nothing was built or written in either build folder. The grade top's tree
stage was repeated in scratch sessions of the router from a copy of each
build's ``5_0_tree.odb``, the database that the stage saves before its
repair, with the stage's settings and the slice views of the same build, at
four threads. The session reproduced both stage logs to the last digit:
setup +57.64 ps, hold +9.7 ps and 2,975.7 um2 of cells for release 1.4, and
+109.27 ps, +10.3 ps and 3,037.6 um2 for release 1.3. Hold misses were
listed before and after the setup repair on placement wires, as the repair
sees them.

2 Hold pass of the grade top's tree-stage repair
================================================

The setup repair of the tree stage ends with a hold pass of its own. In
release 1.4 the stage log reads::

    [INFO RSZ-0046] Found 16 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -27.645 | -6301.173 | spare_core_06_flop/SI
        final |       0 |      16 |            0 |    +0.0% | -27.645 | -6293.425 | spare_core_06_flop/SI
    [INFO RSZ-0032] Inserted 16 hold buffers.

The endpoint column names the design's worst hold end, not one of the 16.
``spare_core_06_flop`` is the first flop of scan chain 16, whose ``SI``
comes straight from ``scan_in[16]``. The 16 ends are the write data inputs
of the witness skid memories listed below, 12 of ``u_skid0`` and 4 of
``u_skid1``, each launched by its port register. The pass put one hold
buffer on each and mended all of them. Their misses add up to 7.749 ps, the
pass raised the TNS by 7.748 ps, and none of them misses hold after the
repair. The list below gives each end's slack before the repair.

======================================== ============================== =========
Endpoint (``u_wit_port.``)               Launched by (``u_wit_port.``)  Slack
======================================== ============================== =========
``u_skid0.u_macro/wdata_in[59]``         ``port_data[59]``              -0.99 ps
``u_skid0.u_macro/wdata_in[9]``          ``port_data[9]``               -0.98 ps
``u_skid0.u_macro/wdata_in[36]``         ``port_data[36]``              -0.87 ps
``u_skid1.u_macro/wdata_in[53]``         ``port_data[117]``             -0.86 ps
``u_skid0.u_macro/wdata_in[8]``          ``port_data[8]``               -0.63 ps
``u_skid0.u_macro/wdata_in[5]``          ``port_data[5]``               -0.59 ps
``u_skid0.u_macro/wdata_in[42]``         ``port_data[42]``              -0.46 ps
``u_skid0.u_macro/wdata_in[46]``         ``port_data[46]``              -0.38 ps
``u_skid1.u_macro/wdata_in[32]``         ``port_data[96]``              -0.36 ps
``u_skid1.u_macro/wdata_in[59]``         ``port_data[123]``             -0.34 ps
``u_skid1.u_macro/wdata_in[55]``         ``port_data[119]``             -0.33 ps
``u_skid0.u_macro/wdata_in[21]``         ``port_data[21]``              -0.29 ps
``u_skid0.u_macro/wdata_in[60]``         ``port_data[60]``              -0.24 ps
``u_skid0.u_macro/wdata_in[6]``          ``port_data[6]``               -0.21 ps
``u_skid0.u_macro/wdata_in[20]``         ``port_data[20]``              -0.12 ps
``u_skid0.u_macro/wdata_in[15]``         ``port_data[15]``              -0.10 ps
======================================== ============================== =========

The pass takes near misses only. Of the 351 ends that missed hold before
the repair, it took these 16, which missed by 0.10 to 0.99 ps, and left
every end that missed by 1 ps or more, down to -27.6 ps at the spare flop
and about -25 ps at the witness port registers behind ``wit_data``. It also
left ``u_skid0.u_macro/wdata_in[30]`` at -0.09 ps. The 335 ends that it
left belong to the hold repair on global routes that follows in the same
stage, which found 426 ends under its 10 ps margin and mended them all::

    [INFO RSZ-0046] Found 426 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -36.847 | -6894.382 | u_wit_port.port_data\[145\]$_DFF_P_/D
        final |       0 |     945 |            0 |    +0.2% |  10.173 |   0.000 | u_high_table.u_mont_mul.b_q\[7\]$_DFF_P_/SI

Release 1.3 behaved the same way. Its pass took three near misses at skid
memory inputs (``u_skid3`` ``wdata_in[60]`` at -0.69 ps, ``u_skid0``
``wdata_in[59]`` at -0.56 ps and ``wdata_in[27]`` at -0.23 ps) and mended
them, raising the TNS by 1.477 ps, their sum. It left ``u_skid3``
``wdata_in[48]`` at -0.08 ps and ``u_sequencer.cmd_q_word[10]`` at
-0.81 ps, so the rule by which the pass chooses its ends is not known
exactly. No hold miss is left by the stage in either release. Section 4
of the run record "Spare cells of the 1.2 GHz grade" gives the 16 ends as
misses that the pass could not mend and as the cause of the sizing. Both
statements are corrected here.

3 Sizing of every cell at the tree stage
========================================

The setup slack was lost to a step of the setup repair itself. Before
detailed routing, the repair may size every cell for slack and area, and it
kept that step in release 1.4 and took it back in release 1.3. The rows of
the two stage logs read:

.. code-block:: text

   release 1.4
           0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  124.758 |        0.0 |      0 | wit_ready
          2b |     978 |    5508 |       25 |      0 |     1 |    -0.3% |   51.353 |      -25.7 |     10 | u_high_table.u_mont_mul.y\[29\]$_DFF_P_/D
         31c |     978 |    5511 |       25 |      0 |     4 |    -0.3% |   57.715 |        0.0 |      0 | u_reduce_tree.tree_sum\[18\]$_DFF_P_/D
   release 1.3
           0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  136.588 |        0.0 |      0 | u_sequencer.chal\[70\]$_SDFFE_PP0P_/D
         2bx |       0 |       0 |        0 |      0 |     0 |    +0.0% |  118.895 |        0.0 |      0 | u_high_table.u_mont_mul.t_high\[10\]$_DFF_P_/D

In 1.4 the step took out 978 buffers and made 4,010 threshold swaps, and
the SLVT cells of the top fell from 4,317 to 1,446. The step came before
the hold pass and does not depend on it. The table compares the stage as built with scratch
sessions in which one thing was changed, all from the saved tree of release
1.4. The last column is the repair on global routes that the routing stage
runs next, here without its held nets.

====================================== ======= ======== ====== ========== ================ ==========
Tree-stage repair                      Sized   Setup    Hold   Cell area  SLVT cells       Setup at
                                       all     (ps)     (ps)   (um2)                       global
                                                                                           route (ps)
====================================== ======= ======== ====== ========== ================ ==========
as built, margin 45 ps                 yes     +57.6    +9.7   2,975.7    1,446 (7.3%)     +63.2
hold repaired first                    yes     +53.6    +10.0  2,992.2    1,680 (8.4%)     --
margin 100 ps                          no      +124.8   +9.9   3,086.5    4,317 (20.9%)    +140.6
``-skip_size_down``                    no      +124.8   +9.9   3,086.5    4,317 (20.9%)    +140.6
router's own options: failing paths    no      +124.8   +9.9   3,088.1    4,317 (20.9%)    +139.4
alone, or a tenfold price of speed
release 1.3 tree, as built             no      +109.3   +10.3  3,037.6    4,293 (21.3%)    --
====================================== ======= ======== ====== ========== ================ ==========

With hold repaired first on global routes, the repair's hold pass found one
end and the sizing was kept all the same, so the hold misses do not decide
it. With a margin of 100 ps the step was taken back and nothing changed,
which fits a step that is kept when the repair can bring the slack back to
its aim and taken back when it cannot. Why 1.3's tree was on the other side
of that line is not known. The flow notes (section 1.1) give the plan for
the next base build.

4 Wire table of the grade's slice on other layouts
==================================================

The grade's slice of release 1.4 is estimated with ``rc_table_1200.tcl``
laid over the released table, which was fitted on S4 of the run record
"Spare cells of the 1.2 GHz grade" and judged on S5 (-4.87%). It was timed
here on two slices that were not built with it, the grade's slice of
release 1.3 and the 1.06 GHz slice, and beside it the released table on
the same layouts. The make rules of the correlation take ``BUILD``, so each
run had a review folder of its own as ``BUILD``, holding links to the
level's ``6_final.odb`` and ``6_final.def`` and a copy of its build's
``tech`` folder. ``make -o`` on both links keeps them from being remade.
For the grade's slice of release 1.3 with the refitted table:

.. code-block:: text

   make BUILD=/var/cache/chiffonier/review/rc/rel13_refit THREADS=4 \
     -o /var/cache/chiffonier/review/rc/rel13_refit/pnr/slice_1200/6_final.odb \
     -o /var/cache/chiffonier/review/rc/rel13_refit/pnr/slice_1200/6_final.def \
     /var/cache/chiffonier/review/rc/rel13_refit/timing/slice_1200/paths.tsv
   python3 scripts/rc_correlate.py slice_1200=/var/cache/chiffonier/review/rc/rel13_refit/timing/slice_1200/paths.tsv

The released table on that slice took ``GRADE_RC_FIT=0``. The 1.06 GHz
slice took ``TIMING_SETTINGS_slice=RC_TABLE=flow/common/rc_table_1200.tcl``
for the refitted table and no setting for the released one. Each run made
the reference extraction again and timed the 1,000 worst setup paths at SS
in functional mode. The script printed:

.. code-block:: text

   slice_1200   1000   100.0%   -4.33%  +0.13%  wit_valid -> u_bank[2].u_clock_gate.u_icg/ENA
            -4.33%     215.2 ps extracted     205.9 ps estimated  wit_valid -> u_bank[2].u_clock_gate.u_icg/ENA
            -3.20%     297.9 ps extracted     288.3 ps estimated  wit_valid -> u_bank[2].u_macro/ce_in
   correlation PASS
   slice    1000   100.0%   -2.30%  -0.21%  u_ctl.building$_DFFE_PP_/QN -> u_ctl.write_index[2]$_DFFE_PP_/D
   correlation PASS

The table gives all four runs.

=================== ================= ========== ======= ======= ======= ====================================== =====
Layout              Build             Table      Within  Worst   Mean    Worst path                             Bar
                                                 5%
=================== ================= ========== ======= ======= ======= ====================================== =====
grade slice of 1.3  release 1.3       refitted   1,000   -4.33%  +0.13%  ``wit_valid`` to the clock gate of      holds
                    (``4be9aa2``)                                        ``u_bank[2]``
grade slice of 1.3  release 1.3       released   1,000   -4.00%  +0.05%  the same                               holds
                    (``4be9aa2``)
1.06 GHz slice      release build     refitted   1,000   -2.30%  -0.21%  ``u_ctl.building`` to                  holds
                    (``261aea5``)                                        ``u_ctl.write_index[2]``
1.06 GHz slice      release build     released   1,000   -2.22%  -0.26%  ``u_ctl.write_index[3]`` to            holds
                    (``261aea5``)                                        ``u_bank[4].u_macro/wd_in[28]``
=================== ================= ========== ======= ======= ======= ====================================== =====

The refitted table keeps the bar on both layouts, with 0.67 points to spare
on the slice of release 1.3, but it does no better there than the released
one. Its worst path is 0.33 points further out on the slice of release 1.3
and 0.08 points on the 1.06 GHz slice, and the spread of the 1,000 errors
grows from 0.81 to 0.85 points and from 0.63 to 0.64 points. The worst path
of release 1.3 is the ``wit_valid`` path into a bank's clock gate, the
kind of path that read -5.38% on S4. The released table's runs reproduced
the figures recorded for both layouts, -4.00% in the release run of 1.3
and -2.22% in the release record of 1.4.

5 Not checked
=============

* No full build ran with any change to the tree-stage repair. The trials
  stop after the repair on global routes, without the held nets, detailed
  routing, extraction or sign-off, so their sign-off slack, correlation,
  margins and spare reach are unknown.
* Why the sizing step was kept on the tree of release 1.4 and taken back on
  that of release 1.3 was not found. The hold pass's choice of ends rests
  on the ends of two builds.
* The refitted table was timed on two slices only. It was not tried on the
  grade's top, which does not take it. Hold paths, the FF corner and shift
  mode were not correlated.
* The runs table was not extended, because its columns describe layout
  runs and none of these runs made a layout.
