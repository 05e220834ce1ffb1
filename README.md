# Chiffonier-MLE

Chiffonier-MLE is the equality-table and multilinear-extension evaluation
unit of a proof accelerator. It builds the equality tables of up to twenty
challenges over p = 15·2^27 + 1 by tensor doubling and streams witness
tables of up to 2^20 entries against them, one result per table, at eight
Montgomery products a cycle. It is built for ASAP7 as one top,
`chiffonier_mle`, over four copies of one hardened partition, `mle_slice`,
with 38 SRAM macros in all, in two speed grades: 1.06 GHz (943 ps) and
1.2 GHz (833 ps). Release 1.6 adds a low-power revision of the 1.06 GHz
part, with clock gates on the register groups that hold while a table
streams, and release 1.7 a compact derivative of that revision whose
partition starts at 70% utilization and whose unit is 22% smaller.

![Top of the 1.2 GHz grade: four slices in a 2x2 array between the west band (skid buffer macros) and the east band (high-table banks), keep-out at the northeast corner, spare clusters marked](doc/chiffonier_mle_1200.png)

The picture is the routed top of the 1.2 GHz grade without its supply grid
and signal wires, drawn by `make picture` from commit `2b5f3e6` (caption in
`doc/chiffonier_mle_1200.txt`). The small dark red boxes mark its 39 spare
clusters. The 1.06 GHz tops, both slices, the two levels of the
low-power revision (`doc/mle_slice_lp.png`, `doc/chiffonier_mle_lp.png`)
and those of the compact derivative (`doc/mle_slice_compact.png`,
`doc/chiffonier_mle_compact.png`) are drawn beside it in `doc/` from the
same commit,
and the changed grade top of release 1.5 with the spares that it takes
framed and only its rerouted nets drawn in
`doc/chiffonier_mle_1200_mask.png` and `doc/chiffonier_mle_1200_mask_zoom.png`.

## Status

### Release 1.7, in progress

Release 1.7 mends the reset synchronizers of every top that a released
part ships, judges the stage margins by a check that can fail, and adds a
compact derivative of the low-power revision. Its figures below come from
the development build of commit `f2ba91c`; no release run of 1.7 has
been made, so release 1.6 below stays the release.

In test mode (`scan_mode` 1, `scan_en` 0) the released tops' logic took
its reset from the pin, one edge before a registered ready output could
fall, so the command, witness and ring input ports took transfers at
edges at which the logic behind them was in reset. The mend
(`eco/reset/rtl.patch`, `rtl/reset_sync.sv` alone) resets the logic in
test mode only while the pin is low and the synchronizer's second
flip-flop, which blocks the ports, holds the domain in reset, and changes
nothing in functional use (interface, section 7; specification, section
5.2). Each part's shipped top keeps its layout, and its mended top is a
metal change on it that moves one pin of the bypass cell in each domain,
adds, removes, resizes and moves no cell and keeps the masks from V7 up:

| Part | Released top | Mended top | Nets rerouted | Sign-off |
| --- | --- | --- | --- | --- |
| 1.06 GHz | `chiffonier_mle_eco` | `chiffonier_mle_eco_reset` | 4 | PASS 30: +117.6 / +11.3 ps, 159.28 mW, as released |
| 1.2 GHz | `chiffonier_mle_1200_mask` | `chiffonier_mle_1200_reset` | 4 | PASS 30: +59.7 / +9.7 ps, 183.44 mW, as released |
| low-power | `chiffonier_mle_lp` | `chiffonier_mle_lp_reset` | 4 | PASS 30: +80.7 / +6.0 ps, 151.261 mW, as released |
| compact (1.7) | `chiffonier_mle_compact` | `chiffonier_mle_compact_reset` | 5 | PASS 30: +69.4 / +9.3 ps, 151.244 mW, as on `b312fff` |

The bench `tb/reset_test_mode_tb.sv`
offers a transfer on every input port in every cycle across resets at
random phases: on each part's sources without the mend it finds 69 or 70
transfers while the logic is in reset in 30 resets, and with the mend
none, in test mode at 943 or 833 ps and at 10 ns and in functional use
(`make reset-test-mode-*`, in CI with the runs that must fail). Each
mended top passes its own checks (`make checks-reset`: scan flush,
X check, final netlist equal to the mended RTL with `scan_en` low and
different with it free, keep-out, IR sum, flat timing).

The stage-margin checks failed only on an escape, which no build that
signs off can show. They now also fail on a stage whose largest shift
near its margined target is over margin + 10 ps, and every margin set
fails on this build: 17 of 32 stages are over, in every level but the
grade's and the revision's slices (tables below, run record "Reset synchronizer mend in
test mode, and stage margins"). No endpoint escapes. The margins were not
derived again, since that needs a new layout of every released level, so
they stand open in `tb/pending` (`margins_*`).

The test command (`make ci`, which now also runs the test-mode reset
bench and the lock, design and bench of the four mended tops) passed in a
fresh clone of commit `ae399c0` with an empty home folder in 29 min 24 s,
beside the last of the mended tops' sign-off runs, so not alone.

The compact derivative keeps its outline: the slice core is 71.280 x
88.560 um (71.2% at the start, aspect 1.242) in a die of 6,662.5 um2
against 8,689.2 um2, each lane's four banks in a two-by-two block at its
side of the core, and the top is 273.888 x 195.480 um, 53,539.6 um2
against 68,673.0 um2 (specification, section 16). Both levels of the
derivative gave SIGNOFF PASS on the development build of commit
`b312fff`. On this build the slice gives SIGNOFF PASS again and the
mended top signs off with that top's setup, hold and power figures: the
unit draws 151.244 mW on the workload against the goal of 153.3 mW.

Open for release 1.7:

* Stage margins of every part (`tb/pending`, `margins_*`).
* The compact slice's wire-table correlation (4 paths at -5.07% after
  four attempts; `tb/pending`, `compact_rc_correlate`).
* The top of release 1.1 and the grade top of release 1.4 were not mended.
  Each stands only as the base of its part's changed top, which took its
  slot in release 1.2 and 1.5.
* The release run of 1.7 (all configurations with `--release`, every own
  check, the hand-off sets with their timing and the compares in a clean
  checkout), its record and release note, and a CI run made alone on the
  release commit. A release run started on an earlier commit signed off
  all twelve configurations of that commit, but its build was lost
  before its checks, hand-off sets and compares ran.
* `runs/signoff.csv` holds the released configurations' figures from
  development builds. Sign-off refuses `--record` in a release run, so
  the release build's figures need runs of their own on that build.

### Release 1.6

This is release 1.6 (release note: [doc/release_1_6.rst](doc/release_1_6.rst);
earlier notes [doc/release_1_5.rst](doc/release_1_5.rst),
[doc/release_1_4.rst](doc/release_1_4.rst),
[doc/release_1_3.rst](doc/release_1_3.rst),
[doc/release_1_2.rst](doc/release_1_2.rst),
[doc/release_1_1.rst](doc/release_1_1.rst) and
[doc/release_1_0.rst](doc/release_1_0.rst)). It adds a low-power revision
of the 1.06 GHz part that drops into the place of the release 1.2 part with
the same function, bench, frame and targets. Its two levels, `slice_lp` and
`top_lp` (configurations `mle_slice_lp` and `chiffonier_mle_lp`), are built
from the release 1.2 sources with the changed units in `lp/rtl` and
settings of their own in `lp/lp.mk` (specification, section 15; run record
`runs/lowpower_lp.rst`). Clock gates of x4 and up, 16 in each slice and 18
at the top, clock 5,524 of the unit's 10,128 flops, each gate's enable the
OR of its registers' load conditions with the synchronous reset.

On the locked workload the unit draws 151.261 mW against the goal of
153.3 mW and 159.280 mW in release 1.5. The memories' part, 91.000 mW of
fixed allowance and 28.14 mW of their own, is unchanged, and the standard
cells fall from 40.153 to 32.119 mW: registers from 17.28 to 10.52 mW and
clock trees from 5.25 to 3.18 mW over the four slices and the top. The
breakdowns before and after are in `runs/power/`.

Every released level is unchanged: the slice, the 1.1 top and the changed
top of 1.06 GHz, both grade levels of release 1.4 and the changed grade top
of release 1.5 equal the release 1.5 build (DEF byte for byte, GDS in
cells and shapes), and the grade built without spares equals release 1.3.

The release is signed off as a whole: in one clean-checkout `make signoff`,
run with `SIGNOFF_FLAGS=--release` so that every sign-off run is held to
the release bars, the ten configurations (the eight of release 1.5 and the
two of the revision) give SIGNOFF PASS and every own check of `make
checks` passes on them, so nothing stands in `tb/pending`.

The figures below come from that run in a fresh clone of commit `a90e26b`
with an empty `build/`, recorded in `runs/signoff/release_1_6.txt`, with `make handoff` and `make
handoff-timing` for all four hand-off sets, `make released-compare`
against the release build of 1.5 and `make spareless-compare` against that
of 1.3 on the same build. `runs/signoff.csv` keeps the figures that each
configuration's sign-off checks its runs against; for the revision's top
they are those of the development build before its long nets were held to
M4, and the release run lies within sign-off's tolerance of them. Later
commits add the short-reset bench of the revision and its CI step (run on
the release build after the run) and change documents, records and
pictures.

The test command (`make ci`), run alone in a fresh clone with an empty
home folder and nothing else running, passed in 21 min 36 s on commit
`e4d8dc1`.

Closed for this release: the revision's levels, sources, cell list,
margins, latency files and settings, each chosen by a level setting, with
no released file edited (LP-1); gate enables per register group with the
synchronous reset (LP-2); the power baseline of release 1.5 by unit and
class, which confirms the plan's estimates within 3% (LP-3); the levers
ranked by the measured power of registers idle while streaming (LP-4);
the top gates' reset term from the core reset synchronizer's `port_block`
branch and the top's RC correlation, which missed on 12 paths until its
long nets were held to M4 and above (LP-5); the revision's own checks, its
hand-off set with its power files, and three findings of a review of
release 1.5 (every own check run on the development build first, CI timed
alone, the ring clusters that the next grade base needs).

Known limits:

* The revision's slice draws 0.25 mW more in combinational cells than
  release 1.5: its repairs sized more cells to LVT and SLVT (10.2% SLVT
  against 6.4%) and left +171 ps of setup slack, and no sizing pass for power was made.
* The revision's top keeps the released stage margins, and its synthesis
  and placement stages shift more than margin + 10 ps at endpoints with
  room to spare; no endpoint escapes.
* A new survivor of the revision's top mutant draw, the reset of the
  slice's read pipe, is argued in the run record "Surviving mutants" and
  simulated with 174 short core resets (`make reset-short-mutant-lp`),
  which it passes as the revision does. Sign-off's bench is locked, so no
  run of it can be added to take the mutant.
* With a core reset of one core cycle (10 ns) in scan mode, below the
  specified 40 ns, the revision's ring reads SESSION = 2 for 300 cycles
  after the reset, while its results stay correct. The registers behind
  the top's clock gates need the pin low across three edges, which the
  specified minimum gives; the sources of release 1.2 clear at one edge
  (specification, section 5.3; `make reset-short-eco`).
* The RC correlation holds with little to spare: +4.84% on the
  revision's top, +4.48% on the grade's top, -4.87% on its slice and
  +4.99% on both 1.06 GHz tops. The grade's
  slice needs a table refitted on its spare base; with the table of 1.1
  two of its paths read 5.38% and 5.02% fast (run record "Spare cells of
  the 1.2 GHz grade").
* The grade top's setup slack is +59.7 ps against +111.7 ps in 1.3: the
  setup repair of its tree stage kept the step that sizes every cell down
  for area, which release 1.3 took back. The 16 hold near misses that the
  notes of 1.4 blamed were mended and are not the cause (run record
  "Release 1.4: two review findings"). The next base build is planned
  without that step at the grade top (flow notes, section 1.1). The
  stage-margin listing exceeds margin + 10 ps at all four stages of the
  grade's top and at four of eight stages of the 1.06 GHz part, while no
  endpoint escapes its margin.
* The grade's top routes with less global-route reserve in the centre
  channel (adjustment 0.10). On the spare base 0.15 also routed without
  overflow.
* The spare count is above the plan's estimate (22 against about 16 a
  slice, 32 and 7 against about 30 and 4 at the top), because ports,
  memory pins and constant loads count as cells. Cells in the slice's bank
  gaps and the top's centre channel, where no cluster may stand, lie up to
  64 and 57 um from a spare. The 1.06 GHz part has no spares.
* The changed top used the ring node's nearest cluster: 611 of its 872
  ring-domain cells now lie beyond 30 um of a free NAND of their clock (up
  to 49 um), which a later ring fix must allow for. The spare check lists
  such cells and does not fail on them.
* The changed top's own equivalence check (`make scan-idle-mask`) gives
  the three spare flops of the change their registers' names in the
  checker's copy of the netlist, because the checker found no pairing
  under the spare names. Sign-off's equivalence takes the netlist as it is.
* The bench takes at most twelve runs, which the locked bench fills, so
  the mask's cases close the `commands` run.
* The CHAL_STALE checker reaches inside the design, so only the four-state
  bench runs take it; sign-off's own bench and the netlist runs do not.
* The memories have typical-only timing views and no layout, so every
  path, power and drop figure that rests on them is an estimate.
* Each slice holds 12,040 cells after synthesis and 13,101 placed at
  1.06 GHz (12,820 and 14,586 in the grade), and the unit about 72,400 and
  78,200 placed cells, against the plan's 24,000 a slice and about 111,000.
  Two lanes are the only count that gives the 38 SRAMs (run record "Lane
  count of the partition").
* Six mutants survive, each worked through by reasoning in the run record
  "Surviving mutants". The equivalence job treats the reference's x as
  don't-care.
* The runs table of the bench notes (`tb/README.rst`, section 2) does not
  parse as reStructuredText. The bench patch of release 1.2 edits that
  table and keeps one of its long rows as context, so a wider layout
  breaks the patched copy of the sources.

## Targets and results

The table holds every target of the requirements against the figure that
was measured on each grade, with the run that measured it, in the release
run of 1.6. The 1.06 GHz figures are those of the slice and the changed
top; the 1.1 top of the same run gives those of release 1.1. Every figure
of the released levels equals that of release 1.5.

| Target | Limit | 1.06 GHz | 1.2 GHz | Run |
| --- | --- | --- | --- | --- |
| Core clock setup, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 943 / 833 ps, slack ≥ 0 | slice +26.8 ps, top +117.6 ps, flat +26.1 ps | slice +33.5 ps, top +59.7 ps, flat +33.2 ps | full sign-off; `make checks` (`flat-timing-eco`, `flat-timing-1200`) |
| Hold at FF, 8 ps uncertainty | slack ≥ 0 | slice +10.4 ps, top +11.3 ps, flat +9.8 ps | slice +10.4 ps, top +9.7 ps, flat +9.7 ps | full sign-off; `make checks` |
| Ring clock, asynchronous | 10 ns | met; crossings bounded by 943 ps | met; crossings bounded by 833 ps | top sign-off (slack, crossings, constrained) |
| Scan shift mode | 100 MHz | setup +4.47 ns slice, +265.6 ps top | setup +4.61 ns slice, +191.8 ps top | full sign-off |
| Port budgets outside: witness, command, result, ring | 425, 380, 330, 5,000 ps | met, port skew 12.4 ps | met, port skew 9.8 ps | full sign-off (sdc, slack, clocks) |
| Outline | slice ≤ 8,700 um2, top ≤ 68,700 um2 | 8,689.2 and 68,673 um2 | the same die | full sign-off (goals); grade top frozen against the 1.2 top |
| Top ports, pins and pin order of 1.2 | unchanged | (the 1.2 top) | unchanged | grade top's sign-off (frozen) |
| Change of 1.2: no cell of 1.1 moved | 0 moved, ≤ 166 added, ≤ 3 removed, ≤ 331 rerouted | 0, 143, 3, 289 | -- | changed top's sign-off (frozen, goals) |
| SLVT share | ≤ 28% of cells | slice 6.4%, top 8.1%, chip 6.9% | slice 13.1%, top 7.3%, chip 11.7% | `make checks` (`check-slvt-eco`, `check-slvt-1200`) |
| Placed utilization of the slice | 52 to 58%; grade ≤ 60% | 56.8% | 59.3% | `make checks` (`check-floorplan`, `check-floorplan-1200`) |
| Channels between slices | ≤ 12 um | 11.664 and 11.880 um | the same | `make checks` (keep-out, floorplan) |
| Keep-out at the northeast corner | ≥ 1/10 of the die, no cells or signal wires | 10.0%, clear, open below M8 in the LEF | the same | `make checks`; `make handoff` |
| Static IR drop | slice ≤ 1.0%, top ≤ 2.0%, sum ≤ 3% | 0.29%, 1.24%, sum 1.52% (estimate) | 0.30%, 1.43%, sum 1.73% (estimate) | full sign-off (ir); `make checks` (`check-ir-eco`, `check-ir-1200`) |
| Clock cells | x4 drive and up | weakest x4 | weakest x4 | `make checks` (clock cells) |
| Per-layer RC within 5% on the 1,000 worst setup paths | every path | slice -2.22%, top +4.99% | slice -4.87% with its refitted table, top +4.48% with the 1.1 table | `make checks` (`rc-correlate-eco`, `rc-correlate-1200`) |
| Stage margins: no endpoint meeting its margin after CTS misses by more than 10 ps | 10 ps, no stage shifting more than margin + 10 ps near its target | **unmet**: no escape, but the slice shifts 266.4, 244.9 and 175.9 ps at synthesis, placement and CTS against 220, 205 and 155, and the top 29.1 ps at global route against 20 | **unmet**: no escape and the slice passes, but the top shifts 256.5, 200.8, 55.3 and 35.1 ps against 240, 125, 55 and 30 | `make check-margins`, `make check-margins-1200` on the development build of `f2ba91c` |
| No input port takes a transfer while the logic behind it is in reset, test mode included | none | mended top `chiffonier_mle_eco_reset`: none in 30 resets at random phases; released top: 70 | mended top `chiffonier_mle_1200_reset`: none; released top: 69 | `make reset-test-mode-eco`, `make reset-test-mode-mask` and their `-before-` runs, development build of `f2ba91c` |
| Build of both tables | ≤ 800 cycles | 614 (617 at h = 8) | 614 (617 at h = 8) | bench `workload`, `heights` |
| 2^16-entry table, first beat to result | ≤ 8,216 cycles | 8,212 | 8,212 | bench `workload` |
| Tail, last beat to result | ≤ 24 cycles | 21 | 21 | bench `workload`, `backpressure` |
| Bench, coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass (changed top 100% lines, 99.4% branches) | pass (top 100% lines, 99.4% branches) | full sign-off |
| DRC and LVS | no class beyond a stock block's | no new markers, LVS clean | no new markers, LVS clean | full sign-off |
| Scan chains | ≤ 1,500 flops, one clock each | 4 x 425 a slice; top 1,066, 1,044, 1,045, 169 | 4 x 430 or 431 a slice; top 1,062, 1,062, 1,063, 176 | `make checks` (scan flush) |
| Hand-off views reproduce sign-off | within 1 ps | within 0.57 ps (corrected shift constraints) | within 0.74 ps; changed top's set within 0.87 ps | `make handoff-timing` |
| Power on the workload | recorded | slice 34.8 mW, top 159.3 mW (estimate) | slice 40.3 mW, top 183.4 mW (estimate) | full sign-off (power) |
| Spare cells (grade only) | every cell within 20 um (slice) or 30 um (top) of each kind of its domain, outside the bank gaps and the centre channel | -- | slice 22 clusters, worst 17.2 um; top 32 + 7 clusters, worst 29.8 um | `make checks-1200` (`check-spares-1200`, `spare-fault-1200`) |
| Changed grade top of 1.5: metal-only | no cell added, removed, resized or moved; ≤ 66 nets rerouted; base layers, ports, pins, pin order, outline and V5 to M9 kept | -- | 0, 0, 0, 0; 33 nets rerouted, none moved aside; 8 masks change (V1 to V4, M2 to M5); 14 spares taken; stage 8 s | changed top's sign-off (frozen, goals); `make mask-layers`, `make check-spares-mask` |
| Changed grade top of 1.5: timing of the new paths | slack ≥ 0 at SS and FF | -- | top +59.7 / +9.7 ps as before; new paths at least +341.4 ps setup and +38.9 ps hold | changed top's sign-off; `make mask-paths` |
| Metal-only change: base layers, ports, pins, outline kept | no cell added, removed, resized or moved | -- | slice and top SIGNOFF PASS on trial changes: base layers, ports, pins, outline 0 changes; 0 cells added, removed, resized or moved; 4 nets rerouted; stage 5 s and 10 s | metal change sign-off |

The low-power revision keeps every target of the 1.06 GHz part. Its
figures below come from the same release run.

| Target | Limit | Low-power revision | Run |
| --- | --- | --- | --- |
| Power of the unit on the workload | ≤ 153.3 mW | 151.261 mW (slice 33.808 mW) | top sign-off (power, goals) |
| Core clock setup at SS, hold at FF | slack ≥ 0 | slice +171.2 / +8.6 ps, top +80.7 / +6.0 ps, flat +86.7 / +6.1 ps | full sign-off; `make flat-timing-lp` |
| Scan shift mode | 100 MHz | setup +4.58 ns slice, +312.1 ps top | full sign-off |
| Top ports, pins, pin order and outline of 1.2 | unchanged | 0 changes | top sign-off (frozen) |
| Outline | slice ≤ 8,700 um2, top ≤ 68,700 um2 | 8,689.2 and 68,673 um2 | full sign-off (goals) |
| SLVT share | ≤ 28% of cells | slice 10.2%, top 10.1%, chip 10.1% | `make check-slvt-lp` |
| Static IR drop | slice ≤ 1.0%, top ≤ 2.0%, sum ≤ 3% | 0.294%, 1.201%, sum 1.495% (estimate) | full sign-off; `make check-ir-lp` |
| Clock cells | x4 drive and up, gates included | weakest x4 | `make check-clock-cells-lp` |
| Per-layer RC within 5% on the 1,000 worst setup paths | every path | slice -2.82%, top +4.84% (long nets held to M4 and above) | `make rc-correlate-lp` |
| Stage margins at 943 ps | no escape over 10 ps, no stage shifting more than margin + 10 ps near its target | **unmet**: no escape and the slice passes, but the top shifts 185.7 and 121.0 ps at synthesis and placement against 185 and 85 (development build of `f2ba91c`) | `make check-margins-lp` |
| No input port takes a transfer while the logic behind it is in reset, test mode included | none | mended top `chiffonier_mle_lp_reset`: none in 30 resets at random phases; released top: 70 (development build of `f2ba91c`) | `make reset-test-mode-lp` and its `-before-` run |
| Build, table, tail cycles | ≤ 800, 8,216, 24 | 614 (617 at h = 8), 8,212, 21 | bench `workload` |
| Bench, coverage, mutants | as for 1.2 | pass; top 100% lines, 99.1% branches; mutants 30/30 and 17/20 | full sign-off |
| Gate enables with a load condition taken out | every fault caught | 9 of 9 | `make gate-fault-lp` |
| Hand-off views reproduce sign-off | within 1 ps | within 0.67 ps | `make handoff-timing HANDOFF_LEVELS="slice_lp top_lp"` |

The compact derivative keeps every target of the revision but its
outline. Its figures below come from the development build of commit
`b312fff` (sign-off with `--record`, `make checks-compact`), which the
mended top's sign-off on the build of `f2ba91c` repeats, and the rows
that name that build from it; none comes from a release run yet.

| Target | Limit | Compact derivative | Run |
| --- | --- | --- | --- |
| Outline | slice ≤ 6,800 um2, top ≤ 55,200 um2 | 6,662.5 and 53,539.6 um2 (release 1.6: 8,689.2 and 68,673.0) | full sign-off (goals); `make check-floorplan-compact` |
| Starting utilization of the slice, aspect | 70% nearest on the grids, 1:1.25 within 1% | 71.2%, 1.242; placed 73.5% | `make check-floorplan-compact` |
| Top outline, channels, keep-out | derived 1.4:1, ≤ 12 um, ≥ 1/10 at the northeast corner | 273.888 x 195.480 um, 11.664 and 11.880 um, 5,362 um2 of 5,354 um2, clear | `make check-floorplan-compact`, `make check-keepout-compact` |
| Power of the unit on the workload | ≤ 153.3 mW | 151.244 mW (slice 33.766 mW) | top sign-off (power, goals) |
| Core clock setup at SS, hold at FF | slack ≥ 0 | slice +34.5 / +10.0 ps, top +69.4 / +9.3 ps, flat +34.4 / +9.1 ps | full sign-off; `make flat-timing-compact` |
| Scan shift mode | 100 MHz | setup +4.45 ns slice, +176.8 ps top | full sign-off |
| SLVT share | ≤ 28% of cells | slice 5.3%, top 8.4%, chip 6.2% | `make check-slvt-compact` |
| Static IR drop | slice ≤ 1.0%, top ≤ 2.0%, sum ≤ 3% | 0.371%, 1.359%, sum 1.730% (estimate) | full sign-off; `make check-ir-compact` |
| Clock cells | x4 drive and up, gates included | weakest x4 | `make check-clock-cells-compact` |
| Per-layer RC within 5% on the 1,000 worst setup paths | every path | **open**: slice -5.07% on 4 paths with its refitted table; top -3.81% / +3.62% | `make rc-correlate-compact` |
| Stage margins at 943 ps | no escape over 10 ps, no stage shifting more than margin + 10 ps near its target | **unmet**: no escape, but seven stages over, the slice at synthesis, placement and CTS (286.3, 104.8, 55.4 ps against 220, 55, 35) and the top at all four (231.7, 153.2, 78.8, 42.1 ps against 185, 85, 55, 20), development build of `f2ba91c` | `make check-margins-compact` |
| No input port takes a transfer while the logic behind it is in reset, test mode included | none | mended top `chiffonier_mle_compact_reset`: none in 30 resets at random phases on the revision's sources; top as built: 70 (development build of `f2ba91c`) | `make reset-test-mode-lp` and its `-before-` run |
| Build, table, tail cycles | ≤ 800, 8,216, 24 | 614 (617 at h = 8), 8,212, 21 | bench `workload` |
| Bench, coverage, mutants | as for the revision | pass; top 100% lines, 99.1% branches; mutants 30/30 and 17/20 | full sign-off |

## Building

The flow runs on the installed tools and the ASAP7 kit of this machine.
The tools, their versions and the step that each one runs are listed in
[tools/README.rst](tools/README.rst). The project also needs the
sign-off command `signoff` (version 1.6d), which judges every level.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model and script tests, the patched models' tests, every bench run in the four-state simulator for the 1.06 GHz part, its change, the grade, the grade's changed top and the low-power revision, the revision's short-reset bench, sign-off's lock, design, bench, coverage and mutant checks of the slice, the 1.1 top and the changed top and the lock, design and bench of the grade's top, of its changed top and of both levels of the low-power revision and of the compact derivative, the short-reset bench on the sources of release 1.2, the test-mode reset bench on each part's sources with the mend and without it, sign-off's lock, design and bench of the three mended tops, the slice through placement with its early sign-off, legality and floorplan checks, an equivalence proof with `scan_en` held low and the same check with it free, which must find a difference, the grade's slice through placement with its early sign-off and floorplan check, and the top's early sign-off on its netlist |
| `make` | both levels of 1.1 from RTL to GDS, the changed top on the 1.1 top, and both levels of the 1.2 GHz grade |
| `make final-eco` | the changed top of 1.2: patched copy (`make eco-src`), its synthesis, and the change on the routed 1.1 top |
| `make final-1200` | both levels of the 1.2 GHz grade from the grade's copy of the sources (`make grade-src`) |
| `make final-1200-metal` | the metal-only change stage on both routed grade levels, with the change files `METAL_CHANGE_slice_1200` and `METAL_CHANGE_top_1200` (the trial changes of `tests/cases/` by default); sign-off with `signoff/*_1200_metal.toml` |
| `make final-top_1200_mask` | the stale-challenge mask of release 1.5: the mask's copy of the sources (`make mask-src`), its synthesis (`make synth-top_1200_mask`), and the metal-only change `eco/mask/change_top_1200.txt` on the routed grade top, with a picture of the taken spares and rerouted nets |
| `make final-lp` | both levels of the low-power revision: the release 1.2 copy of the sources (`make eco-src`) with the units of `lp/rtl`, the revision's cell list, synthesis and layout |
| `make final-compact` | both levels of the compact derivative: the revision's sources, cell list and synthesis in the derivative's outline, banks, pins, grid and settings |
| `make checks-compact`, `make bank-paths-compact`, `make band-use-compact` | the derivative's own checks, the worst bank paths and global-route overflow of a placed slice, and the use of the top's bands |
| `make rc-fit-compact COMPACT_RC_FIT=0`, `make gate-latency-compact`, `make power-sources-compact`, `make power-compact` | the slice's wire table, the latency files and the top's bump feed points of the derivative, and its power by unit and class |
| `make reset-short-eco` | the short-reset bench on the sources of release 1.2 |
| `make final-reset` | the mended tops of the three released parts (`eco_reset`, `top_1200_reset`, `top_lp_reset`): the patched `reset_sync.sv` (`make reset-src`), each part's synthesis with it as the reference, and the metal change on each shipped top; `make checks-reset` runs their own checks |
| `make reset-test-mode-eco`, `-mask`, `-lp` and `make reset-test-mode-before-eco`, `-mask`, `-lp` | input-port transfers during resets at random phases on each part's sources, with the mend (must pass) and as released (must fail); `make reset-short-mended-lp` runs the revision's short-reset bench on its mended sources |
| `make checks-lp`, `make gate-fault-lp` | the revision's own checks, and its nine planted gate-enable faults |
| `make reset-short-lp`, `make reset-short-mutant-lp` | short core resets in every phase of the slices' table traffic, on the revision and on the copy without the read pipe's reset (the top's new mutant survivor) |
| `make power-baseline REFERENCE=<build>`, `make power-lp` | sign-off's power by unit and class of a release 1.5 build and of the revision, with the registers idle while streaming and the gates' enable duty |
| `make checks-mask` | the changed top's own checks, among them `check-spares-mask`, `scan-idle-mask`, `check-abstract-mask`, `mask-layers` (the masks that change, from both GDS files) and `mask-paths` (the change's paths before and after) |
| `make check-spares-1200`, `make spare-fault-1200` | the spare check of both grade levels and its runs on bad copies |
| `make spareless-compare REFERENCE=<build>` | the grade built without spares (`GRADE_SPARES=0`) in a folder of its own, against a build of release 1.3 |
| `make signoff` | every level from a clean checkout to GDS, the full sign-off of the fifteen configurations (the five of release 1.4, both trial configurations of the metal-only stage, the changed grade top, both levels of the low-power revision and of the compact derivative, and the three mended tops), and the project's own checks (`make checks`, with `make checks-eco`, `make checks-1200`, `make checks-mask`, `make checks-lp`, `make checks-compact` and `make checks-reset`); `make -j4 signoff` runs independent configurations side by side, each on `SIGNOFF_JOBS` cores (3) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, resolved SDC per mode and scan chains of the slice and the changed top, and the flow's bring-up data, in `build/handoff/` with a manifest; `HANDOFF_LEVELS="slice_1200 top_1200"` writes the grade's set to `build/handoff_1200/`, `"slice_1200 top_1200_mask"` the changed grade top's set to `build/handoff_1200_mask/`, `"slice_lp top_lp"` the low-power revision's set with its power files to `build/handoff_lp/`, `"slice_compact top_compact"` the compact derivative's set to `build/handoff_compact/`, `"slice eco_reset"`, `"slice_1200 top_1200_reset"` and `"slice_lp top_lp_reset"` the mended tops' sets to `build/handoff_reset/`, `build/handoff_1200_reset/` and `build/handoff_lp_reset/`, and `"slice top"` the set of 1.1 |
| `make handoff-timing` | the hand-off set timed on its own at SS and FF in both modes, against sign-off |
| `make picture` | the layout pictures of every level in `doc/` |
| `make scan-idle`, `make scan-idle-eco`, `make scan-idle-1200`, `make scan-idle-mask` | placed and final netlists against the RTL, with `scan_en` held low (equal) and free (different) |
| `make released-compare REFERENCE=<build>` | the released levels' final DEF and GDS against another build |
| `make rc-fit`, `make rc-fit-1200`, `make gate-latency` | the wire tables of the 1.06 GHz part and of the grade's slice (on a spare base built with `GRADE_RC_FIT=0`) and the clock gate latencies, fitted and measured on the current final layouts |

`build/` may be a link to a cache folder. Each stage is redone only when
the content of its inputs changes. `make THREADS=4` is the pinned thread
count, at which runs repeat exactly.

## Documents

| Document | Content |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | function, units, cycle budgets, memories, clocks and resets, floorplan, power grid, clock tree, scan, timing budgets, margins and correlation, the changed top, the 1.2 GHz grade, its spare cells, the stale-challenge mask and the low-power revision |
| [doc/interface.rst](doc/interface.rst) | ports, commands, register ring, registers, reset behaviour, the bench figures |
| [doc/design_review.rst](doc/design_review.rst) | findings of the plan's reviews, their fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration: the hand-off sets, constraints, keep-out, power, scan, spare inventory and metal-only changes |
| [doc/eco_chal_stale.rst](doc/eco_chal_stale.rst) | engineering change note of the stale-challenge flag |
| [doc/eco_stale_mask.rst](doc/eco_stale_mask.rst) | engineering change note of the stale-challenge mask, a metal-only change |
| [doc/release_1_6.rst](doc/release_1_6.rst) | release note of 1.6 |
| [doc/release_1_5.rst](doc/release_1_5.rst) | release note of 1.5 |
| [doc/release_1_4.rst](doc/release_1_4.rst) | release note of 1.4 |
| [doc/release_1_3.rst](doc/release_1_3.rst) | release note of 1.3 |
| [doc/release_1_2.rst](doc/release_1_2.rst) | release note of 1.2 |
| [doc/release_1_1.rst](doc/release_1_1.rst) | release note of 1.1 |
| [doc/release_1_0.rst](doc/release_1_0.rst) | release note of 1.0 |
| [runs/](runs/) | the table of runs (`runs.csv`), a record of each run that decided something, and the power breakdowns of release 1.5 and of the revision (`runs/power/`) |
| [tb/README.rst](tb/README.rst) | the testbench runs |
| [scripts/README.rst](scripts/README.rst) | the checks that sign-off does not make |
| [flow/README.rst](flow/README.rst) | the flow's stages and their interface |
