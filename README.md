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

## Status

The design is not signed off. A clean `make signoff` on a fresh clone of
9e45345 gives SIGNOFF PASS on the tile (final setup +1.478 ns, hold
+0.044 ns) and SIGNOFF FAIL on the top: setup -0.061 ns at slow in the func
and shift modes, on two endpoints from `u_code_feeder.access_bank` through
the code bank's read mux to `code_resp[3]` (a clk to hclk crossing bounded by
set_max_delay), and the record check, whose figures differ from the earlier
build's. Both are listed in signoff/pending. The figures in the table below
come from an earlier build (runs record corr_top_eco_1, commit ad938c6) whose
top stages up to detailed routing were made before the constraint change
that put chain 9 on hclk and were not run again; its top gave SIGNOFF PASS
once, but the committed flow does not reproduce it. The RTL is frozen at
6a07ff4.

| target | requirement | measured | run, commit |
|---|---|---|---|
| lags per tile | 48 to 72, nearest 18,000 cells | 56 (18,116 cells after synthesis) | tile synthesis, fb96fbd |
| throughput | 4 x LAGS bins per 256 cycles | 224 bins per 256 cycles | bench `test=workload`, cdd8c89 |
| latency, sample pins to accumulator | at most 6 cycles, equal for all receivers | 5 register stages for every receiver | specification, Pipeline |
| tile setup, slow corner, 5% OCV | 7.52 ns met | +1.19 ns (signoff, routed, extracted) | corr_tile_signoff_1, 9df38f9 |
| tile hold, fast corner | met | +0.037 ns (signoff, routed, extracted) | corr_tile_signoff_1, 9df38f9 |
| top setup, slow corner, 5% OCV | 7.52 ns met | -0.061 ns (signoff, clean make signoff); +0.148 ns (signoff) and +0.466 ns flat on the earlier build made before the constraint change | clean make signoff, 9e45345; corr_top_eco_1, ad938c6 |
| top hold, fast corner | met | +0.072 ns (signoff); +0.022 ns flat across both levels | corr_top_eco_1, ad938c6 |
| tile insertion and skew | 1.8 ns budget inside the tile | 1.77 ns, 0.30 ns skew (slow, routed) | `make check-clock-tree`, ad938c6 |
| insertion / skew across the hierarchy | at most 4.6 ns / 0.6 ns, 2.6 ns to each tile pin | 3.80 ns / 0.52 ns, 2.03 ns to the tile pins (slow, routed, flat) | `make check-clock-tree`, ad938c6 |
| clock sink slew | 150 ps at typical | 144 ps (signoff) | corr_top_eco_1, ad938c6 |
| flops behind clock gates | at least 90% at each level | tile 97.3%, top 94.4% | `make check-gated-flops`, ad938c6 |
| tile utilization | 50% | 50.0% at the floorplan | corr_tile_place_2, f946cc0 |
| top aspect and utilization | 1.5:1, 52% outside the tiles | 1.50:1, 52.2% at the floorplan | corr_top_place_1, 5ffe261 |
| channels between tiles | at most 25 um | 15.36 um | corr_top_place_1, 5ffe261 |
| pin sides and routing layers | as the specification's Floorplan | pass (`make check-floorplan`) | CI |
| idle / two-receiver power | at most 15% / 60% of full load | 0.9% / 53.1% (RTL activity on the final netlists) | `make check-power`, ad938c6 |
| static IR drop | tile 1.0%, top 2.0%, both 3% | tile 0.03%, top 0.12%, both 0.15% | `make check-ir-em`, ad938c6 |
| current density | technology LEF limits | worst segment at 58% of its limit | `make check-ir-em`, ad938c6 |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 5.000 um closest | `make check-tm2`, ad938c6 |
| bench, coverage, mutants | every run, 90% lines and branches, 85% and 70% | 12 of 12 runs, 100% lines and 99.5% branches, 90% and 80% | signoff on the top, ad938c6 |

![corr_top routed](runs/corr_top_final.png)

The routed top: the four tiles along the north, the result SRAM stacks and
the code banks along the south (run corr_top_eco_1).

## Open items

- The figures above come from a build whose top stages up to detailed
  routing were made before the constraint change that put chain 9's pins on
  hclk, and were not run again. A clean `make signoff` on a fresh clone of
  9e45345 rebuilt the tile exactly (final setup +1.478 ns, hold +0.044 ns,
  SIGNOFF PASS) but gave a different routed top, and its sign-off of the top
  is SIGNOFF FAIL: setup -0.061 ns at slow in both modes on two endpoints,
  from `u_code_feeder.access_bank` to `code_resp[3]` (a crossing path bounded
  by set_max_delay), while the ECO's own report read +0.364 ns. The ECO's
  setup check does not yet hold that path with margin. This is the next
  work; `make signoff` as committed does not reproduce the top's PASS.
- Seven mutants survive. None changes a result at the ports (they hold a
  clock gate open, read an SRAM while its data is not used, or move a
  register copy within a window that the interface leaves free), as the
  test plan in tb/README.rst explains for each.
- Power is computed from RTL activity mapped by name onto the netlists, with
  about a quarter of the pins annotated and the rest propagated.
- Hold margins are thin: the tile's at sign-off is +0.037 ns, and flat timing
  across both levels gives +0.022 ns at the fast corner. The TopMetal2
  spacing sits exactly at the 5 um rule.
- The clock nets from the tile and ingress clock gates to their trees' roots
  run up to 1.2 mm and have slews of up to 0.75 ns at typical, within the
  Liberty limit. Only the sinks are held to the 150 ps limit.
- The code feeder's `bank_wdata` register loads every clk cycle from the
  held code access data. It is used only with the write enable of an access
  that the request synchronizer started, so the crossing is listed as
  qualified, but a strict crossing lint would flag it.
- A swap committed just before the snapshot of `hresetn` arrives can race a
  new request right after READY rises. The interface asks software to wait
  1 us after `hresetn` before a swap request. This case is not simulated.
- `flow/corr_top` holds copies of several common stage scripts (global
  placement, timing report, picture, clock tree, stitching), because the
  common platform script cannot load the macros' Liberty.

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
