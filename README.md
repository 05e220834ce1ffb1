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
drawn by `make picture` from commit `a132f81` (caption in
`doc/chiffonier_mle.txt`). The interface registers stand in strips at the
west and east edges. The slice is drawn in the specification.

## Status

This is release 1.1 (release note: [doc/release_1_1.rst](doc/release_1_1.rst);
release 1.0 in [doc/release_1_0.rst](doc/release_1_0.rst)). The design is
signed off as a whole: in one clean-checkout `make signoff` both levels give
SIGNOFF PASS and every own check of `make checks` passes, the RC
correlation at both levels included, so nothing stands in
`signoff/pending`.

The figures below come from `make signoff` in a fresh clone of commit
`a132f81` with an empty `build/` (25 minutes), recorded in
`runs/signoff.csv` and `runs/signoff/release_1_1.txt`, with `make handoff`,
`make handoff-timing` and `signoff run --release` on the same build. The
RTL last changed at commit `118d5ee` (the result transfer is registered
before the result counter), and the outline of both levels is held at the
dimensions of the specification, section 6.

Closed for this release: the top's interface registers in strips at their
ports' edges, the scan ports out of functional setup timing with an
equivalence proof that they carry nothing there, long nets held to their
guides' layers at both levels, a wire table with via resistance and clock
nets, the RC correlation at both levels, clock gate latencies before the
tree, hold repair at the tree stage, margins derived on one build and
checked on three, and a check build at a shorter period.

Known limits:

* The RC correlation is met on the release layout with little to spare
  (top worst +4.99%, slice -2.22%). Five of the six builds before it
  missed at one level by up to eight paths, on long nets whose
  capacitance follows the wiring around them (run record "RC correlation
  and flat timing", section 3.7). A changed layout may miss again.
* The stage margins meet the specification's target (no endpoint that
  meets its margin misses by more than 10 ps at sign-off, on every build
  checked), but the largest shift near the target exceeds margin + 10 ps at
  four of eight stages, because the later repairs spend the slack of paths
  that meet (run record "Setup margins by stage", sections 9 and 11).
* The top's global route is at the edge of its capacity in the centre
  channel. Layouts in which the challenge store and the high-table
  multiplier split between the column gap and the bands overflowed it.
* The memories have typical-only timing views and no layout, so every
  path, power and drop figure that rests on them is an estimate.
* Each slice holds 12,040 cells after synthesis and 13,101 placed, and the
  unit 72,233 placed cells, against the plan's 24,000 a slice and about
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
| Core clock setup, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 943 ps, slack ≥ 0 | slice +26.8 ps, top +117.6 ps; flat across both levels +26.1 ps | full sign-off; `make checks` (`flat-timing`) |
| Hold at FF, 8 ps uncertainty | slack ≥ 0 | slice +10.4 ps, top +11.3 ps; flat +9.6 ps | full sign-off; `make checks` |
| Ring clock, asynchronous | 10 ns | met; crossings listed and bounded by 943 ps | top sign-off (slack, crossings, constrained) |
| Scan shift mode | 100 MHz | setup +4.47 ns slice, +266.4 ps top, hold as above | full sign-off |
| Port budgets: witness, command, result, ring | 425, 380, 330, 5,000 ps | met at every corner, port skew 4.6 ps slice, 12.6 ps top; scan ports hold only in the functional mode | full sign-off (sdc, slack, clocks); `make checks` (`scan-idle`) |
| Outline at RTL freeze | slice ≤ 8,700 um2, top ≤ 68,700 um2 | 8,689.2 um2 and 68,673 um2 | full sign-off (goals) |
| SLVT share | ≤ 28% of cells | slice 6.4%, top 8.1%, chip 6.9% | `make checks` (`check-slvt`) |
| Starting utilization of the slice | 54% | 56.8% placed, 57.1% routed | `make checks` (`check-floorplan`); sign-off (placement) |
| Channels between slices | ≤ 12 um | 11.664 um and 11.880 um | `make checks` (`check-keepout`) |
| Keep-out at the northeast corner | ≥ 1/10 of the die, no cells or signal wires | 10.0%, none inside, only M8 and M9 straps; the top's LEF leaves it open below M8 | `make checks`; `make handoff` (`handoff-keepout`) |
| Static IR drop | slice ≤ 1.0%, top ≤ 2.0%, sum ≤ 3% | slice 0.29%, top 1.24%, sum 1.52% (estimate) | full sign-off (ir); `make checks` (`check-ir`) |
| Clock cells | x4 drive and up | weakest ICGx4 and BUFx4 | `make checks` (`check-clock-cells`) |
| Per-layer RC within 5% on the 1,000 worst setup paths | every path | slice 100% (worst -2.22%), top 100% (worst +4.99%) | `make checks` (`rc-correlate`) |
| Stage margins: no endpoint meeting its margin after CTS misses by more than 10 ps | 10 ps | no escape at any stage of either level; margins 210/195/145/15 ps (slice), 175/75/45/10 ps (top) | `make checks` (`check-margins`); run record "Setup margins by stage" |
| Build of both tables | ≤ 800 cycles | 614 (617 at h = 8) | bench `workload`, `heights` |
| 2^16-entry table, first beat to result | ≤ 8,216 cycles | 8,212 | bench `workload` |
| Tail, last beat to result | ≤ 24 cycles | 21 | bench `workload`, `backpressure` |
| Bench, coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass at both levels (top 100% lines, 99.4% branches) | full sign-off |
| DRC and LVS | no class beyond a stock block's | 0 new markers, LVS clean at both levels | full sign-off |
| Scan chains | ≤ 1,500 flops, one clock each | 4 x 425 per slice; top 3 x 1,044 and 168 (ring); every chain flushes | `make checks` (`check-scan-*`) |
| Hand-off views reproduce sign-off | within 1 ps | WNS and hold within 0.9 ps at SS and FF, both modes, both levels | `make handoff-timing` |
| Power on the workload | recorded | slice 34.8 mW, top 159.2 mW with its slices (estimate) | full sign-off (power) |

## Building

The flow runs on the installed tools and the ASAP7 kit of this machine.
The tools, their versions and the step that each one runs are listed in
[tools/README.rst](tools/README.rst). The project also needs the
sign-off command `signoff` (version 1.6d), which judges every level.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model and script tests, every bench run in the four-state simulator, sign-off's lock, design, bench, coverage and mutant checks at both levels, the slice through placement with its early sign-off, legality and floorplan checks, an equivalence proof with `scan_en` held low and the same check with it free, which must find a difference, and the top's early sign-off on its netlist |
| `make` | both levels from RTL to GDS |
| `make signoff` | every level from a clean checkout to GDS, the full sign-off of the slice and then of the top, and the project's own checks (`make checks`) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, resolved SDC per mode and scan chains of each level, and the flow's bring-up data, in `build/handoff/` with a manifest |
| `make handoff-timing` | the hand-off set timed on its own at SS and FF in both modes, against sign-off |
| `make picture` | the layout pictures of both levels in `doc/` |
| `make scan-idle` | the placed netlists of both levels against the RTL with `scan_en` held low (equal) and free (different) |
| `make rc-fit`, `make gate-latency` | the wire table and the clock gate latencies, fitted and measured on the current final layouts |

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
| [doc/release_1_1.rst](doc/release_1_1.rst) | release note of 1.1 |
| [doc/release_1_0.rst](doc/release_1_0.rst) | release note of 1.0 |
| [runs/](runs/) | the table of runs (`runs.csv`) and a record of each run that decided something |
| [tb/README.rst](tb/README.rst) | the testbench runs |
| [scripts/README.rst](scripts/README.rst) | the checks that sign-off does not make |
| [flow/README.rst](flow/README.rst) | the flow's stages and their interface |
