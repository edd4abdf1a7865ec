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

The design is not signed off. The tile signs off: `signoff run
signoff/corr_tile.toml` gives SIGNOFF PASS on the routed tile, DRC and LVS
included (runs record corr_tile_signoff_1, commit 9df38f9). The top is routed
to GDS and its full sign-off run gives SIGNOFF FAIL (commit dfbf1de): DRC,
LVS, routing, antenna, grid, IR and power pass, and the misses in
signoff/pending are a wrong clock on the hclk scan chain's ports in the SDCs,
sample-bus capacitance and slew, hclk leaf clock slew, unlisted crossings, one
unread input and the hresetn entry of the design description. The RTL is frozen at 6a07ff4.

| target | requirement | measured | run, commit |
|---|---|---|---|
| lags per tile | 48 to 72, nearest 18,000 cells | 56 (18,116 cells after synthesis) | tile synthesis, fb96fbd |
| throughput | 4 x LAGS bins per 256 cycles | 224 bins per 256 cycles | bench `test=workload`, cdd8c89 |
| latency, sample pins to accumulator | at most 6 cycles, equal for all receivers | 5 register stages for every receiver | specification, Pipeline |
| tile setup, slow corner, 5% OCV | 7.52 ns met | +1.19 ns (signoff, routed, extracted) | corr_tile_signoff_1, 9df38f9 |
| tile hold, fast corner | met | +0.037 ns (signoff, routed, extracted) | corr_tile_signoff_1, 9df38f9 |
| top setup, slow corner, 5% OCV | 7.52 ns met | -0.575 ns at sign-off, only on scan_in[9] (wrong clock in the SDC); res_ready +0.21 ns | corr_top_route_1, dfbf1de |
| top hold, fast corner | met | +0.039 ns (flow's report, routed) | corr_top_route_1, dfbf1de |
| tile insertion and skew | 1.8 ns budget inside the tile | 1.77 ns, 0.30 ns skew (slow, routed) | corr_tile_route_1, 651ff12 |
| insertion / skew across the hierarchy | at most 4.6 ns / 0.6 ns | 3.80 ns / 0.54 ns (slow, routed) | corr_top_route_1, dfbf1de |
| flops behind clock gates | at least 90% at each level | tile 97.3%, top 94.4% | `make check-gated-flops`, 4dcb4c0 |
| tile utilization | 50% | 50.0% at the floorplan | corr_tile_place_2, f946cc0 |
| top aspect and utilization | 1.5:1, 52% outside the tiles | 1.50:1, 52.2% at the floorplan | corr_top_place_1, 5ffe261 |
| channels between tiles | at most 25 um | 15.36 um | corr_top_place_1, 5ffe261 |
| pin sides and routing layers | as the specification's Floorplan | pass (`make check-floorplan`) | CI |
| idle / two-receiver power | at most 15% / 60% of full load | 0.3% / 50.7% (RTL activity on the routed tile and placed top) | `make check-power`, 4dcb4c0 |
| tile static IR drop | 1.0% | within it (signoff `ir` passes) | corr_tile_signoff_1, 9df38f9 |
| top static IR drop, current density | 2.0%, technology LEF limits | estimate 0.39% at placement, not measured routed | corr_top_place_1 |
| bench, coverage, mutants | every run, 90% lines and branches, 85% and 70% | 12 of 12 runs, 100% lines and 99.5% branches, 90% and 80% | signoff on the top, cdd8c89 |

## Open items

- The top's final stage, GDS, views and full sign-off run, and with them
  flat timing, the clock tree across the hierarchy, IR drop and current
  density of the top, and TopMetal2 spacing on the routed top. Until that run
  has been made, its misses are not listed in signoff/pending.
- The top's sign-off misses listed in signoff/pending.
- Seven mutants survive. None changes a result at the ports (they hold a
  clock gate open, read an SRAM while its data is not used, or move a
  register copy within a window that the interface leaves free), as the
  test plan in tb/README.rst explains for each.
- Power is computed from RTL activity mapped by name onto the netlists, with
  about a quarter of the pins annotated and the rest propagated.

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
bench, coverage and mutants checks, both levels through placement with the floorplan check, and
signoff's early run on both placed levels. `make LEVEL=corr_tile all` and
`make LEVEL=corr_top all` build a level through placement. `make signoff`
rebuilds both levels to GDS, runs `signoff` at each level and then the
project's own checks (`make checks`: flat timing, clock tree, gated flops,
power ratios, IR drop and current density, TopMetal2 spacing, the four-state
simulation and the outline), which `make checks-selftest` shows failing on
planted faults. It takes hours and runs outside CI.
