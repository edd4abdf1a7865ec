corr_top routing, run 1
=======================

The top was taken from its placed database to GDS and hand-off views with
``make LEVEL=corr_top final gds scan-sim scan-sim-fault handoff final-picture``
on 4 threads (about 50 minutes, most of it in detailed routing), with the RTL
of the freeze (6a07ff4) and the routed tile's views (runs record
corr_tile_route_1). The stages after placement are the top's own
(``flow/corr_top/``): stitching, clock tree, global and detailed routing, then
the common final stage. The full sign-off run followed.

Scan chains
-----------

The tiles' chains pass straight through, and the top's own flops form one
chain on each clock, walked westwards through the SRAM channels and back
eastwards through the band. Each synchronizer's second stage follows its
first in the chain.

.. list-table::
   :header-rows: 1

   * - chains
     - path
     - flops
   * - 0 to 7
     - ``scan_in[2k+j]`` through ``u_tile<k>`` chain j
     - 1,733 (j = 0), 1,734 (j = 1)
   * - 8
     - the top's ``clk`` flops, synchronizer pairs at 113, 264, 282 and 506
     - 1,931
   * - 9
     - the top's ``hclk`` flops, synchronizer pairs at 45, 64, 97 and 124
     - 167

The shift test of the final netlists (top and four tiles, SRAMs as the kit's
models) returned every pattern on all ten chains, and failed as it should with
one link of chain 8 cut::

   chain 8: 1931 flops, 2187 bits shifted, 0 wrong
   SCAN PASS: 10 chains
   scan-sim-fault: the cut chain was caught

Clock tree
----------

The tree builder reads the tile's insertion from its Liberty and hangs each
tile pin on its own branch under the tile's root gate, ahead of the window
register. Its latency balancer put a chain of delay buffers ahead of the
free-running registers and of the crossings' gates that overshot by 0.2 to
0.4 ns, so a balance step removes delay buffers where every branch below is
late (4 this run) and adds buffers ahead of early branches (2). The root gates
stay where the floorplan fixed them. Repair after the tree inserted 1,220 hold
buffers, most of them at SRAM inputs.

The kit's estimate of clock wires put the tile pins up to 0.4 ns later than
extraction of the first routed top did, because the long clock nets run on
Metal4 and Metal5. The estimate is now taken halfway between the kit's and
Metal5's resistance and capacitance, which matched the extracted arrival at
the tile pins and SRAMs within 0.05 ns.

Arrival of ``clk`` across the hierarchy on the routed top (extracted, midway
between early and late, tile flops as the pin's arrival plus the Liberty's
clock tree path of 1.30 to 1.59 ns at slow):

.. list-table::
   :header-rows: 1

   * - corner
     - top flops (ns)
     - SRAM pins (ns)
     - tile pins (ns)
     - tile flops (ns)
     - insertion / skew (ns)
   * - slow
     - 3.46 to 3.80, mean 3.59
     - 3.51 to 3.53
     - 1.96 to 2.02
     - 3.26 to 3.62
     - 3.80 / 0.54
   * - typical
     - 2.22 to 2.51, mean 2.32
     - 2.26 to 2.28
     - 1.26 to 1.30
     - 2.12 to 2.33
     - 2.51 / 0.38
   * - fast
     - 1.54 to 1.79, mean 1.62
     - 1.58 to 1.60
     - 0.85 to 0.89
     - 1.45 to 1.62
     - 1.79 / 0.33

The budget is 2.6 ns to a tile pin and 4.6 ns of insertion with 0.6 ns of skew
at slow. On ``hclk`` the 167 flops arrive between 1.22 and 1.57 ns at slow.

Routing
-------

Global routing with the tile's layer adjustments (0.65 on Metal2, 0.5 on
Metal3, 0.15 above) overflowed by 1,520 in the SRAM channels and did not
converge in 35 minutes. The channels' only ways out are the gaps between the
stacks, and they carry block A's read data to the stream at the east end.
Nearly all the overflow was on nets sent straight across an SRAM, where only
Metal5 runs and only east to west. Two causes were found and fixed before any
setting was changed. Legalization had put clock and hold buffers in the band
when their loads sat in a channel, so each such driver is now moved to its
loads, and a cell over a macro to the side of its nets, before every
legalization after the tree. With that, adjustments of 0.3 on Metal2 and 0.1
above left no overflow::

   Total          1105596        208786           18.88%             0 /  0 /  0

Placement's estimate does not see the detours round the stacks, so the
``res_ready`` paths read +0.57 ns after the tree and -0.47 ns at global route.
Repair on the global routes' parasitics took them to +0.27 ns, with the routes
mended incrementally. A first run repaired there without margins, and the
extracted top at sign-off's slow corner then had slews of 4.0 ns against
2.5, loads of 411 fF against 300 and three functional setup misses of up to
0.02 ns. The repair now keeps 50% of slew and 30% of load in hand and 0.3 ns
of setup (189 buffers for 151 slew and 35 load misses, 6 cells sized up). A
hold repair at that point (108 endpoints) left the incremental router
running for over 25 minutes, and a fresh route after it sent a dozen nets
across an SRAM, so hold is repaired only after the tree, with a margin of
0.15 ns.

That first sign-off run also found removal at the reset synchronizer missed
by 0.04 ns at fast in shift mode, where ``rst_n`` is timed on ``clk`` with no
hold exception. The functional constraints leave it free for hold, so repair
never saw it, and a delay cell now sits ahead of the synchronizer's two reset
pins.

Before global routing, 628 sg13g2_antennanp cells were placed beside the
tiles' inputs and beside every gate that a tile drives. Global antenna repair
then added 146 jumpers and 107 diodes. After the first detailed route, 73
gates were still over their ratio, a few of them with a diode that the router
had joined to the net only above the layer at fault. Each such gate got an
sg13g2_buf_8 beside it, whose input gate is three times a flop's D, and two
more rounds left none (79 buffers in all)::

   antenna round 1: 73 gates over the ratio
   antenna round 2: 6 gates over the ratio
   antenna round 3: 0 gates over the ratio

The router's last pass ended with no violation, on 1,517 mm of wire and
81,892 vias.

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree and repair
     - global route, after repair
     - final, extracted
   * - setup WNS / TNS, slow (ns)
     - +0.569 / 0
     - +0.147 / 0
     - -0.656 / -0.656
   * - worst functional setup, slow (ns)
     - +0.569
     - +0.147
     - +0.209 (``res_ready`` to ``res_data[29]``)
   * - hold WNS, fast (ns)
     - +0.089
     - -0.081
     - +0.039
   * - cell area without SRAMs (um2)
     - 237,717
     - 
     - 246,172

The one setup miss is a shift path in the functional report::

   scan_in[9]    hrdata[20]$_DFF_PN0_/SCD    -0.656

Chain 9 runs through ``hclk`` flops, while both modes' constraints time every
``scan_in`` and ``scan_out`` bit against ``clk``, so ``scan_in[9]`` into the
chain's first flop is a ``clk`` to ``hclk`` crossing held to one ``clk``
period. The flow leaves these two pins untimed for that reason. The
constraints need ``scan_in[9]`` and ``scan_out[9]`` on ``hclk``.

Hand-off
--------

``make LEVEL=corr_top handoff`` writes the abstract LEF and the Liberty of
each corner from the routed top (one corner a session, from the constraints
without ``set_driving_cell``) and collects them with the GDS, the final
netlist, the extracted SPEF and the constraints in ``build/handoff``. The
Liberty gives the top's clock tree path as 1.78 to 3.65 ns at slow.

The layout picture is ``runs/corr_top_final.png``.

Sign-off
--------

``signoff run signoff/corr_top.toml -j 4`` ran every check on the final top
in 12 minutes and gave SIGNOFF FAIL, with 24 checks passed (drc, lvs,
routing, antenna, grid, ir, power, levels and the functional ones among
them)::

   SIGNOFF FAIL corr_top (not signed off): 24 passed; failed: rtl, structure,
   crossings, slack, clocks, electrical, record

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - slack setup/func/slow and setup, output_setup in shift at every corner
     - -0.575 ns (func), -16.8 ns (shift) into ``hrdata[20]`` SCD, -11.3 ns
       at ``scan_out[9]``
     - both modes time ``scan_in[9]`` and ``scan_out[9]`` on ``clk``, while
       chain 9 runs through the ``hclk`` flops
   * - electrical capacitance, every corner and mode
     - 409 fF against 300 at ``smp_data[44]`` Q (15 pins at slow)
     - the sample buses from the ingress at the west end to the far tiles
       run about 1.6 mm in the band, and the global route's estimate of
       their load stayed under the repair's limit with 30% in hand (210 fF),
       so no buffer went in
   * - electrical slew, slow, both modes
     - 2.62 ns against 2.51 at the tile antenna diodes on those buses (7 pins)
     - as above
   * - clocks slew/typ, both modes
     - 315 ps against 150 at ``ctrl_data[8]`` CLK (22 pins)
     - leaf nets of the ``hclk`` crossings' gated trees span the channel and
       the band; the flow sets no clock slew target of its own
   * - structure unread_input
     - ``htrans[0]``
     - the AHB slave reads only ``htrans[1]``; needs an entry under [[allow]]
   * - crossings unlisted/func
     - 244 crossings
     - the top's configuration lists no [[crossing]]
   * - rtl sync/hresetn
     - 
     - the design's JSON calls ``hresetn`` synchronous, while it resets the
       registers asynchronously
   * - record run
     - 
     - no row for corr_top in runs/signoff.csv (no ``--record`` run)

Not run or not checked
----------------------

The run with ``--record`` was not made. Flat timing across the hierarchy was
not run, so the clock figures above take the tile's flops from its Liberty.
The two electrical misses and the clock slews are flow faults that this run
leaves open: the estimate of the band's long wires needs calibrating against
extraction, as was done for the clock wires, or a larger margin at global
route, and the ``hclk`` leaf nets need a slew target. The global route script's comment on hold repair was corrected after
the run, which leaves its stage out of date for make. The final timing
report is the flow's own, with the nominal extraction read at both corners.
