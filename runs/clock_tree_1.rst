Clock tree and spare cells, run 1
=================================

Release 1.1's clock tree met its limits only after the routed top was
patched: the ECO added clock sink buffers and two balance rounds. This
record follows the tree that replaces it, built to the release targets at
the tree and global route stages, with an ECO that repairs data paths only,
and the spare cells of both levels. The flat figures below come from
``signoff/scripts/clock_tree.tcl`` and ``clock_slew.tcl`` (``make
check-clock-route`` on ``5_route.odb``, ``make check-clock-tree`` and
``check-clock-slew`` on the final database). The trial layouts before the
release build were built on a copy of release 1.1's build, with the tile of
release 1.1 for the flat sessions.

Release 1.1 before the ECO
--------------------------

On release 1.1's routed top, before any ECO round::

   FAIL clock_tree: insertion 3.884 ns (limit 4.6, target 4.3), skew 0.586 ns (limit 0.6, target 0.5) from
     u_stream.fifo_word[135]$_DFFE_PN0P_/CLK at 3.298 to u_tile0/in_win[2]$_DFF_PN0_/CLK at 3.884, ...
   FAIL clock_slew: flat func slow_1p08V_125C, ... worst 0.425 ns (limit 0.4) at clkbuf_leaf_144_top_clk_regs/A

The clock nets ran mostly on Metal2 and Metal3 (114 of 145 mm in the final
DEF), at 1.5 to 2.5 ohm/um in the kit's estimates against 0.63 to
0.68 ohm/um on Metal4 and Metal5. One ``sg13g2_buf_16`` drove six leaf
buffers spread over 650 um on Metal3 (0.425 ns at slow). The small ``hclk``
trees had their one leaf buffer beside their gate in the south-east corner,
600 to 900 um from their registers (240 ps at typical). The ``hclk`` tree
was not balanced at the tree stage at all: its gates' means ran from 1.32 to
2.02 ns at slow.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - trial
     - change
     - result on the routed top (flat, slow unless marked)
   * - 1
     - clock nets without registers on Metal4 and Metal5, leaf buffers moved
       to their registers, repeaters on every long clock net, ``hclk``
       balanced like ``clk``
     - skew 0.622 ns, insertion 4.072 ns, clock-path slew 0.313 ns, clock
       pin 148 ps at typical (one pin over 135), ``hclk`` port skew
       0.237 ns, tile pins 2.512 ns. The top gate's tree spread 0.6 ns:
       groups in result block B's channel, fed from the band round the
       stack, came last.
   * - 2
     - clock gates moved onto their registers, a wire model fitted to the
       extraction of trial 1, trunk repeaters at the corners of detours round
       the stacks, and a leaf balance at the tree stage towards the middle of
       the leaves' range
     - stopped at the tree stage: the middle moved up with every round, the
       balance added 1,701 buffers and the leaves spread from 4.47 to
       5.23 ns. Copies of drivers for loads across a stack, tried at global
       route next, left 0.76 and 0.93 ns of slew at the copies' inputs.
       Neither was routed.
   * - 3
     - gates onto their registers, the kit's Metal4 and Metal5 resistance
       with a fitted capacitance, and a leaf balance at global route towards
       a target fixed at the 90th percentile of the leaves' arrivals, on the
       routes' parasitics
     - skew 0.450 ns, insertion 4.235 ns, ``hclk`` port skew 0.210 ns, but
       the latest tile pin at 2.662 ns, over the plan's 2.6 ns, clock-path
       slew 0.389 ns and clock pin 140 ps
   * - 4
     - as 3, with the tile pins held to 2.55 ns (late) at the tree stage and
       the branch balance free to take out its own buffers
     - skew 0.443 ns, insertion 4.158 ns, tile pins 2.585 ns, ``hclk`` port
       skew 0.240 ns, clock-path slew 0.330 ns, clock pin 134 ps at typical:
       every target met. This is the release's tree.

The wire model was fitted on trial 1's routed top. Timed with placement
estimates and the mean of the kit's Metal4 and Metal5 values, the sinks
arrived 0.294 ns earlier than extracted on average (0.023 to 0.485 ns), and
every tree cell read 11 ps faster than on its extracted load. With the
Metal4 and Metal5 resistance and 0.19 fF/um the sinks came out 0.089 ns
early, and with 0.25 fF/um 0.099 ns late, so the flow takes 0.22 fF/um.

ECO
---

A first run of the clock-free ECO on release 1.1's routed top stopped, as
it should, at its own check::

   Error: eco.tcl, 240 the ECO changed the pins of clock net clknet_leaf_51_top_clk_regs

Setup repair had resized a flop, which legalization then moved, so its
clock net had to be routed again. The ECO now marks every clock net
dont-touch and keeps the flops' masters out of repair.

Release build
-------------

The release's layout was built from commit ab66b3d twice: once with the
stages up to routing from fbb7f89, whose flow files up to routing are the
same, and the ECO and later stages again, and once by a clean
``make signoff`` in a fresh clone (2 h 2 min). Both gave the same DEFs
(top md5 90034eea, tile db1ac015) and the same figures below. The clean
build's own sign-off failed only the top's ``record``, against release
1.1's figures, and its ``make model-compare`` failed at one pin (below);
at 8fe3647, with the view fix and this layout's record, the top gave
SIGNOFF PASS with 31 checks and the comparison passed 48 of 48. Its tile carries the spares and the inner-net
buffer of ``common/inner_sinks.tcl``. The tree stage moved 14 clock gates
onto their registers and 64 leaf buffers to their registers, put in 36
trunk buffers, removed 26 of the builder's delay buffers and added 23, and
global route added 245 leaf balance buffers (leaves from 3.431 to
4.235 ns at slow, target 4.053 ns, then from 3.882 to 4.229 ns).

.. list-table::
   :header-rows: 1

   * - figure (flat, slow unless marked)
     - target / limit
     - release 1.1 before its ECO
     - release 1.2 before the ECO (``5_route``)
     - release 1.2 final
   * - insertion across the hierarchy
     - 4.3 / 4.6 ns
     - 3.884 ns
     - 4.232 ns
     - 4.251 ns
   * - skew over every ``clk`` sink
     - 0.50 / 0.6 ns
     - 0.586 ns
     - 0.444 ns
     - 0.464 ns
   * - ``clk`` to the tile pins
     - 2.6 ns (plan)
     - 2.397 ns
     - 2.597 ns
     - 2.600 ns
   * - ``hclk`` port registers from their mean
     - 0.50 / 0.6 ns
     - 0.447 ns
     - 0.282 ns
     - 0.279 ns
   * - clock-path slew at every tree pin
     - 0.36 / 0.4 ns
     - 0.425 ns
     - 0.356 ns
     - 0.356 ns
   * - slew at register clock pins, typical
     - 135 / 150 ps
     - 240 ps
     - 116 ps
     - 117 ps

The ECO took two editing rounds. The first read 15 electrical violations,
setup -0.040 ns and hold -0.173 ns on the routed top's extraction, added
13 driver buffers, 8 repair buffers and 225 hold buffers, sized one
``buf_4`` up for slew (``place4748``, the SRAM data pin above) and routed
502 nets again, with ten antenna buffers on data pins and no diode on a
clock pin. It left setup at -0.221 ns, which the second round mended
(+0.221 ns setup, +0.136 ns hold on the flow's extraction), and the third
round found the database clean. Sign-off's frozen check then compared the
final clock tree with ``5_route.odb``::

   PASS  frozen       6 of 6 items passed

Between the routed and the final top the clock figures moved by at most
0.02 ns, through the coupling of the nets that the ECO routed again. The
tile pins stand at the plan's 2.6 ns with no margin left: the leaf balance
lifts the top's registers to about 3.8 to 4.25 ns at slow, and the tiles'
flops have to meet them through their own 1.3 to 1.49 ns.

The first comparison of the views failed on this layout::

   FAIL top func slow_1p08V_125C bounded: largest excess over flat +0.0059 ns (haddr[2] hold fall), ...

The bounded view's hold table for ``haddr[2]`` had a knot at the
transition seen under the SDC's buffer drive (0.1742 ns) 0.2 ps from a kit
index point (0.1740 ns), with a step of 27 ps between them, and the
session's pin saw a transition a fraction of a picosecond off the logged
one. Each such transition now gets a flat stretch of 2 ps either side
(commit 9888744).

The sign-off figures and the project's checks of the clean build are in
the README.
