=====================================
Top power grid, IR drop and the deck
=====================================

1 Run
=====

The top was rebuilt from its power grid stage with ``make BUILD=<folder>
THREADS=4 final-top`` on the slice views of the same folder, and judged by
sign-off with ``--only ir,power,drc,grid,routing,slack``. The slice's own
sign-off report was not at hand for these runs, so each slice was given the
34.69 mW of its own run through ``power.macro_mw`` in the run's
configuration. The earlier figures come from the full sign-off of the
previous layout.

2 Causes
========

The previous run failed on these lines::

  drop/VDD: 3.0831 % (at most 2), 21.6 mV at u_slice0 (88.56, 168.324)
  drop/VSS: 6.9991 % (at most 2), 49 mV at u_sequencer.chal[13]$_DFFE_PP_ (139.563, 51.3)
  rule/M7.W.2: 276 of 'Max. horizontal width of M7 : 640nm' at (240.00, 70.74) ...
  rule/V6.S.1-2-3: 3009 of 'Min. spacing between V6 : 45nm' at (232.66, 71.24) ...

The VSS drop lay along the vertical channel between the slice columns
(x from 130.46 to 142.13 um), 47 to 49 mV over the whole south half and
19 mV in the north half. The bump grid started at the die origin, which put
the VDD column at x = 135 um and its second strap at 142.5 um over the
channel, while the nearest VSS straps stood at 127.5 and 150 um. The
channel's M6 and M5 VSS straps therefore had no via to M9, and its cells
drew VSS over the M1 and M2 rails from the centre channel. VDD in the same
channel dropped 3 mV.

The slices showed the same phase fault. Over ``u_slice0`` stood 6 VDD and
12 VSS bumps, and the slice read 21.6 mV on VDD against 6.6 mV on VSS. At
0.401 ohm a square a 1.6 um M9 strap has 0.25 ohm/um, so each bump feeds
little more than its own strap.

Both DRC rules came from the stacked vias between M6 and M9. Their M7 pad
took the full 1.6 um width of the M9 strap, above the 0.64 um limit. The
wide V6 cut of the stack (0.288 by 0.032 um) was placed at a 0.322 um pitch,
which leaves 34 nm between cuts, because the router raised the 0.114 um
pitch that the script gave (PDN-9520).

Global routing left 1 track over on the gcell from 104.31 to 104.88 um at
x = 150.5 um. Gcells are 0.57 um from the die origin, and the top edge of
the south slices at y = 104.76 um leaves 0.12 um of that gcell free.

3 Fix
=====

The grid keeps the 30 um bump pitch of each rail and the half-pitch offset
between the rails. The changes are listed below.

=============================== ======================= =======================
Item                            Before                  After
=============================== ======================= =======================
VDD bump columns and rows       15 um + 30 k            8.796 / 13.2 um + 30 k
VSS bump columns and rows       0 um + 30 k             23.796 / 28.2 um + 30 k
M9 straps of a rail per pitch   2 (at bump, +7.5 um)    3 under each pad, 4 um
                                                        apart
M9 strap width                  1.6 um                  1.6 um
Feed points per bump            3, one strap            9, three straps
M6 to M9 stack, V6 cut pitch    0.322 x 0.114 um        0.34 x 0.114 um
M6 to M9 stack, M7 pad width    1.6 um                  0.628 um (2 columns)
Stacks over ``u_slice0``        120 VDD, 144 VSS        192 VDD, 216 VSS
Stacks in the south channel     VDD only                12 VDD, 11 VSS
=============================== ======================= =======================

The bump grid is now placed from the floorplan. The VDD column lies a
quarter pitch west of the vertical channel's centre line and the VSS column
a quarter pitch east, so M9 of both rails crosses the channel. The centre
channel is placed alike between a VDD and a VSS row. Each slice row then
sees the same bump pattern, mirrored like the rows. The die keeps 70 bumps
a rail. M7 still carries no strap.

4 Results
=========

The table compares the failing sign-off with this build.

=================================== =============== ===============
Figure                              Before          After
=================================== =============== ===============
IR drop VDD                         3.08 %          2.34 %
IR drop VSS                         7.00 %          2.33 %
Worst VDD point                     u_slice0        u_slice0
Worst VSS point                     channel flop    u_slice3
DRC M7.W.2 markers                  276             0
DRC V6.S.1-2-3 markers              3,009           0
Other non-stock DRC markers         0               0
Global route overflow (tracks)      1               0
Detailed route violations           0               0
Setup slack, func SS (ps)           +39.2           +44.2
Hold slack, func FF (ps)            +10.7           +9.6
=================================== =============== ===============

Sign-off printed these lines for this build::

  fail drop/VDD: 2.3357 % (at most 2), 16.3 mV at u_slice0 (88.56, 168.324)
  fail drop/VSS: 2.3331 % (at most 2), 16.3 mV at u_slice3 (184.032, 53.46)
  PASS  drc          3 of 3 items passed, 972 s
  PASS  grid         7 of 7 items passed, 225 s
  PASS  routing      6 of 6 items passed, 276 s
  PASS  slack        36 of 36 items passed, 138 s

The channels and bands alone, read in a run that gave the slices no power,
dropped 8.06 mV on VDD and 7.59 mV on VSS (1.15 % and 1.08 %), both at
``clkbuf_leaf_23_core_clk`` (21.65, 127.7) in the west band.

Sign-off draws a slice's current at its centre line, from every M6 pin of
the rail. In ``ir/VDD.current.csv`` each VDD pin of ``u_slice0`` carries
1.4 to 1.6 mA along M6 from x = 88.56 um to the stack at 94.80 um, and the
stacks over the slice carry 49.6 mA in all. At x = 88.56 um the nearest
VSS strap is 0.76 um away and the nearest VDD strap 6.24 um, and at
x = 184.03 um the reverse holds. The slices with a strap of the rail near
their centre dropped 7.0 to 7.8 mV, the others 15.6 to 16.3 mV. A trial
that alternated VDD and VSS M9 straps every 5 um, each pad centred on one
strap of its net, brought both rails within 2.74 um of each slice centre
but fed every bump through a single strap. It read 3.49 % on VDD and
1.99 % on VSS and was dropped.

5 Open and not checked
======================

The top's share of the IR budget (2 %) is still missed on both rails, by
0.34 points. With the slice's 0.29 % the two levels sum to 2.63 %, within
3 %. The drop was judged with 34.69 mW a slice given by hand, and rests on
typical-only memory views, so it is an estimate. The deck ran on 148 of the
die's 736 windows. The south slices' top edge still cuts a gcell, so the
zero overflow has no margin. Only the six checks named above were run on
this build. Section 6 takes up the lateral path on M6.

6 Spines over the slices
========================

6.1 Cause
---------

The top had no M8 over the slices. The core grid's M8 straps stopped at
the slice columns (x = 43.6 to 244.0 um) and crossed them only along the
centre channel. A slice's current therefore reached M9 only along its
0.288 um M6 pins. In the previous build each VDD pin of ``u_slice0``
carried 1.42 mA from the centre line at x = 88.56 um to the stack at
94.80 um, and at 0.38 ohm a square that segment alone drops 11.7 mV of the
16.3 mV.

6.2 Fix
-------

The bump grid and the M9 and M8 straps outside the slices are unchanged.
Each slice now has a grid of its own, which adds the items below.

* An M7 spine, 0.544 um wide, on the rail whose nearest M9 strap lies
  farther from the slice's centre line (VDD over the west slices, VSS over
  the east ones). It is joined to all 24 M6 pins of its rail and to the M8
  straps of its rail.
* M8 straps, 1.6 um wide, one in each 4.32 um pin period and alternating
  between the rails, so each rail has 12 straps over a slice. They join
  every M9 strap of their rail.

The spine lies 0.41 um east of the west centre line (x = 88.968 um) and
0.41 um west of the east one (x = 183.624 um). It must keep 1.17 um from
the centre of the other rail's M9 strap, because pdngen removes the V6 and
V7 cuts of a stack when another net comes near the stack's 1.6 um
footprint. The M8 straps lie midway between two pin pairs, at 3.972 um
above the bottom edge of an R0 slice and 4.668 um above that of an MX
slice. One offset for both orientations left 0.78 um beside a pin, and
pdngen then dropped every VSS stack of the MX slices (PDN-0179).

Three other arrangements were built and dropped before sign-off:

* Spines of both rails centred on the line, in the shared slice grid. No
  M7 to M8 cut was made, because there was no M8 over the slices, and the
  VSS spine under the VSS M9 strap took that strap's stacks. The near rail
  went from 6.0 to 13.8 mV.
* Spines in the core grid. pdngen cut them to the channels.
* M8 straps over the slices without a spine. The stacks and the drop did
  not change.

Each arrangement was screened with OpenROAD's static analysis on the power
grid stage, with the four slices at 34.69 mW each and the cells left out.
It read 14.8 mV before and 7.2 mV after. Sign-off then judged the full
build.

6.3 Results
-----------

The build was rebuilt from its power grid stage and judged by sign-off with
``--only ir,power,drc,grid,routing,slack``. That run named the slice's
own sign-off report under its ``[[macro]]`` and still gave the slices no
power (0.0 W in its IR script). The ir and power checks were therefore run
again with ``power.macro_mw`` at 34.68 mW a slice, the figure of that
report. Sign-off printed these lines and items::

  PASS  ir           2 of 2 items passed, 448 s
        drop/VDD: 1.2313 % (at most 2), 8.62 mV at u_slice0 (88.56, 168.324)
        drop/VSS: 1.2317 % (at most 2), 8.62 mV at u_slice3 (184.032, 53.46)
  PASS  drc          3 of 3 items passed, 974 s
  PASS  grid         7 of 7 items passed, 267 s
  PASS  routing      6 of 6 items passed, 302 s
  PASS  slack        36 of 36 items passed, 152 s

The table compares the build of section 4 with this one.

=================================== =============== ===============
Figure                              Before          After
=================================== =============== ===============
IR drop VDD                         2.34 %          1.23 %
IR drop VSS                         2.33 %          1.23 %
Worst slice drop, far rail          16.3 mV         8.6 mV
Worst slice drop, near rail         7.8 mV          8.2 mV
Worst cell drop (VDD, VSS)          8.06, 7.59 mV   7.05, 6.54 mV
M7 over the slices                  none            4 spines
M8 straps over a slice, per rail    0               12
M7 signal wire                      8,901 um        9,313 um
Global route overflow (tracks)      0               0
Detailed route violations           0               0
Setup slack, func SS (ps)           +44.2           +50.7
Hold slack, func FF (ps)            +9.6            +1.7
=================================== =============== ===============

The four slices now read 7.0 to 8.6 mV on both rails, so neither rail
depends on where a strap falls. With the slice's own 0.49 % in its last
sign-off, the two levels sum to 1.72 %, within 3 %.

6.4 Open and not checked
------------------------

The spines' V6 cuts add a rule class that is not judged, V6.M7.AUX.2
(66 markers, all on the spines), because their 32 nm cuts are narrower
than the 0.544 um spine. V7.M8.AUX.2 rose from 2,448 to 2,575 markers.
Hold at FF fell to +1.7 ps in the rebuild, and the worst hold path was not
traced to the new grid. The drop still rests on a slice power given by
hand and on typical-only memory views. Antenna, LVS, electrical and the
rest of sign-off were not run on this build.
