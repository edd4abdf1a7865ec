corr_top ECO and sign-off, run 1
================================

The routed top of run corr_top_route_1 (``build/corr_top/5_route.odb``) was
taken through the new ECO stage and the final stage with
``make LEVEL=corr_top eco final gds handoff scan-sim scan-sim-fault
final-picture`` on 4 threads, and then through
``signoff run signoff/corr_top.toml -j 4 --record``, which gave
SIGNOFF PASS. The stages up to detailed routing were not run again. The
constraint change since that run moves only ``scan_in[9]`` and
``scan_out[9]`` to ``hclk``, and those stages leave both pins untimed
(``flow/corr_top/scan_pins.tcl``). The antenna rounds of the routing stage
moved into ``flow/corr_top/antenna_rounds.tcl`` with the same cell names.

Causes and fixes
----------------

Chain 9 runs through the ``hclk`` flops, so both modes' constraints now time
``scan_in[9]`` and ``scan_out[9]`` on ``hclk``. The setup misses of -0.575 ns
(func) and -16.8 ns (shift) are gone.

The clock sinks over 150 ps at the typical corner (22 of them, up to 315 ps)
sat on small gated ``hclk`` trees whose leaf buffer stood beside the root
gate, 600 to 900 um from its flops, and on the two buffers that each fed
three SRAM clock pins across a stack. The ECO hangs each group of far sinks
over the limit on its own ``sg13g2_buf_8`` at the group. A first try put the
buffer halfway along the net, where the ``buf_8`` drove the far half worse
than the tree's ``buf_16`` had driven the whole net (353 ps at sign-off).
``clk`` flops get a buffer only from 0.17 ns at slow, because a buffer on the
SRAM read-side flops (0.165 ns at slow, under the limit at typical) took the
skew across the hierarchy from 0.556 to 0.594 ns.

The sample buses to the far tiles (409 fF against 300) were repaired, but a
repair buffers along its own estimate of a wire, which misses the detours
round the SRAM stacks. One round left an ``sg13g2_buf_1`` driving the far
1.46 mm of a sample bus net (381 fF at sign-off), and a hold delay cell kept
295 fF through the repair. Each round now also puts an ``sg13g2_buf_8``
beside every driver whose extracted load is within 20% of its Liberty limit,
and the next round checks the buffers that a round adds. A wire length limit
of 700 um was tried instead: it put 525 buffers on 462 nets, and after the
reroute setup missed by 0.89 ns, so it was dropped.

Hold at sign-off came out 0.025 ns worse than the flow's after the first
try (-0.0095 ns at an SRAM address pin, with a margin of 0.05), so the ECO
repairs hold with a margin of 0.1 ns.

The detailed router stopped on the stored wires of the routed top with
DRT-1010 (a non-orthogonal wire) on about 45 nets at a time. It reads two
short paths on one layer that meet at a corner, one of them ending in an
extended point, as one diagonal segment. Each round finds such nets before
any edit and routes them again.

.. list-table::
   :header-rows: 1

   * - round
     - clock buffers
     - repair buffers, resized
     - driver buffers
     - hold buffers
     - nets routed again (misread)
     - antenna buffers
     - setup / hold after (ns)
   * - ``5_3_eco``
     - 14
     - 11, 5
     - 25
     - 57
     - 232 (1,307)
     - 2
     - +0.219 / +0.013
   * - ``5_4_eco``
     - 2
     - 3, 2
     - 3
     - 9
     - 34 (1,238)
     - 1
     - +0.217 / +0.100
   * - ``5_5_eco``
     - 0
     - 1, 0
     - 1
     - 0
     - 3 (1,222)
     - 0
     - +0.218 / +0.101

Each round ends with no router violation. The figures after each round are
the flow's own, on the round's nominal extraction, setup at slow and hold at
fast.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - corr_top_route_1 at sign-off
     - this run at sign-off
   * - setup, slow, func (ns)
     - -0.575 (``scan_in[9]``)
     - +0.148
   * - hold, fast (ns)
     - +0.039 (flow)
     - +0.072
   * - worst clock sink slew, typical (ps)
     - 315
     - 144
   * - load over the limit, slow
     - 15 pins, up to 409 fF
     - none
   * - crossings unlisted
     - 244
     - 0
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS

::

   SIGNOFF PASS corr_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Sign-off gives a clock latency of 3.66 ns, a static IR drop of 0.12% and no
DRC marker. The project's own checks (``make checks``) pass on the final
databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, both levels' netlists and SPEF
     - setup +0.466 ns (func, slow), hold +0.022 ns (fast, both modes)
   * - clock tree across the hierarchy, slow
     - insertion 3.804 ns (limit 4.6), skew 0.519 ns (limit 0.6), 2.030 ns to
       the tile pins (limit 2.6), 1.622 ns inside the tile (limit 1.8)
   * - flops behind clock gates
     - tile 97.3%, top 94.4%
   * - IR drop and current density
     - tile 0.03%, top 0.12%, both 0.15% (limit 3%), worst segment at 58% of
       its limit
   * - TopMetal2 spacing
     - closest pair 5.000 um (limit 5 um)
   * - four-state simulation
     - no control output unknown after reset
   * - power, RTL activity
     - idle 0.9% and two receivers 53.1% of full load (25.6% of pins
       annotated)

The shift test of the final netlists returned every pattern on all ten
chains and failed on the cut chain. The layout picture is
``runs/corr_top_final.png``.

Not checked
-----------

The stages up to detailed routing were not rebuilt with the new constraints
and scripts; a clean ``make signoff`` would run them. The clock nets from the
tile and ingress clock gates (``sg13g2_slgcp_1``) to their trees' roots
cross up to 1.2 mm and have slews of up to 0.75 ns at typical. Sign-off
judges clock slew only at the sinks, and these are within the Liberty limit,
but they were left as they are. Sign-off also reports a figure
``clock_skew_ns`` of 0.636 ns, which none of its checks holds to a bar. What
it spans was not looked into. The budget's skew across the hierarchy is the
project's own check above (0.519 ns, the flow's report 0.540 ns).
