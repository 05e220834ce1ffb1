# Chiffonier-MLE

Chiffonier-MLE is the equality-table and multilinear-extension evaluation
unit of a proof accelerator. It builds the equality tables of up to twenty
challenges over p = 15·2^27 + 1 by tensor doubling and streams witness
tables of up to 2^20 entries against them, one result per table, at eight
Montgomery products a cycle. It is built for ASAP7 at 1.06 GHz (943 ps) as
one top, `chiffonier_mle`, over four copies of one hardened partition,
`mle_slice`, with 38 SRAM macros in all.

![Changed top of release 1.2: four slices in a 2x2 array between the west band (skid buffer macros) and the east band (high-table banks), keep-out at the northeast corner](doc/chiffonier_mle_eco.png)

The picture is the routed changed top without its supply grid and signal
wires, drawn by `make picture` from commit `a56461e` (caption in
`doc/chiffonier_mle_eco.txt`). Its 143 new cells sit in the west band and
are too small to show at this scale. The slice is drawn in the
specification.

## Status

This is release 1.2 (release note: [doc/release_1_2.rst](doc/release_1_2.rst);
earlier notes [doc/release_1_1.rst](doc/release_1_1.rst) and
[doc/release_1_0.rst](doc/release_1_0.rst)). It ships the slice of 1.1 and
a changed top that adds the stale-challenge flag, STATUS bit 12 with
ERR_CLEAR bit 4, made as a functional ECO on the routed top of 1.1
(engineering change note [doc/eco_chal_stale.rst](doc/eco_chal_stale.rst)).
The frozen design of 1.1 still builds as it was. The release is signed off
as a whole: in one clean-checkout `make signoff` the slice, the 1.1 top and
the changed top give SIGNOFF PASS and every own check of `make checks`
passes on all three, so nothing stands in `signoff/pending`.

The figures below come from `make signoff` in a fresh clone of commit
`ef41f1b` with an empty `build/` (35 minutes), recorded in
`runs/signoff.csv` and `runs/signoff/release_1_2.txt`, with `make handoff`,
`make handoff-timing` and `signoff run --release` on the same build. Later
commits change documents, pictures and records only.

Closed for this release: the stale-challenge flag in the changed top, with
its patched bench and model, its own sign-off configuration with a frozen
table and goals, the own checks and the hand-off of the changed top, and
the review findings on the run table, the 1.1 note and the integration
notes.

Known limits:

* The RC correlation of both tops has its worst path at +4.99%, 0.01%
  inside the target. The change moved that path's estimate by 0.1 ps
  (972.1 against 925.8 ps extracted), but a rebuilt layout may miss again
  (run record "RC correlation and flat timing", section 3.7).
* The layout holds no spare cells, so a change after masks would need new
  base layers.
* The bench does not check exactly that a set of CHAL_STALE wins over
  ERR_CLEAR bit 4 in the same cycle, because the cycle in which a ring
  write acts in the core is not visible at the ports.
* All 22 new core flops joined chain 16, which is now the longest at 1,066
  flops.
* The stage margins meet the specification's target (no endpoint that
  meets its margin misses by more than 10 ps at sign-off), but the largest
  shift near the target exceeds margin + 10 ps at four of eight stages (run
  record "Setup margins by stage", sections 9 and 11).
* The top's global route is at the edge of its capacity in the centre
  channel.
* The memories have typical-only timing views and no layout, so every
  path, power and drop figure that rests on them is an estimate.
* Each slice holds 12,040 cells after synthesis and 13,101 placed, and the
  unit with the changed top 72,373 placed cells, against the plan's 24,000
  a slice and about 111,000. Two lanes are the only count that gives the
  38 SRAMs (run record "Lane count of the partition").
* Six mutants survive, each worked through by reasoning in the run record
  "Surviving mutants". The equivalence job treats the reference's x as
  don't-care.

## Targets and results

The table holds every target of the requirements against the figure that
was measured on the slice and the changed top, with the run that measured
it. The 1.1 top of the same run gives the figures of release 1.1.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock setup, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 943 ps, slack ≥ 0 | slice +26.8 ps, top +117.6 ps; flat across both levels +26.1 ps | full sign-off; `make checks` (`flat-timing-eco`) |
| Hold at FF, 8 ps uncertainty | slack ≥ 0 | slice +10.4 ps, top +11.3 ps; flat +9.8 ps | full sign-off; `make checks` |
| Ring clock, asynchronous | 10 ns | met; crossings listed and bounded by 943 ps | top sign-off (slack, crossings, constrained) |
| Scan shift mode | 100 MHz | setup +4.47 ns slice, +265.6 ps top, hold as above | full sign-off |
| Port budgets: witness, command, result, ring | 425, 380, 330, 5,000 ps | met at every corner, port skew 12.4 ps top; scan ports hold only in the functional mode | full sign-off (sdc, slack, clocks); `make checks` (`scan-idle-eco`) |
| Outline at RTL freeze | slice ≤ 8,700 um2, top ≤ 68,700 um2 | 8,689.2 um2 and 68,673 um2 | full sign-off (goals) |
| Change: no cell of 1.1 moved; cells and nets bounded | 0 moved, ≤ 166 added, ≤ 3 removed, ≤ 331 nets rerouted | 0 moved, 143 added, 3 removed, 289 rerouted | changed top's sign-off (frozen, goals) |
| SLVT share | ≤ 28% of cells | slice 6.4%, top 8.1%, chip 6.9% | `make checks` (`check-slvt-eco`) |
| Starting utilization of the slice | 54% | 56.8% placed, 57.1% routed | `make checks` (`check-floorplan`); sign-off (placement) |
| Channels between slices | ≤ 12 um | 11.664 um and 11.880 um | `make checks` (`check-keepout-eco`) |
| Keep-out at the northeast corner | ≥ 1/10 of the die, no cells or signal wires | 10.0%, none inside, only M8 and M9 straps; the top's LEF leaves it open below M8 | `make checks`; `make handoff` (`handoff-keepout`) |
| Static IR drop | slice ≤ 1.0%, top ≤ 2.0%, sum ≤ 3% | slice 0.29%, top 1.24%, sum 1.52% (estimate) | full sign-off (ir); `make checks` (`check-ir-eco`) |
| Clock cells | x4 drive and up | weakest BUFx4 | `make checks` (`check-clock-cells-eco`) |
| Per-layer RC within 5% on the 1,000 worst setup paths | every path | slice 100% (worst -2.22%), top 100% (worst +4.99%) | `make checks` (`rc-correlate-eco`) |
| Stage margins: no endpoint meeting its margin after CTS misses by more than 10 ps | 10 ps | no escape at any stage of either level of 1.1 (the change adds no stage) | `make checks` (`check-margins`) |
| Build of both tables | ≤ 800 cycles | 614 | bench `workload`, `heights` |
| 2^16-entry table, first beat to result | ≤ 8,216 cycles | 8,212 | bench `workload` |
| Tail, last beat to result | ≤ 24 cycles | 21 | bench `workload`, `backpressure` |
| Bench, coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass at both levels (changed top 100% lines, 99.4% branches) | full sign-off |
| DRC and LVS | no class beyond a stock block's | 0 new markers, LVS clean at both levels | full sign-off |
| Scan chains | ≤ 1,500 flops, one clock each | 4 x 425 per slice; top 1,066, 1,044, 1,045 and 169 (ring); every chain flushes | `make checks` (`check-scan-eco`) |
| Hand-off views reproduce sign-off | within 1 ps | WNS and hold within 0.6 ps at SS and FF, both modes, slice and changed top | `make handoff-timing` |
| Power on the workload | recorded | slice 34.8 mW, top 159.3 mW with its slices (estimate) | full sign-off (power) |

## Building

The flow runs on the installed tools and the ASAP7 kit of this machine.
The tools, their versions and the step that each one runs are listed in
[tools/README.rst](tools/README.rst). The project also needs the
sign-off command `signoff` (version 1.6d), which judges every level.

| Command | What it does |
| --- | --- |
| `make ci` | the test command: model and script tests, the patched model's tests, every bench run of both benches in the four-state simulator, sign-off's lock, design, bench, coverage and mutant checks of the slice, the 1.1 top and the changed top, the slice through placement with its early sign-off, legality and floorplan checks, an equivalence proof with `scan_en` held low and the same check with it free, which must find a difference, and the top's early sign-off on its netlist |
| `make` | both levels of 1.1 from RTL to GDS, and the changed top on the 1.1 top |
| `make final-eco` | the changed top: patched copy (`make eco-src`), its synthesis, and the change on the routed 1.1 top |
| `make signoff` | every level from a clean checkout to GDS, the full sign-off of the slice, the 1.1 top and the changed top, and the project's own checks (`make checks`, with `make checks-eco`) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, resolved SDC per mode and scan chains of the slice and the changed top, and the flow's bring-up data, in `build/handoff/` with a manifest (`HANDOFF_LEVELS="slice top"` gives the set of 1.1) |
| `make handoff-timing` | the hand-off set timed on its own at SS and FF in both modes, against sign-off |
| `make picture` | the layout pictures of the slice, the 1.1 top and the changed top in `doc/` |
| `make scan-idle`, `make scan-idle-eco` | the placed netlists of both levels against the RTL, and the changed top's final netlist against the patched RTL, with `scan_en` held low (equal) and free (different) |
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
| [doc/eco_chal_stale.rst](doc/eco_chal_stale.rst) | engineering change note of the stale-challenge flag |
| [doc/release_1_2.rst](doc/release_1_2.rst) | release note of 1.2 |
| [doc/release_1_1.rst](doc/release_1_1.rst) | release note of 1.1 |
| [doc/release_1_0.rst](doc/release_1_0.rst) | release note of 1.0 |
| [runs/](runs/) | the table of runs (`runs.csv`) and a record of each run that decided something |
| [tb/README.rst](tb/README.rst) | the testbench runs |
| [scripts/README.rst](scripts/README.rst) | the checks that sign-off does not make |
| [flow/README.rst](flow/README.rst) | the flow's stages and their interface |
