Own clock checks, run 1
=======================

The project's clock checks were run on the clean build behind the README's
status (a fresh clone of 9e45345, both levels routed and signed off), with
the slow and fast parasitics that the flow's corner scaling writes beside
each final SPEF. Every run pointed the make variables at that build, for
example::

   make check-clock-slew CHECKS=build/checks_work \
     CHECK_TILE_NETLIST=<clean>/corr_tile/6_final.v CHECK_TILE_SPEF=<clean>/corr_tile/6_final.spef \
     CHECK_TOP_NETLIST=<clean>/corr_top/6_final.v CHECK_TOP_SPEF=<clean>/corr_top/6_final.spef

The flat checks now read the SPEF of the corner being timed (the ``.slow``
file at slow, the ``.fast`` file at fast, the nominal one at typical) for
both levels, the tile's once for each instance.

Clock-path slew
---------------

The constraints limit clock-path slew to 0.4 ns. ``check-clock-slew`` reads
that limit back from the constraints as loaded and fails if a clock has
none. It then walks each clock from its port through every buffer, inverter,
clock gate and mux, into the tiles in the flat view, and reads the rise and
fall slew at every pin on the way and at every register and SRAM clock pin.
It runs on the tile alone and on the flat block, at all three corners and in
both modes. It also fails if a register clock pin is missed by the walk or a
clock net has no parasitics.

.. list-table::
   :header-rows: 1

   * - level, corner
     - result (func and shift alike)
     - worst pin
     - pins over of those read
   * - tile, slow
     - PASS, 0.173 ns
     - ``clkbuf_0_clk/A``
     - 0 of 4,846
   * - tile, typical
     - PASS, 0.116 ns
     - ``clkbuf_0_clk/A``
     - 0 of 4,846
   * - tile, fast
     - PASS, 0.079 ns
     - ``clkbuf_0_clk/A``
     - 0 of 4,846
   * - flat, slow
     - FAIL, 1.278 ns
     - ``clkbuf_0_u_tile_gate0.gated_clk/A``
     - 19 of 22,895
   * - flat, typical
     - FAIL, 0.771 ns
     - ``clkbuf_0_u_tile_gate0.gated_clk/A``
     - 13 of 22,895
   * - flat, fast
     - FAIL, 0.466 ns
     - ``clkbuf_0_u_tile_gate0.gated_clk/A``
     - 3 of 22,895

At slow, the pins over the limit are the outputs of seven of the top's clock
gates and the buffer inputs on their nets (the tree's root, and a delay
buffer behind each tile gate), and one ECO buffer on an ``hclk`` leaf net.
The gate outputs and the last line::

   1.2688 0.4 u_tile_gate0.u_icg/GCLK sg13g2_slgcp_1 output
   1.0129 0.4 u_ingress_gate.u_icg/GCLK sg13g2_slgcp_1 output
   0.9991 0.4 u_tile_gate3.u_icg/GCLK sg13g2_slgcp_1 output
   0.8219 0.4 u_ctrl_cdc.g_capture.u_held_gate.u_icg/GCLK sg13g2_slgcp_1 output
   0.7469 0.4 u_tile_gate1.u_icg/GCLK sg13g2_slgcp_1 output
   0.6441 0.4 u_status_cdc.u_src_gate.u_icg/GCLK sg13g2_slgcp_1 output
   0.4484 0.4 u_tile_gate2.u_icg/GCLK sg13g2_slgcp_1 output
   0.4060 0.4 clock_eco_7091/A sg13g2_buf_8 input

Each ``sg13g2_slgcp_1`` drives the long net to its tree's root alone, which
is the cause. Sign-off's clock check holds only the sinks (150 ps at
typical), and its electrical check of the same layout reported none of these
pins. The top's tree was not changed in this run, so ``make signoff`` fails
on this check until the gates get a buffer beside them.

Skew figures
------------

Sign-off's ``clock_skew_ns`` is, for each clock, the spread of the mean of
early and late arrival over the top's own register clock pins. Hardened
blocks (the tiles and the SRAMs) are left out, and the figure is the largest
over the clocks. It is held to no limit. ``check-clock-tree`` gives the
spread over every ``clk`` sink of the block at slow, with each tile
instance's flops reached through its own netlist and parasitics. Its sinks
are now gathered by part, and the check fails unless the top's flops, the
SRAM clock pins and four equal tile instances are all present.

.. list-table::
   :header-rows: 1

   * - figure
     - spans
     - build of corr_top_eco_1 (ad938c6)
     - clean build
   * - sign-off ``clock_skew_ns``
     - worst clock, top's own flops
     - 0.636 ns (``hclk``, 167 flops)
     - 0.851 ns (``clk``, 1,931 flops)
   * - sign-off, ``clk`` alone
     - 1,931 top flops
     - 0.394 ns
     - 0.851 ns
   * - ``check-clock-tree``, nominal SPEF
     - 15,805 ``clk`` sinks
     - 0.519 ns
     - 0.913 ns
   * - ``check-clock-tree``, slow SPEF
     - 15,805 ``clk`` sinks
     - not run
     - 0.932 ns

The sign-off figures come from the per-sink arrivals in each run's
``timing/func/slow_1p08V_125C`` folder. The two figures of the earlier build
did not disagree. The 0.636 ns was the skew of ``hclk``, which the project's
check does not cover, while ``clk`` on the top's flops was 0.394 ns. A probe
session on the clean build with the slow parasitics read the 1,931 top flops
at the same arrivals as sign-off (to the ps), so the subset of the project's
figure equals sign-off's ``clk`` figure exactly. The clean build's line::

   FAIL clock_tree: insertion 4.327 ns (limit 4.6), skew 0.932 ns (limit 0.6) from
   u_tile2/g_group[0].g_lag[4].u_lag.shift_in_i[10]$_DFF_PN0_/CLK at 3.394 to
   ctrl_held[6]$_DFF_PN1_/CLK at 4.327, tile part 1.634 ns (limit 1.8), top to the
   tile pins 2.110 ns (limit 2.6), 15805 clk sinks (1931 top flops, 6 SRAM clock
   pins, 4 x 3467 tile flops), func slow_1p08V_125C, parasitics of both levels
   (6_final.slow.spef); over: skew

Corner parasitics
-----------------

.. list-table::
   :header-rows: 1

   * - figure (clean build)
     - nominal SPEF at every corner
     - SPEF of the corner
   * - flat setup, slow, func / shift
     - +0.364 / +0.431 ns
     - -0.061 / -0.061 ns
   * - flat hold, fast
     - +0.051 ns
     - +0.042 ns
   * - tile insertion, slow (limit 1.8 ns)
     - 1.774 ns
     - 1.795 ns
   * - skew across the hierarchy, slow
     - 0.913 ns
     - 0.932 ns

The flat setup now agrees with sign-off's -0.061 ns on the same layout. The
nominal figures are from the clean build's own ``make checks`` logs.

Self-tests
----------

Both clock cases of ``checks-selftest`` failed for the planted reason. With
1 ns of source latency on the tile's clock, ``check-clock-tree`` gave
``tile insertion 2.795 ns (limit 1.8)``. With the buffer on the tile's
heaviest clock net (``clkbuf_3_0__f_g_group[4].g_lag[0].u_lag.clk``) turned
into an ``sg13g2_buf_1``, ``check-clock-slew`` failed with 6 pins over,
1.050 ns worst, and its report lists that buffer's output at 1.049 ns.

Not run
-------

The other cases of ``checks-selftest`` (gated flops, IR and current density,
TopMetal2, four-state, power) and ``check-power``, whose flat session now
takes its SPEF through the same corner mapping, were not run, nor was
``make signoff``. The skew of ``hclk`` (0.783 ns at slow on the clean build)
is held by no check of the project's. The tile's clock-path slew is read on
its final netlist and SPEF, not on its database.
