=========================================================
Release 1.6: low-power revision of the 1.06 GHz part
=========================================================

1 Baseline
==========

Sign-off's power of the release 1.5 build was grouped by unit and class
before any change (``make power-baseline REFERENCE=<release 1.5 build>``,
``runs/power/baseline_1_5.txt``). The unit drew 159.280 mW on the
workload. Of that, 91.000 mW is the allowance that the limits add for the
memories, 28.127 mW is the memories' own clock energy and leakage from
their timing views, and 40.153 mW is standard cells: 8.008 mW in each
slice and 8.121 mW in the top's own cells. The plan's estimates (6.9 mW of
memory power and 7.9 mW of standard cells a slice, 7.9 mW in the top,
about 40 mW in the unit) hold within 3%. The top's memories are nearly
idle in a gapless run, so the unit's fixed memory power is 0.9 mW below
the plan's 29 mW. The goal of 153.3 mW therefore asks a cut of 5.98 mW,
14.9% of the standard cells, as the plan states.

A monitor bound into the bench on the release 1.2 sources counted, for
each register group, the cycles of each workload phase in which any bit
changed (``runs/power/idle_registers_1_5.txt``). 4,943 of the unit's
10,124 flops never change while streaming, and they draw 6.252 mW of its
17.280 mW of register power. The largest are the slices' entry delay
(1.604 mW for the four slices) and challenge store (1.428 mW), and the
top's challenge store (0.793 mW). In release 1.5 only the memories are gated, so every
register clock pin toggles in every phase of the workload, and the
registers whose data hold are the levers. Four fifths of those idle
flops and their power lie in the slices, so the cut was sought in both
levels, each gating every group that holds while streaming.

2 Builds
========

Every build below is of the development build folder at ``THREADS=4``, in
the order made. A sign-off figure is that of the run's ``report.json``.

=== ============================================= ===============================================
Run Change                                        What it gave
=== ============================================= ===============================================
1   slice gates (16 groups), latency file an      slice sign-off power 33.685 mW (from 34.844),
    estimate of -62 ps for every gate             ``--only power,ir``
2   first top, still without gates, adjustment    global route left 43 tracks over the derated
    0.15                                          capacity on 31 gcell edges; the routing stage
                                                  stopped. The top takes 0.10, as the grade does
3   top gates (18 groups), reset term from a      latency files written from this build
    second flop beside the synchronizer's last
    stage
4   latency files of run 3                        slice sign-off failed rtl alone: the challenge
                                                  array written from a generate loop was read as
                                                  a memory. Packed array in the next run
5   packed challenge array                        slice SIGNOFF PASS, 33.857 mW, setup +23 ps,
                                                  hold +10 ps; top failed crossings alone (the
                                                  synchronizer's first stage fed two flops),
                                                  151.552 mW; flat hold -11.2 ps at the witness
                                                  inputs; top correlation -5.40% on the reset
                                                  branch to the gate enables
6   reset term from ``port_block``; DC clock      slice memory clocks +7 to +15 ps behind its
    gates barred                                  registers (from +11 to +41); top register mean
                                                  247.5 ps at CTS (from 280.5); flat timing met,
                                                  hold +9.0 ps at FF; top correlation +5.56%
7   latency files of run 6                        flat timing met (+79.5 ps setup at SS, +3.7 ps
                                                  hold at FF); top correlation -5.47% on 12 paths
8   top's long nets held to M4 and above          top correlation +4.84% at worst, 1,000 of 1,000
    (``ROUTE_HOLD_LOWEST=M4``), from run 7's      within 5%; top SIGNOFF PASS, 151.261 mW, setup
    saved tree                                    +80.7 ps, hold +6.0 ps; slice unchanged
=== ============================================= ===============================================

Run 8 changes only the top's routing stage, and the slice's GDS is that
of run 7. Its build inputs are those of commit ``a90e26b``, whose release
run gives the figures of sections 3 and 5. Run 7's correlation miss and
the three attempts on it are described in section 5.

3 Result
========

Both levels give SIGNOFF PASS with ``--release`` in the release run of
commit ``a90e26b`` (run 8), the slice with 28 checks and the top with 30,
the top's frozen frame of release 1.2 (ports, pins, pin order, outline)
with 0 changes. The unit draws 151.261 mW on the workload, 2.04 mW below
the goal of 153.3 mW and 8.019 mW below release 1.5 (run 7: 151.276 mW). The breakdown is ``runs/power/revision_1_6.txt``
(``make power-lp``), beside the baseline of section 1.

======================== ================ ================ ================ ================
Class (mW)               Slice, 1.5       Slice, 1.6       Top own, 1.5     Top own, 1.6
======================== ================ ================ ================ ================
registers                3.150            2.169            4.678            1.846
clock gates              0.011            0.023            0.002            0.014
clock tree               0.885            0.568            1.706            0.911
combinational            3.961            4.207            1.736            1.475
standard cells           8.008            6.968            8.121            4.247
memories, own            6.836            6.840            0.783            0.783
======================== ================ ================ ================ ================

The unit's standard cells fall from 40.153 to 32.119 mW, a cut of 20%
against the 14.9% asked. The gates clock 811 of the slice's 1,701 flops
and 2,280 of the top's 3,324, 5,524 of the unit's 10,128 (54.5%). Weighted
by their flops, their enables are on in 0.89% of the run in the slice and
0.60% at the top, the busiest being the lanes' entry and write gates
(1.7% and 1.5%) and the sequencer's control gate (2.0%).

The slice's combinational power rose by 0.25 mW. Its final cells are
34.5% LVT and 10.5% SLVT against 15.6% and 6.4% in release 1.5, with
+171 ps of setup slack; the repairs of this build sized more cells up,
and no sizing pass for power was made, because the goal was met. The
revision keeps the repairs' steps as released, the setup repair's
size-down step included, since that step shrinks cells that have slack
and so lowers power as well as area (finding R14-1 concerns the grade's
top, whose setup it cost).

Of the 8.019 mW cut, the four slices gave 4.144 mW (1.036 mW each) and
the top's own cells 3.874 mW.

4 Levers
========

Each gain below is the change of one unit's power between the baseline
and the revision's sign-off runs, by ``power_groups.py``. A slice unit
counts four times in the unit's figure.

=========================== ================================== =========== =========== ==========
Unit                        Gates                              1.5 (mW)    1.6 (mW)    Unit gain
=========================== ================================== =========== =========== ==========
slice ``u_ctl``             nine challenge words, select       0.470       0.073       1.59
slice ``g_lane[]``          entry delay, write data            6.049       5.702       1.39
slice, own registers        command word                       0.244       0.210       0.14
slice, shared clock tree    (fewer sinks on the free tree)     0.590       0.325       1.06
top ``u_high_table``        build, operands, multiplier,       6.870       5.342       1.53
                            seeds, write data, weights
top ``u_sequencer``         command, challenges, session,      1.334       0.064       1.27
                            control
top ``u_core_regs``         control, count, snapshot           0.175       0.023       0.15
top tree, sum, result port  tree inputs and output, sum,       0.343       0.030       0.31
                            result slots
top, shared clock tree      (fewer sinks on the free tree)     1.073       0.597       0.48
=========================== ================================== =========== =========== ==========

The first slice build alone (run 1) measured 33.685 mW, 1.159 mW below
the baseline, before the cell list kept the DC gates barred.

5 Timing, checks and correlation
================================

========================================== ============================================
Check (run 8, release run)                 Result
========================================== ============================================
sign-off setup at SS, hold at FF           slice +171.2 / +8.6 ps, top +80.7 / +6.0 ps
shift mode setup at SS                     slice +4,575 ps, top +312.1 ps
flat timing with four slices               setup +86.7 ps at SS, hold +6.1 ps at FF
static IR drop (``check-ir-lp``)           0.294% slice, 1.201% top, 1.495% sum
SLVT share (``check-slvt-lp``)             10.2% slice, 10.1% top, 10.1% chip
stage margins (``check-margins-lp``)       no escape; the top's synthesis and
                                           placement stages shift more than margin
                                           + 10 ps
scan flush (``check-scan-lp``)             4 slice chains, 20 top chains
scan-idle, X check, outputs after reset    pass
gate faults (``gate-fault-lp``)            9 of 9 caught
bench in the four-state simulator          12 of 12 runs
hand-off timing                            within 0.671 ps
RC correlation (``rc-correlate-lp``)       slice -2.82%; top +4.84% (run 7 -5.47%
                                           on 12 of 1,000 paths)
========================================== ============================================

Run 7's top missed the correlation on the command word's data nets to
the twenty challenge words, and its worst path had changed place and sign
between builds: +5.56% from ``u_high_table.level[0]`` to ``op_b[4]`` in
run 6, -5.47% in run 7, and -5.40% on the reset branch of run 5. The
1.06 GHz top of release 1.5 read +4.99% and -4.23% with the same table.
Three attempts were made on it.

1. The misses of runs 5 to 7 were read path by path. They lie on
   different nets in each build, so no single net or cell was the cause.
2. A layer table fitted on run 6 agrees with one fitted on run 7 within 3%
   (M4 and M5 resistance 27% and 24% above the released values), and laid
   over the released table it gives -5.37% on run 7. No layer value is
   therefore the cause, and no refit was taken.
3. Run 7's worst path was compared stage by stage under both parasitics.
   Of its 51 ps, 9 ps lie in the launch clock and 42 ps in the data
   path, 38 ps of them on six buffered nets of 23 to 61 um that run along
   the centre channel (y = 105.6 um) from the command word at the west
   edge to the challenge store near x = 138 um. Their extracted
   capacitance is 5 to 26% above the estimate, 43 to 72% of it coupling
   to neighbours. Over the whole top,
   the long nets of each layer read within 10% of the table at the median
   and 16 to 33% above it at the 90th percentile, so the miss comes from
   nets with crowded neighbours, not from a layer value. Two of the six
   ran on M2 for 45 and 55 um, where 641 of the top's 1,832 long nets were
   held (M2-M3), beside the channel's pin access and local nets.
   Run 8 holds every long net to M4 and above (M3-M5 or M5-M7). Global
   route ends with no overflow, the path now reads 914.7 ps extracted and
   912.1 ps estimated, and the 1,000 worst paths lie between -2.35% and
   +4.84% (mean +0.98%, run 7 -0.84%). The worst is the port path from
   ``u_core_reset_sync.stage2_n`` to ``cmd_ready`` (573.6 ps extracted,
   601.3 ps estimated), so the correlation holds with little to spare.

The same setting was tried on the saved tree of the 1.1 top (level
``top``, as built for release 1.5) in a scratch folder, outside the
project's build. Routed as released there, it reproduced +4.99% and
-4.22%, and with long nets held to M4 and above it gave +3.73% and
-3.40%. The released tops keep their routing.

6 Development build and CI
==========================

Before any release run, every own check was run on the development build
of run 7 (``make THREADS=4 checks``, 19 min 21 s): every check of the
released levels passes, ``mask-paths`` included, and of the revision's
checks only ``rc-correlate-lp`` failed, as then listed in
``tb/pending``. ``make
released-compare`` against the release 1.5 build, which now covers all
six released levels, passes on the same build; its released levels were
not rebuilt, since none of their inputs changed. The hand-off sets of the
1.06 GHz part, of the grade and of the revision were made again with the
changed reference choice of the shift constraints and give sign-off's
figures within 0.57, 0.74 and 0.67 ps, and the grade's changed top's set
within 0.87 ps, as in release 1.5.

The test command, run alone in a fresh clone with an empty home folder,
passed in 30 min 41 s with every step in sequence (commit ``589c78b``). The
changed grade top's bench compiles for about twenty minutes on one core,
so the tops' function runs now go beside the other steps, and the run
passed in 24 min 21 s (commit ``07ed911``). With the short-reset bench
added, it passed in 24 min 31 s on commit ``a84bbd6``, beside the release
run (load about 20), and alone, after the release run, in 21 min 36 s on
commit ``e4d8dc1``.

Run 8 was made on the development build before the release run started.
The top's routing stage, given the new setting, reproduced the trial
layout byte for byte, the slice's GDS stayed that of run 7, and ``make
THREADS=4 checks-lp`` then passed every check, ``rc-correlate-lp``
included. A sign-off run of the top gave SIGNOFF PASS with the figures of
section 5. The routing scripts' change made every released level route
again; ``make released-compare`` against the release 1.5 build still
passed on all six, and ``make picture`` drew every released level's
picture unchanged.

7 Release run
=============

The release run of 1.6 started from a fresh clone of commit ``a90e26b``
with an empty build folder, with ``make THREADS=4 signoff
SIGNOFF_FLAGS=--release``. A first release run of commit ``6111155``, with
run 7's routing, was stopped in its first slice sign-off when run 8 was
found. ``make signoff`` ended after 218 min 54 s with SIGNOFF PASS on all
ten configurations and every own check passed (``make checks``, with
``checks-eco``, ``checks-1200``, ``checks-mask`` and ``checks-lp``). The
revision's figures of sections 3 and 5 are those of this run, equal to
those of run 8 on the development build. The short-reset bench and its
mutant run were added after the run started and were run on the release
build afterwards. The record is ``runs/signoff/release_1_6.txt``.
