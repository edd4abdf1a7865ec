Redstart-CORR integration notes
===============================

Redstart-CORR is delivered as one hard macro, ``corr_top``. It takes the
one-bit samples of four receivers on its west edge, sends range profiles to
the radar DSP and talks to the fabric over AHB-Lite on its east edge, and has
its clock, reset and test pins on the south edge. Inside, four instances of
the hardened tile ``corr_tile`` stand in a row along the north, and the six
SRAMs with the top's own logic form a spine along the south. What the block
does at its pins is given in the Redstart-CORR interface document, and the
design behind it in the Redstart-CORR specification. Here we collect what the
chip needs to place, power, clock, reset and time the block.

Outline
-------

The outline follows from the specification's floorplan targets (52%
utilization outside the tiles, 1.5:1) and the measured areas. The top's own
cells after scan (171,700 um2) and the six SRAMs (471,700 um2) need
1,237,200 um2 of core at 52%, and the four tiles add 3,203,100 um2. A core of
4,440,300 um2 at 1.5:1, with a margin of 30.24 um on every side (30 um
rounded up to whole routing tracks both ways), gives the die below. These
figures are those of the top's floorplan stage and the specification's Sizes
section.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - size
     - where
   * - ``corr_top`` outline
     - 2,656.80 x 1,769.04 um
     - the macro boundary, origin at the south-west corner
   * - core
     - 2,596.32 x 1,708.56 um
     - 30.24 um inside the outline on every side
   * - ``corr_tile`` outline
     - 637.44 x 1,256.22 um
     - four in a row, R0, against the north edge of the core
   * - channels between tiles
     - 15.36 um
     - empty, no logic
   * - band between tiles and SRAMs
     - 121.88 um
     - sample, window and profile buses
   * - SRAM stacks
     - two macros facing a 92.90 um channel
     - result block A, code banks, result block B, west to east

The block is built for R0, with the receivers to the west and the DSP and
fabric to the east, and the pin order along each edge assumes it. Other
orientations have not been checked.

Pins
----

Every signal pin sits on the outline. The west and east pins lie beside the
spine, from 10 um above the core's lower edge to 10 um below the tile row,
at most 5.04 um apart. The south pins use only the stretches of the edge that
no SRAM stack backs, at most 9.6 um apart. The north edge has no pins. Each
bus is placed in bit order, bit 0 first.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - edge
     - layer
     - pins
     - ports, in order
   * - west, north to south
     - Metal3
     - 69
     - ``rx0_data``, ``rx0_valid``, ``rx1_data``, ``rx1_valid``,
       ``frame_sync``, ``rx2_data``, ``rx2_valid``, ``rx3_data``,
       ``rx3_valid``
   * - east, north to south
     - Metal3
     - 172
     - ``res_valid``, ``res_ready``, ``res_last``, ``res_rx``,
       ``res_period``, ``res_frame``, ``res_data``, ``irq``, ``hreadyout``,
       ``hresp``, ``hrdata``, ``hclk``, ``hresetn``, ``hsel``, ``hready``,
       ``htrans``, ``hwrite``, ``hsize``, ``haddr``, ``hwdata``
   * - south, west of result block A
     - Metal4
     - 8
     - ``scan_in`` and ``scan_out`` of chains 0 to 3, in pairs
   * - south, between result block A and the code banks
     - Metal4
     - 3
     - ``rst_n``, ``test_mode``, ``scan_en``
   * - south, between the code banks and result block B
     - Metal4
     - 1
     - ``clk``
   * - south, east of result block B
     - Metal4
     - 12
     - ``scan_in`` and ``scan_out`` of chains 4 to 9, in pairs

Signals inside the block route on Metal1 to Metal5 and cross the SRAMs on
Metal5 only. TopMetal1 and TopMetal2 carry the power grid.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. The SRAMs' array supply is
joined to ``VDD`` inside the block. The top's grid has Metal1 rails, straps
on TopMetal1 and TopMetal2, and a ring on both layers. Each tile's supply
pins are its own Metal5 straps, which the top reaches from TopMetal1, so the
tiles need nothing from the chip.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - part
     - geometry (the top's power grid settings)
   * - straps
     - TopMetal1 and TopMetal2, 6.0 um wide, every 100.8 um for each net,
       ``VDD`` and ``VSS`` alternating at half that pitch, the first 20.0 um
       from the core edge
   * - ring
     - TopMetal1 and TopMetal2, 8.0 um wide, 5.0 um between the two nets,
       4.0 um outside the core
   * - supply pins
     - every TopMetal2 shape of the grid, that is the straps, which run east
       to west across the block and end on the ring, and the ring's north and
       south sides

The outer edge of the ring lies 5.24 um inside the outline
(30.24 - 4.0 - 8.0 - 5.0 - 8.0 um). TopMetal2 is the kit's top metal, so the
chip cannot reach the block from above. Its grid meets the TopMetal2 pins
from the side, at the strap ends on the west and east edges or along the
ring on the north and south edges, with shapes that reach across those
5.24 um. Where a chip TopMetal2 line runs beside one of the block's for over
50 um and either is wider than 5 um, the two must stay 5 um apart (the kit's
TM2.bR), as they do inside the block.

The specification's static IR-drop limit of 3% per rail is shared out inside
the block, 1.0% to the tile and 2.0% to the top. The chip's own drop up to the
TopMetal2 pins comes on top of that and is the chip's to budget.

Keep-outs
---------

Apart from those supply connections on TopMetal2, nothing of the chip may
overlap the outline. The abstract view obstructs every layer that the block
uses, Metal1 to TopMetal2, so a chip router cannot cross it. The block needs
no halo of its own outside the outline, since its cells stay behind the ring.
The chip should leave room in front of the west, east and south edges for the
buffers and wires that reach the pins.

Inside the block, these keep-outs are part of the layout that the chip gets:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - keep-out
     - place and reason
   * - placement blockage
     - the channels between the tiles, which stay empty
   * - placement blockage, 40 um
     - the halo west of result block A and east of result block B
   * - placement blockage
     - the whole gaps between the SRAM stacks (at least 80 um, two halos),
       which are the ways into the stacks' channels
   * - no cell rows
     - under every macro and within 1 um of it
   * - Metal4 routing blockage
     - over every SRAM, except around its Metal4 supply pins, so that signals
       cross the SRAMs on Metal5 only

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 14 26

   * - clock
     - pin
     - functional
     - scan shift
     - uncertainty (setup, hold)
   * - ``clk``
     - south, east of the code banks
     - 7.52 ns (133 MHz)
     - 40 ns
     - 3% of the period, 0.05 ns
   * - ``hclk``
     - east, among the AHB pins
     - 20 ns (50 MHz)
     - 40 ns
     - 3% of the period, 0.05 ns

The two clocks are asynchronous. Each runs at its nominal frequency, and
their phase is free.
Every path between them inside the block passes a handshake or a
synchronizer. The block's constraints bound each such path to one ``clk``
period (7.52 ns) with ``set_max_delay`` and check no hold on it, in both
directions and both modes. A chip constraint set that reads the block's
constraints keeps these exceptions, and one written afresh must not time the
crossings as synchronous paths.

The block builds its own clock trees and gates them near the root, so the
chip feeds it free-running clocks. The specification budgets 4.6 ns of
insertion and 0.6 ns of skew from the ``clk`` pin across both levels. The
Liberty models are written with the trees propagated and carry that insertion
delay. The port budgets below count from the mean clock arrival at the
block's registers, not from the clock pin. So a chip tree that balances the
registers talking to the block against the block's insertion gives the ports
the budgets the block was closed with.

Both clocks must run while ``rst_n`` is low. Stopping either clock outside a
reset is not specified and has not been simulated.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 20 32 20

   * - reset
     - domain
     - assertion
     - release
     - minimum low
   * - ``rst_n``
     - ``clk``
     - asynchronous, any source
     - through the block's two-flop synchronizer. The domain leaves reset on
       the second rising edge of ``clk`` after ``rst_n`` rises and takes
       ``frame_sync`` and samples from the third.
     - 100 ns, both clocks running
   * - ``hresetn``
     - ``hclk``
     - asynchronous
     - synchronous to ``hclk``, made by the chip's AHB reset logic. The block
       has no synchronizer on it and takes a transfer in the first ``hclk``
       cycle after the release.
     - 60 ns (three ``hclk`` cycles)

Either reset can be used alone, and both together in either order, each for
its own minimum length. What each does is given in the interface document
(Resets). In functional mode the path from the ``rst_n`` pin to its
synchronizer is bounded to one ``clk`` period and has no hold check.
``hresetn`` is timed as an ``hclk`` input with the AHB budget. In scan shift,
``test_mode`` bypasses the synchronizer, and ``rst_n`` is timed as a ``clk``
input that the tester drives.

Port budgets
------------

An input delay is the share of the period used outside the block before the
pin, and an output delay the share that the chip needs after it. Both count
from the mean clock arrival at the block's registers. The minimum delay is 0
for every port but ``rst_n``. The figures come from the top's functional and
shift constraints, which also drive every input from an ``sg13g2_buf_4`` and
load every output with 10 fF. The chip's real drivers and loads take their place
in chip-level timing.

.. list-table:: Functional mode
   :header-rows: 1
   :widths: 46 10 22 22

   * - ports
     - clock
     - input delay
     - output delay
   * - ``rx*_data``, ``rx*_valid``
     - ``clk``
     - 50% (3.76 ns)
     -
   * - ``frame_sync``
     - ``clk``
     - 35% (2.63 ns)
     -
   * - ``res_ready``
     - ``clk``
     - 40% (3.01 ns)
     -
   * - ``res_data``, ``res_valid``, ``res_last``, ``res_rx``,
       ``res_period``, ``res_frame``
     - ``clk``
     -
     - 40% (3.01 ns)
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``,
       ``hready``, ``hresetn``
     - ``hclk``
     - 45% (9.0 ns)
     -
   * - ``hreadyout``, ``hrdata``, ``hresp``, ``irq``
     - ``hclk``
     -
     - 45% (9.0 ns)
   * - ``scan_in[8:0]``, ``scan_en``, ``test_mode``, and ``scan_out[8:0]``
     - ``clk``
     - 50% (3.76 ns)
     - 45% (3.38 ns)
   * - ``scan_in[9]``, ``scan_out[9]``
     - ``hclk``
     - 50% (10.0 ns)
     - 45% (9.0 ns)
   * - ``rst_n``
     -
     - at most 7.52 ns to the synchronizer
     -

.. list-table:: Scan shift, both clocks at 40 ns
   :header-rows: 1
   :widths: 46 10 22 22

   * - ports
     - clock
     - input delay
     - output delay
   * - AHB inputs, ``hresetn``, ``scan_in[9]``, and ``hreadyout``,
       ``hrdata``, ``hresp``, ``irq``, ``scan_out[9]``
     - ``hclk``
     - 50% (20 ns)
     - 45% (18 ns)
   * - every other input and output, ``rst_n`` included
     - ``clk``
     - 50% (20 ns)
     - 45% (18 ns)

Every input is registered at the boundary and every output comes from a
register, with two exceptions that the handshakes need (specification, Port
registers). ``res_ready`` loads the stream's output register and moves its
FIFO directly, and the AHB address and control inputs pass through the
address decode into the address-phase registers. Both are held to the
budgets above.

The hand-off SDCs give these delays as numbers. Each counts from the clock
arrival at the register nearest the mean arrival, on the final layout,
late for a maximum delay and early for a minimum one. An input delay adds
the arrival and an output delay subtracts it, so the maximum output delay
of ``res_data`` at slow is 3.008 - 3.741 = -0.733 ns against the ideal
``clk`` edge. The SDC picks its corner from the kit's Liberty that the
session has loaded, or from ``sdc_corner`` set before ``read_sdc``, and sets
the clocks propagated.

.. list-table:: Reference clock arrivals of ``corr_top`` (ns), late and early
   :header-rows: 1

   * - corner
     - ``clk``
     - ``hclk``
   * - slow
     - 3.741, 3.385
     - 1.935, 1.751
   * - typical
     - 2.375, 2.148
     - 1.262, 1.142
   * - fast
     - 1.626, 1.471
     - 0.884, 0.800

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` 7.52 ns, ``hclk`` 20 ns
   * - scan shift
     - 1
     - 1
     - both 40 ns

Either of ``scan_en`` and ``test_mode`` opens every clock gate. ``scan_en``
also selects the scan inputs, and ``test_mode`` hands ``rst_n`` straight to
the correlator flops, past their synchronizer. In functional use the chip
holds both low. Only these two modes are constrained and timed at sign-off.
No capture mode is constrained, so capture with ``scan_en`` low and
``test_mode`` high has not been timed.

.. list-table::
   :header-rows: 1

   * - chains
     - run through
     - clock
   * - 0 and 1, 2 and 3, 4 and 5, 6 and 7
     - tiles 0, 1, 2 and 3, two chains each
     - ``clk``
   * - 8
     - the top's ``clk`` logic
     - ``clk``
   * - 9
     - the top's ``hclk`` logic
     - ``hclk``

No chain mixes clocks. The chains are stitched by location after placement,
so their lengths come from the build. In functional mode each ``scan_out``
shows the last flop of its chain and must be ignored.

What the block expects
----------------------

The block relies on the front end, the DSP and software for the rules below.
Each is given in full, with its outcome when broken, in the section of the
interface document named beside it.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - rule
     - interface section
   * - ``frame_sync`` is one ``clk`` cycle long and comes exactly 16 cycles
       before the frame's first sample word. The words then follow with no
       gap.
     - Frames and samples
   * - The front end leaves at least 16 cycles without sample words between
       frames. An earlier ``frame_sync`` is ignored.
     - Frames and samples
   * - The DSP takes 4 x LAGS / 2 words (112) per 256 ``clk`` cycles on
       average while all four receivers are in the frame. Eight periods are
       buffered, and later ones are dropped.
     - Result stream
   * - Settings and swap requests complete at least 500 ns before the
       ``frame_sync`` that must take them.
     - When a write takes effect
   * - Software writes code only into the inactive bank, requests a swap only
       after it has read PENDING clear, and writes no code while a swap is
       pending.
     - Register map, Code memory
   * - Code accesses and swap requests are made only while READY reads 1,
       which after ``hresetn`` waits for the correlator domain's echo.
     - Code memory, Resets
   * - AHB transfers are 32 bits wide and word-aligned.
     - Register map

For example, software brings the block up as follows:

1. Release both resets and wait until BANK reads READY.
2. Write the four codes into bank B (0x800 to 0xBFC).
3. Write CODE_SEQ, PERIODS, RX_EN and IRQ_EN, then write 1 to BANK.
4. After 500 ns the front end may send ``frame_sync``. That frame commits the
   swap and runs on bank B, and BANK then reads ACTIVE 1 with PENDING clear.
5. The next codes go into bank A while frames run on bank B, followed by
   another swap request.

Hand-off views
--------------

``make handoff`` writes the views of each level into
``build/handoff/LEVEL/``, where LEVEL is ``corr_tile`` or ``corr_top``,
together with a generated MANIFEST that lists them. The chip places only
``corr_top``. The tile's views are needed for flat timing, since the top's
netlist instantiates ``corr_tile`` four times.

.. list-table::
   :header-rows: 1
   :widths: 36 34 30

   * - file
     - content
     - use
   * - ``LEVEL.gds``
     - the full layout. The top's includes the tiles' and the SRAMs' layouts.
     - chip assembly, DRC and LVS
   * - ``LEVEL.lef``
     - the abstract: outline, pins and obstructions
     - chip floorplan and routing
   * - ``LEVEL_slow_1p08V_125C.lib``, ``LEVEL_typ_1p20V_25C.lib``,
       ``LEVEL_fast_1p32V_m40C.lib``
     - timing models of the boundary, each written with one corner loaded
       and then bounded by flat timing of the final layout (below)
     - chip-level timing with the block as a cell
   * - ``LEVEL.v``
     - the final netlist
     - flat timing, LVS, gate-level simulation
   * - ``LEVEL_slow_1p08V_125C.spef``
     - parasitics at max RC
     - flat timing at the slow corner
   * - ``LEVEL_typ_1p20V_25C.spef``
     - nominal parasitics
     - flat timing at the typical corner
   * - ``LEVEL_fast_1p32V_m40C.spef``
     - parasitics at min RC
     - flat timing at the fast corner
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - the level's constraints for each mode, with the port delays resolved
       on the final layout at every corner. They read no file.
     - flat timing, and the exceptions a chip constraint set must keep

The Liberty models describe the block at its boundary only, and the
chip's own drivers and loads set the transitions and loads at its pins.
OpenSTA's model writer leaves out the derates and takes every input as
ideal, so at the top's ports its models read up to 0.31 ns of setup and
0.31 ns of hold better than flat timing, 3.6 ns better at the release of
``rst_n``, and had no check on its assertion. Each model is therefore
bounded: its checks become tables over the data transition and its
clock-to-output tables are shifted at each load, both fitted to flat timing
of the final layout with the netlists and SPEFs of both levels. A pin's
slack is that of the worst path through it, or to or from it at a port, as
a timing report gives it. ``make model-compare`` times the bounded models
against flat at every corner and fails on any pin that reads more than
5 ps better.

This table gives the comparison of release 1.5's hand-off (``make
model-compare`` at commit d6c734b, 48 of 48 runs passed). The tile's bounded
models read at most 3.0 ps better than flat inside this top
(``u_tile3/prof_data[20]``, hold).

.. list-table:: What the bounded ``corr_top`` model is accurate to
   :header-rows: 1
   :widths: 40 30 30

   * - pins and conditions
     - better than flat by at most
     - worse than flat by at most
   * - every port, both modes, with the hand-off SDC's drivers and 10 fF,
       and with 0.15 to 1.5 ns at the inputs and 20, 40, 70, 100, 170 and
       250 fF at the outputs
     - 1 ps
     - 1 ps at the outputs; at the inputs 0.260 ns at ``rst_n`` (setup,
       shift, fast) and 96 ps at ``scan_in[5]`` (setup, slow) under the
       SDC's drive
   * - inputs and outputs between those, as sessions at 0.22 ns and 30 fF,
       0.42 ns and 55 fF, 0.7 ns and 85 fF, 0.95 ns and 135 fF, and 1.3 ns
       and 210 fF read them
     - 4.0 ps (``hrdata[24]``, hold, 210 fF, slow)
     -
   * - 2.0 ns at the inputs and 400 fF at the outputs
     - 38 ps of setup at ``scan_out[3]`` (fast), 16 ps of hold at
       ``rx0_data[13]`` (slow)
     -

``make model-compare`` runs every row of this table on every build and
fails when a fitted or in-between run reads more than 5 ps better than
flat. Within 250 fF and 1.5 ns the model needs no margin beyond those 5 ps.
Above them its tables continue their last slopes and shifts, so a chip
that drives an input more slowly or loads an output more heavily should
time that port flat or add margin that grows with the transition and the
load. Each input check is one table over the data transition that serves
both the SDC's driving cell and a set transition, which leaves pessimism
at the SDC's own drive. ``rst_n`` keeps one model for both modes, and the
functional mode sets its setup check, which leaves the shift mode
pessimistic. The tile's models are fitted inside this top only, for its
flat timing and its sign-off.

Spare cells
-----------

Both levels carry groups of spare cells for metal-only changes, so that a
late logic fix after the hand-off needs new masks for the metal and via
layers only. ``build/handoff/LEVEL/LEVEL.spares.tsv`` lists every spare
cell of the level with its cell, place in um and group, and every spare
cell's name begins with ``spare_``. A group holds two scan flops
(``sg13g2_sdfrbpq_1``), two ``sg13g2_inv_1``, two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, an ``sg13g2_mux2_1``, an ``sg13g2_xnor2_1`` and an
``sg13g2_buf_4``, with a tie-high and two tie-low cells. Every register of
a level lies within 150 um of a group. The tile's groups lie over its lag
groups and its shadow chain, so each of the four tile instances carries its
own. The top's lie at the west end, along the band above the SRAMs, in each
SRAM channel and at the east end.

The spare logic's inputs are tied and its outputs are open. A change
disconnects the inputs it needs from their tie cells and wires them and
the output on the metal layers. The spare flops already take their area's
gated clock and scan enable and sit on the scan chains, with D tied low and
RESET_B tied high, so a change rewires only D, RESET_B and the loads of Q,
and the clock tree and the chains stay as they are. A spare flop's Q also
feeds the next flop's scan input, which a change leaves in place.

Every spare cell of releases 1.4 and 1.5 is free.

Releases
--------

Release 1.0 is the signed-off layout: a clean build of commit 2b0e194
gives SIGNOFF PASS at both levels and passes the project's own checks. Its
SDCs sourced the sign-off command's ``sdc.tcl``, and its models were the
model writer's own. Release 1.1 has the same layout, byte for byte, with
self-contained SDCs and bounded models. Release 1.2 is a new layout of the
same RTL: the top's clock tree is built to tighter targets before routing
and the ECO after routing leaves it alone, both levels carry the spare
cells above, and the top's model is fitted over input transitions as well.
Its ports, pins, outline and constraints are those of release 1.1.
Release 1.3 is version 0x02, a metal-only change of release 1.2's top: it
differs on Metal1 to Metal5 and Via1 to Via4 alone, in the wires of eleven
nets, and its LEF, pins and constraints are release 1.2's. Release 1.4 is a
new layout of the top of version 0x02, in which the crossings' held data,
the code response and the memories' address and data registers have no
reset. Its tile is release 1.2's, and its ports, pins, outline and
constraints are those of release 1.2. Release 1.5 has release 1.4's
layout, byte for byte, with new bounded models of both levels, fitted and
compared by the worst path at each pin. What was not checked
and what stays open are listed under Open items in the repository's
overview, with the runs behind each figure.
