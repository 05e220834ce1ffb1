.. ============================================================================
.. clock_tree.rst : insertion delay and skew across both levels
.. ============================================================================

=====================================
Clock trees across both levels
=====================================

1 Run
=====

The clock arrival at every register of both levels was read by the flat
timing check (``make flat-timing``) on the signed-off layouts, with the
final netlists of both levels, OpenRCX parasitics for each slice copy and
for the top, and the top's constraints of each mode. Sign-off's own clock
figures count one level's registers at a time, so they cannot show the
skew between the slices' registers and the top's.

2 Results
=========

The table gives the arrival of ``core_clk`` in the functional mode, in ps,
on the layouts of release 1.1 (commit ``6a8a3d5``, with the interface
strips of the specification, section 6.4). The shift mode gives the same
figures, because the trees are the same.

========= =============== ======== ======== ======== ======== =========
Corner    Group           Count    Min      Max      Mean     Skew
========= =============== ======== ======== ======== ======== =========
SS        all             9,933    264.0    305.7    277.9    41.8
SS        top             3,133    273.5    305.7    284.7    32.2
SS        slices          1,700    264.0    285.2    267.7 to 8.4 each
                                                     280.6
FF        all             9,933    167.8    201.8    175.6    34.0
FF        top             3,133    169.0    201.8    180.1    32.8
FF        slices          1,700    167.8    181.9    172.2 to 9.4 each
                                                     176.9
========= =============== ======== ======== ======== ======== =========

The spread of the top's own registers is 32.2 ps at SS, against 36.3 ps
on the layouts of release 1.0 (section 3). The slices' registers are
clocked 4.1 to 17.0 ps ahead of the top's mean at SS, inside the 30 ps
allowed for between the levels in the slice port budgets of the
specification. The ring clock reaches its 168 registers at 89.0 to
93.5 ps at SS (4.5 ps skew). Every tree cell is a buffer, inverter or
clock gate of x4 drive or more (``check-clock-cells``). The flat run gives
+26.1 ps of setup at SS and +9.6 ps of hold at FF, the latter on the hold
check of ``scan_in[16]`` into the first flop of its chain in the witness
strip.

The figures of release 1.0 follow for comparison.

========= ======= ======== ======== ======== =========
Corner    Group   Count    Min      Max      Skew
========= ======= ======== ======== ======== =========
SS        all     9,932    255.6    291.8    36.3
SS        top     3,132    255.6    291.8    36.3
FF        all     9,932    159.2    195.6    36.4
========= ======= ======== ======== ======== =========

3 Spread of the top's registers
===============================

On the layouts of the closure runs the late arrival of ``core_clk`` at the
top's 3,132 registers spreads over 36.3 ps at SS (255.6 to 291.8 ps), against
17.7 ps on the layouts of the per-layer fit. The figures below are read on
the top's ``6_final`` with the reference extraction and the slice's timing
views, from commit ``7b33642``, and agree with ``make flat-timing`` to
0.1 ps.

3.1 Cause
---------

The late end of the spread is one group of 21 registers of the challenge
store (``u_sequencer.chal``) in the vertical channel between ``u_slice2``
and ``u_slice3``, at x = 131 to 134 um and y = 74 to 82 um. The tree builder
gave their two leaf buffers (``clkbuf_leaf_20``, ``clkbuf_leaf_22``) to the
branch buffer of the west band, ``clkbuf_4_1__f_core_clk`` (BUFx24 at x =
44 um), whose net reaches 18 leaves over a bounding box of 170 um. The
other 16 leaves of that net lie within 49 um of it. The wire to the far
pair takes 41 ps against 9 to 24 ps for the others, so those 21 registers
arrive at 290.0 to 291.8 ps. The other 375 registers of the challenge
store in that part of the channel hang on branch buffers in or beside the
channel (``clkbuf_5_1__f_core_clk``, ``clkbuf_4_2__f_core_clk``) and
arrive at 264.0 to 272.5 ps. The early end lies on the same west-band
net. Its leaves nearest the branch buffer, in the south of the west band
(``u_core_regs`` snapshot and scratch registers,
``u_wit_dist.first_data``), arrive at 255.6 to 258.6 ps. Without the 21
registers the spread is 22.4 ps.

The table below gives the arrival by place at SS, in ps.

======================== ========= ======== ======== ========
Place                    Registers Min      Max      Mean
======================== ========= ======== ======== ========
West band                1,013     255.6    277.9    266.0
Vertical channel, south  449       263.1    291.8    269.1
Vertical channel, north  290       264.5    272.1    269.9
Horizontal channel       28        260.3    271.4    266.5
East band                1,352     259.2    268.0    263.8
======================== ========= ======== ======== ========

No register of the top lies behind a clock gate. The six ICGx4 gates
(``u_clock_gate`` of the two high-table banks and the four skid buffer
macros) drive the macros alone. The registers of one leaf lie within
2 ps of each other at 107 of the 119 leaves, and within 4.4 ps at all. A
leaf with 20 to 32 registers takes 38 to 58 ps. The options of the tree
have not changed since the 17.7 ps layouts (``-max_slew 50``,
``-max_skew 25``), and the builder does not hold the tree to that limit.
Its log of the current tree gives a skew of 33.5 ps after balancing, with
up to 20.3 ps more that routing may add, and still counts that as within
the limit.

The layouts of the commits between the two records were built again, each
in a folder of its own with the installed tools (``make final`` and
``make flat-timing``). The table below gives the builder's skew and the
spread of the top's registers on the routed layout at SS, in ps. Two of
the commits stopped at global route on one track of overflow.

========== ========================= ===============
Commit     Builder skew              Routed spread
========== ========================= ===============
1714362    9.2                       15.2
7659469    8.1                       not routed
22124c2    11.1                      11.9
fe3042f    6.6                       13.3
114119b    21.9                      15.5
9aa7988    25.8                      not routed
cde6286    8.5                       12.7
7b33642    33.5                      36.3
========== ========================= ===============

The record of ``1714362`` reads 17.7 ps, and its rebuild reads 15.2 ps.
The last two commits give the same synthesized top netlist and the same
slice layout. Only the slice's timing views differ, by less than 1 ps of
insertion delay, since ``a2058a6`` writes them from the reference
extraction.
That was enough to move the top's placement and the builder's grouping of
the channel registers. The spread is therefore a matter of where the
builder draws its branch groups on a given placement, not of a changed
setting.

3.2 Margin
----------

The spread costs no setup or hold margin on the current layout. The
worst paths of the top run between registers of one leaf or of
neighbouring leaves, and their slack moves by less than 2 ps when the
difference in late arrival between launch and capture is taken out. The
table below gives these paths with the late arrival at both clock pins,
and the worst slack of the paths that start or end at the outlying
registers, in ps, on the top alone with the slice's timing views.

==================================== ======= ======= ======= ============
Worst path                           Slack   Launch  Capture Without skew
==================================== ======= ======= ======= ============
Setup at SS, high-table multiplier   70.9    264.0   264.6   70.2
Hold at FF, scan path in sequencer   10.5    165.7   166.1   10.8
Setup from or into the 21 late ones  268.3
Hold from or into the 21 late ones   18.7
Setup into registers below 258 ps    131.6
Hold from or into those below 258 ps 15.4
==================================== ======= ======= ======= ============

In the flat timing no path between the two levels comes within 200 ps of
setup or 30 ps of hold at FF. The interface registers lie between 10.1 ps
before and 11.7 ps after the mean arrival that the port budgets count from,
and at the tree the port hold paths needed the same delay with their capture
registers moved to the mean (8,724 against 8,801 ps below the 10 ps margin,
over 287 port endpoints). The only cost found is in hold buffers. Four scan
hops into the late group (``chal[77]``, ``chal[409]``, ``chal[449]``,
``chal[472]``) missed the 10 ps hold margin at the tree with 17 to 22 ps of
skew against them, and carry 13 hold buffers, of the 1,127 that the top
takes (642 at the tree, 485 at global route). The tree script was left as it
is.

3.3 Register location
---------------------

The spread follows the distance from each leaf to the branch buffer that
the builder picks for it, at about 3 ps for every 10 um on the west-band
net. Beyond that, leaves differ by their load. Registers that
sit between two branch regions, as the challenge store does in the
vertical channel, are the ones that can be given to a far branch.
Interface registers moved to the west edge come under the west-band
branches, whose leaves at x = 14 to 16 um reach their registers at 260
to 274 ps today. Registers moved to the east edge lie beyond the east-band
branch buffers (x = 242 to 249 um), whose registers arrive at 259 to
268 ps. A register
away from the mean arrival takes from its port budget: an early capture
register from setup on an input, a late one from hold. After such a
change the spread is read again with ``make flat-timing`` and the
builder's skew in ``5_cts.log``. On the rebuilt layouts the
spread without a far leaf stayed between 11.9 and 22.4 ps, so a larger one
points to a leaf on a far branch, which the latest registers' leaf and its
driver show.

4 Not checked
=============

The cost was judged on one layout. A tree held to a smaller spread was
not built, so its effect on setup, hold and hold buffers is not measured.
The grouping of the builder was read from its result, not from its own
report, and the builder's skew of 21.9 ps at ``114119b`` was not traced.
