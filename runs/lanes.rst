.. ============================================================================
.. lanes.rst : choice of the lane count per slice
.. ============================================================================

=============================
Lane count of the partition
=============================

1 Decision
==========

``LANES`` stays at 2. The architects accept one to three multiply lanes per
slice, and the count was to be set to come nearest the planned 24,000 cells
per slice. The first synthesis (run ``synth_first``) gave 10,879 cells per
slice at two lanes, so a larger count would come nearer the plan. It is not
used, for the reasons below.

2 Reasons
=========

The table compares the three counts against the targets that the lane count
decides. The figures for one and three lanes are derived, not synthesized.

======= ======================= ======================== =====================
Lanes   Build of eqL (cycles)   2^16 entries (cycles)    Feed from a beat
======= ======================= ======================== =====================
1       about 1,160 (limit 800) 16,384 (limit 8,216)     one lane, two elements
2       614 (measured)          8,212 (measured)         one element a lane
3       about 430               8,192                    two elements for three
                                                         lanes
======= ======================= ======================== =====================

The strongest reason is the macro count. Each lane owns four 256x32 banks,
so the lane count fixes the slice's banks and the unit's SRAMs, as the table
below shows. Only two lanes give the 38 SRAMs that the requirements name,
and only two lanes take the eight elements of a beat one per lane across
the four slices.

======= ============= =================== ================== ==============
Lanes   Banks a slice SRAMs of the unit   Lanes of the unit  Elements a
                      (4 slices, 2 high,                     lane a beat
                      4 skid buffer)
======= ============= =================== ================== ==============
1       4             22                  4                  2
2       8             38                  8                  1
3       12            54                  12                 2/3
======= ============= =================== ================== ==============

One lane misses both the build and the streaming limit, because each slice
must take two elements of every beat. Three lanes cannot be fed evenly from
an eight-element beat, since a slice holds two elements of each beat, so the
third lane would sit idle while streaming and would only shorten the build,
which already meets its limit. A third lane would add cells without serving
the function, and it would need a new review of the plan.

3 Size
======

The slice is therefore smaller than planned, and the specification now
plans its size from the synthesized netlist at two lanes (specification,
section 6). The planning estimates were 24,000 cells a slice and about
111,000 placed cells for the unit. The table gives the corrected planned
size next to them.

========================== ================== ==============================
Figure                     Planning estimate  Planned at two lanes
                                              (measured)
========================== ================== ==============================
Slice, after synthesis     24,000 cells       11,845 cells
Slice, placed              --                 12,907 cells, 56.9% utilized
Top's own cells, placed    about 15,000       20,185 cells
Unit, placed               about 111,000      71,813 cells (4 x 12,907 +
                                              20,185), 38 SRAMs
========================== ================== ==============================

The measured column comes from the full sign-off of both levels recorded
in ``runs/signoff.csv`` (commit 6b7af20 layouts).

The floorplan was sized from the synthesized area at the 54% starting
utilization, and the outline has been held at those dimensions since the
RTL freeze.
