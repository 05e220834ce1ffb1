# Chiffonier-MLE

Chiffonier-MLE is the equality-table and multilinear-extension evaluation
unit of a proof accelerator. It builds the equality tables of up to twenty
challenges over p = 15·2^27 + 1 by tensor doubling and streams witness
tables of up to 2^20 entries against them, one result per table, at eight
Montgomery products a cycle. It is built for ASAP7 as one top,
`chiffonier_mle`, over four copies of one hardened partition, `mle_slice`,
with 38 SRAM macros in all, in two speed grades: 1.06 GHz (943 ps) and
1.2 GHz (833 ps).

![Top of the 1.2 GHz grade: four slices in a 2x2 array between the west band (skid buffer macros) and the east band (high-table banks), keep-out at the northeast corner](doc/chiffonier_mle_1200.png)

The picture is the routed top of the 1.2 GHz grade without its supply grid
and signal wires, drawn by `make picture` from commit `dcc3edf` (caption in
`doc/chiffonier_mle_1200.txt`). The 1.06 GHz tops and both slices are drawn
beside it in `doc/`.

## Status

This is release 1.3 (release note: [doc/release_1_3.rst](doc/release_1_3.rst);
earlier notes [doc/release_1_2.rst](doc/release_1_2.rst),
[doc/release_1_1.rst](doc/release_1_1.rst) and
[doc/release_1_0.rst](doc/release_1_0.rst)). It adds a 1.2 GHz grade of both
levels (`mle_slice_1200`, `chiffonier_mle_1200`) beside the 1.06 GHz part of
release 1.2, which stays as it was and still builds: the slice, the top of
1.1 and the changed top of 1.2 with the stale-challenge flag. The grade has
the function and cycle figures of release 1.2 and drops into its chip
floorplan (same die, ports, pins and keep-out). It needed no RTL change.

The release is signed off as a whole: in one clean-checkout `make signoff`
the five configurations give SIGNOFF PASS and every own check of `make
checks` passes on them, so nothing stands in `tb/pending`.

The figures below come from `make signoff` in a fresh clone of commit
`4be9aa2` with an empty `build/` (72 minutes, the last 12 of them beside a
CI run), recorded in `runs/signoff.csv` and `runs/signoff/release_1_3.txt`,
with `make handoff`, `make handoff-timing` and `signoff run --release` on
the same build. The grade's hand-off set was written again on that build
from commit `7cea5ab`, which since `4be9aa2` changed only the hand-off
constraints script, its make settings and documents. Later commits change
documents, pictures and records only.

Closed for this release: the 1.2 GHz grade of both levels with its
constraints, stage margins, sign-off configurations, own checks, hand-off
and CI; the review findings on the open-items list, the port budgets, the
slice's utilization and the cycle cost of a stage; a check that a
CHAL_STALE set wins over ERR_CLEAR bit 4 in the same cycle; and the comment
of the change stage's clock leaf walk.

Known limits:

* The RC correlation holds on every level with little to spare: the worst
  path is +4.99% on both 1.06 GHz tops and +4.18% on the grade's top, whose
  worst path again starts at the core reset synchronizer (run records "RC
  correlation and flat timing" and "1.2 GHz grade: synthesis and layout").
* The grade's top routes only with less global-route reserve in the centre
  channel (adjustment 0.10 against 0.15); at 0.15 its west mouth stays one
  track over on one gcell edge.
* The stage margins meet the specification's target on both grades (no
  endpoint that meets its margin misses by more than 10 ps at sign-off),
  but the largest shift near the target exceeds margin + 10 ps at four of
  eight stages of the 1.06 GHz part and at the top's placement of the grade.
* The CHAL_STALE checker reaches inside the design, so only the four-state
  bench runs take it; sign-off's own bench and the netlist runs do not. The
  bench meets a set and a clear in one cycle once, in the `commands` run.
* The hand-off set of 1.2 keeps its released shift constraints, with which
  OpenSTA leaves the memories behind the clock gates untimed in shift mode
  (integration notes, section 11); the grade's set holds `scan_en` at the
  scan flops instead.
* The layout holds no spare cells, so a change after masks would need new
  base layers.
* Chain 16 of the changed top of 1.2 holds 1,066 flops after the change;
  the grade's chains are balanced (1,051, 1,052 and 1,052).
* The memories have typical-only timing views and no layout, so every
  path, power and drop figure that rests on them is an estimate.
* Each slice holds 12,040 cells after synthesis and 13,101 placed at
  1.06 GHz (12,820 and 14,242 in the grade), and the unit about 72,400 and
  77,100 placed cells, against the plan's 24,000 a slice and about 111,000.
  Two lanes are the only count that gives the 38 SRAMs (run record "Lane
  count of the partition").
* Six mutants survive, each worked through by reasoning in the run record
  "Surviving mutants". The equivalence job treats the reference's x as
  don't-care.
* The runs table of the bench notes (`tb/README.rst`, section 2) does not
  parse as reStructuredText: three rows carry plusargs wider than the first
  column. The bench patch of release 1.2, which the grade must leave
  unchanged, edits that table and keeps one of those rows as context, so a
  wider layout breaks the patched copy of the sources.

## Targets and results

The table holds every target of the requirements against the figure that
was measured on each grade, with the run that measured it. The 1.06 GHz
figures are those of the slice and the changed top; the 1.1 top of the same
run gives those of release 1.1.

| Target | Limit | 1.06 GHz | 1.2 GHz | Run |
| --- | --- | --- | --- | --- |
| Core clock setup, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 943 / 833 ps, slack ≥ 0 | slice +26.8 ps, top +117.6 ps, flat +26.1 ps | slice +46.2 ps, top +111.7 ps, flat +45.6 ps | full sign-off; `make checks` (`flat-timing-eco`, `flat-timing-1200`) |
| Hold at FF, 8 ps uncertainty | slack ≥ 0 | slice +10.4 ps, top +11.3 ps, flat +9.8 ps | slice +10.5 ps, top +9.9 ps, flat +9.9 ps | full sign-off; `make checks` |
| Ring clock, asynchronous | 10 ns | met; crossings bounded by 943 ps | met; crossings bounded by 833 ps | top sign-off (slack, crossings, constrained) |
| Scan shift mode | 100 MHz | setup +4.47 ns slice, +265.6 ps top | setup +4.61 ns slice, +271.5 ps top | full sign-off |
| Port budgets outside: witness, command, result, ring | 425, 380, 330, 5,000 ps | met, port skew 12.4 ps | met, port skew 4.1 ps | full sign-off (sdc, slack, clocks) |
| Outline | slice ≤ 8,700 um2, top ≤ 68,700 um2 | 8,689.2 and 68,673 um2 | the same die | full sign-off (goals); grade top frozen against the 1.2 top |
| Top ports, pins and pin order of 1.2 | unchanged | (the 1.2 top) | unchanged | grade top's sign-off (frozen) |
| Change of 1.2: no cell of 1.1 moved | 0 moved, ≤ 166 added, ≤ 3 removed, ≤ 331 rerouted | 0, 143, 3, 289 | -- | changed top's sign-off (frozen, goals) |
| SLVT share | ≤ 28% of cells | slice 6.4%, top 8.1%, chip 6.9% | slice 14.8%, top 21.3%, chip 16.5% | `make checks` (`check-slvt-eco`, `check-slvt-1200`) |
| Placed utilization of the slice | 52 to 58%; grade ≤ 60% | 56.8% | 58.7% | `make checks` (`check-floorplan`, `check-floorplan-1200`) |
| Channels between slices | ≤ 12 um | 11.664 and 11.880 um | the same | `make checks` (keep-out, floorplan) |
| Keep-out at the northeast corner | ≥ 1/10 of the die, no cells or signal wires | 10.0%, clear, open below M8 in the LEF | the same | `make checks`; `make handoff` |
| Static IR drop | slice ≤ 1.0%, top ≤ 2.0%, sum ≤ 3% | 0.29%, 1.24%, sum 1.52% (estimate) | 0.43%, 1.43%, sum 1.86% (estimate) | full sign-off (ir); `make checks` (`check-ir-eco`, `check-ir-1200`) |
| Clock cells | x4 drive and up | weakest x4 | weakest x4 | `make checks` (clock cells) |
| Per-layer RC within 5% on the 1,000 worst setup paths | every path | slice -2.22%, top +4.99% | slice -4.00%, top +4.18%, with the 1.1 table | `make checks` (`rc-correlate-eco`, `rc-correlate-1200`) |
| Stage margins: no endpoint meeting its margin after CTS misses by more than 10 ps | 10 ps | no escape | no escape, margins derived at 833 ps | `make checks` (`check-margins`, `check-margins-1200`) |
| Build of both tables | ≤ 800 cycles | 614 | 614 | bench `workload`, `heights` |
| 2^16-entry table, first beat to result | ≤ 8,216 cycles | 8,212 | 8,212 | bench `workload` |
| Tail, last beat to result | ≤ 24 cycles | 21 | 21 | bench `workload`, `backpressure` |
| Bench, coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass (changed top 100% lines, 99.4% branches) | pass (top 100% lines, 99.4% branches) | full sign-off |
| DRC and LVS | no class beyond a stock block's | no new markers, LVS clean | no new markers, LVS clean | full sign-off |
| Scan chains | ≤ 1,500 flops, one clock each | 4 x 425 a slice; top 1,066, 1,044, 1,045, 169 | 4 x 425 a slice; top 1,051, 1,052, 1,052, 169 | `make checks` (scan flush) |
| Hand-off views reproduce sign-off | within 1 ps | within 0.6 ps | within 0.23 ps | `make handoff-timing` |
| Power on the workload | recorded | slice 34.8 mW, top 159.3 mW (estimate) | slice 40.2 mW, top 183.3 mW (estimate) | full sign-off (power) |

## Building

The flow runs on the installed tools and the ASAP7 kit of this machine.
The tools, their versions and the step that each one runs are listed in
[tools/README.rst](tools/README.rst). The project also needs the
sign-off command `signoff` (version 1.6d), which judges every level.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model and script tests, the patched model's tests, every bench run in the four-state simulator for the 1.06 GHz part, its change and the grade, sign-off's lock, design, bench, coverage and mutant checks of the slice, the 1.1 top and the changed top and the lock, design and bench of the grade's top, the slice through placement with its early sign-off, legality and floorplan checks, an equivalence proof with `scan_en` held low and the same check with it free, which must find a difference, the grade's slice through placement with its early sign-off and floorplan check, and the top's early sign-off on its netlist |
| `make` | both levels of 1.1 from RTL to GDS, the changed top on the 1.1 top, and both levels of the 1.2 GHz grade |
| `make final-eco` | the changed top of 1.2: patched copy (`make eco-src`), its synthesis, and the change on the routed 1.1 top |
| `make final-1200` | both levels of the 1.2 GHz grade from the grade's copy of the sources (`make grade-src`) |
| `make signoff` | every level from a clean checkout to GDS, the full sign-off of the five configurations, and the project's own checks (`make checks`, with `make checks-eco` and `make checks-1200`) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, resolved SDC per mode and scan chains of the slice and the changed top, and the flow's bring-up data, in `build/handoff/` with a manifest; `HANDOFF_LEVELS="slice_1200 top_1200"` writes the grade's set to `build/handoff_1200/`, and `"slice top"` the set of 1.1 |
| `make handoff-timing` | the hand-off set timed on its own at SS and FF in both modes, against sign-off |
| `make picture` | the layout pictures of every level in `doc/` |
| `make scan-idle`, `make scan-idle-eco`, `make scan-idle-1200` | placed and final netlists against the RTL, with `scan_en` held low (equal) and free (different) |
| `make released-compare REFERENCE=<build>` | the released levels' final DEF and GDS against another build |
| `make rc-fit`, `make gate-latency` | the wire table and the clock gate latencies, fitted and measured on the current final layouts |

`build/` may be a link to a cache folder. Each stage is redone only when
the content of its inputs changes. `make THREADS=4` is the pinned thread
count, at which runs repeat exactly.

## Documents

| Document | Content |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | function, units, cycle budgets, memories, clocks and resets, floorplan, power grid, clock tree, scan, timing budgets, margins and correlation, the changed top and the 1.2 GHz grade |
| [doc/interface.rst](doc/interface.rst) | ports, commands, register ring, registers, reset behaviour, the bench figures |
| [doc/design_review.rst](doc/design_review.rst) | findings of the plan's reviews, their fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration: the hand-off sets, constraints, keep-out, power, scan |
| [doc/eco_chal_stale.rst](doc/eco_chal_stale.rst) | engineering change note of the stale-challenge flag |
| [doc/release_1_3.rst](doc/release_1_3.rst) | release note of 1.3 |
| [doc/release_1_2.rst](doc/release_1_2.rst) | release note of 1.2 |
| [doc/release_1_1.rst](doc/release_1_1.rst) | release note of 1.1 |
| [doc/release_1_0.rst](doc/release_1_0.rst) | release note of 1.0 |
| [runs/](runs/) | the table of runs (`runs.csv`) and a record of each run that decided something |
| [tb/README.rst](tb/README.rst) | the testbench runs |
| [scripts/README.rst](scripts/README.rst) | the checks that sign-off does not make |
| [flow/README.rst](flow/README.rst) | the flow's stages and their interface |
