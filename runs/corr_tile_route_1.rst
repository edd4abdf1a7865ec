corr_tile routing, run 1
========================

The placed tile was taken through scan stitching, the clock tree, global and
detailed routing, fill and the hand-off files with ``make LEVEL=corr_tile
final gds views``, and then through a full sign-off run. From the stitched
database to GDS the flow took 13 min 34 s on 4 threads, of which detailed
routing took 9 min 20 s (7 min 53 s for the first route and 1 min 26 s for
the second, after three antenna diodes). The flow ran twice. The first run missed hold
at sign-off, and the second adds branch balancing to the tree and a larger
hold margin.

Scan chains
-----------

The chains are stitched by location after placement and before the tree,
so that timing repair after the tree sees the shift paths with propagated
clocks and mends their hold. We stitch with our own odb script rather than
``execute_dft_plan``, which creates its own scan ports instead of using the
ones the RTL declares and leaves the order to a ``scan_opt`` that does
nothing. Each chain takes half of the flops by x. It runs north up the west
half of its slice in bands of six rows, walked west to east and back in
turn, and south down the east half, so that it starts and ends near the
south edge. The port buffer that tied ``scan_out`` low now takes the last
flop, and its tie cell is removed.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - flops
     - distance between flops
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - 1,733
     - 28.4 mm
   * - 1
     - ``scan_in[1]`` to ``scan_out[1]``
     - 1,734
     - 28.4 mm

``make LEVEL=corr_tile scan-sim`` shifts 1,990 random bits through both
chains of ``6_final.v`` in Verilator, with ``scan_en`` and ``test_mode``
high, and both came back intact. ``make LEVEL=corr_tile scan-sim-fault``
ties the scan input of the middle flop of chain 1 low in a copy of the
netlist, and the test failed on it as it should::

   chain 0: 1733 flops, 1990 bits shifted, 0 wrong
   chain 1: 1734 flops, 1990 bits shifted, 126 wrong
   SCAN FAIL: 1 of 2 chains
   scan-sim-fault: the cut chain was caught

Clock tree
----------

Clusters hold 8 sinks at most (the kit's fanout limit) within 100 um, and
the root buffers stand 200 um apart. With 100 um between root buffers, the
insertion delay at the slow corner was 1.83 to 1.89 ns, over the 1.8 ns
budget. The tree builder left the
eight gated branches and the free registers up to 0.17 ns apart at slow, so
a balancing step now puts an ``sg13g2_buf_2`` ahead of each early clock gate
(and ahead of the free registers' subtree) while its branch lags by about a
buffer delay. It never lets a branch's latest register pass the tile's
latest, so the insertion delay does not grow. Six buffers went in, on the
free subtree, the shadow gate and the gates of groups 0, 1, 2 and 6.

Arrivals at the 3,467 registers, midway between early and late (the
derates are symmetric), one corner a session:

.. list-table::
   :header-rows: 1

   * - stage
     - corner
     - min (ns)
     - mean (ns)
     - max (ns)
     - skew (ns)
   * - tree, unbalanced (first run)
     - slow
     - 1.515
     - 1.667
     - 1.792
     - 0.277
   * - tree
     - slow
     - 1.595
     - 1.722
     - 1.787
     - 0.193
   * - tree
     - typ
     - 1.078
     - 1.147
     - 1.206
     - 0.127
   * - tree
     - fast
     - 0.770
     - 0.817
     - 0.881
     - 0.111
   * - routed, unbalanced (first run)
     - slow
     - 1.371
     - 1.553
     - 1.686
     - 0.314
   * - routed
     - slow
     - 1.474
     - 1.632
     - 1.774
     - 0.300
   * - routed
     - typ
     - 0.963
     - 1.060
     - 1.135
     - 0.172
   * - routed
     - fast
     - 0.667
     - 0.733
     - 0.785
     - 0.119

The balance holds on placement parasitics but not after routing. On the
extracted wires the shadow branch, which spans the whole tile, comes in
about 0.1 ns early again at slow, so the routed skew at slow is 0.30 ns,
half of the hierarchy's 0.6 ns. Sign-off reads 1.668 ns of mean latency and
0.285 ns of skew at slow.

Timing
------

After the tree the flow reads the constraints again with
``::clock_tree_built`` set, so the port budgets count from the registers'
mean arrival, and repairs setup at slow and hold at fast with a margin of
0.1 ns. The flow keeps ``scan_en`` and ``test_mode`` free, so its worst
setup paths after the tree run from ``scan_en`` to the clock gates' test
enables (-1.09 ns at 7.52 ns). These paths are held by case analysis in the
functional mode and have 40 ns in shift mode, and repair mends them anyway.
Hold is repaired again at global route with the routes' parasitics. Slack
in the flow's own reports (setup at slow, hold at fast):

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - setup WNS (ns)
     - hold WNS (ns)
   * - placement (ideal clocks)
     - placement
     - +1.841
     - +0.092
   * - after the tree, repaired (scan pins free)
     - placement
     - +0.454
     - +0.091
   * - global route, repaired (scan pins free)
     - global routes
     - +0.464
     - +0.084
   * - final, first run
     - extracted
     - +1.645
     - -0.028
   * - final
     - extracted
     - +1.478
     - +0.044

TNS is 0 at every stage but the first run's final (-0.990 ns of hold). The
first run's hold misses were on the ``win`` inputs, whose registers sit on
the free subtree. Their clock comes later than the mean arrival, from which
the inputs' minimum delay of 0 counts, and the routed wires took the 0.05 ns
margin that repair had left them. Sign-off saw the same 51 endpoints at
-0.018 ns. With a margin of 0.1 ns (204 hold buffers after the tree and 41
at global route) the worst hold in the flow's final report is +0.044 ns,
on a scan link from a shadow register to ``in_data[0]``.

Routing
-------

Global routing uses Metal2 to Metal5 and leaves Metal1 to the detailed
router, with the layer adjustments of 0.65 (Metal2), 0.5 (Metal3) and 0.15
(Metal4, Metal5). It had no overflow, so nothing was changed before
detailed routing::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           66662         44751           67.13%             0 /  0 /  0
   Metal3          122964         38291           31.14%             0 /  0 /  0
   Metal4          161082         47443           29.45%             0 /  0 /  0
   Metal5          185131           805            0.43%             0 /  0 /  0
   Total           535839        131290           24.50%             0 /  0 /  0

Metal5 carries almost nothing, because the nets are short and Metal3
serves the horizontal runs. Antenna repair at global route (ratio margin
30) put in 18 diodes, and the check after detailed routing found 2 nets,
which took 3 more diodes and a second route. The router ended with 0
violations, 983,506 um of wire and 160,877 vias, and ``check_antennas``
found nothing. Fill uses ``sg13g2_fill_1`` to ``_8`` only, because the
kit's decap cells break M1.b. The database and the DEF are written ahead of
extraction. The GDS is streamed by KLayout with the kit's layer map and a
technology file made for the DEF's folder, since a .lyt finds its LEFs
from there.

Sign-off
--------

``signoff run signoff/corr_tile.toml --out build/signoff_tile_full``
passed 20 checks, among them slack (setup +1.192 ns at slow, hold +0.037 ns
at fast in both modes), clocks, electrical, sdc, equiv, rtl, crossings,
routing, antenna, drc (862 rules, 0 markers), lvs (56,592 instances) and
grid. These failed, and with them on the pending list the verdict is
SIGNOFF OPEN:

.. list-table::
   :header-rows: 1

   * - check
     - cause
   * - bench, coverage, mutants, gatesim
     - the bench in the tile's design description is the top's, which
       instantiates the result SRAMs, and the tile's configuration names no
       macro for them, so it does not build
   * - power, ir
     - no workload, for the same reason
   * - structure: constant_output
     - ``prof_data[0]``, ``[16]``, ``[32]`` and ``[48]`` are 0 by design,
       since every count (2 x matches - 8) is even
   * - record
     - ``runs/signoff.csv`` has no row for the tile yet

Views
-----

``make LEVEL=corr_tile views`` writes the abstract LEF and the Liberty views
at slow, typical and fast from the routed database, each in a session with
one corner, from the functional constraints without ``set_driving_cell``,
with propagated clocks and the extracted parasitics. The slow view carries
1.30 to 1.70 ns of clock tree path, and ``prof_valid`` leaves 2.22 ns after
the clock at the least load, against 0.61 to 0.77 ns and 0.98 ns in the fast
view.

Not checked
-----------

Density was not checked by the deck run. The scan test covers shifting
only, with no capture cycle, and its cell models come from the typical
Liberty, so it says nothing about timing. The extracted parasitics come from
the kit's nominal rules for both corners in the flow's own reports, whereas
sign-off scales them to maximum and minimum RC. The balancing step was tuned
on this placement only, and the tile's clock pin loads its driver with
87 fF, because the root buffers sit at the sinks' centre.
