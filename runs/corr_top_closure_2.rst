Closure, run 2
==============

The release build of run 1 (clean builds of cf8f68b) left the top with
three misses: the skew across the hierarchy (0.845 ns against 0.6 ns), the
skew of the ``hclk`` port registers (0.817 ns against 0.6 ns) and the
outline (2,659.20 um wide against the frozen 2,656.80 um), and the bench
with its ``reset_race`` run failing on the RTL. This record follows the runs
that closed them: the global route of the reset-echo RTL, a clock balance
on the routed top, and the clean build of the result.

Global route of the reset-echo RTL
----------------------------------

The RTL fix of the reset race (ea5ec3f) had been taken back because its
clean build stopped in global routing. That build's log shows the repair at
global route (145 buffers, 51 cells resized), an incremental route that
finished with congestion (GRT-0115, a warning), and then, in the electrical
round whose repair changed nothing, GRT-0232 on the next incremental route.
A trial build of the same RTL with the frozen outline, letting the
incremental routes finish with congestion, spent over 15 minutes in the
electrical round's incremental route without progress and was stopped.

The repairs now run outside incremental mode and every net is routed again
after each (about 12 s for the top). That full route still ended with
GRT-0116: overflow of one track in five GCells, at x 1,656 to 1,663 um and
2,361 to 2,369 um, y 144 to 238 um, which are both ends of the channel
between result memories 2 and 3 (x 1,616.6 to 2,401.1 um). The router asked
for a layer adjustment of 0.06 instead of 0.1.

.. list-table::
   :header-rows: 1

   * - adjustment on Metal3 / above
     - global route after repair
     - after the antenna repair, setup / hold (ns)
     - detailed routing
   * - 0.1 / 0.1
     - GRT-0116, five GCells one track over
     - not reached
     - not reached
   * - 0.05 / 0.05
     - no overflow (electrical rounds: 7, then 1 violation)
     - +0.109 / -0.046
     - 15,322, 2,829, 2,498 and 93 violations after iterations 0 to 3, then
       the first guide-tiles iteration stalled for over half an hour in one
       worker (``initMazeCost_connFig``), in the trial and in a clean build
       alike; both were stopped
   * - 0.05 / 0.1
     - no overflow (electrical rounds: 4, then 4 violations)
     - +0.388 / +0.003
     - see the clean build below

Clock balance on the routed top
-------------------------------

We read every ``clk`` sink's arrival on the release build (flat, slow,
``make check-clock-tree``'s arrivals, grouped by register name):

.. list-table::
   :header-rows: 1

   * - group
     - arrivals (ns)
     - cause
   * - ``ctrl_held``, ``ctrl_swap``, ``ctrl_pending``
     - 4.109 to 4.171
     - three ECO sink repeaters (0.44 ns) ahead of the gate and two trunk
       buffers after it
   * - tile 0 flops
     - 3.910 to 4.067
     - eight ``sg13g2_buf_2`` balance buffers ahead of the tile gate at
       0.10 to 0.16 ns each, where the tree stage counted 0.085 ns
   * - tile 1 flops
     - 3.644 to 3.801
     - four balance buffers, as above
   * - tile 2 and 3 flops, top flops, SRAM clock pins
     - 3.326 to 3.867
     - the bulk; ``u_code_feeder.bank_rdata[7]`` earliest

The ``hclk`` registers spread from 1.461 to 2.710 ns, mean 1.893 ns, and the
ten over sign-off's 0.6 ns were the control handshake's source data
registers, behind three ECO sink repeaters and two trunk buffers.

A balance round of the ECO (``flow/corr_top/clock_balance.tcl``) reads these
arrivals on the extraction and removes chain buffers ahead of late branches
or adds ``sg13g2_buf_2`` ahead of early ones; the round after it repairs hold
and setup. We ran two rounds on the routed release layout (its
``5_7_eco``): the balance round planned 5 removals and 8 additions on
``clk`` (a window of 0.887 ns on late arrivals, 0.382 ns expected) and 1
removal and 18 additions on ``hclk`` (1.716 ns to 0.721 ns on twice the
largest distance from the mean), and rerouted 44 nets. The next round
repaired setup (-0.038 ns after the balance) and hold (-0.004 ns).

.. list-table::
   :header-rows: 1

   * - figure
     - release build
     - with the two rounds
   * - skew across the hierarchy, slow (``make check-clock-tree``)
     - 0.845 ns
     - 0.468 ns
   * - insertion / top to the tile pins
     - 4.171 / 2.580 ns
     - 3.936 / 2.353 ns
   * - ``hclk`` port skew, slow (sign-off ``clocks``)
     - 0.817 ns
     - 0.432 ns
   * - setup / hold (sign-off ``slack``)
     - +0.164 / +0.134 ns
     - +0.079 / +0.149 ns
   * - worst clock-path slew (``make check-clock-slew``)
     - 0.375 ns
     - 0.377 ns

Sign-off's ``clocks`` and ``slack`` checks and the two own checks were the
only ones run on that layout.

Clean build
-----------

A clean ``make signoff`` of 76cb9d7 gave SIGNOFF PASS on the tile and, on
the top, every check passed but ``record``, because the figures moved past
the ones recorded from the build of cf8f68b (setup +0.342 ns against
+0.164 ns, and 478 endpoints under exceptions against 470, the crossing
registers of the reset echo). The top's sign-off was then run again with
``--record`` on the same build, as the record check asks after a change
that moves the figures: SIGNOFF PASS, 29 checks passed (lock, frozen, rebuilt, faults and, in that run, record not applicable). A scratch build of the same
commit, made from the tile of cf8f68b and with its detailed routing started
twice, gave a byte-equal top DEF (md5 7e8b2712...). Its configuration
differed from the commit's in comments only.

A clean ``make signoff`` of 2b0e194, which adds the record and the
documents to 76cb9d7, gave SIGNOFF PASS on the tile (28 checks passed) and
on the top (30 checks passed, record included), and ``make checks`` passed,
with the figures below. Its DEFs are byte-equal to those of the clean build
of 76cb9d7 (top md5 7e8b2712..., tile 8d4713a0...).

The global route stage repaired at global route (setup -0.948 ns before,
+0.288 ns after) and ran one electrical round (4 violations before, 4
after). Detailed routing ended with no violation. The ECO ran five rounds
that edited and two that were clean:

.. list-table::
   :header-rows: 1

   * - round
     - input, setup / hold (ns)
     - edits
   * - ``5_3_eco``
     - -0.006 / +0.004, 87 clock sinks and 20 electrical violations
     - 51 clock sink buffers, 1 driver buffer, repair
   * - ``5_4_eco``
     - +0.075 / -0.127, 2 clock sinks and 2 electrical violations
     - 2 clock sink buffers, 1 driver buffer, repair
   * - ``5_5_eco``
     - +0.252 / +0.099
     - balance: 3 buffers removed and 9 added on ``clk``, 2 removed and 6
       added on ``hclk``
   * - ``5_6_eco``
     - +0.329 / +0.045, 1 clock sink over the limit
     - clock sink buffer, repair
   * - ``5_7_eco``
     - +0.356 / +0.138
     - balance: 1 buffer added on ``clk``
   * - ``5_8_eco``, ``5_9_eco``
     - +0.342 / +0.139
     - none (clean)

.. list-table::
   :header-rows: 1

   * - figure
     - release build (cf8f68b)
     - clean build of 76cb9d7
   * - top setup / hold, sign-off
     - +0.1644 / +0.1344 ns
     - +0.3416 / +0.1393 ns
   * - flat setup / hold (``make check-flat-timing``)
     - +0.164 / +0.061 ns
     - +0.342 / +0.061 ns
   * - skew across the hierarchy, insertion, tile pins (slow)
     - 0.845, 4.171, 2.580 ns
     - 0.390, 3.846, 2.359 ns
   * - ``hclk`` / ``clk`` port skew, slow (sign-off)
     - 0.817 / 0.077 ns
     - 0.368 / 0.171 ns
   * - clock sink slew, typical (sign-off)
     - 105 ps
     - 127 ps
   * - worst clock-path slew, slow (``make check-clock-slew``)
     - 0.375 ns
     - 0.397 ns
   * - die
     - 2,659.20 x 1,769.04 um
     - 2,656.80 x 1,769.04 um (4,699,985 um2)
   * - flops behind clock gates (``make check-gated-flops``)
     - tile 97.3%, top 94.4%
     - tile 97.3%, top 94.3%
   * - idle / two receivers of full load (``make check-power``)
     - 2.1% / 56.3% (189.44 mW)
     - 2.0% / 56.3% (189.21 mW)
   * - static IR drop, tile / top / both (``make check-ir-em``)
     - 0.04% / 0.10% / 0.14%
     - 0.04% / 0.09% / 0.13%

The other own checks (TopMetal2 spacing, four-state, outline aspect and the
floorplan checks) pass as before. ``make checks`` passed as a whole.

What was left
-------------

The worst clock-path slew, 0.397 ns at slow at the input of an ECO clock
sink buffer, leaves 3 ps to the 0.4 ns limit. The balance rounds judge the
tile's flops through its Liberty insertion, on late arrivals: on the trial
layout they expected a window of 0.382 ns where the flat check then read
0.468 ns, and on the clean build the last round read 0.402 ns against the
flat check's 0.390 ns. The typical corner is judged
only by sign-off and the clock-slew check.
