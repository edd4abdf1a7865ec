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

The design is signed off at both levels, and release 1.1 hands it off with
self-contained constraints and timing models bounded by the layout. A clean
`make signoff` of commit 437ed05 (release 1.1) gives SIGNOFF PASS on the
tile and on the top, `make model-compare` finds no view better than flat
timing, and `make checks` passes on its databases. Its DEFs are byte-equal
to those of release 1.0, so the figures below, which come from that build,
are the layout's of both releases. `signoff run --release` gives SIGNOFF
PASS at both levels on it.

### Releases

| release | commit | clean build | what changed |
|---|---|---|---|
| 1.0 | 2b0e194 | `make signoff`: SIGNOFF PASS on corr_tile (28 checks) and corr_top (30), `make checks` passed; DEFs byte-equal to the clean build of 76cb9d7 (top md5 7e8b2712, tile 8d4713a0) | the signed-off layout: clock balance on the routed top, frozen outline, READY after the reset echo (runs record corr_top_closure_2) |
| 1.1 | 437ed05 | `make signoff`: SIGNOFF PASS on corr_tile (28) and corr_top (30), `make model-compare` and `make checks` passed; `--release` SIGNOFF PASS at both levels; DEFs byte-equal to 1.0 | hand-off SDCs that read no file, Liberty views bounded by flat timing at both levels, `make model-compare` at the top as well, plain hand-off rules and no repeated flow code (runs record handoff_views_1) |

| target | requirement | measured | run, commit |
|---|---|---|---|
| lags per tile | 48 to 72, nearest 18,000 cells | 56 (18,116 cells after synthesis) | tile synthesis, fb96fbd |
| throughput | 4 x LAGS bins per 256 cycles | 224 bins per 256 cycles | bench `test=workload` |
| latency, sample pins to accumulator | at most 6 cycles, equal for all receivers | 5 register stages for every receiver | specification, Pipeline |
| tile setup, slow corner, 5% OCV | 7.52 ns met | +1.192 ns (signoff) | clean build, 437ed05 |
| tile hold, fast corner | met | +0.054 ns (signoff) | clean build, 437ed05 |
| top setup, slow corner, 5% OCV | 7.52 ns met | +0.342 ns (signoff); +0.342 ns flat across both levels | clean build, 437ed05 |
| top hold, fast corner | met | +0.139 ns (signoff); +0.061 ns flat across both levels | clean build, 437ed05 |
| tile insertion and skew | 1.8 ns budget inside the tile | 1.675 ns, 0.161 ns skew (slow) | `make check-clock-tree`, clean build |
| insertion / skew across the hierarchy | at most 4.6 ns / 0.6 ns over every clk sink | 3.846 ns / 0.390 ns, 2.359 ns to the tile pins | `make check-clock-tree`, clean build |
| clock-path slew | 0.4 ns at every clock-tree pin, every corner and mode | 0.397 ns worst (slow) | `make check-clock-slew`, clean build |
| clock sink slew | 150 ps at typical | 127 ps (signoff) | clean build |
| port register skew, hclk | 0.6 ns at slow (signoff) | 0.368 ns | clean build |
| outline | frozen 2,656.80 x 1,769.04 um (top), 637.44 x 1,256.22 um (tile) | both met (top 2,656.80 x 1,769.04 um) | clean build |
| flops behind clock gates | at least 90% at each level | tile 97.3%, top 94.3% | `make check-gated-flops`, clean build |
| idle / two-receiver power | at most 15% / 60% of full load | 2.0% / 56.3% (netlist simulation, typical) | `make check-power`, clean build |
| static IR drop | tile 1.0%, top 2.0%, both 3% | tile 0.04%, top 0.09%, both 0.13% | `make check-ir-em`, clean build |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 5.000 um closest | `make check-tm2`, clean build |
| bench, coverage, mutants | every run; 90% lines and branches, 85% and 70% | 12 of 12 runs; 100% lines, 99.5% branches; mutants 93.3% and control 90.0% (bench alone) | signoff on the top, clean build |
| hand-off views against flat timing | no pin better than flat by over 5 ps | tile +2.2 ps, top +0.7 ps at worst; pessimism at most 79 ps (tile) and 0.6 ps (top), except the top's `rst_n` (0.39 ns) | `make model-compare`, clean build |
| hand-off SDCs | same worst slack as the project's SDCs within 1 ps, no file read | 8 of 8 sessions, 0.000002 ns at most | `make handoff`, clean build |

## Closed

- Crossings: every crossing ends in a register of the capturing clock, and
  the code feeder's write data load only with an access (runs record
  corr_top_crossings_1).
- The flow extracts and times each corner as sign-off does (runs record
  corr_top_closure_1).
- Every stage runs on four threads, and two clean builds give byte-equal
  layouts. Repair on global routes and a narrow ECO rule replace the blanket
  driver buffering. Each stage has one script.
- Clock-path slew is limited to 0.4 ns and read at every clock-tree pin of
  both levels at each corner and mode. The skew check takes every `clk`
  sink (runs record clock_checks_1).
- Reset race: READY after `hresetn` waits for the echo of the first control
  snapshot, so a swap request made as soon as READY reads 1 is never lost.
  The bench run `reset_race` passes, with a second sweep of two resets that
  catches the one mutant of the fix that had survived.
- Skew: the ECO balances `clk` and `hclk` on the extraction of the routed
  top (runs record corr_top_closure_2). Sign-off's port skew covers every
  `hclk` register, since all 216 sit on port paths.
- The top's floorplan takes the frozen outline as a setting, and the global
  route stage routes every net again after each repair, which the reset fix's
  layout needed (runs record corr_top_closure_2).
- The four-state simulation runs on the committed RTL. Power comes from
  simulation of the final netlists (runs record power_1). The integration
  notes are in doc/integration.rst.
- Hand-off SDCs: each level's SDCs give the port delays as numbers, from the
  reference register's clock arrival at every corner, and read no file.
  They time every path group as the project's SDCs do within 0.000002 ns,
  and the project's own SDCs fail that test (runs record handoff_views_1).
- Hand-off views: the Liberty views of both levels are bounded by flat
  timing of the final layout, and `make model-compare` holds every pin of
  both levels to it at every corner, the top's also at six heavier drives
  and loads. Release 1.0's views read up to 0.58 ns (tile) and 0.32 ns
  (top) better than flat (runs record handoff_views_1).
- The Makefile's hand-off rules are plain rules, the ECO rounds one rule,
  and the arrival procs one proc. `duplicates --change --base e9e5b95`
  finds no repeat added since the clock-balance work, and the folded flow
  gives byte-equal layouts.

## Open items

- The worst clock-path slew is 0.397 ns at slow against the 0.4 ns limit,
  at the input of an ECO clock sink buffer, which leaves 3 ps.
- The ECO's clock balance judges the tiles' flops through their Liberty
  insertion. It expected 0.382 ns where the flat check then read 0.468 ns on
  a trial layout, and read 0.402 ns against the flat check's 0.390 ns on the
  clean build. The flat check is the reference.
- The top's view is bounded for loads up to 250 fF and input transitions
  up to 1.5 ns. At 400 fF it read 38 ps better than flat, and the
  integration notes ask for flat timing or margin there.
- The views keep some pessimism: the tile's up to 79 ps at slow (`rst_n`,
  whose excess differs by instance and mode), and the top's 0.39 ns of
  setup at `rst_n` in the functional mode, because one view serves both
  modes.
- The bounded views are fitted to this layout, the tile's inside this top,
  on the flow's corner SPEFs rather than sign-off's own extraction. The
  top's flow reads the written tile views, as release 1.0 did, and only its
  sign-off and hand-off read the bounded ones.
- `ctl_active` never reset survives the mutant run and is argued equivalent
  in tb/README.rst.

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
density, TopMetal2 spacing, the four-state simulation and the outline, and
the slew at every clock-tree pin), which `make checks-selftest` shows
failing on planted faults. It runs outside CI and takes between two hours
and ten minutes and three and a quarter hours on a 15-core machine with
four threads a stage, depending on the sign-off jobs running beside it.
Every stage runs on four threads, because placement and routing repeat
exactly only at one thread count. `make handoff` writes the hand-off files
of both levels (GDS, LEF, bounded Liberty and SPEF per corner, netlist,
self-contained SDC per mode) with a manifest into build/handoff and tests
the SDCs; `make handoff-sdc-selftest` and `make model-compare-selftest`
show that test and the comparison failing on release 1.0's SDCs and views.
`make power-reports` writes the three power reports from simulation of the
final netlists.
