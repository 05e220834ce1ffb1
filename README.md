# Chiffonier-MLE

Chiffonier-MLE is the equality-table and multilinear-extension evaluation
unit of a proof accelerator. It builds the equality tables of up to twenty
challenges over p = 15·2^27 + 1 by tensor doubling and streams witness
tables of up to 2^20 entries against them, one result per table, at eight
Montgomery products a cycle. It is built for ASAP7 at 1.06 GHz (943 ps) as
one top, `chiffonier_mle`, over four copies of one hardened partition,
`mle_slice`, with 38 SRAM macros in all.

![Top layout: four slices in a 2x2 array between the west band (skid buffer macros) and the east band (high-table banks), keep-out at the northeast corner](doc/chiffonier_mle.png)

The picture is the routed top without its supply grid and signal wires,
drawn by `make picture` from commit `38ca175` (caption in
`doc/chiffonier_mle.txt`). The slice is drawn in the specification.

## Status

This is release 1.0 (release note: [doc/release_1_0.rst](doc/release_1_0.rst)).
The design is **not signed off as a whole**. Both levels give SIGNOFF PASS
in the full sign-off, and every own check passes but one:

* **Open: RC correlation at the top** (`rc_correlate` in
  `signoff/pending`). 995 of the top's 1,000 worst setup paths lie
  within 5% of extraction (worst -13.90%), against every one; the
  slice meets the target (worst +3.84%). The misses are short
  port and scan paths with one or two long nets whose layers the detailed
  router picks on its own for about half of their length, so no per-layer
  value follows them, and which nets miss changes with every layout. Three
  attempts at the cause were made (run record "RC correlation and flat
  timing"); the best figure seen was 997 paths within 5% (worst +6.40%).

The figures below come from `make signoff` in a fresh clone of commit
`f9339dc` with an empty `build/` (20 minutes), recorded in
`runs/signoff.csv`, `runs/signoff/` and `runs/signoff/clean_checkout.txt`.
The release run, `make signoff`, `make handoff` and `make handoff-timing`
in a fresh clone of the release commit `04e7e6a` (tag `v1.0`), gave the
same figures to the last digit (`runs/signoff/release.txt`).
`signoff run --release` passes at both levels and lists nothing as open,
since the open row is one of the project's own checks.
The RTL is frozen at commit `7a42e48`, and the outline of both levels at
the dimensions of the specification, section 6.

Closed for this release: the outline goals of both levels, with the
outline held at its frozen dimensions; the synthesis margin applied in
synthesis and every margin checked on a second build; the set-up's cell
list, which no longer bars the gates of drive 1.5; the scan ports placed
by chain; and a hand-off set with resolved constraints per mode that
reproduces sign-off on its own.

Known limits:

* The memories have typical-only timing views and no layout, so every
  path, power and drop figure that rests on them is an estimate.
* The stage margins meet the specification's target (no endpoint that
  meets its margin misses by more than 10 ps at sign-off), but the largest
  shift near the target exceeds margin + 10 ps at five of eight stages,
  and raising the margins did not converge (run record "Setup margins by
  stage").
* Each slice holds 11,845 cells after synthesis and 12,907 placed, and the
  unit 71,813 placed cells, against the plan's 24,000 a slice and about
  111,000. Two lanes are the only count that gives the 38 SRAMs (run
  record "Lane count of the partition"). `LANES = 1` is not supported.
* Six mutants survive, each worked through by reasoning in the run record
  "Surviving mutants".
* The equivalence job treats the reference's x as don't-care, because the
  synthesis reference reports one constant x in each level whose source
  was not found.

## Targets and results

The table holds every target of the requirements against the figure that
was measured, with the run that measured it.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock setup, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 943 ps, slack ≥ 0 | slice +29.3 ps, top +70.8 ps; flat across both levels +29.0 ps | full sign-off; `make checks` (`flat-timing`) |
| Hold at FF, 8 ps uncertainty | slack ≥ 0 | slice +10.7 ps, top +9.4 ps; flat +9.2 ps | full sign-off; `make checks` |
| Ring clock, asynchronous | 10 ns | met; crossings listed and bounded by 943 ps | top sign-off (slack, crossings, constrained) |
| Scan shift mode | 100 MHz | setup +4.52 ns slice, +247.9 ps top, hold as above | full sign-off |
| Port budgets: witness, command, result, ring | 425, 380, 330, 5,000 ps | met at every corner, port skew 4.2 ps slice, 12.7 ps top | full sign-off (sdc, slack, clocks) |
| Outline at RTL freeze | slice ≤ 8,700 um2, top ≤ 68,700 um2 | 8,689.2 um2 and 68,673 um2 | full sign-off (goals) |
| SLVT share | ≤ 28% of cells | slice 4.7%, top 9.2%, chip 6.0% | `make checks` (`check-slvt`) |
| Starting utilization of the slice | 54% | 55.0% at floorplan, 56.6% placed, 56.9% routed | `make checks` (`check-floorplan`); sign-off (placement) |
| Channels between slices | ≤ 12 um | 11.664 um and 11.880 um | `make checks` (`check-keepout`) |
| Keep-out at the northeast corner | ≥ 1/10 of the die, no cells or signal wires | 10.0%, none inside, only M8 and M9 straps; the top's LEF leaves it open below M8 | `make checks`; `make handoff` (`handoff-keepout`) |
| Static IR drop | slice ≤ 1.0%, top ≤ 2.0%, sum ≤ 3% | slice 0.32%, top 1.24%, sum 1.55% (estimate) | full sign-off (ir); `make checks` (`check-ir`) |
| Clock cells | x4 drive and up | weakest ICGx4 and BUFx4 | `make checks` (`check-clock-cells`) |
| Per-layer RC within 5% on the 1,000 worst setup paths | every path | slice 100% (worst +3.84%), **top 99.5% (worst -13.90%)** | `make checks` (`rc-correlate`); open |
| Stage margins: no endpoint meeting its margin after CTS misses by more than 10 ps | 10 ps | no escape at any stage of either level; margins 205/105/75/15 ps (slice), 175/70/45/10 ps (top) | `make checks` (`check-margins`); run record "Setup margins by stage" |
| Build of both tables | ≤ 800 cycles | 614 (617 at h = 8) | bench `workload`, `heights` |
| 2^16-entry table, first beat to result | ≤ 8,216 cycles | 8,212 | bench `workload` |
| Tail, last beat to result | ≤ 24 cycles | 21 | bench `workload`, `backpressure` |
| Bench, coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass at both levels (top 100% lines, 99.4% branches) | full sign-off |
| DRC and LVS | no class beyond a stock block's | 0 new markers, LVS clean at both levels | full sign-off |
| Scan chains | ≤ 1,500 flops, one clock each | 4 x 425 per slice; top 3 x 1,044 and 168 (ring); every chain flushes | `make checks` (`check-scan-*`) |
| Hand-off views reproduce sign-off | within 1 ps | WNS and hold within 0.4 ps at SS and FF, both modes, both levels | `make handoff-timing` |
| Power on the workload | recorded | slice 34.8 mW, top 159.2 mW with its slices (estimate) | full sign-off (power) |

## Building

The flow runs on the installed tools and the ASAP7 kit of this machine.
The tools, their versions and the step that each one runs are listed in
[tools/README.rst](tools/README.rst). The project also needs the
sign-off command `signoff` (version 1.6d), which judges every level.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model and script tests, every bench run in the four-state simulator, sign-off's lock, design, bench, coverage and mutant checks at both levels, the slice through placement with its early sign-off, legality and floorplan checks and an equivalence proof, and the top's early sign-off on its netlist |
| `make` | both levels from RTL to GDS |
| `make signoff` | every level from a clean checkout to GDS, the full sign-off of the slice and then of the top, and the project's own checks (`make checks`) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, resolved SDC per mode and scan chains of each level, and the flow's bring-up data, in `build/handoff/` with a manifest |
| `make handoff-timing` | the hand-off set timed on its own at SS and FF in both modes, against sign-off |
| `make picture` | the layout pictures of both levels in `doc/` |

`build/` may be a link to a cache folder. Each stage is redone only when
the content of its inputs changes. `make THREADS=4` is the pinned thread
count, at which runs repeat exactly.

## Documents

| Document | Content |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | function, units, cycle budgets, memories, clocks and resets, floorplan, power grid, clock tree, scan, timing budgets, margins and correlation |
| [doc/interface.rst](doc/interface.rst) | ports, commands, register ring, registers, reset behaviour, the bench figures |
| [doc/design_review.rst](doc/design_review.rst) | findings of the plan's reviews, their fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration: the hand-off set, constraints, keep-out, power, scan |
| [doc/release_1_0.rst](doc/release_1_0.rst) | release note of 1.0 |
| [runs/](runs/) | the table of runs (`runs.csv`) and a record of each run that decided something |
| [tb/README.rst](tb/README.rst) | the testbench runs |
| [scripts/README.rst](scripts/README.rst) | the checks that sign-off does not make |
| [flow/README.rst](flow/README.rst) | the flow's stages and their interface |
