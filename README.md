# Chiffonier-MLE

Chiffonier-MLE is the equality-table and multilinear-extension evaluation
unit of a proof accelerator. It builds the equality tables of up to twenty
challenges over p = 15·2^27 + 1 by tensor doubling and streams witness
tables of up to 2^20 entries against them, one result per table, at eight
Montgomery products a cycle. It is built for ASAP7 at 1.06 GHz (943 ps) as
one top, `chiffonier_mle`, over four copies of one hardened partition,
`mle_slice`, with 38 SRAM macros in all.

![Top layout: four slices in a 2x2 array between the west band (skid buffer) and the east band (high table), keep-out at the northeast corner](doc/chiffonier_mle.png)

The picture is the routed top, drawn by `make picture` from the final DEF.

## Status

Both levels pass the full sign-off: `signoff` gives SIGNOFF PASS for
`mle_slice` (27 checks) and for `chiffonier_mle` (29 checks, its levels
check on the slice's run), on the layouts built from commit `ae7b8f7` and
recorded in commit `62679c6`. The project's own checks pass except one, so
the design is not yet signed off as a whole:

* Open: the RC correlation at the top. 996 of its 1,000 worst setup paths
  lie within 5% of extraction (worst +8.3%), against every one. The misses
  are short port and scan paths through long nets of the crowded centre
  channel, whose routed layers and coupling differ from the per-layer
  estimate by up to a third. Four fits and a wire-length limit were tried.
  The slice meets the target (worst +4.5%). The row stands in
  `signoff/pending`, and the run record "RC correlation and flat timing"
  in `runs/` gives the cause and the attempts.

`make signoff` in a fresh clone of commit `365845d` rebuilt both levels
from the RTL in 22 minutes and gave the same verdicts, with every recorded
figure within 2% of `runs/signoff.csv`, and the same single miss among the
own checks (`runs/signoff/clean_checkout.txt`).

The RTL is frozen at commit `7a42e48`. A later RTL change needs a reason
from a report, a review or a failing test, named in its commit message.
Coverage has been part of CI since then.

Other figures to know about:

* Each slice holds 10,879 cells after synthesis (12,236 placed), against
  the plan's estimate of 24,000, and the top 14,061 of its own (19,610
  placed). The whole unit places 68,554 cells and 38 SRAM macros, against
  the estimate of about 111,000 cells. The slice keeps two multiply lanes,
  for the reasons in the run record "Lane count of the partition", so the
  floorplan is sized from the synthesized area.
* The memories have typical-only timing views and no layout, so every
  path, power and drop figure that rests on them is an estimate.
* Four mutants survive at the slice and two at the top, each worked
  through in the run record "Surviving mutants": bank enables widened to
  reads whose data no stage takes, a chunk-sum pulse after reset that the
  top drops, a phantom write during reset that the registers' own reset
  overrides, and the ring node's stale-copy guard, which cannot act at the
  specified clock ratio. By reasoning from the RTL, none of them shows at
  the ports.
* `LANES = 1` is not supported: one lane per slice misses both the build
  and the streaming limits. The RTL stops at elaboration for any value
  but 2.

## Targets and results

The table holds every target of the requirements against the figure that
was measured, with the run that measured it. Sign-off figures come from
the full runs recorded in `runs/signoff.csv` and `runs/signoff/`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock setup, SS 0.63 V 100 C, 5% OCV, 28 ps uncertainty | 943 ps, slack ≥ 0 | slice +43.5 ps, top +61.7 ps; flat across both levels +43.1 ps | full sign-off; `make checks` (flat timing) |
| Hold at FF, 8 ps uncertainty | slack ≥ 0 | slice +9.5 ps, top +11.5 ps; flat +9.5 ps | full sign-off; `make checks` |
| Ring clock, asynchronous | 10 ns | met; crossings listed and bounded by 943 ps | top sign-off (slack, crossings, constrained) |
| Scan shift mode | 100 MHz | setup +4.5 ns slice, +278 ps top, hold as above | full sign-off |
| Port budgets: witness, command, result, ring | 425, 380, 330, 5,000 ps | met at every corner, port skew 3.7 ps | top sign-off (sdc, slack, clocks) |
| SLVT share | ≤ 28% of cells | slice 5.9%, top 8.2%, chip 6.6% | `make checks` (`check-slvt`) |
| Starting utilization of the slice | 54% | 53.8% at floorplan, 55.9% placed | `make checks` (`check-floorplan`) |
| Channels between slices | ≤ 12 um | 11.664 um and 11.880 um | `make checks` (`check-keepout`) |
| Keep-out at the northeast corner | ≥ 1/10 of the die, no cells or signal wires | 10.0%, none inside, only M8 and M9 straps | `make checks` |
| Static IR drop | slice ≤ 1.0%, top ≤ 2.0%, sum ≤ 3% | slice 0.46%, top 1.23%, sum 1.69% (estimate) | full sign-off (ir); `make checks` (`check-ir`) |
| Clock cells | x4 drive and up | weakest ICGx4 and BUFx4 | `make checks` (`check-clock-cells`) |
| Per-layer RC within 5% on the 1,000 worst setup paths | every path | slice 100% (worst +4.5%), **top 99.6% (worst +8.3%)** | `make checks` (`rc-correlate`); open |
| Stage margins: no endpoint meeting its margin after CTS misses by more than 10 ps | 10 ps | margins 75/15 ps (slice), 45/10 ps (top) after CTS and global route, derived on one build; no endpoint misses at sign-off at all, so the bound is not yet tested by a miss | run record "Setup margins by stage" |
| Build of both tables | ≤ 800 cycles | 614 (617 at h = 8) | bench `workload`, `heights` |
| 2^16-entry table, first beat to result | ≤ 8,216 cycles | 8,212 | bench `workload` |
| Tail, last beat to result | ≤ 24 cycles | 21 | bench `workload`, `backpressure` |
| Bench, coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass at both levels (top 99.9% lines, 98.2% branches) | full sign-off |
| DRC and LVS | no class beyond a stock block's | 0 new markers, LVS clean at both levels | full sign-off |
| Scan chains | ≤ 1,500 flops, one clock each | 4 x 425 per slice; top 3 x 1,044 and 168 (ring); every chain flushes | `make checks` (`check-scan-*`) |
| Power on the workload | recorded | slice 34.6 mW, top 158.4 mW with its slices (estimate) | full sign-off (power) |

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
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level in `build/handoff/` |

`build/` may be a link to a cache folder. Each stage is redone only when
the content of its inputs changes. `make THREADS=4` is the pinned thread
count, at which runs repeat exactly.

## Documents

| Document | Content |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | function, units, cycle budgets, memories, clocks and resets, floorplan, power grid, clock tree, scan, timing budgets |
| [doc/interface.rst](doc/interface.rst) | ports, commands, register ring, registers, reset behaviour, the bench figures |
| [doc/design_review.rst](doc/design_review.rst) | findings of the plan's reviews, their fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [runs/](runs/) | the table of runs (`runs.csv`) and a record of each run that decided something |
| [tb/README.rst](tb/README.rst) | the testbench runs |
| [scripts/README.rst](scripts/README.rst) | the checks that sign-off does not make |
| [flow/README.rst](flow/README.rst) | the flow's stages and their interface |
