corr_tile sign-off, run 1
=========================

The full ``signoff run signoff/corr_tile.toml --record -j 4`` ran on the
routed tile of run corr_tile_route_1 (56 lags, RTL and flow as of commit
cdd8c89) and gave SIGNOFF PASS. Every check ran, with the top's testbench
testing the tile where it stands (``corr_tb.dut.u_tile0`` to ``u_tile3``).

The run before it failed only because signoff/pending still held the rows of
the first full run, which had failed for two reasons that were then fixed in
the configuration: the top's bench did not build at the tile level, because
the tile's configuration named no SRAM macro, and the four profile bits that
are 0 by design were not listed as constant outputs.

Verdict lines::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    7 of 7 items passed, 8 s
   N/A   macros       the layout holds no macro
   PASS  equiv        5 of 5 items passed, 21 s
   PASS  placement    3 of 3 items passed, 34 s
   PASS  antenna      1 of 1 items passed, 43 s
   PASS  crossings    2 of 2 items passed, 105 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  routing      5 of 5 items passed, 155 s
   PASS  lvs          9 of 9 items passed, 189 s
   PASS  rtl          5 of 5 items passed, 214 s
   PASS  parasitics   3 of 3 items passed, 250 s
   PASS  corners      12 of 12 items passed, 250 s
   PASS  electrical   19 of 19 items passed, 250 s
   PASS  slack        42 of 42 items passed, 250 s
   PASS  coverage     3 of 3 items passed, 276 s
   PASS  constrained  19 of 19 items passed, 335 s
   PASS  exceptions   3 of 3 items passed, 335 s
   PASS  clocks       10 of 10 items passed, 335 s
   PASS  sdc          20 of 20 items passed, 335 s
   PASS  bench        15 of 15 items passed, 466 s
   PASS  power        3 of 3 items passed, 477 s
   PASS  ir           2 of 2 items passed, 507 s
   PASS  gatesim      24 of 24 items passed, 514 s
   PASS  drc          3 of 3 items passed, 567 s
   PASS  mutants      2 of 2 items passed, 583 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   goals        no [[goal]] has a bound
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS corr_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Main figures (runs/signoff.csv): setup slack +1.192 ns at the slow corner,
hold slack +0.037 ns at the fast corner, 18,116 synthesized cells, 434,017 um2
of cells in a core of 760,662 um2, 983,503 um of signal wire, 16.67 mW on the
workload. DRC and LVS on the GDS both pass.

Not covered by this run: the project's own scripts (flat timing, clock tree
across the hierarchy, power ratios, IR and current density, TopMetal2
spacing), which need the routed top.
