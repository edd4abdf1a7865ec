Closure, run 1
==============

A clean ``make signoff`` of 9e45345 gave SIGNOFF PASS on the tile and
SIGNOFF FAIL on the top, with setup -0.061 ns at slow on a crossing path that
the ECO had timed at +0.364 ns. This record follows the runs that decided
the flow behind the release: two experiments on the old RTL, a candidate
build of the new crossings, and the clean builds of the committed flow.

Flow timing against sign-off
----------------------------

Sign-off extracts the routed layout once and reads it at slow with the
capacitance scaled by 1.12 (max RC) and at fast by 0.88 (min RC), as the
``*C_UNIT`` lines of its slow and fast SPEFs show. The ECO and the final
stage read the nominal extraction at both corners. Every extraction of the
flow now also writes ``NAME.slow.spef`` and ``NAME.fast.spef``, each stage
reads the file of its corner, and the estimates before routing scale the
layer capacitance the same way (``flow/common/set_rc.tcl``).

.. list-table::
   :header-rows: 1

   * - build
     - flow's final report, setup / hold (ns)
     - sign-off, setup / hold (ns)
   * - tile, clean builds of cf8f68b
     - +1.192 / +0.054
     - +1.1916 / +0.0537
   * - top, candidate of 0096562 (RTL 3b9b735)
     - +0.167 / +0.078
     - +0.1672 / +0.0619
   * - top, clean builds of cf8f68b
     - +0.164 / +0.147
     - +0.1644 / +0.1344

The tile agrees to the picosecond and the top's setup too. The top's hold
differs by 13 ps on the release build, on a scan input into a tile, which
sign-off times with the tile's fast view and the flow with both corners in
one session. The candidate top's hold differed by 16 ps because that build had been laid out against tile views written from
an earlier tile, while sign-off read the views of the tile as built.

Repeatable builds
-----------------

The layout that signed off once (corr_top_eco_1) had its stages up to
detailed routing made before a constraint change and never rebuilt, which is
why the clean build of 9e45345 differed. Every stage now runs on four
threads whatever the caller asks (``override THREADS := 4``). Two clean
clones of cf8f68b, built side by side, gave byte-equal DEFs of both levels
(``6_final.def`` md5 bd374550... for the top, 8d4713a0... for the tile), and
two further clean clones of later commits with the same tile inputs gave the
same tile DEF.

Repair on global routes, and the ECO
------------------------------------

The global-route stage now reads the slew and load violations again on the
new nets' global routes after its repair and repairs until none is left. On
cf8f68b the first round found 2 slew and 9 capacitance violations and the
second none. The ECO no longer buffers every driver within 20% of its load
limit. Its repair buffers drive 1.2 pF at least (an ``sg13g2_buf_1`` that it
had placed read 0.35 pF on the next extraction), and only a driver still
over its limit on the extraction gets a buffer beside it. A round whose input
is clean passes it on unchanged, so the rounds stop once nothing is left.

.. list-table::
   :header-rows: 1

   * - figure
     - clean build of 9e45345
     - clean build of cf8f68b
   * - driver buffers of the ECO
     - 38, 9 and 3 in three rounds (the 80% rule)
     - 5 and 1 in two rounds, then clean
   * - clock sink buffers of the ECO
     - 16 and 0
     - 53 and 2, with repeaters to far groups
   * - worst load at sign-off, slow
     - not recorded
     - 63.28 fF of 64 at an SRAM output, no pin over
   * - setup / hold after the last round (flow)
     - +0.364 / +0.103 (nominal RC)
     - +0.164 / +0.147 (corner RC)

Clock trunks and skew
---------------------

Each clock gate whose net runs over 200 um gets an ``sg13g2_buf_16`` beside
it and a repeater every 500 um, and the constraints limit clock-path slew to
0.4 ns. On the clean build of 9e45345 the gate nets reached 1.27 ns at slow;
on the clean builds of cf8f68b the worst clock-tree pin reads 0.375 ns at
slow (``make check-clock-slew``, every pin of both levels at each corner and
mode).

The skew across the hierarchy over every ``clk`` sink passed once (0.527 ns
on an experiment with the old RTL) and failed on the builds of the new
crossings: 0.792 ns on the candidate and 0.845 ns on the clean builds of
cf8f68b, from ``u_code_feeder.bank_rdata[7]`` at 3.326 ns to ``ctrl_held[7]``
at 4.171 ns. The ``ctrl_held`` branch is late because its gate sits
700 um from the root of its tree, so its trunk buffers and the ECO's sink
buffers (0.275 ns and 0.243 ns on that path) come after the tree was
balanced. The same cause puts the ``hclk`` port registers behind the control
handshake's source gate 0.82 ns after their mean, which sign-off's clocks
check holds to 0.6 ns. Moving the gates to the centre of their flops before
the tree did not shorten those trunks in a trial build (the tree's root for
those gates still came out 650 to 710 um away), so both stay open.

Other findings of these runs
----------------------------

* The new crossing copies added 59 flops, and the top's floorplan, which
  sizes the die from the netlist's area, made the die 2,659.20 um wide
  against the frozen 2,656.80 um. Sign-off's goal on ``die_area_um2``
  fails by 0.09%.
* The RTL fix of the reset race (ea5ec3f) passed the bench, but its clean
  build stopped in global routing with GRT-0232 after repair on the global
  routes, so it was taken back.
* The ECO test of the first repeater version was run on the candidate's
  routed top only up to its clock buffers (40 buffers, 4 driver buffers);
  the run was stopped there.

What was not run
----------------

The typical corner is judged only by sign-off and the clock-slew check. The
hand-off views and the model comparison were made on the clean build of
9e45345 (runs record corr_tile_models_1), not on the release build.
