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

![Routed layout of sts_che, release 1.2](runs/sts_che_lp_final.png)

The routed macro of release 1.2, 1,448.64 by 1,810.62 um, the outline and
pins of release 1.0, drawn from the repaired layout of the sign-off run at
commit `bb2c112` (`make lp-picture`). The cells that the readout repair
added are in `runs/sts_che_lp_repair_cells.png`, the 1.0 layout in
`runs/sts_che_final.png` and the cells that the 1.1 ECO added in
`runs/sts_che_eco1_cells.png`.

## Releases

Release 1.2 is the current macro. It is the function of release 1.1 with
its idle register banks behind 22 more clock gates, laid out again on the
1.0 outline, pins, SRAM column and power grid, so the chip takes it in the
place of a 1.0 or 1.1 copy. It draws 26.30 mW on the testbench's workload
at the typical corner, against 32.31 mW for 1.1. Its RTL is the 1.1 sources
with the patch set in `lp/` and the readout repair in `repair/`, applied by
`make lp-sources` to a copy in `build/lp_src`; `ID` still reads 0x43484502.

The readout repair changes the ports only after `bist_en` has risen. A word
that BIST leaves on offer, and the aborted word after it, no longer end the
frame that starts behind them, so frames after BIST leave whole and in
order and a packet never writes the slot being read, and a result lost
before BIST sets the overrun bit of the next header that reaches the port.
With BIST idle, 1.2 equals 1.1 bit for bit and cycle for cycle (proved for
the readout by `make readout-proof`). Releases 1.0 and 1.1 and the first
1.2 hand-off set carry the defect. The repair is an ECO on the routed first
1.2 layout, whose GDS was that hand-off's. Release 1.1 added the full-scale
flag as an ECO on the routed 1.0 layout. Both earlier releases still build
and sign off in `make signoff`. Release notes are in doc/ (Release 1.0,
Release 1.1, Release 1.2).

| Level | Sign-off configuration | Verdict | Run |
|---|---|---|---|
| 1.2 macro | `signoff/sts_che_lp.toml` | SIGNOFF PASS, and PASS with `--release` | repaired layout, fresh clone of `bb2c112` |
| 1.2 row of four | `signoff/sts_che_row_lp.toml` | SIGNOFF OPEN on two checks, only on `tool:` rows (FAIL with `--release`, as it must with open items) | repaired layout, fresh clone of `bb2c112` |
| 1.1 macro, the ECO | `signoff/sts_che_eco1.toml` | SIGNOFF PASS, and PASS with `--release` | release run of `7c4980d` |
| 1.1 row of four | `signoff/sts_che_row_eco1.toml` | SIGNOFF OPEN on two checks, only on `tool:` rows (FAIL with `--release`) | release run of `7c4980d` |
| 1.0 macro | `signoff/sts_che.toml` | SIGNOFF PASS, and PASS with `--release` | release run of `7c4980d`; SIGNOFF PASS again at `31ffce1` |
| 1.0 row of four | `signoff/sts_che_row.toml` | SIGNOFF OPEN on two checks, only on `tool:` rows (FAIL with `--release`) | release run of `7c4980d`; the same again at `31ffce1` |

## Targets

The figures are those of release 1.2 with its readout repair, from the
sign-off run of the repair: a fresh clone of commit `bb2c112` with an empty
build folder, `make layout views handoff` for the 1.0 footprint, then the
steps of 1.2 in `make signoff`, then the `--release` runs of both 1.2
levels (run record Readout repair of release 1.2). The later commits that
touch a build input, `f23865c` and `205a84f`, change only how the ECO
scripts name new cells and how make copies the 1.2 sources; the 1.2
layout rebuilt at `205a84f` is the same byte for byte, and so is the 1.1
ECO's GDS. Release 1.1's figures are in its release note, and 1.0's in the
run record Release 1.0.

| Target | Limit | Measured, 1.2 | Source |
|---|---|---|---|
| Power, typical corner, workload, whole run | at most 26.5 mW (goal) | 26.30 mW (1.1: 32.31 mW) | sign-off, power and goals |
| Setup, func and shift, slow and fast corners, 5% OCV, clock gating checks included | slack at least 0 | +0.435 ns (func, slow); the enable pins of all 77 clock gates are timed endpoints | sign-off, slack |
| Hold, func and shift, every corner | slack at least 0 | +0.058 ns (func, fast) | sign-off, slack |
| Clock insertion at the slow corner, every sink | at most 2.7 ns | 1.782 ns at most, 1.582 ns mean | `make lp-check-clock`, `make lp-clock-insertion`; sign-off, clocks |
| Clock skew, SRAM clock pins included | at most 0.6 ns | 0.386 ns | `make lp-check-clock` |
| Clock pin slew, typical corner | at most 150 ps | 73.5 ps | sign-off, clocks |
| Static IR drop in the macro | at most 2.5% of each rail | 0.09% (1.03 mV), an estimate at the assumed TopMetal2 feed | sign-off, ir |
| Segment update, last sample to last combined write | at most 128 cycles | 109 cycles | locked testbench workload; sign-off, goals |
| Outline, ports, pins and pin order of the routed 1.0 layout | unchanged | unchanged; die 2,622,936.6 um2 | sign-off, frozen and goals |
| Equivalence with the 1.2 RTL | proved | proved (our own step; the command's equiv and rtl pass) | `make lp-equivalence`; sign-off, equiv and rtl |
| Readout after BIST: frames whole and in order, overrun bit kept | the interface description | 4 runs pass at RTL and on the routed netlist, and each fails on the unrepaired RTL; with BIST idle the repaired readout is proved equal to the unrepaired one | `make readout-gates-lp-final`, `make readout-bench-unrepaired`, `make readout-proof`; sign-off, bench (extra) |
| Cells | about 32,000 planned (ceiling 64,000) | 27,464 after synthesis | sign-off, size |
| DRC and LVS (kit decks, no waiver) | clean | 0 violations; LVS matches | sign-off, drc and lvs |
| Coverage | 90% of lines and branches | 99.3% and 98.7% | sign-off, coverage |
| Mutants | 85% of the draw, 70% in control | 30 of 30 (100%), 19 of 20 (95%), with the extra benches | sign-off, mutants |
| Own checks seen to fail | each once | 6 faults caught at the 1.2 macro, 3 at the 1.2 row | sign-off, faults |
| Four-state reset, scan shift through every chain | no unknown control output; every chain shifts | pass; 8 chains, 0 mismatches | `make lp-reset-state`, `make lp-scan-shift` |
| Hand-off constraints against the layout's timing | within 5 ps | 0.1 ps | `make lp-check-handoff` |
| Hand-off LEF against GDS, and against the 1.0 LEF | size, pins and obstructions agree | 3 of 3 checks pass; same size and pins as 1.0 | `make lp-check-lef`, `make lp-compare-lef` |
| Row of four 1.2 copies, views against flat timing across every seam | within 50 ps at every corner | 18.4 ps (slow), 16.5 ps (typical), 16.6 ps (fast), 588 seam paths | `make lp-check-row` |
| Row seams and edges, kit DRC deck | clean | 0 violations in 7 strips of 40 um | `make lp-check-row-drc` |
| Row power over its four positions | reported | 105.20 mW (1.1 row: 129.23 mW) | sign-off of the row, power |

Power is the command's figure with activity from a run without cell
delays, so glitch power is left out. By group and unit it is in
runs/power_sts_che_lp.rst, against 1.1 in runs/power_sts_che_eco1.rst.

## RTL freeze

The RTL is frozen at commit `fd02d16` and locked. At that commit the
floorplan script measured a starting utilization of 53.91% and a die of
1,448.64 by 1,810.62 um (core 1,428.48 by 1,787.94 um). Release 1.1
changes it only through the patches in `eco/`, and release 1.2 through the
patch set in `lp/` and the readout repair in `repair/` on top of them, which
make applies to copies in `build/eco1_src`, `build/lp_unrepaired_src` (the
1.2 RTL without the repair) and `build/lp_src`.

## Status

Closed for release 1.2: the power report by unit, group and register bank
(`make power-report`), with the 1.1 table committed before any RTL change;
the clock-gated RTL as a patch set, with the specification's gate table;
the locked 1.1 testbench passing its twelve runs on it; an extra bench for
the three known weaknesses of the 1.1 bench, run on 1.1 and 1.2 at RTL and
gate level; the new layout on the 1.0 footprint with its [frozen] table;
six recorded power runs; our own checks on the layout (clock insertion and
skew, floorplan and scan, supply feed points, equivalence with the 1.2 RTL,
four-state reset, scan shift through every chain, clock gate placement);
the hand-off set with its checks and the comparison with the 1.0 LEF; the
row of four 1.2 copies with its row check and strip DRC; and all six levels
in `make signoff` and `make release`. Closed for the readout repair of 1.2:
the patch in `repair/`, the ECO on the first 1.2 layout with its checks, the
readout runs at RTL and gate level with their check on the unrepaired RTL,
the readout proof with BIST idle, and sign-off of both 1.2 levels with the
hand-off set, its checksums and the row check. CI (`.ci/run` from a fresh
clone with an empty HOME) passed its 15 checks in 903 s at `7f0a7dd` on
this machine, the readout proofs included.

Open:

- The three rows stand at SIGNOFF OPEN on the same two checks, each a
  `tool:` row in `signoff/pending`, with the same cause at 1.0, 1.1 and 1.2.
  In slack, on port paths only, the command counts the row's port budgets
  from the clock at the row's ports, because it finds no register at that
  level, so every port path is judged without the copies' own clock
  insertion. The 1.2 row reads -0.018 ns of output setup and -1.222 ns of
  hold at slow (1.0 and 1.1 rows: -0.520 and -1.581 ns). The macro's own run
  times the same pins against the same budgets from the mean register
  arrival, and `make lp-check-row` holds the views to flat timing on every
  seam path. In electrical, the command sees no buffer behind a view's pins,
  and the macro's own electrical check finds one behind every pin. These
  rows were tried again with the present command (1.6d) in the sign-off run
  of the readout repair, and the 1.2 row's slack and electrical checks once
  more at `939230b` and at `7f0a7dd`; they read the same.
- The 1.2 RTL is not proved equal to the 1.1 RTL (`make
  lp-rtl-equivalence`). The check finds a real difference at the SRAMs' BIST
  address pins while BIST is off, where 1.2 holds the last value and 1.1
  followed the pins, as the plan asks. The SRAMs ignore those pins then, but
  the check compares the macros at their pins. The readout also differs
  after BIST, by its repair. The locked testbench, run unchanged on the 1.2
  RTL and netlists, is the referee (tools/README.rst, Equivalence), and
  `make readout-proof` proves the repaired readout equal to the unrepaired
  one while BIST is idle.
- Releases 1.0 and 1.1 keep the readout defect after BIST (their release
  notes, section Known defect). Only 1.2 is repaired.
- The readout runs compare frames with a reference run of the design
  itself, not with the model, and hold words at fixed positions (the
  verification plan, Readout after BIST, lists their weaknesses).
- Mutant survivors of the 1.2 draw that a port can show are listed in the
  verification plan (Release 1.2) with the tests that answer them.
- The command's drc and lvs read the copies of a row as black boxes, so the
  strip DRC stands in across the seams and edges. Metal density is checked
  at neither level, so fill is the chip's.

## Using it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model checks, the readout proof and its counterexample with
BIST free, `signoff run --only lock,design,bench,coverage,mutants`
on `sts_che` and on the patched sources of 1.2 (`sts_che_lp`), with the
extra benches, `--only lock,design,bench` on the three rows, the flow of `sts_che` through repair with its constraint, floorplan
and equivalence checks, and `signoff run --early` on the placed `sts_che`,
on the ECO's synthesis, on the placed `sts_che_lp` and on the three rows'
netlists. Release 1.1's bench, coverage and mutants, which took 12 of
CI's 31 minutes, run in `make signoff` and not in CI.

`make signoff` rebuilds every level from a clean checkout to GDS: release
1.0 first (layout, sign-off of the macro and the row, our own checks), then,
side by side with logs in `build/signoff/steps_1.1.log` and `steps_1.2.log`,
release 1.1 (`make check-start` holds the rebuilt 1.0 DEF and GDS to their
recorded checksums, `make eco` makes the ECO on them, then its own checks,
views, hand-off set, row and sign-off runs), then release 1.2 (the first
1.2 layout from the unrepaired sources, held to the checksums in
`repair/release_1.2.sha256`, the readout repair as an ECO on it, its own
checks, the readout proof, the readout runs on the unrepaired RTL, the
extra and readout runs on the routed netlist, views, hand-off set, row and
sign-off runs). `make release` then runs all six levels with `--release`,
side by side.

To build one release alone: `make layout views handoff` gives release 1.0
in `build/sts_che`, `build/views` and `build/handoff`; `make eco eco-views
eco-handoff` gives release 1.1 in `build/sts_che_eco1`, `build/views_eco1`
and `build/handoff_eco1`; `make lp-layout lp-views lp-handoff` gives
release 1.2 in `build/sts_che_lp`, `build/views_lp` and `build/handoff_lp`,
with the first 1.2 layout in `build/sts_che_lp_start`.
Other targets: `make bench`, `make bench-eco` and `make bench-lp` (the
testbench on each release), `make extra-bench-eco` and `make
extra-bench-lp` (the extra bench), `make power-report`, `make
lp-clock-gates`, `make bench-row`, the rows (`make row`, `make eco-row`,
`make lp-row`) and their checks, `make compare-lef`, `make lp-compare-lef`,
`make picture`, `make picture-eco` and `make lp-picture`, and for the
readout repair `make readout-bench-lp`, `make readout-bench-unrepaired`,
`make readout-gates-lp-final`, `make readout-proof` and `make
readout-proof-with-bist`.

Tools needed: the `signoff` command (the project's sign-off), Verilator,
OpenROAD, KLayout, SymbiYosys with Yosys and Yices, Python 3 with numpy and pytest, GNU patch, and the
team's synthesis, layout, simulation and equivalence tools, whose versions,
commands and steps are in tools/README.rst. The IHP SG13G2 kit is read from
`$PDK_ROOT` and the flow platform's views from `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review table, verification plan, release notes |
| rtl/ | SystemVerilog of release 1.0, one module per file, locked |
| eco/ | release 1.1: patches of the RTL, model and testbenches, and the recorded checksums of the 1.0 layout |
| lp/ | release 1.2: the clock gating patch set on the 1.1 sources |
| repair/ | release 1.2: the readout repair, and the recorded checksums of the first 1.2 layout that its ECO starts from |
| tb/ | testbenches and their make include |
| tests/extra/ | the extra bench: tests of our own in a patched copy of the release bench, and the generator of its cases |
| tests/readout/ | the readout runs around `bist_en`, in another patched copy of the release bench |
| tests/formal/ | the proof that the readout repair changes no output while BIST is idle |
| tests/faults/ | the deliberate faults that the sign-off plants to see our own checks fail |
| model/ | bit-exact reference model and the generator of the vectors |
| tests/cases/ | vectors written by the model |
| constraints/ | SDC by level and mode |
| flow/ | floorplan, power grid, scan, placement, clock tree, routing, ECO, views and row scripts, settings by stage |
| tools/ | everything that names the team's own tools |
| signoff/ | sign-off configurations, locked limits, generated IR feed points and [frozen] table, `signoff/pending` |
| designs/ | design descriptions read by the sign-off command |
| runs/ | run table, run records, sign-off figures, layout pictures |
