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

The table gives the arrival of ``core_clk`` in the functional mode, in ps.
The shift mode gives the same figures, because the trees are the same.

========= ======= ======== ======== ======== =========
Corner    Group   Count    Min      Max      Skew
========= ======= ======== ======== ======== =========
SS        all     9,932    278.9    302.6    23.8
SS        top     3,132    293.0    302.6    9.6
SS        slice   1,700    278.9    289.7    5.1 each
FF        all     9,932    177.0    194.0    17.0
FF        top     3,132    186.0    194.0    8.0
FF        slice   1,700    177.0    189.0    9.9 each
========= ======= ======== ======== ======== =========

The slices' registers are clocked 5 to 19 ps ahead of the top's at SS,
inside the 30 ps allowed for between the levels in the slice port budgets
of the specification. The ring clock reaches its 168 registers at 91.3 to
93.6 ps at SS (2.3 ps skew). Every tree cell is a buffer, inverter or clock
gate of x4 drive or more (``check-clock-cells``).
