# Seneca-CHE

Seneca-CHE is the STS channel estimator of a UWB secure-ranging receiver,
hardened as an IHP SG13G2 macro (`sts_che`) at 124.8 MHz. The chip places
four copies in a row (`sts_che_row`), one for each antenna. A copy
correlates four complex samples per cycle against the expected STS polarity
in 64 lag accumulators, tracks the residual carrier drift from segment to
segment with a second-order loop, adds each phase-corrected 512-chip segment
into a combined channel impulse response, checks every stored segment
against the final result, and streams the result frame out over
valid/ready. It holds six SRAMs and about 28,000 cells.

![Routed layout of sts_che](runs/sts_che_final.png)

The routed macro, 1,448.64 by 1,810.62 um, from the layout run at commit
`fd02d16` (`make picture`).

## Targets

This is release 1.0 (release note in doc/). The figures come from the
release run, `make signoff` and `make release` in a fresh clone of commit
`bd26769` with an empty build folder (run record Release 1.0). Its routed
DEF is byte for byte the one of the previous full run. The macro signs
off (SIGNOFF PASS, and PASS with `--release`). The row stands at SIGNOFF
OPEN on two `tool:` rows of `signoff/pending` (see Status).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, func and shift, slow and fast corners, 5% OCV | slack at least 0 | +0.798 ns (func, slow) | sign-off, slack |
| Hold, func and shift, every corner | slack at least 0 | +0.044 ns (func, fast) | sign-off, slack |
| Clock insertion at the slow corner, every sink | at most 2.7 ns | 2.249 ns at most, 2.073 ns mean (2.331 ns at most with max RC) | `make check-clock`, `make clock-insertion`; sign-off, clocks |
| Clock skew, SRAM clock pins included | at most 0.6 ns | 0.402 ns (0.432 ns with max RC) | `make check-clock`, `make clock-insertion` |
| Static IR drop in the macro | at most 2.5% of each rail | 0.07% (0.84 mV), an estimate at the assumed TopMetal2 feed | sign-off, ir |
| Segment update, last sample to last combined write | at most 128 cycles | 109 cycles | testbench workload; sign-off, goals |
| Outline fixed at RTL freeze | die at most 2,622,937 um2 | 2,622,936.6 um2 (1,448.64 by 1,810.62 um) | sign-off, goals |
| Row outline, four copies | die at most 10,491,747 um2 | 10,491,746.2 um2 | sign-off of the row, goals |
| Row, views against flat timing across every seam | within 50 ps at every corner | 11.4 ps (slow), 10.2 ps (typical), 9.1 ps (fast) | `make check-row` |
| Row seams and edges, kit DRC deck | clean | 0 violations in 7 strips of 40 um | `make check-row-drc` |
| Hand-off constraints against the layout's timing | within 5 ps | 0.1 ps, every clock and port group, both modes, three corners | `make check-handoff` |
| Hand-off LEF against GDS | size, pins and obstructions agree | 1,572 pin shapes match, no metal outside pins and obstructions | `make check-lef` |
| Cells | about 32,000 planned (ceiling 64,000) | 27,938 after synthesis, LAGS = 64 | sign-off, size |
| Starting utilization | 54% | 53.91% | `flow/floorplan.py` |
| Outline height over width | 1.25 | 1.2516 (core) | `flow/floorplan.py` |
| DRC and LVS (kit decks, no waiver) | clean | 0 violations; LVS matches | sign-off, drc and lvs |
| Coverage | 90% of lines and branches | 99.3% and 98.7% | sign-off, coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off, mutants |
| Own checks seen to fail | each once | 6 faults caught at the macro, 3 at the row | sign-off, faults |

Power on the sustained workload is 32.3 mW at the typical corner, with
activity from a run without cell delays.

## RTL freeze

The RTL is frozen at commit `fd02d16`. At that commit the floorplan script
measured a starting utilization of 53.91% and a die of 1,448.64 by
1,810.62 um (core 1,428.48 by 1,787.94 um). Later RTL changes need a reason
from a report, a review or a failing test.

## Status

Closed: the specification and the two reviews' cases, the bit-exact model
and its vectors, the RTL at LAGS = 64, the testbenches (eight runs at the
macro with monitors at every SRAM port, two at the row), the constraints by
mode, the flow from synthesis to GDS with scan chains, clock trees and
routing, the hand-off set (GDS, LEF, Liberty at slow, typical and fast,
netlist, SPEF, and plain SDC for func and shift at each corner, by
`make handoff`), the row's DEF with every joint routed and its GDS, the row
timing check, the four-state reset check and the gate-level scan shift
through all eight chains. Each of our own checks has a planted fault that
the sign-off command's faults check sees it catch. The macro passes the
sign-off command in full.

Open: the row stands at SIGNOFF OPEN on two checks, each a `tool:` row in
`signoff/pending`:

- slack, port paths only: the command counts the row's port budgets from
  the clock at the row's ports, because it finds no register at that level,
  so every port path is judged without the copies' own clock insertion
  (worst -0.520 ns setup at slow, -1.580 ns hold). The macro's own run times
  the same pins against the same budgets from the mean register arrival, and
  `make check-row` holds the views to flat timing on every seam path.
- electrical, port buffers: the command sees no buffer behind a view's
  pins. The macro's own electrical check finds one behind every pin.

The command's drc and lvs read the copies as black boxes, so
`make check-row-drc` runs the kit's DRC deck on flat 40 um strips across
every seam and along the row's edges (0 violations in 7 strips). Metal
density is checked at neither level, so fill is the chip's. No testbench
run fails, so `signoff/pending` is the one list of open items.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model checks, `signoff run --only lock,design,bench,coverage,mutants`
on `sts_che` and `--only lock,design,bench` on `sts_che_row`, the flow of
`sts_che` through repair with its constraint, floorplan and equivalence
checks, and `signoff run --early` on the placed `sts_che` and on the row's
netlist.

`make signoff` rebuilds every level from a clean checkout to GDS, runs the
sign-off command on the macro and the row, and runs our own checks
(floorplan, equivalence, clock, four-state reset, scan shift, clock
insertion at each corner, hand-off constraints against the layout, LEF
against GDS, row DRC across the seams, row timing). `make release` then
runs both levels with `--release`. Other targets: `make bench` and
`make bench-row` (the testbenches alone), `make layout` (the macro to GDS),
`make views`, `make row`, `make check-row`, `make handoff`,
`make picture`.

Tools needed: the `signoff` command (the project's sign-off), Verilator,
OpenROAD, KLayout, Python 3 with numpy and pytest, and the team's
synthesis, layout, simulation and equivalence tools, whose versions,
commands and steps are in tools/README.rst. The IHP SG13G2 kit is read from
`$PDK_ROOT` and the flow platform's views from `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review table, verification plan |
| rtl/ | SystemVerilog, one module per file |
| tb/ | testbenches and their make include |
| model/ | bit-exact reference model and the generator of the vectors |
| tests/cases/ | vectors written by the model |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, views and row scripts, settings by stage |
| tools/ | everything that names the team's own tools |
| signoff/ | sign-off configurations, locked limits, generated IR feed points, `signoff/pending` |
| designs/ | design descriptions read by the sign-off command |
| runs/ | run table, run records, sign-off figures, layout pictures |
