=========================================
Hand-off views against sign-off timing
=========================================

1 Run
=====

The hand-off set of both levels was built by ``make THREADS=4 handoff`` in
the build folder ``/var/cache/chiffonier/hand``. The layouts of that build
come from commit ``89615ca`` (``make THREADS=4 final-slice abstract-slice
final-top abstract-top``), and the hand-off rules, the abstract and the
scripts named here were uncommitted changes on top of it, so the manifest
reads "work tree not clean". The abstract step ran again for the new
abstract script, and the slice's views came out with the same content, so
no layout stage of the top was redone.

``make handoff-timing`` then timed each level from the hand-off folder
alone: the final netlist, the SPEF, the SDC of the mode and, at the top,
the slice's Liberty views of the hand-off, with the kit's Liberty of the
corner. Each mode and corner ran in its own OpenSTA session, as sign-off
runs them. The sign-off figures are those of ``signoff run
signoff/<design>.toml --only slack`` on the same build
(``build/signoff_try/slice_slack`` and ``build/signoff_try/top_slack``).
The run was repeated on a copy of the hand-off folder in ``/tmp``, with the
same figures.

2 Parasitics and constraints
============================

The old hand-off copied ``6_final.spef`` and ``6_final.sdc``. The SPEF is
the router's own extraction in the finishing stage, which runs without the
cut resistance that the reference extraction of ``scripts/rc_extract.tcl``
sets. It holds 8 to 9% more capacitance (10.98 against 10.04 pF at the
slice, 28.89 against 26.67 pF at the top), and sign-off extracts as the
reference does. The hand-off now carries ``timing/<level>/extracted.spef``.

The old SDC was written in the router's session before extraction, for the
functional mode only. Its driving cells name the slow library
(``set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120``), so
the file cannot be read at FF:

.. code-block:: text

   Error 115: mle_slice_func.sdc line 347, library 'asap7sc7p5t_INVBUF_RVT_SS_nldm_211120' not found.

The new constraints of each mode are written by ``scripts/handoff_sdc.tcl``
in OpenROAD from the final DEF and the reference SPEF at SS and FF, with
the tree counted as built. The port budgets then count from the register
clock pin nearest the mean arrival at both corners. The log of the build
gives that pin and its distance from the mean:

.. code-block:: text

   reference core_clk slow mean  142.129 ps, pin  142.176 ps, +0.048 ps  u_ctl.challenges[0][22]$_DFFE_PP_/CLK
   reference core_clk fast mean   84.216 ps, pin   84.192 ps, -0.023 ps  u_ctl.challenges[0][22]$_DFFE_PP_/CLK
   reference core_clk slow mean  262.041 ps, pin  262.008 ps, -0.032 ps  u_wit_dist.first_data[250]$_DFF_P_/CLK
   reference core_clk fast mean  158.964 ps, pin  158.804 ps, -0.161 ps  u_wit_dist.first_data[250]$_DFF_P_/CLK
   reference ring_clk slow mean   82.311 ps, pin   82.277 ps, -0.034 ps  u_ring_node.copy[35]$_DFFE_PP_/CLK
   reference ring_clk fast mean   47.793 ps, pin   47.836 ps, +0.044 ps  u_ring_node.copy[35]$_DFFE_PP_/CLK

``scripts/sdc_resolved.py`` passed all four files (no source, procedure,
variable or expression, a number for every period and port delay).

3 Results
=========

The table compares setup and hold WNS of the hand-off views with sign-off,
in ps. "Old set" is the router's SPEF with the old SDC (functional mode,
SS only, for the reason above). "New set" is the hand-off as it now
stands.

=============== ====== ====== ========= ========== ========== ======== ========== ==========
Design          Mode   Corner Sign-off  Old set    New set    Sign-off Old set    New set
                              setup     setup      setup      hold     hold       hold
=============== ====== ====== ========= ========== ========== ======== ========== ==========
mle_slice       func   SS     100.625   95.390     100.625    27.533   26.908     27.533
mle_slice       func   FF     395.584   no read    395.641    10.131   no read    10.131
mle_slice       shift  SS     4506.175  none       4505.994   27.533   none       27.533
mle_slice       shift  FF     4732.585  none       4732.642   10.131   none       10.131
chiffonier_mle  func   SS     42.918    31.486     42.918     26.098   26.506     26.098
chiffonier_mle  func   FF     260.465   no read    260.393    10.040   no read    10.102
chiffonier_mle  shift  SS     290.784   none       290.784    26.098   none       26.098
chiffonier_mle  shift  FF     563.527   none       563.527    10.040   none       10.102
=============== ====== ====== ========= ========== ========== ======== ========== ==========

Every figure of the new set lies within 0.2 ps of sign-off. The largest
differences (slice shift SS setup -0.18 ps, top func FF hold +0.06 ps) are
on port paths. Sign-off picks a reference register for each corner, and
the hand-off file one for both corners, whose arrival lies up to 0.16 ps
from the mean. The new SDC with the router's SPEF gave -5.2 ps (slice) and
-11.4 ps (top) of setup at SS, so the old SPEF caused the misses.

4 Failure on bad input
======================

With the top's SPEF removed from a copy of the hand-off, the target fails
before any session starts:

.. code-block:: text

   handoff_timing: /tmp/hand_bad/handoff/chiffonier_mle/chiffonier_mle.spef: missing or empty
   hand-off timing FAIL
   make: *** [Makefile:396: handoff-timing] Error 1

A timer that exits with an error, prints no figure, or prints one that is
not a finite number fails the target too. These cases are covered by
``tests/test_handoff_timing.py``.

5 Abstract of the top
=====================

The abstract written with ``-bloat_occupied_layers`` obstructs every layer
over the whole die, keep-out included. ``flow/lib/abstract.tcl`` now cuts
the keep-out (the placement blockage at the northeast corner) out of every
obstruction and puts back the M8 and M9 straps that cross it, clipped to
it. ``scripts/lef_keepout.py`` read the LEF before and after:

.. code-block:: text

   before
     M8: 1 shapes inside the keep-out, 100.0% of it
     FAIL M1: 1 obstructions reach into the keep-out, 6868.9 um2
     (the same for M2 to M7 and the six threshold implant layers)
     FAIL M8: one solid obstruction over the keep-out, not its straps
   after
     keep-out 225.936 139.860 310.176 221.400 um
     M8: 11 shapes inside the keep-out, 17.4% of it
     M9: 17 shapes inside the keep-out, 31.9% of it
   abstract keep-out PASS

Outside the keep-out every layer still covers the rest of the die, which
the script checks as well. ``make handoff`` runs the check on the hand-off
LEF.

6 Views of the final layouts
============================

After this run the Liberty views of the final layouts were changed to be
written from the reference extraction, like the hand-off SPEF, and the
layouts of both levels were rebuilt with the stage margins and the scan
port placement of the later run records. ``make handoff`` and ``make
handoff-timing`` were run on those layouts, the ones of the clean-checkout
run in ``runs/signoff/clean_checkout.txt``, against their full sign-off.
The table gives the figures in ps.

=============== ====== ====== ========= ========= ======= ======== ======== =======
Design          Mode   Corner Sign-off  Hand-off  Diff    Sign-off Hand-off Diff
                              setup     setup             hold     hold
=============== ====== ====== ========= ========= ======= ======== ======== =======
mle_slice       func   SS        29.332    29.332  +0.000   27.082   27.082  +0.000
mle_slice       func   FF       423.853   424.028  +0.175   10.696   10.696  -0.000
mle_slice       shift  SS      4518.368  4518.125  -0.243   27.082   27.082  +0.000
mle_slice       shift  FF      4719.859  4719.683  -0.176   10.696   10.696  -0.000
chiffonier_mle  func   SS        70.849    70.849  +0.000   26.719   26.719  +0.000
chiffonier_mle  func   FF       270.319   269.926  -0.393    9.390    9.335  -0.055
chiffonier_mle  shift  SS       247.871   247.871  +0.000   26.719   26.719  +0.000
chiffonier_mle  shift  FF       550.300   550.300  +0.000    9.390    9.335  -0.055
=============== ====== ====== ========= ========= ======= ======== ======== =======

Every figure lies within 0.4 ps of sign-off. The largest difference (top,
functional mode at FF, setup -0.39 ps) is again on a port path, whose
reference register lies 0.6 ps from the mean arrival at the top:

.. code-block:: text

   reference core_clk slow mean  247.255 ps, pin  246.646 ps, -0.609 ps  u_reduce_tree.in_sum[65]$_DFF_P_/CLK
   reference core_clk fast mean  154.826 ps, pin  155.387 ps, +0.561 ps  u_reduce_tree.in_sum[65]$_DFF_P_/CLK

The release run repeats both targets in a fresh clone (release note,
section 2).

7 Not checked
=============

* TT was not compared, because the slack check of sign-off was run at all
  three corners but the hand-off timing times SS and FF alone.
* TT of the final views was not compared either.
* The hand-off LEF was not read back into a placer or router. Only its
  obstruction shapes were checked.
* The GDS, netlist and scan chain files were copied as they were and not
  checked again.
