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

The design is signed off at both levels. A clean `make signoff` of commit
2b0e194 gives SIGNOFF PASS on the tile and on the top, and `make checks`
passes on its databases. Its layouts are byte-equal to those of the clean
build of 76cb9d7, whose figures the table gives. That build's top passed
every check except `record`, because its figures had moved from those
recorded for the previous layout; its sign-off run again with `--record`
gave SIGNOFF PASS, 2b0e194 commits that record, and `signoff run --release`
gave SIGNOFF PASS at both levels. Later commits change documents only (runs
record corr_top_closure_2).

| target | requirement | measured | run, commit |
|---|---|---|---|
| lags per tile | 48 to 72, nearest 18,000 cells | 56 (18,116 cells after synthesis) | tile synthesis, fb96fbd |
| throughput | 4 x LAGS bins per 256 cycles | 224 bins per 256 cycles | bench `test=workload` |
| latency, sample pins to accumulator | at most 6 cycles, equal for all receivers | 5 register stages for every receiver | specification, Pipeline |
| tile setup, slow corner, 5% OCV | 7.52 ns met | +1.192 ns (signoff) | clean build, 76cb9d7 |
| tile hold, fast corner | met | +0.054 ns (signoff) | clean build, 76cb9d7 |
| top setup, slow corner, 5% OCV | 7.52 ns met | +0.342 ns (signoff); +0.342 ns flat across both levels | clean build, 76cb9d7 |
| top hold, fast corner | met | +0.139 ns (signoff); +0.061 ns flat across both levels | clean build, 76cb9d7 |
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
  simulation of the final netlists (runs record power_1). `make handoff`
  writes the hand-off views of both levels, and the tile's timing models are
  compared with flat timing (runs record corr_tile_models_1). The integration
  notes are in doc/integration.rst.

## Open items

- The worst clock-path slew is 0.397 ns at slow against the 0.4 ns limit,
  at the input of an ECO clock sink buffer, which leaves 3 ps.
- The ECO's clock balance judges the tiles' flops through their Liberty
  insertion. It expected 0.382 ns where the flat check then read 0.468 ns on
  a trial layout, and read 0.402 ns against the flat check's 0.390 ns on the
  clean build. The flat check is the reference.
- The tile views at the tile boundary are optimistic by up to 0.3 ns of
  setup (OpenSTA's timing models ignore the derates), so the boundary is
  judged by flat timing (runs record corr_tile_models_1).
- The hand-off SDCs source sign-off's `sdc.tcl` for the mean clock arrival,
  which an integrator without the `signoff` tool cannot read.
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

which `.ci/run` calls. It runs the model's unit tests, signoff's lock, design,
bench, coverage and mutants checks, both levels through placement with the floorplan check, and
signoff's early run on both placed levels. `make LEVEL=corr_tile all` and
`make LEVEL=corr_top all` build a level through placement. `make signoff`
rebuilds both levels to GDS, runs `signoff` at each level and then the
project's own checks (`make checks`: flat timing, clock tree, gated flops,
power ratios, IR drop and current density, TopMetal2 spacing, the four-state
simulation and the outline, and the slew at every clock-tree pin), which
`make checks-selftest` shows failing on planted faults. It takes about two
hours and ten minutes on four threads and runs outside CI. Every stage runs on four threads,
because placement and routing repeat exactly only at one thread count.
`make handoff` writes the hand-off views of both levels (GDS, LEF, Liberty
and SPEF per corner, netlist, SDC per mode) with a manifest into
build/handoff, and `make power-reports` the three power reports from
simulation of the final netlists.
