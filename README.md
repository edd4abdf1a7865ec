# Redstart-CORR

Redstart-CORR is the PMCW range correlator bank of a four-receiver automotive
radar SoC, built as a hard macro in IHP SG13G2. Each receiver delivers eight I
and eight Q one-bit samples per cycle of the 133 MHz correlator clock. Four
identical correlator tiles (`corr_tile`, hardened once and placed four times)
each form 56 range lags of their receiver every cycle and accumulate them over
a BPSK code period of 2,048 chips. The top (`corr_top`) feeds the code to all
tiles from two double-buffered code banks, keeps eight periods of range
profiles per receiver in SRAM, streams them to the radar DSP over a 64-bit
valid/ready port, and is set up over AHB-Lite on the 50 MHz fabric clock.

<img src="runs/corr_top_final.png" width="480" alt="corr_top routed: four tiles along the north, the SRAM stacks along the south">

## Status

Release 1.5 hands off release 1.4's layout with new bounded Liberty views.
The fit and the comparison of the views now read each pin by its worst
timing path, as a timing report gives it. They had read OpenSTA's slack
property at the pin's loads, which carries the reconvergence credit of
other paths. At one tile output that made release 1.4's tile view miss its
5 ps bound, and the fit could not follow it (runs record handoff_views_2).
The tile's views now fit with no miss, and `make model-compare` passes at
every corner, with the tile's view at most 3.0 ps better than flat timing.
The integration notes (Hand-off views) give the accuracy of the top's
view.

Release 1.4 is a new layout of the top of version 0x02 in which no reset
changes data that the other clock domain or a memory may still be sampling.
The held data of the three crossings and the code response have no reset, so
a frame accepted while `hresetn` is low after a settings write runs with the
settings from before that write or with it, and no copy at a reset's edge can
tear. The registers that drive the memories' address and data pins have no
reset either, and only the enables are cleared at once, so `rst_n` at a
memory's edge writes the addressed word or nothing (design review, Release
1.4, R1 to R5; runs record resets_1). The tile is release 1.2's, byte for
byte (DEF md5 db1ac015), and the top keeps release 1.2's ports, pins,
outline and constraints.

The layouts come from a working build that began with an empty build folder,
at 3ec341a. Release 1.4's sign-off there gave SIGNOFF PASS on corr_tile (29
checks) and corr_top (31), and `signoff run --release` SIGNOFF PASS on both.
The top's final DEF has md5 42ee9755; the tile's is release 1.2's. For
release 1.5 the same build, with only the steps whose inputs changed run
again at d6c734b, gave `make model-compare` 48 of 48 runs passed and `make
model-compare-selftest` passed. On the new tile views `signoff run
signoff/corr_top.toml --record` gave SIGNOFF PASS (31 checks) with the same
setup (+0.143 ns) and hold (+0.149 ns) as before and an unchanged record,
`signoff run --release` on the top SIGNOFF PASS (32 checks, record included),
and `make checks` passed. A fresh clone of d6c734b then ran `make signoff`
from an empty build folder in 3 h 49 min on four threads a stage. Every
level and check passed: SIGNOFF PASS on corr_tile (28 checks, with the
lock check not applicable in that clone) and corr_top (31), `make
model-compare` and `make checks`. Its DEFs, final
databases and both levels' bounded views are byte for byte those of the
working build.

### Releases

| release | commit | clean build | what changed |
|---|---|---|---|
| 1.0 | 2b0e194 | `make signoff`: SIGNOFF PASS on corr_tile (28 checks) and corr_top (30), `make checks` passed; DEFs byte-equal to the clean build of 76cb9d7 (top md5 7e8b2712, tile 8d4713a0) | the signed-off layout: clock balance on the routed top, frozen outline, READY after the reset echo (runs record corr_top_closure_2) |
| 1.1 | 437ed05 | `make signoff`: SIGNOFF PASS on corr_tile (28) and corr_top (30), `make model-compare` and `make checks` passed; `--release` SIGNOFF PASS at both levels; DEFs byte-equal to 1.0 | hand-off SDCs that read no file, Liberty views bounded by flat timing at both levels, `make model-compare` at the top as well, plain hand-off rules and no repeated flow code (runs record handoff_views_1) |
| 1.2 | 8fe3647 | `make signoff` of ab66b3d (same layout files): SIGNOFF PASS on corr_tile (28), `make checks` passed; at 8fe3647 SIGNOFF PASS on corr_top (31) and `make model-compare` 48 of 48; `--release` SIGNOFF PASS at both levels; DEFs top 90034eea, tile db1ac015 | the top's clock tree built to the release targets before routing and an ECO without clock edits, spare cells at both levels, the top's view fitted over input transitions as well (runs record clock_tree_1) |
| 1.3 | 901c1cc | `make signoff` in a fresh clone (README of 901c1cc): SIGNOFF PASS on corr_tile (28), corr_top (31) and corr_top-eco1 (31); `make model-compare`, `make checks`, `make checks-eco1` and `make check-masks` passed; `--release` SIGNOFF PASS on all three; DEFs top 90034eea, tile db1ac015, change c32877cd | version 0x02 as a metal-only change on release 1.2's base layers: four spare cells of one group, eleven nets routed alone, Metal1 to Metal5 and Via1 to Via4 changed (runs record eco_1) |
| 1.4 | 362802d | working build from an empty folder, not a fresh clone (see Status): SIGNOFF PASS on corr_tile (29) and corr_top (31), `--release` SIGNOFF PASS on both (32 and 29), `make checks` passed, `make model-compare` failed on the tile view; DEFs top 42ee9755, tile db1ac015 | version 0x02 laid out afresh with the crossings' held data, the code response and the memories' address and data registers unreset; the SRAM capture flops and ECO driver buffers kept at their drivers (runs record resets_1) |
| 1.5 | 4b55115 | `make signoff` in a fresh clone of d6c734b: SIGNOFF PASS on corr_tile (28) and corr_top (31), `make model-compare` 48 of 48 and `make checks` passed; in the working build of 1.4 with the views fitted again: `make model-compare` 48 of 48, `make model-compare-selftest` passed, SIGNOFF PASS on corr_top (31) and `--release` (32), `make checks` passed; DEFs as 1.4 | release 1.4's layout with bounded views of both levels fitted and compared by the worst path at each pin (runs record handoff_views_2) |

| target | requirement | release 1.2 | releases 1.4 and 1.5 | run |
|---|---|---|---|---|
| lags per tile | 48 to 72, nearest 18,000 cells | 56 (18,116 cells after synthesis) | the same tile | tile synthesis, fb96fbd |
| throughput | 4 x LAGS bins per 256 cycles | 224 bins per 256 cycles | 224 bins per 256 cycles | bench `test=workload` |
| latency, sample pins to accumulator | at most 6 cycles, equal for all receivers | 5 register stages for every receiver | unchanged | specification, Pipeline |
| tile setup, slow corner, 5% OCV | 7.52 ns met | +1.295 ns (signoff) | +1.295 ns (signoff) | signoff on the tile |
| tile hold, fast corner | met | +0.109 ns (signoff) | +0.109 ns (signoff) | signoff on the tile |
| top setup, slow corner, 5% OCV | 7.52 ns met | +0.255 ns (signoff); +0.295 ns flat across both levels | +0.143 ns (signoff); +0.201 ns flat | signoff on the top, `make check-flat-timing` |
| top hold, fast corner | met | +0.119 ns (signoff); +0.074 ns flat across both levels | +0.149 ns (signoff); +0.109 ns flat | same |
| tile insertion and skew | 1.8 ns budget inside the tile | 1.664 ns, 0.162 ns skew (slow) | the same tile: 1.664 ns, 0.162 ns | `make check-clock-tree` |
| insertion across the hierarchy | 4.6 ns; release target 4.3 ns | 4.232 ns before the ECO, 4.251 ns final (slow) | 3.923 ns before the ECO, 3.924 ns final (slow) | `make check-clock-route`, `check-clock-tree` |
| skew over every clk sink | 0.6 ns; release target 0.50 ns | 0.444 ns before the ECO, 0.464 ns final | 0.318 ns before the ECO, 0.327 ns final | same |
| clk to the tile pins | 2.6 ns (plan) | 2.597 ns before the ECO, 2.600 ns final | 2.377 ns before the ECO, 2.380 ns final | same |
| hclk port register skew | 0.6 ns; release target 0.50 ns | 0.282 ns before the ECO, 0.279 ns final (flat) | 0.239 ns before the ECO, 0.236 ns final (flat) | same |
| clock-path slew, every tree pin | 0.4 ns; release target 0.36 ns at slow | 0.356 ns (slow), 0.300 ns (typical), 0.254 ns (fast) | 0.346 ns before the ECO and final (slow), 0.224 ns (typical), 0.153 ns (fast) | `make check-clock-route`, `check-clock-slew` |
| clock pin slew | 150 ps at typical; release target 135 ps | 116 ps before the ECO, 117 ps final | 77 ps final | `make check-clock-slew` |
| clock tree through the ECO | unchanged | frozen check: 6 of 6 items passed against `5_route.odb` | frozen check: 6 of 6 items passed against `5_route.odb` | signoff on the top |
| spare cells | every register within 150 um; under 2% (tile), 5% (top) | tile 28 groups, 392 cells (1.72%), farthest 129.4 um; top 24 groups, 336 cells (3.06%), farthest 131.1 um | tile as release 1.2; top 21 groups, 294 cells (2.53% of 11,605), farthest register 128.2 um | `make check-spares` |
| outline | frozen 2,656.80 x 1,769.04 um (top), 637.44 x 1,256.22 um (tile) | both met | both met | `make check-outline` |
| flops behind clock gates | at least 90% at each level | tile 97.4%, top 94.4% | tile 97.4%, top 94.4% (2,086 of 2,210) | `make check-gated-flops` |
| idle / two-receiver power | at most 15% / 60% of full load | 2.2% / 56.6% (netlist simulation, typical) | 2.0% / 56.7% (192.0 mW full load, typical) | `make check-power` |
| static IR drop | tile 1.0%, top 2.0%, both 3% | tile 0.04%, top 0.09%, both 0.12% | tile 0.04%, top 0.10%, both 0.14% | `make check-ir-em` |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 5.000 um closest | 5.000 um closest | `make check-tm2` |
| bench, coverage, mutants | every run; 90% lines and branches, 85% and 70% | 16 of 16 runs; 100% lines, 99.5% branches; mutants 96.7% and control 100% | 16 of 16 runs (`hreset_snapshot` and `bank_commit` added); 100% lines, 99.5% branches; mutants 96.7% and control 100% (93.3% and 90.0% by the own bench alone) | signoff on the top |
| hand-off views against flat timing | no pin better than flat by over 5 ps | tile +2.2 ps, top +0.7 ps at worst | release 1.5: tile +3.0 ps, top +0.7 ps at the fitted drives and +4.0 ps between them, 48 of 48 runs (integration notes, Hand-off views) | `make model-compare` |
| hand-off SDCs | same worst slack as the project's SDCs within 1 ps, no file read | 8 of 8 sessions, 0.000002 ns at most | 8 of 8 sessions, 0.000002 ns at most | `make handoff` |

Release 1.2's figures come from the clean build of ab66b3d, with the top's
sign-off and the views at 8fe3647, and those of releases 1.4 and 1.5 from
the working build named under Status. Release 1.3's are in the README of 901c1cc. "The same tile" means the tile of release 1.2, byte for
byte.

## Closed

- Crossings: every crossing ends in a register of the capturing clock, and
  the code feeder's write data load only with an access (runs record
  corr_top_crossings_1).
- The flow extracts and times each corner as sign-off does (runs record
  corr_top_closure_1).
- Every stage runs on four threads, and two clean builds give byte-equal
  layouts. Each stage has one script.
- Clock-path slew is limited to 0.4 ns and read at every clock-tree pin of
  both levels at each corner and mode. The skew check takes every `clk`
  sink (runs record clock_checks_1).
- Reset race: READY after `hresetn` waits for the echo of the first control
  snapshot, so a swap request made as soon as READY reads 1 is never lost.
  The bench run `reset_race` passes, with a second sweep of two resets that
  catches the one mutant of the fix that had survived.
- The top's floorplan takes the frozen outline as a setting, and the global
  route stage routes every net again after each repair (runs record
  corr_top_closure_2).
- The four-state simulation runs on the committed RTL. Power comes from
  simulation of the final netlists (runs record power_1). The integration
  notes are in doc/integration.rst.
- Hand-off SDCs: each level's SDCs give the port delays as numbers, from the
  reference register's clock arrival at every corner, and read no file
  (runs record handoff_views_1).
- Hand-off views: the Liberty views of both levels are bounded by flat
  timing of the final layout, and `make model-compare` holds every pin of
  both levels to it at every corner. The top's view is fitted and compared
  at six heavier drives and loads, with the input transitions now reaching
  the inputs (the hand-off SDC's driving cell had kept them off in release
  1.1), and timed between them and at 400 fF in every build.
- Clock tree: the top's tree meets the release targets on the routed
  database before any ECO round and on the final database, and the ECO
  leaves it as routed, which sign-off's frozen check shows (runs record
  clock_tree_1). Release 1.1's clock sink buffers and balance rounds are
  gone. The checks hold the targets apart from the limits.
- Spare cells: both levels carry groups within 150 um of every register,
  on the gated clocks and scan chains, listed in the hand-off
  (`make check-spares`).

- Version 0x02: release 1.3 made it as a metal-only change on release
  1.2's base layers (runs record eco_1). Release 1.4 carries it in the
  tree. The ECO stage, its make rules, checks and configurations stay in
  `eco/` and run at commit 422bed2, not in this build or CI.
- Resets: the crossings' held data, the code response and the memories'
  address and data registers have no reset. The bench case
  `hreset_snapshot` fails on the RTL before the change and passes after
  it, and `reset_sweep` holds an OKAY code access across `rst_n` to the
  specification's five `hclk` cycles (runs record resets_1).
- An SRAM's capture flops stay at its pins through the top's moves of
  drivers to their loads, which had left 0.12 pF on an SRAM output
  against its 0.06 pF limit (runs record resets_1).
- View comparison: the fit and `make model-compare` read each pin by its
  worst path, and the tile's view of release 1.5 meets the 5 ps bound
  inside release 1.4's top (runs record handoff_views_2).

## Open items

- A reset that reaches a request or acknowledge flop just after the edge
  that raises it can leave a runt pulse that the other side's synchronizer
  takes, with data loaded at that same edge. Those data are whole unless
  the reset tree's skew lets the same reset reach their sources inside
  their hold window. Not mended in this release (design review R6).
- The bench case `bank_commit` sees the exact cycle of a BUSY fall at a
  frame's end only where that fall shares a status copy with a commit,
  which holds on this RTL but is not promised by the specification (test
  plan, BANK in the cycle of a commit).
- `hreset_snapshot` drives one period, so only CODE_SEQ bits 1:0 show in
  its profiles, and it writes PERIODS with the value it already holds. Its
  offsets are swept against `hclk` alone, and no burst point ran without
  any of its writes. No zero-delay simulation shows a reset inside a flop's
  setup and hold window, so R2 to R5 rest on reasoning (test plan).
- `ctl_active` never reset survives the mutant run and is argued
  equivalent in tb/README.rst. Two mutants are caught only by the extra
  bench with the enable checks, so the design's own bench alone catches
  93.3% of all mutants and 90.0% of the control draw.
- Nine small gated areas of the top (the held data of the code and status
  crossings, the status crossing's copy and six AHB register gates, 4 to
  42 registers each) have no spare group on their own gated clock. Their
  registers lie within 150 um of other groups, so a metal-only change there
  uses a flop of a neighbouring area's clock or its spare logic. The top
  has 21 groups, where release 1.2's had 24.
- The top's setup margin at sign-off is +0.143 ns, against +0.255 ns in
  release 1.2; hold is +0.149 ns, against +0.119 ns.
- The tile's skew is 0.162 ns, as in release 1.2.
- The views' pessimism and their bounds over load and transition were not
  read on release 1.5 beyond `make model-compare`'s own lines. The top's
  view keeps up to 0.260 ns of pessimism at `rst_n` (setup, shift, fast)
  and 96 ps at `scan_in[5]` under the hand-off SDC's drive.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`), the integration notes (`integration.rst`) and the design review table (`design_review.rst`) |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | the bit-exact Python reference model, its tests and the case generator |
| `tb/` | the self-checking top-level testbench and its test plan |
| `tests/cases/` | test cases written by the model |
| `tests/handoff/` | the test of the hand-off SDCs against the project's |
| `constraints/` | SDC for each level and mode |
| `flow/` | the OpenROAD and Yosys stages, floorplan and pin scripts, and the floorplan check |
| `designs/`, `signoff/` | the sign-off configuration of each level and the locked limits |
| `eco/` | release 1.3's metal-only change of version 0x02: the RTL patch, the ECO stage, its make rules and configurations, which run at commit 422bed2 |
| `runs/` | the run table, run records and layout pictures |

## Tools and commands

The project needs the `signoff` command, which is the project's sign-off: only
its SIGNOFF PASS at every level signs the design off. It also needs Yosys with
read_slang, OpenROAD, Verilator, KLayout, Python 3 and the IHP SG13G2 PDK in
`$PDK_ROOT`.

The test command of every landing is

    make ci

which `.ci/run` calls. It runs the model's unit tests, signoff's lock,
design, bench, coverage and mutants checks, both levels through placement
with the floorplan check, and signoff's early run on both placed levels.
`make LEVEL=corr_tile all` and `make LEVEL=corr_top all` build a level
through placement. `make signoff` rebuilds both levels to GDS, runs
`signoff` at each level, compares the views with flat timing (`make
model-compare`) and then runs the project's own checks (`make checks`:
flat timing, clock tree, gated flops, power ratios, IR drop and current
density, TopMetal2 spacing, the four-state simulation, the outline, the
slew at every clock-tree pin, the clock figures of the routed top before
the ECO against the release targets (`check-clock-route`) and the spare
cells' reach (`check-spares`)), which `make checks-selftest` shows failing
on planted faults. It runs outside CI, and takes about four hours (3 h 49 min in release 1.5's fresh clone) on a 15-core
machine with four threads a stage.
Every stage runs on four threads, because placement and routing repeat
exactly only at one thread count. `make handoff` writes the hand-off files
of both levels (GDS, LEF, bounded Liberty and SPEF per corner, netlist,
self-contained SDC per mode, spare cell table) with a manifest into
build/handoff and tests the SDCs; `make handoff-sdc-selftest` and `make model-compare-selftest`
show that test and the comparison failing on release 1.0's SDCs and views.
`make power-reports` writes the three power reports from simulation of the
final netlists, and `make LEVEL=corr_top clock-picture` draws the top's
clock tree over its floorplan (runs/corr_top_clock_tree.png).
