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

The design is not signed off. The release build is a clean `make signoff`
of commit cf8f68b, whose RTL, flow and constraints equal those of the
release commit (later commits change the testbench, documents and sign-off
lists only), run again with the release commit's configuration. The tile
gives SIGNOFF PASS. The top gives SIGNOFF OPEN: everything it measures on
the layout passes except the skew of the `hclk` port registers and the
outline goal, and the open items below stand in signoff/pending. The project's own checks fail on
the skew across the hierarchy. Two clean builds of cf8f68b gave byte-equal
layouts of both levels.

| target | requirement | measured | run, commit |
|---|---|---|---|
| lags per tile | 48 to 72, nearest 18,000 cells | 56 (18,116 cells after synthesis) | tile synthesis, fb96fbd |
| throughput | 4 x LAGS bins per 256 cycles | 224 bins per 256 cycles | bench `test=workload` |
| latency, sample pins to accumulator | at most 6 cycles, equal for all receivers | 5 register stages for every receiver | specification, Pipeline |
| tile setup, slow corner, 5% OCV | 7.52 ns met | +1.192 ns (signoff) | release build, cf8f68b |
| tile hold, fast corner | met | +0.054 ns (signoff) | release build, cf8f68b |
| top setup, slow corner, 5% OCV | 7.52 ns met | +0.164 ns (signoff); +0.164 ns flat across both levels | release build, cf8f68b |
| top hold, fast corner | met | +0.134 ns (signoff); +0.061 ns flat across both levels | release build, cf8f68b |
| tile insertion and skew | 1.8 ns budget inside the tile | 1.675 ns, 0.161 ns skew (slow) | `make check-clock-tree`, release build |
| insertion / skew across the hierarchy | at most 4.6 ns / 0.6 ns over every clk sink | 4.171 ns / **0.845 ns (missed)**, 2.580 ns to the tile pins | `make check-clock-tree`, release build |
| clock-path slew | 0.4 ns at every clock-tree pin, every corner and mode | 0.375 ns worst (slow) | `make check-clock-slew`, release build |
| clock sink slew | 150 ps at typical | 105 ps (signoff) | release build |
| port register skew, hclk | 0.6 ns at slow (signoff) | **0.817 ns (missed)** | release build |
| outline | frozen 2,656.80 x 1,769.04 um (top), 637.44 x 1,256.22 um (tile) | tile met; **top 2,659.20 x 1,769.04 um (missed by 0.09%)** | release build |
| flops behind clock gates | at least 90% at each level | tile 97.3%, top 94.4% | `make check-gated-flops`, release build |
| idle / two-receiver power | at most 15% / 60% of full load | 2.1% / 56.3% (netlist simulation, typical) | `make check-power`, release build |
| static IR drop | tile 1.0%, top 2.0%, both 3% | tile 0.04%, top 0.10%, both 0.14% | `make check-ir-em`, release build |
| TopMetal2 spacing | 5 um beside lines over 5 um wide | 5.000 um closest | `make check-tm2`, release build |
| bench, coverage, mutants | every run; 90% lines and branches, 85% and 70% | 15 of 16 runs (**reset_race fails**); coverage and mutants not judged while it fails (100% lines, 99.5% branches, 93.3% and 85.0% on the RTL of ea5ec3f) | signoff on the top |

## Closed

- Crossings: every crossing ends in a register of the capturing clock, and
  the code feeder's write data load only with an access (runs record
  corr_top_crossings_1). The clean run's setup miss on the code answer is
  gone.
- The flow extracts and times each corner as sign-off does: the tile's final
  report equals sign-off's to the picosecond, the top's setup too and its
  hold within 13 ps (runs record corr_top_closure_1).
- Every stage runs on four threads, and two clean builds give byte-equal
  layouts. Repair on global routes and a narrow ECO rule replace the blanket
  driver buffering. Each stage has one script.
- Clock-path slew is limited to 0.4 ns and read at every clock-tree pin of
  both levels at each corner and mode (0.375 ns worst). The skew check takes
  every `clk` sink (runs record clock_checks_1).
- The four-state simulation runs on the committed RTL.
- Power comes from simulation of the final netlists with every pin
  annotated (runs record power_1). `make handoff` writes the hand-off views
  of both levels, and the tile's timing models are compared with flat
  timing (runs record corr_tile_models_1). The integration notes are in
  doc/integration.rst.

## Open items

Each stands in signoff/pending with its figure and cause.

- Reset race (the bench run `reset_race`): a swap committed just before the
  first control snapshot after `hresetn` sends a commit report that clears
  the PENDING of a request made right after READY, and the next settings
  snapshot withdraws that request, so the next frame runs on the old bank
  (10 of 57 points). The interface asks software to wait 1 us after
  `hresetn` before a swap request. An RTL fix (commit ea5ec3f: READY waits
  for the echo of the first snapshot after the reset) passed the bench, but
  its clean build stopped in global routing (GRT-0232) and was taken back.
  While the run fails, sign-off does not judge coverage and mutants on the
  top.
- Skew across the hierarchy, 0.845 ns against 0.6 ns, and the skew of the
  `hclk` port registers, 0.817 ns against 0.6 ns: two clock gates of the
  crossings sit 650 to 740 um from the roots of their trees, and their trunk
  buffers and the ECO's clock sink buffers delay those branches after the
  tree was balanced.
- The top's die is 2,659.20 um wide against the frozen 2,656.80 um, because
  the floorplan sizes the die from the netlist's area and the crossing
  copies added 59 flops. The outline must become a setting of the floorplan.
- The tile views at the tile boundary are optimistic by up to 0.28 ns of
  setup (OpenSTA's timing models ignore the derates), so the boundary is
  judged by flat timing (runs record corr_tile_models_1).
- No own check holds the `hclk` skew over all its registers; sign-off's
  `clock_skew_ns` figure spans the top's own flops of the worst clock.
- A mutant of the taken-back reset fix, and `ctl_active` never reset
  (argued equivalent in tb/README.rst), survive the bench alone.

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
hours on four threads and runs outside CI. Every stage runs on four threads,
because placement and routing repeat exactly only at one thread count.
`make handoff` writes the hand-off views of both levels (GDS, LEF, Liberty
and SPEF per corner, netlist, SDC per mode) with a manifest into
build/handoff, and `make power-reports` the three power reports from
simulation of the final netlists.
