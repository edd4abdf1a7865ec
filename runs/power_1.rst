Block power from netlist activity, run 1
========================================

The three power runs of the testbench (``+test=workload``, ``+test=partial``
with RX_EN = 0x3, and ``+test=idle``) now drive the final netlists, and the
power reports take the activity of every pin of the block from that
simulation. We ran the following on the clean build of commit 9e45345 (a
fresh clone taken through ``make signoff``) with 4 threads.

.. code-block:: sh

   make CHECKS=build/power_work \
     POWER_TILE_NETLIST=/var/cache/redstart/clean/build/corr_tile/6_final.v \
     POWER_TOP_NETLIST=/var/cache/redstart/clean/build/corr_top/6_final.v \
     POWER_TILE_SPEF=/var/cache/redstart/clean/build/corr_tile/6_final.spef \
     POWER_TOP_SPEF=/var/cache/redstart/clean/build/corr_top/6_final.spef \
     check-power

It took 11 min in all (the netlist bench build 7 min 17 s, then 54 to 97 s
for each run and its report) and closed with this line.

.. code-block:: text

   PASS power: standard cells idle 3.57 mW (1.9% of full load, limit 15%), two receivers
   105.28 mW (56.2%, limit 60%), full load 187.35 mW at typ_1p20V_25C; SRAMs apart
   0.001 / 1.077 / 1.930 mW

Without the ``POWER_*`` settings the target reads the final netlists and
typical parasitics under ``build/corr_tile`` and ``build/corr_top``. The three
reports are kept in ``runs/power_workload.txt``, ``runs/power_partial.txt`` and
``runs/power_idle.txt``.

Cause and fix
-------------

The check used to take the activity of the RTL bench and match it by name to
the netlists. Only 25.6% of the pins found a net of the same name, and
OpenSTA propagated the rest from them. The propagation overstated the data
activity of the tiles' XNOR, popcount and adder trees, so full load came out
at 387.6 mW, of which 178 mW was in registers and 140 mW in combinational
cells.

The bench is now built by Verilator 5.046 (``--binary --timing``) from the
top's final netlist, the tile's final netlist in each of the four instances,
the kit's cells written out from the typical Liberty by Yosys, our model of
``sg13g2_slgcp_1`` and the kit's behavioural SRAM models. It is built with
``--x-initial unique`` and run with ``+verilator+rand+reset+2``, so every flop,
latch and SRAM word starts from a random value. All three runs gave BENCH
PASS on the netlists, in the bench's own windows (57,946 to 81,288 ns for both
loads, 1,135 to 31,212 ns idle). The clock tree needed no special handling.
Verilator evaluates the clock buffers, inverters and gate latches before the
flops behind them sample, and the bench's checks at the ports and its clock
gate and SRAM enable checks (325,678 edges judged in the workload run) found
no error.

Verilator's SAIF needs three corrections, which ``power.py`` makes.

* It counts the time before ``$dumpvars`` as T0 and gives the whole run as
  the duration, so both are cut back to the window.
* It writes every scope of the simulation, packages included, while
  ``read_saif`` takes one top scope, so only ``corr_tb`` is kept.
* Its first sample counts as a toggle of every net that is high when the
  window opens. Nets held high all through are set right (49,127 in the
  workload run). Any other net keeps at most one extra toggle against over
  6,000 clock edges.

The reader takes names made of letters, digits and ``_ $ [ ] \ .`` only. A
``/`` cannot be read even when escaped, because on a two-cell test netlist both
``u_x\/inv`` and ``u_x/inv`` stopped ``read_saif`` with error 169. No name in
these netlists holds a ``/``, and names with dots such as
``u_collector.u_result_mem0.u_macro`` are read as they stand. ``power.py``
would leave out and count any name that the reader cannot take.

Annotation
----------

Every pin and net of both levels was annotated in all three runs.

.. list-table::
   :header-rows: 1

   * - level
     - pins annotated
     - nets annotated
   * - each of ``u_tile0`` to ``u_tile3``
     - 77,272 of 77,272
     - 21,498 of 21,498
   * - top (with its ports)
     - 33,178 of 33,178
     - 10,179 of 10,179
   * - block
     - 342,266 (100%)
     - 96,171 (100%)

The counts leave out the internal pins of the cells and the tile pins on the
hierarchy boundary, which carry no power of their own. OpenSTA takes the
activity of the SDC clocks (two edges a period) for the tree between the
``clk`` and ``hclk`` ports and the clock gates, which equals the simulation
(6,209 edges of ``clk`` in the 23,342 ns window). Behind the gates it takes
the SAIF counts. One flop read back as a spot check (``acc_i[3]`` of lag 0 in
``u_tile0``, 820 toggles) gives 3.513e7 per second and duty 0.496 in OpenSTA,
as the SAIF does. Nets driven by input ports have no driving cell, so they
get no switching power (the sample and AHB inputs and the clock nets from the
ports to their first buffer).

Edges of the clocks in each window, from the reports:

.. list-table::
   :header-rows: 1

   * - run
     - ``clk``
     - ``hclk``
     - ``clk`` pin of ``u_tile0`` / ``u_tile1`` / ``u_tile2`` / ``u_tile3``
   * - workload
     - 6,209
     - 2,334
     - 6,209 / 6,209 / 6,209 / 6,209
   * - partial
     - 6,209
     - 2,334
     - 6,209 / 6,209 / 0 / 0
   * - idle
     - 8,001
     - 3,008
     - 0 / 0 / 0 / 0

Results
-------

All figures are at typ_1p20V_25C in mW. Clock tree, registers and
combinational logic are dynamic power (internal and switching). A cell
belongs to the clock tree when every output carries a clock, which takes in
the clock buffers, inverters and gates, and the clock nets with their
drivers. Leakage is that of all standard cells. The SRAMs are apart.

.. list-table:: Standard-cell power by level
   :header-rows: 1

   * - level
     - workload
     - partial
     - idle
   * - ``u_tile0``
     - 38.60
     - 38.59
     - 0.006
   * - ``u_tile1``
     - 38.63
     - 38.59
     - 0.006
   * - ``u_tile2``
     - 38.64
     - 0.006
     - 0.006
   * - ``u_tile3``
     - 38.62
     - 0.006
     - 0.006
   * - top
     - 32.86
     - 28.09
     - 3.55
   * - block
     - 187.35
     - 105.28
     - 3.57
   * - SRAMs (6 macros)
     - 1.930
     - 1.077
     - 0.001

.. list-table:: Block power by group
   :header-rows: 1

   * - group
     - workload
     - partial
     - idle
   * - clock tree
     - 69.02
     - 40.87
     - 2.95
   * - registers
     - 80.53
     - 44.97
     - 0.59
   * - combinational
     - 37.77
     - 19.42
     - 0.00
   * - leakage
     - 0.027
     - 0.027
     - 0.027

Idle is 1.9% of full load against the specification's 15%, and two receivers
are 56.2% against 60%. The margin on two receivers is 3.8 points (7.1 mW).
The partial ratio rose from 53.1% because the tiles' data power is no longer
overstated, so the top's own power (32.9 mW at full load, 28.1 mW with two
receivers) weighs more. Idle power is almost all in the top's clock tree
(2.95 mW) and in the flops on its clocks that are not gated (0.59 mW).

.. list-table:: Before and after, same netlists and parasitics
   :header-rows: 1

   * - figure
     - RTL activity mapped by name
     - netlist simulation
   * - pins annotated
     - 25.6%
     - 100%
   * - full load
     - 387.60
     - 187.35
   * - two receivers
     - 205.77 (53.1%)
     - 105.28 (56.2%)
   * - idle
     - 3.62 (0.9%)
     - 3.57 (1.9%)
   * - SRAMs, full / two receivers / idle
     - 4.64 / 3.78 / 2.71
     - 1.930 / 1.077 / 0.001

The first column comes from the committed check (``power.py`` and ``power.tcl``
with the RTL and testbench of commit 02e02ef) run on the same clean netlists
and typical SPEF.

Checks of the check
-------------------

The power line of ``checks-selftest`` was run on its own. With the reports
given in the wrong order it printed ``FAIL power: ... over: idle, partial`` as
it should. A report of the workload run whose SAIF lacked ``u_tile3``
gave 0.00% annotation for that tile, and the judge failed it
(``FAIL power: workload: u_tile3 has only 0.0% of pins and 0.0% of nets
annotated``) because any level under 95% fails. That tile had read 113.9 mW
from propagated activity instead of 38.6 mW. A report without its top row
failed as ``has no power row for top``.

Estimates and what was not run
------------------------------

* Every figure is at the typical corner only, with the typ_1p20V_25C Liberty
  of the cells and the SRAMs, the nominal extraction (``6_final.spef``) of
  both levels, the tile's file read once for each instance, and the func
  constraints with propagated clocks. The slow and fast corners were not run.
* SRAM power is an estimate. It comes from the kit's Liberty with the pin
  activity of the kit's behavioural model.
* The simulation has zero delay, so glitches are not in the activity, and
  combinational power is likely understated.
* The testbench was the set of files that ``designs/corr_top.json`` listed at
  the time of the run (``tb/corr_score_pkg.sv``, ``tb/corr_power_checks.sv``
  and ``tb/corr_tb.sv``), which was not yet committed. A first run with the
  testbench of commit 02e02ef and zero initial values gave 187.41 mW at full
  load, 0.05 mW more in the top's registers, with the tiles unchanged.
* The full ``make checks`` and ``make checks-selftest`` were not run, and no
  run used the final databases under ``build/corr_tile`` and
  ``build/corr_top``.

On the release build
--------------------

``make checks`` on the release build (a clean ``make signoff`` of cf8f68b,
checked with the release commit's bench) gave::

   PASS power: standard cells idle 3.97 mW (2.1% of full load, limit 15%),
   two receivers 106.64 mW (56.3%, limit 60%), full load 189.44 mW at
   typ_1p20V_25C; SRAMs apart 0.001 / 1.077 / 1.930 mW

The report excerpts beside this record are still those of the clean build of
9e45345.
