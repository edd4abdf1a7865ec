corr_top routing, run 1
=======================

The placed top went through scan stitching (chains 8 and 9 by location), the
clock tree, global and detailed routing, the final stage and GDS. The tiles
come in from the routed tile's views (runs record corr_tile_route_1). The
full sign-off run of the top was not made in this run.

Global routing first overflowed by 1,520 in the SRAM channels, whose only
ways out are the gaps between the stacks and which carry block A's read data
to the stream at the east end. Lower layer adjustments (0.3 on Metal2, 0.1
above) removed every overflow::

   Total          1105596        210678           19.06%             0 /  0 /  0

Detailed routing ends with no violation. Antenna repair left two nets over
their ratio after the first routes and one after the last.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree
     - global route
     - final, extracted
   * - setup WNS / TNS, slow
     - met
     - -0.641 / -16.283 ns
     - -0.784 / -16.611 ns
   * - hold WNS, fast
     - met
     - -0.033 ns
     - -0.006 ns
   * - clk insertion / skew across the hierarchy, slow
     - 3.98 / 0.42 ns
     -
     - 3.93 / 0.61 ns

From the final report::

   setup WNS (slow)    -0.784 ns
   hold WNS (fast)     -0.006 ns
   scan_in[9] -> hrdata[20]$_DFF_PN0_/SCD   -0.784
   res_ready  -> res_data[27]$_DFFE_PN0P_/D -0.623  (6 levels, 3.68 ns of cells)
   clk: tile pins 2.012 to 2.276 ns, all levels insertion 3.926 ns, skew 0.610 ns

Cause and next step. The setup misses are two groups. ``res_ready`` has a
budget of 40% of the period at the east pin and then drives the stream's
FIFO read and output register load through six levels of logic, which does
not fit in the 4.3 ns left. The fix belongs in the RTL (a registered ready
with a two-entry skid buffer at the output), which the freeze allows with
this report as its reason. The worst path, from ``scan_in[9]`` into a scan
data pin, is a shift path timed in the flow's functional session because the
flow leaves ``scan_en`` free; the shift mode's 40 ns period covers it, and
sign-off's functional mode holds ``scan_en`` at 0. Skew across the hierarchy
is 10 ps over the 0.6 ns limit after routing, because the tile pins' arrival
spreads from 2.01 to 2.28 ns; the branch balance is done on placement
parasitics and needs redoing on routed ones.

Not run: the top's full sign-off, the top's scan shift simulation, the
project's flat timing and IR checks on the routed top, and the hand-off
views of the top.
