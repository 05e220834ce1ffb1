=====================
Setup margins by stage
=====================

1 Run
=====

Each stage's repair works on an estimate of the slack that sign-off will
read. The margin of a stage is the setup slack that its repair must leave
at every endpoint, so that an endpoint which meets it at that stage misses
by at most 10 ps at sign-off. The margins were derived from the flow's own
build of both levels, endpoint by endpoint, at SS in functional mode.

Every endpoint's worst setup slack was written at each stage by
``scripts/stage_slack.tcl``, as listed below. The later stages were timed
by the router on their saved databases with the fitted wire values of
``flow/common/rc_table.tcl``, as the next build will see them.

============= ============================== ================ =========== =========
Stage         Database                       Wires            Clocks      Endpoints
============= ============================== ================ =========== =========
synthesis     ``synth/<level>/synth.v``      none             ideal       2,080 / 4,225
placement     ``pnr/<level>/4_place``        placement        ideal       3,784 / 7,530
CTS           ``pnr/<level>/5_cts``          placement        propagated  3,784 / 7,530
global route  ``pnr/<level>/6_1_groute``     global routes    propagated  3,784 / 7,532
sign-off      ``pnr/<level>/6_final`` (DEF)  OpenRCX SPEF     propagated  3,774 / 7,507
============= ============================== ================ =========== =========

The endpoint counts are given as slice / top. The synthesized netlist has
fewer endpoints because the scan inputs of the flip-flops exist only after
the scan swap. The sign-off slack comes from OpenROAD on the final DEF with
the reference extraction of ``runs/rc_correlation.rst``. On the slice it
matches sign-off's own report to 3.5 ps at every endpoint. The whole run
is ``make stage-margins``, which writes ``flow/common/margins.tcl`` and
fails when an endpoint escapes its margin.

2 Shift to sign-off
===================

The shift of an endpoint is its slack at the stage less its slack at
sign-off, so a positive shift means that the stage was optimistic. The
tables count the endpoints in each range of shift, in ps.

The slice gave the counts below.

============ =========== =========== =========== ============
Shift        Synthesis   Placement   CTS         Global route
============ =========== =========== =========== ============
< -20        205         219         827         1
-20 to -10   35          284         547         35
-10 to 0     63          625         1,675       1,646
0 to 10      25          1,329       396         1,908
10 to 20     29          396         98          167
20 to 40     153         257         172         17
40 to 80     624         211         54          0
80 to 160    571         295         5           0
>= 160       365         158         0           0
============ =========== =========== =========== ============

The top gave the counts below.

============ =========== =========== =========== ============
Shift        Synthesis   Placement   CTS         Global route
============ =========== =========== =========== ============
< -20        126         335         1,240       52
-20 to -10   31          193         686         45
-10 to 0     48          560         3,301       1,081
0 to 10      42          2,207       1,091       4,632
10 to 20     98          1,338       543         1,093
20 to 40     499         721         473         575
40 to 80     1,206       791         132         29
80 to 160    928         1,014       40          0
>= 160       1,225       348         1           0
============ =========== =========== =========== ============

3 Margins
=========

A margin must cover the shift of every endpoint that a repair can leave at
its target. Endpoints with more than 200 ps of slack at the stage are far
from any target and are not counted. The margin is the largest shift among
the other endpoints, less the 10 ps that sign-off may miss by, rounded up
to 5 ps. Each margin is then checked on every endpoint, the far ones
included: none that meets the margin at its stage misses by more than
10 ps at sign-off. The table gives the largest counted shift, the margin
and the largest shift of any endpoint, in ps.

============= ========= ========= ======== ========= ========= ========
Stage         Slice     Slice     Slice    Top       Top       Top
              shift     margin    largest  shift     margin    largest
============= ========= ========= ======== ========= ========= ========
synthesis     140.9     135       319.9    105.0     100       435.0
placement     102.4     95        300.5    69.5      60        341.1
CTS           84.5      75        112.0    53.6      45        167.0
global route  20.2      15        27.5     18.2      10        52.3
============= ========= ========= ======== ========= ========= ========

The margins stand in ``flow/common/margins.tcl`` as a dictionary by design
and stage, generated by ``scripts/stage_margins.py``::

  dict set setup_margin mle_slice       [dict create synth 135 place 95 cts 75 groute 15]
  dict set setup_margin chiffonier_mle  [dict create synth 100 place 60 cts 45 groute 10]

At CTS, 3,547 slice endpoints and 7,501 top endpoints meet their margin on
this build, and the worst of them reads 40.5 and 39.2 ps at sign-off. Of
the 227 slice endpoints below the CTS margin, 35 are memory inputs and the
rest are register inputs.

4 Use in the flow
=================

The repairs at placement, after the tree and after global routing should
take their setup margin from this file (``repair_timing -setup
-setup_margin``). The level scripts now set 10 ps after the tree and 5 ps
after global routing, and the placement step uses 10 ps. Both levels need
more after the tree (75 ps in the slice, 45 ps at the top), and the slice
needs 15 ps after global routing. Synthesis can take its margin as added
setup uncertainty in its own run.

The placement and synthesis margins are large because those stages have
ideal clocks and, in synthesis, no wires. Of the 200 largest shifts at
placement, 198 in the slice and all 200 at the top are memory inputs
(``u_bank[3].u_macro/ce_in`` leads in the slice). In synthesis the top's
largest are at the slices' pins, 134 of 200. Repair at those stages to the full margin will oversize logic
that the tree then relieves, so the CTS margin is the one that binds.

5 Causes of the CTS shift
=========================

In the slice the counted shifts above 60 ps are write data pins of the
memories. ``u_bank[3].u_macro/wd_in[15]`` has 199.1 ps at CTS, 106.1 ps
after global routing and 114.6 ps at sign-off. The loss comes in the
routing stage, where hold repair pads the memories' inputs against their
extra 50 ps of hold margin. At the top the largest counted shift is in the
high-table multiplier (``u_high_table.u_mont_mul.partial[3][9]``, 191.6 ps
at CTS and 138.0 ps at sign-off). Endpoints whose shift is negative gain
at sign-off, because the placement estimate prices wires higher than
extraction reads them.

6 Not checked
=============

The margins come from one build of each level, and that build was made
with the platform's wire values. The stages were timed again with the
fitted table, which the next build will use, but its repair will leave
other paths critical. No endpoint misses at sign-off on this build, so the
check of section 3 finds no escape by construction and the margins rest on
the shifts alone. Only functional mode at SS was used. Shift mode, hold
and the FF corner have no margin here. The flow was not rerun with the
margins, and no level script reads ``margins.tcl`` yet.
