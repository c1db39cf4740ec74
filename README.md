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
`fd02d16` (`make picture`). Release 1.1 keeps this layout and adds 129
cells, drawn alone in `runs/sts_che_eco1_cells.png` (`make picture-eco`).

## Releases

Release 1.1 is the current macro. It is release 1.0 with one functional
change made as an ECO on the routed 1.0 layout: header bit 4 flags a frame
whose packet wrote a combined tap part at full scale (0x7FFF or 0x8000),
and `ID` reads 0x43484502. Outline, pins, floorplan, clock tree and the
place of every 1.0 cell are kept. The 1.0 design still builds and is signed
off in the same run. Release notes are in doc/ (Release 1.0, Release 1.1).

| Level | Sign-off configuration | Verdict in the release run |
|---|---|---|
| 1.1 macro, the ECO | `signoff/sts_che_eco1.toml` | SIGNOFF PASS, and PASS with `--release` |
| 1.1 row of four | `signoff/sts_che_row_eco1.toml` | SIGNOFF OPEN on two `tool:` rows (FAIL with `--release`) |
| 1.0 macro | `signoff/sts_che.toml` | SIGNOFF PASS, and PASS with `--release` |
| 1.0 row of four | `signoff/sts_che_row.toml` | SIGNOFF OPEN on two `tool:` rows (FAIL with `--release`) |

## Release 1.2, in progress

Release 1.2 gates the idle register banks of 1.1 with clock gates and is laid
out again on the 1.0 outline and pins (level `sts_che_lp`). Its RTL is the
1.1 sources with the patch set in lp/, applied by `make lp-sources` to a copy
in build/. The locked testbench passes 12 of 12 runs on it (`make bench-lp`),
and the command's function checks pass (coverage 99.3% of lines and 98.6% of
branches, mutants 96.7%, 90.0% in control). `make lp-layout` builds the
layout. The command's power check on it reads 26.29 mW at the typical corner
on the workload, against 32.31 mW for 1.1 and a goal of 26.5 mW
(runs/power_runs_lp.rst, run 1, commit 9577235; groups in
runs/power_sts_che_lp.rst). CI runs its bench with coverage and mutants and
the early check on its repaired placement.

Not yet done for 1.2: its full sign-off run and release run, the row
`sts_che_row_lp`, the hand-off set and views, our own checks on its layout
(floorplan, equivalence, gate-level scan shift, clock insertion per corner),
the extra tests for the weaknesses of 1.1, and the documents. `make signoff`
still builds and signs off 1.0 and 1.1 only. In a fresh clone of commit 289b356
on the present machine it passed 37 of 37 steps, with the verdicts of the
table above. The README's tables below are
those of 1.1.

## Targets

The figures are those of release 1.1, from the release run: `make signoff`
in a fresh clone of commit `dcc0525` with an empty build folder (37 steps
passed, 0 failed, 1 hour 43 minutes), then `make release` (run record
Release 1.1). The rebuilt 1.0 layout matched its recorded checksums, and
the ECO's DEF, GDS and hand-off set came out byte for byte as in the first
release run (at `f8cbc6a`) and the development runs. A third release run,
from a fresh clone of `9b553ec`, which changes documents only, passed
the same 37 steps with the same layouts, hand-off sets and figures, but
for the mutant draw: the command set survivor 24 aside in two of its four
macro runs (verification plan, Mutant survivors). A fourth, from a fresh
clone of `480a0e2`, which records the third, matched the run at `dcc0525`
in every figure. The commits after `480a0e2` change run records and
documents only.

| Target | Limit | Measured, 1.1 | Source |
|---|---|---|---|
| Setup, func and shift, slow and fast corners, 5% OCV | slack at least 0 | +0.737 ns (func, slow, the new compare) | sign-off, slack |
| Hold, func and shift, every corner | slack at least 0 | +0.044 ns (func, fast) | sign-off, slack |
| Clock insertion at the slow corner, every sink | at most 2.7 ns | 2.218 ns at most, 2.074 ns mean | `make eco-check-clock`, `make eco-clock-insertion`; sign-off, clocks |
| Clock skew, SRAM clock pins included | at most 0.6 ns | 0.402 ns | `make eco-check-clock` |
| Static IR drop in the macro | at most 2.5% of each rail | 0.07% (0.84 mV), an estimate at the assumed TopMetal2 feed | sign-off, ir |
| Segment update, last sample to last combined write | at most 128 cycles | 109 cycles | patched testbench workload; sign-off, goals |
| Outline fixed at RTL freeze, kept by the ECO | die at most 2,622,937 um2 | 2,622,936.6 um2 (1,448.64 by 1,810.62 um) | sign-off, goals and frozen |
| ECO: cells moved, removed, added, nets rerouted | at most 0, 12, 129, 511 (plan and trial 3) | 0, 12, 129, 511 | sign-off, frozen and goals |
| ECO: outline, ports, pins, pin order, placement, clock tree kept | unchanged but the listed cells | unchanged | sign-off, frozen |
| Rebuilt 1.0 layout | equal to the recorded checksums | equal (DEF and GDS) | `make check-start` |
| Row outline, four 1.1 copies | die at most 10,491,747 um2 | 10,491,746.2 um2 | sign-off of the 1.1 row, goals |
| Row, views against flat timing across every seam | within 50 ps at every corner | 11.5 ps (slow), 10.3 ps (typical), 9.1 ps (fast) | `make eco-check-row` |
| Row seams and edges, kit DRC deck | clean | 0 violations in 7 strips of 40 um | `make eco-check-row-drc` |
| Hand-off constraints against the layout's timing | within 5 ps | 0.1 ps, every clock and port group, both modes, three corners | `make eco-check-handoff` |
| Hand-off LEF against GDS, and against the 1.0 LEF | size, pins and obstructions agree | 1,572 pin shapes match; same size, pins and obstructions as 1.0 (not byte-identical: `scan_en` antenna figures) | `make eco-check-lef`, `make compare-lef` |
| Equivalence with the patched RTL | proved | proved (our own step; the command's equiv and rtl pass) | `make eco-equivalence`; sign-off, equiv and rtl |
| Cells | about 32,000 planned (ceiling 64,000) | 27,910 after synthesis of the patched RTL | sign-off, size |
| DRC and LVS (kit decks, no waiver) | clean | 0 violations; LVS matches | sign-off, drc and lvs |
| Coverage | 90% of lines and branches | 99.3% and 98.7% | sign-off, coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (30 of 30 where the command sets survivor 24 aside; three more draws pass too) | sign-off, mutants; `--seed` 2 to 4 |
| Own checks seen to fail | each once | 5 faults caught at the 1.1 macro, 3 at the 1.1 row | sign-off, faults |

Power on the sustained workload is 32.3 mW at the typical corner, with
activity from a run without cell delays (1.0: 32.27 mW). Release 1.0's own
figures stand in the run record Release 1.0, and its levels passed again
in the same release run.

## RTL freeze

The RTL is frozen at commit `fd02d16` and locked. At that commit the
floorplan script measured a starting utilization of 53.91% and a die of
1,448.64 by 1,810.62 um (core 1,428.48 by 1,787.94 um). Release 1.1
changes it only through the patches in `eco/`, which make applies to a
copy in `build/eco1_src`.

## Status

Closed: release 1.1 as asked: the specification, interface description
and model of the full-scale flag and the new ID, the RTL, model and
testbench changes as patches in `eco/`, the patched testbench with twelve
runs written from the specification, the ECO on the routed 1.0 layout by a
readable script with every 1.0 cell in place, its [frozen] table and goals,
our own checks on it (clock, floorplan and scan, equivalence, four-state
reset, scan shift, segment update), the 1.1 hand-off set with its checks,
the row of four 1.1 copies with its row check and strip DRC, and both
levels of both releases in `make signoff` and `make release`.

Open: both rows stand at SIGNOFF OPEN on the same two checks, each a
`tool:` row in `signoff/pending`, with the same cause at 1.0 and 1.1:

- slack, port paths only: the command counts the row's port budgets from
  the clock at the row's ports, because it finds no register at that level,
  so every port path is judged without the copies' own clock insertion
  (worst -0.520 ns setup at slow, -1.581 ns hold). The macro's own run times
  the same pins against the same budgets from the mean register arrival, and
  `make eco-check-row` holds the views to flat timing on every seam path.
- electrical, port buffers: the command sees no buffer behind a view's
  pins. The macro's own electrical check finds one behind every pin.

The command's drc and lvs read the copies as black boxes, so the strip DRC
stands in across the seams and edges. Metal density is checked at neither
level, so fill is the chip's. Both rows' full sign-off runs were run again
in the release run at `dcc0525`, with the same command (1.6d) as in the
first release run, and stayed open on these two checks with the same
figures. No testbench run fails. Review draws of the mutants (`--seed` 2 to
4) left survivors in 1.0 logic, listed in the verification plan.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model checks, `signoff run --only lock,design,bench,coverage,mutants`
on `sts_che` and on the ECO's patched sources (`sts_che_eco1`),
`--only lock,design,bench` on both rows, the flow of `sts_che` through
repair with its constraint, floorplan and equivalence checks, and
`signoff run --early` on the placed `sts_che`, on the ECO's synthesis and
on both rows' netlists.

`make signoff` rebuilds every level from a clean checkout to GDS: release
1.0 first (layout, sign-off of the macro and the row, our own checks), then
release 1.1 (`make check-start` holds the rebuilt 1.0 DEF and GDS to their
recorded checksums, `make eco` makes the ECO on them, then its own checks,
views, hand-off set, row and sign-off runs). `make release` then runs all
four levels with `--release`.

To build one release alone: `make layout views handoff` gives release 1.0
in `build/sts_che`, `build/views` and `build/handoff`; `make eco eco-views
eco-handoff` gives release 1.1 in `build/sts_che_eco1`, `build/views_eco1`
and `build/handoff_eco1`. Other targets: `make bench` and `make bench-eco`
(the testbenches of each release), `make bench-row`, `make row` and
`make eco-row`, `make check-row` and `make eco-check-row`,
`make compare-lef`, `make picture` and `make picture-eco`.

Tools needed: the `signoff` command (the project's sign-off), Verilator,
OpenROAD, KLayout, Python 3 with numpy and pytest, GNU patch, and the
team's synthesis, layout, simulation and equivalence tools, whose versions,
commands and steps are in tools/README.rst. The IHP SG13G2 kit is read from
`$PDK_ROOT` and the flow platform's views from `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review table, verification plan, release notes |
| rtl/ | SystemVerilog of release 1.0, one module per file, locked |
| eco/ | release 1.1: patches of the RTL, model and testbenches, and the recorded checksums of the 1.0 layout |
| tb/ | testbenches and their make include |
| model/ | bit-exact reference model and the generator of the vectors |
| tests/cases/ | vectors written by the model |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, ECO, views and row scripts, settings by stage |
| tools/ | everything that names the team's own tools |
| signoff/ | sign-off configurations, locked limits, generated IR feed points and [frozen] table, `signoff/pending` |
| designs/ | design descriptions read by the sign-off command |
| runs/ | run table, run records, sign-off figures, layout pictures |
