Hand-off views, run 1
=====================

Release 1.0 handed off two things that chip integration could not use as
they were. Its SDCs sourced the sign-off command's ``sdc.tcl`` for the port
budgets, and its Liberty views timed better than the layout: the tile's by
up to 0.58 ns of setup at a single pin, and the top's own views, never
compared before, by up to 0.32 ns of setup (``scan_in[2]``) and 0.31 ns of
hold (``rx3_data[15]``) at slow, with no check at all on the assertion of
``rst_n``. This record follows the fix. The
layouts are those of release 1.0: the runs below used a copy of the clean
build of 2b0e194 (top DEF md5 7e8b2712, tile 8d4713a0), dated in stage
order so that make ran only the new steps, and the clean build of the
release commit that closes the record confirms them.

Self-contained SDCs
-------------------

For each level, mode and corner, ``flow/common/handoff_sdc.tcl`` reads the
hand-off netlist, Liberty and SPEF of the level in a plain sta session,
reads the project's SDC and records the reference register that
``at_mean_arrival`` picks for each clock, with its late and early clock
arrival. ``handoff_sdc.py`` then writes a copy of the project's SDC, in
order and with its comments, where the ``source`` line becomes a table of
those arrivals by corner and each port delay counts from them. OpenSTA adds
the late rise arrival at the reference pin to a ``-max`` delay and the early
one to a ``-min`` delay, for outputs as for inputs, with no reconvergence
credit, so the copy adds ``$clk_late`` or ``$clk_early`` to an input delay
and subtracts it from an output delay. The corner is taken from the kit's
Liberty in the session, or from ``sdc_corner``. At the tile, for example::

   set reference_arrivals {
     slow_1p08V_125C {clk {1.652371 1.495003}}
     typ_1p20V_25C {clk {1.050833 0.950754}}
     fast_1p32V_m40C {clk {0.707770 0.640363}}
   }
   ...
   set_input_delay -clock clk -max [expr {0.50 * $clk_period + $clk_late}] $edge_inputs

``tests/handoff/sdc_compare.py`` times each level at slow and fast in both
modes twice, with the hand-off SDC and with the project's SDC on the same
hand-off files, and compares the worst setup and hold slack of every path
group and of the paths from the inputs and to the outputs. In the hand-off
session ``source``, ``open``, ``exec``, ``load``, ``glob``, ``file`` and
``package`` fail while the SDC is read, and the text is also scanned for
them. All eight sessions pass, with the largest difference 0.000002 ns,
which is the rounding of the arrivals to six decimals. ``make
handoff-sdc-selftest`` runs the same test on copies of the project's SDCs,
as release 1.0 handed them off, and all eight fail::

   FAIL corr_tile func slow_1p08V_125C: not compared; file access in the hand-off SDC, line 31 source; ...

Why the views timed better than the layout
------------------------------------------

OpenSTA's ``write_timing_model`` puts the derates aside while it writes a
view, takes every input with no transition, and writes each check as one
number and each clock-to-output arc as a table over the load only. At the
tile's inputs the data transition from the top's long nets moves the check
most: ``smp_data[7]`` reaches ``u_tile3`` with 1.44 ns and ``u_tile1`` with
0.19 ns at slow, and the view's setup excess over flat was 0.51 and
0.19 ns there. At the outputs the four instances drive loads from 0.029 to
0.175 pF, and the excess grew with the load. At the top, the views held
every check of the functional SDC, so ``rst_n`` had no check for its
assertion (bounded by ``set_max_delay`` in the functional mode) and none for
hold (false in the functional mode, timed in shift).

Bounded views
-------------

``flow/common/model_compare.py`` runs the sessions and ``bound_views.py``
edits the views. The tile is timed inside the top, with its views in all
four instances and flat (``model_timing.tcl``). The top is timed in a
wrapper that passes every port through, as its view and flat with the
tiles flat inside, under its own hand-off SDC (``port_timing.tcl``). Flat,
the top itself is the design: behind the wrapper its SPEF's ports became
hierarchical pins and OpenSTA left the port loads out, so that flat slack at
``res_data[4]`` stayed at 3.605 ns from 10 to 100 fF, where it reads 3.379
and 3.270 ns with the top as the design. Each
session prints the worst slack at every pin, by check and data edge, and
for a view's input the transition at the pin and for its output the load.
From these, per corner and over both modes and all instances:

#. A check that flat timing has and the view lacks is added, with the
   other edge's value or zero (two at the top: ``rst_n`` setup on the
   falling edge and hold on the rising edge).
#. Each input check becomes a table over the data transition, whose line
   lies on or above every instance's excess with the least pessimism.
#. Each clock-to-output table is shifted. The same table serves setup
   (late, x1.05 at the level above) and hold (early, x0.95), so the shift
   leaves equal excess on both. At the tile the four instances drive RC
   nets, which the table reads as an effective capacitance, and the shift
   is a line over the load. At the top each run sets a lumped load, and the
   table gets the shift at each of those loads as an index point.

The top's constraints drive every input from an ``sg13g2_buf_4`` and load
every output with 10 fF, so a view fitted to them alone knows one
transition and one load, and the chip's differ. The top is therefore
fitted and compared in six more functional runs, with 0.15, 0.3, 0.55, 0.8,
1.1 and 1.5 ns at its inputs and 20, 40, 70, 100, 170 and 250 fF at its
outputs, besides the functional and shift modes under the constraints as
they are.

``make model-compare`` then times the bounded views again and fails if any
pin, check and corner is more than 5 ps better than flat. Setup at slow and
hold at fast, functional mode (ns):

.. list-table:: Tile views inside the top
   :header-rows: 1

   * - group
     - setup written
     - setup bounded
     - setup flat
     - hold written
     - hold bounded
     - hold flat
   * - top to tile
     - +2.616
     - +2.120
     - +2.121
     - +0.301
     - +0.267
     - +0.269
   * - tile to top
     - +1.249
     - +1.209
     - +1.211
     - +0.148
     - +0.156
     - +0.155
   * - outputs
     - +2.262
     - +2.304
     - +2.306
     - +0.169
     - +0.169
     - +0.157

.. list-table:: Top view
   :header-rows: 1

   * - ports
     - setup written
     - setup bounded
     - setup flat
     - hold written
     - hold bounded
     - hold flat
   * - receivers
     - +1.376
     - +1.152
     - +1.152
     - +0.302
     - +0.201
     - +0.202
   * - ``res_ready``
     - +0.763
     - +0.457
     - +0.458
     - +0.290
     - +0.202
     - +0.203
   * - results
     - +2.824
     - +2.750
     - +2.751
     - +0.157
     - +0.169
     - +0.169
   * - bus inputs
     - +4.673
     - +4.381
     - +4.381
     - +0.268
     - +0.234
     - +0.235
   * - bus outputs
     - +8.474
     - +8.392
     - +8.392
     - +0.311
     - +0.319
     - +0.318
   * - ``rst_n``
     - +9.722
     - +5.917
     - +6.307
     - none
     - none
     - none

Over every pin, check and corner in both modes:

.. list-table::
   :header-rows: 1

   * - views
     - largest excess over flat, written
     - largest excess over flat, bounded
     - largest pessimism, bounded
   * - tile
     - +0.581 ns (``u_tile3/smp_data[2]`` setup, slow)
     - +2.2 ps (``u_tile3/scan_out[0]`` hold, slow)
     - 79 ps slow, 50 ps typical, 19 ps fast (``rst_n`` setup at slow)
   * - top, eight runs
     - no check (``rst_n``), else +0.32 ns
     - +0.7 ps (``hrdata[4]`` hold, slow)
     - 0.6 ps, except ``rst_n``: 0.39 ns slow, 0.11 ns typical and fast

The pessimism at ``rst_n`` comes from the modes sharing one view. Its
setup excess over flat is 3.80 ns in shift, where ``test_mode`` takes the
reset past the synchronizer, and 3.41 ns in the functional mode, and the
view keeps the larger. ``make model-compare-selftest`` gives the written tile
views in place of the bounded ones and fails, as it should::

   FAIL tile func slow_1p08V_125C bounded: largest excess over flat +0.5813 ns (u_tile3/smp_data[2] setup fall), ...

Between the fitted loads the tables are interpolated. Sessions at loads and
transitions between the fitted ones, and one beyond them, read the bounded
top view better than flat by (largest over all ports, ns):

.. list-table::
   :header-rows: 1

   * - input transition, output load
     - slow
     - fast
   * - 0.22 ns, 30 fF
     - +0.001
     - +0.001
   * - 0.42 ns, 55 fF
     - +0.002
     - +0.001
   * - 0.7 ns, 85 fF
     - +0.002
     - +0.002
   * - 0.95 ns, 135 fF
     - +0.003
     - +0.003
   * - 1.3 ns, 210 fF
     - +0.002
     - +0.004 (``hrdata[15]`` hold)
   * - 2.0 ns, 400 fF
     - +0.015
     - +0.038 (``scan_out[3]`` setup)

Beyond 250 fF the shift stays at its last value, and the view reads better
than flat there. These sessions ran ``port_timing.tcl`` by hand with the
transition and load set after the SDC; they are not a make target.

Sign-off with the bounded views
-------------------------------

The top's sign-off now reads the bounded tile views. On the copied build it
gave SIGNOFF PASS with 30 checks, and its record figures equal those of
release 1.0 (setup +0.34162 ns, hold +0.13933 ns, 478 excepted endpoints):
the worst paths lie in the top itself. The top's flow still reads the
written tile views, so the layout does not change.

Clean builds
------------

The clean build of fb6da07 gave a tile and a top DEF byte-equal to release
1.0's (md5 8d4713a0 and 7e8b2712), and its hand-off SDCs passed the test.
Its top view at fast, however, came out with 429 checks added, duplicated
constraints among them and hold checks on outputs. The loaded runs share
their mode, and concurrent sessions wrote the same copy of the wrapper's
SDC, so one fast session read it half written and left 111 ``hclk`` and
``clk`` ports without slack. The copy is now named by run, and
``bound_views.py`` stops where an output, or a check that the view already
has, reads no slack. That build was stopped, and the clean build of 437ed05
below is the release.

The clean build of 437ed05 (``make signoff`` in a fresh clone, four
threads a stage) gave these results:

- tile and top DEFs byte-equal to release 1.0's (md5 8d4713a0 and
  7e8b2712), and all nine bounded views byte-equal to those of the copied
  build above;
- SIGNOFF PASS on corr_tile (28 checks) and on corr_top (30, ``record``
  included), and SIGNOFF PASS again with ``--release`` at both levels;
- the hand-off SDC test 8 of 8 (0.000002 ns at most), and ``make
  model-compare`` PASS in all 30 comparisons (tile +2.2 ps, top +0.7 ps at
  worst);
- ``make checks``: all passed, with flat setup +0.342 ns and hold
  +0.061 ns, skew across the hierarchy 0.390 ns, clock-path slew 0.397 ns,
  idle and two-receiver power 2.0% and 56.3%, and IR drop 0.13% for both
  levels, as in release 1.0;
- ``make signoff`` ended with "signoff: every level and check passed",
  2 h 16 min after it started.

Not checked
-----------

The margins hold for this layout. The tile's views are fitted inside this
top and serve no other. The top's view is bounded at the loads and
transitions above, between them as far as the interpolation sessions show,
and not beyond 250 fF or 1.5 ns, which the integration notes turn into a
margin. Input
transitions and output loads were moved together, never one without the
other. Both analyses use the flow's corner SPEFs, which scale the nominal
extraction, and not sign-off's own. Pulse width, clock gating checks, slew,
capacitance and fanout at the pins were not compared.
