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

One lane misses both the build and the streaming limit, because each slice
must take two elements of every beat. Three lanes cannot be fed evenly from
an eight-element beat, since a slice holds two elements of each beat, so the
third lane would sit idle while streaming and would only shorten the build,
which already meets its limit. A third lane would add cells without serving
the function, and it would need a new review of the plan.

The slice is therefore smaller than planned. The floorplan is sized from the
synthesized area at the 54% starting utilization, not from the plan's cell
estimate.
