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

![corr_top after placement](runs/corr_top_place.png)

The top after placement: the four tiles along the north, the result SRAM
stacks and the code banks in the spine along the south (run corr_top_place_1).

## Status

The design is not signed off. RTL, model, testbench, constraints and the flow
through placement are in place at both levels. The tile's clock tree, routing
and full sign-off run are in progress, and the top's are not started.

| target | requirement | measured | run, commit |
|---|---|---|---|
| lags per tile | 48 to 72, nearest 18,000 cells | 56 (18,116 cells after synthesis) | tile synthesis, fb96fbd |
| throughput | 4 x LAGS bins per 256 cycles | 224 bins per 256 cycles | bench `test=workload`, c898be1 |
| latency, sample pins to accumulator | at most 6 cycles, equal for all receivers | 5 register stages for every receiver | specification, Pipeline |
| tile setup, slow corner, 5% OCV | 7.52 ns met | +1.84 ns WNS, ideal clocks, placed | corr_tile_place_2, f946cc0 |
| tile hold, fast corner | met | +0.09 ns WNS, ideal clocks, placed | corr_tile_place_2, f946cc0 |
| top setup, slow corner, 5% OCV | 7.52 ns met | +0.59 ns WNS, ideal clocks, placed | corr_top_place_1, 5ffe261 |
| top hold, fast corner | met | -0.23 ns at SRAM inputs, before the tree and hold repair | corr_top_place_1, 5ffe261 |
| clock insertion / skew across the hierarchy | at most 4.6 ns / 0.6 ns | not measured yet (no tree) | |
| flops behind clock gates | at least 90% at each level | tile 97%, top 94% (generic synthesis) | RTL synthesis, c898be1 |
| tile utilization | 50% | 50.0% at the floorplan | corr_tile_place_2, f946cc0 |
| top aspect and utilization | 1.5:1, 52% outside the tiles | 1.50:1, 52.2% at the floorplan | corr_top_place_1, 5ffe261 |
| channels between tiles | at most 25 um | 15.36 um | corr_top_place_1, 5ffe261 |
| pin sides and routing layers | as the specification's Floorplan | pass (`make check-floorplan`) | CI, 182d57b |
| idle / two-receiver power | at most 15% / 60% of full load | not measured yet | |
| static IR drop | tile 1.0%, top 2.0% | estimates only: tile 0.35%, top 0.39% | placement runs |
| bench | every run passes | 12 of 12 pass | signoff bench, fbcdeeb |
| mutants | 85% of 30, 70% of 20 in control | 43 of 52 caught, 2 proved equivalent, 7 survivors | signoff mutants, fbcdeeb |

## Open items

- Seven mutants survive the bench (a reset of `ctl_active`, an SRAM read
  enable, a clock gate's clock, two tile gate enables, the AHB side's READY
  copy and the stream's busy term). They need better tests.
- Coverage is not in CI yet.
- Clock trees, routing, GDS, hand-off views from routed layouts, power, IR
  drop and the full `signoff run` at both levels are not done.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | the specification (`plan.rst`), the interface (`interface.rst`) and the design review table (`design_review.rst`) |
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
bench and mutants checks, both levels through placement with the floorplan check, and
signoff's early run on both placed levels. `make LEVEL=corr_tile all` and
`make LEVEL=corr_top all` build a level through placement, and
`signoff run signoff/corr_top.toml` runs the full sign-off of the top.
