Redstart-CORR specification
===========================

Redstart-CORR is the PMCW range correlator bank of a four-receiver automotive
radar SoC. Each receiver delivers 16 one-bit samples (eight I, eight Q) per
cycle of the 133 MHz correlator clock, and each of four identical correlator
tiles forms 56 range lags of its receiver every cycle, accumulated over a
code period of 2,048 chips (256 cycles). The top feeds the transmit code to
all tiles, keeps each receiver's range profiles in SRAM and streams them to
the radar DSP over a 64-bit valid/ready port. Software sets it up over
AHB-Lite on the 50 MHz fabric clock. The block is a hard macro in IHP SG13G2,
built hierarchically with the tile hardened once and placed four times.

What is seen at the ports and registers is given in the Redstart-CORR
interface document. This document gives the design behind it, with its sizes,
budgets and floorplan. It follows the Redstart-CORR architecture plan and
keeps its names. Where it differs, the reason is given in place.

Function
--------

A sample bit and a code chip read +1 when set and -1 when clear. For lag L
and sample n the product is +1 when the sample bit equals the chip sent at
n - L, so one cycle of eight samples contributes 2 * popcount(XNOR) - 8, a
value from -8 to +8. A 13-bit two's-complement accumulator per lag for I and
another for Q holds the sum over a period, which lies between -2,048 and
+2,048.

The correlator needs, for word t of a period, the chips from
8t - (LAGS - 1) to 8t + 7, which is a window of LAGS + 7 = 63 chips with the
design's 56 lags. The window slides by eight
chips a cycle over the transmitted chip sequence, without a break at period
boundaries. So lag L at chip n < L of period p uses chip 2048 + n - L of the
code of period p - 1, which is what the echo carries. The first window of a
frame is loaded in parallel with the last LAGS - 1 chips of period 0's code
and the first eight of it, because the transmitter leads every frame with that tail.

Example. With LAGS = 56, window bit i of word t is the chip at index
8t - 55 + i. For word 0 of a frame, bits 0 to 54 are chips 1,993 to 2,047 of
period 0's code (bits 9 to 31 of code word 62 and all of word 63), and bits
55 to 62 are chips 0 to 7 (bits 0 to 7 of word 0).

Frames and periods
~~~~~~~~~~~~~~~~~~

A frame starts on ``frame_sync``, which the front end asserts exactly 16
cycles before the first sample word. Within that lead we commit a pending
bank swap, read the first code words, build window 0 and open the clock
gates. ``frame_ctrl`` latches RX_EN, CODE_SEQ, PERIODS and the bank at an
accepted ``frame_sync``, so a register written during a frame applies to the
next one. Period p uses code CODE_SEQ[p mod 4] of the active bank.

A ``frame_sync`` is accepted only when no frame is running, that is, after
the last sample word of the previous frame has been registered. Earlier ones
are ignored and set a sticky status bit. Restarting or queuing would either
lose the running frame or need a second set of frame state, and a front end
that keeps the 16-cycle gap between frames never meets the case. A frame with
no receiver enabled, or with PERIODS = 0, runs no period and takes no result
slot, but still commits a pending swap. Otherwise the slot of each of its
periods would hold a mask of 0000, which the stream can never release.

At the end of each period the accumulators are copied into shadow registers,
and the next period starts by loading its first count instead of adding it,
so periods follow with no gap. The shadows are unloaded while the next period
runs. After a frame's last word, ``frame_ctrl`` sends one closing slot that
makes the last copy.

A cycle in which a receiver's ``valid`` is low inside a frame contributes zero
to every lag of that receiver and sets the receiver's GAP bit. The code keeps
moving.

Pipeline
--------

Every receiver sees the same five register stages from its sample pins to its
accumulators, within the requirement's limit of six, so lag alignment never
depends on the receiver.

.. list-table::
   :header-rows: 1

   * - stage
     - where
     - registers
   * - S1
     - top, west edge (``smp_ingress``), and ``code_feeder``
     - sample and ``frame_sync`` input registers, tile control from
       ``frame_ctrl``, and one window register per tile
   * - S2
     - tile, south edge
     - tile input registers for samples, window and control
   * - S3
     - tile, each group of eight lags
     - local copies of the sample word and of the 15 window bits the group
       uses
   * - S4
     - tile, each lag
     - popcount of I and of Q as a signed count
   * - S5
     - tile, each lag
     - accumulators

The window and the tile control are registered at S1 together with the
samples, so the three meet at every later stage in the same cycle. Take
``frame_sync`` at the pins in cycle c. It is in its S1 register in cycle
c + 1, the first sample word is in S1 in cycle c + 17, and the window and
control for word t must be in their S1 registers in cycle c + 17 + t.

The accumulate loop adds a 5-bit count into 13 bits in one cycle. The count
is registered at S4, so the loop is one adder and a load multiplexer.

Code feeder
~~~~~~~~~~~

The active code bank is read one 32-bit word every four cycles into a small
prefetch buffer, which runs from the end of one period's code into the start
of the next. The window shifts down by eight chips each cycle and takes the
next byte of the chip sequence at its top, and it is loaded in parallel only
for window 0. The SRAM's clock-to-output is about 5.3 ns at the slow corner,
so every SRAM output is captured by flops placed at its pins with no logic in
between, and a read takes two cycles from address to captured data. Within
the 16-cycle lead we read words 62, 63, 0 and 1 of period 0's code, which
leaves about ten cycles of margin.

The feeder keeps one window register per tile, all loaded from the same next
value, each clocked by that tile's root clock gate. A tile that is not in the
frame then gets a window bus that holds still, which the two-receiver power
target needs, since the window bus is the longest wire of the design.

Tiles
~~~~~

A tile holds S2 to S5 for its receiver. Its 56 lag slices form seven groups
of eight lags. Each group has its own clock gate and its own S3 copies of the
sample word, the control bits and the 15 window bits it uses (window bits
LAGS - 8 - 8g to LAGS + 6 - 8g for group g), so no input of the tile drives
more than seven groups. The shadow registers form a chain of LAGS / 2 words of
64 bits that shifts one word per cycle out of the tile's profile port, so the
unload takes 28 of the 256 cycles of a period.

The architecture plan placed the groups in bands from south to north. The
timing-driven placer instead lays them out in a ring that starts beside the
south edge and goes up one side and down the other. The shadow chain runs
from group to group around that ring, so its links stay short, and every
group is within reach of the input registers at the south edge. The routed
tile has 1.2 ns of setup slack, so we kept the placer's arrangement rather
than fence the groups into bands, which would have needed channels for the
repair buffers.

Since every count is 2 * popcount - 8, it is even, so bit 0 of every count,
accumulator and shadow register is always 0. Synthesis removes those 336
flops, and the tile drives bits 0, 16, 32 and 48 of its profile port from tie
cells. The sign-off configuration lists them as constant outputs, and the
top's constraints hold them at 0 by case analysis.

Results
~~~~~~~

A profile is LAGS bins of 26 bits. We store two bins per 64-bit word, each
bin as I and Q sign-extended to 16 bits, so a profile is LAGS / 2 words. Eight
profiles of 32 words fill one 256x64 SRAM exactly, so the design supports
LAGS from 48 to 64 in steps of 8, although the requirements accept up to 72.

``result_collector`` writes each word of a tile's profile into its
receiver's SRAM at address 32 * slot + word. It keeps a free-running write
slot pointer and ``result_stream`` a read pointer, each three bits with a wrap
bit, across frames. A slot is taken at the copy that ends a period, and it
records the period's receiver mask, its period index and its frame number.
The write pointer moves on once the slot's profiles are all written. The
stream starts a slot only when the write pointer has passed it, sends the
profiles of the receivers in its mask in ascending order, and releases the
slot after it has read the last word of the last receiver from SRAM. When a
period ends while all eight slots are held, the period is dropped for every
receiver, and OVERFLOW and the interrupt are set. Because each slot carries
its period index and frame number to ``res_period`` and ``res_frame``, the
DSP can see which period is missing.

The result SRAMs are single-port. A profile write has priority over a stream
read, and the read is retried in the next cycle. With ``res_ready`` high the
stream needs 112 read cycles per period, and the writes take 28 cycles of each
SRAM, so a period's results leave within the next period.

Throughput is 4 x LAGS bins every 256 cycles, which is 224 bins with LAGS =
56, with no gap between periods.

Port registers
~~~~~~~~~~~~~~

Every port of both levels is registered at the boundary, with two exceptions
that a handshake needs. ``res_ready`` drives the load of the stream's output
register and the read pointer of its FIFO, because a valid/ready port that
registered ready first would repeat a word after every stall. The AHB address
and control inputs pass through the address decode into the address-phase
registers, as a zero-wait AHB-Lite slave must. Both paths are held to their
port budgets (40% of ``clk`` and 45% of ``hclk``).

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - use
   * - ``u_code_bank0``, ``u_code_bank1``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - code banks A and B, four codes of 64 words each
   * - ``u_result_mem0`` to ``u_result_mem3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - one per receiver, eight profiles deep

Every SRAM sits behind its wrapper (``sram_256x32``, ``sram_256x64``), which
ties the BIST ports off and A_DLY to 1, as the macro's datasheet asks.

``rst_n`` can assert at an edge that the root gate has already let through
to a memory. The registers that drive the memories' address and data pins
therefore have no reset, and only the enables are cleared at once. Such an
edge writes the addressed word or leaves it, and no other word. The result
memories take their address select from a copy of the write enable without a
reset.

Software writes the inactive code bank over AHB and requests a swap, which is
committed at the next accepted ``frame_sync``. The feeder reads only the
active bank and AHB is allowed only on the inactive one, so the two never
meet on one SRAM. The check is made in the correlator domain in the cycle in
which the access would use the memory, against the same active-bank register
that selects the feeder's bank. The outcome of each case is listed in the
interface document (Code memory).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 7.52 ns (func), 40 ns (shift)
     - correlator: ingress, frame control, feeder, tiles, results, stream
   * - ``hclk``
     - ``hclk``
     - 20 ns (func), 40 ns (shift)
     - fabric: AHB slave and registers

The two clocks are asynchronous. The chip idles between frames most of the
time, so the idle power target (15% of full load) is met by gating near the
clock root. A few ``clk`` flops stay on the free-running clock: the
``frame_sync`` input register, ``frame_ctrl``, the reset synchronizer and the
``clk`` side of every crossing, except the copy of the code access fields,
which sits in the feeder behind the top root gate that a code request opens.
One root gate feeds the rest of the top's
correlator logic and the SRAM clocks. It is enabled during a frame and its
lead and unload, while the stream holds a word or a written slot, while a
crossing request is pending, and until the feeder has finished a code access
that it started. One root gate for each tile feeds that tile's
``clk`` pin and its window register, enabled from the lead of a frame in
which the receiver takes part until that receiver's last profile is
unloaded.

The sample input registers are behind their own gate, opened from an
accepted ``frame_sync`` to the end of the frame. The architecture plan left
them on the free-running clock. We gate them because the top's own netlist
must have 90% of its flops behind a gate, and the samples are read only
inside a frame.

Inside the tile each group of eight lags has its own gate, enabled by the
registered tile-active control and its two delays, and the shadow chain has
another, enabled by a copy or an unload. So at least 90% of the flops of each
level are behind a gate in that level's own netlist. In the ``hclk`` domain
the registers and the held data of the crossings are behind gates enabled by
their writes. Every gate is ``sg13g2_slgcp_1`` behind the ``clock_gate``
wrapper, with SCE driven by ``scan_en`` or ``test_mode``.

Resets
------

``rst_n`` asserts asynchronously and deasserts through the two-flop
``reset_sync`` in the ``clk`` domain, bypassed in test mode. The tiles get the
synchronized reset as a timed input. ``hresetn`` resets the ``hclk`` domain
directly, because AHB requires its release to be synchronous to ``hclk`` and
a synchronizer would let the slave stay in reset for two cycles in which the
master can already start a transfer. The architecture plan had a
``reset_sync`` on ``hresetn`` too. We dropped it for that reason, and time
``hresetn`` as an ``hclk`` input instead.

What each reset alone does, and its minimum length, is given in the interface
document (Resets). The 100 ns minimum of ``rst_n`` covers the ``hclk`` side
seeing READY fall through its two-flop synchronizer (at most three ``hclk``
cycles, 60 ns) and dropping a waiting request before the correlator side
leaves reset, with margin for the asynchronous phase. The 60 ns minimum of
``hresetn`` covers the ``clk`` side seeing a request fall, finishing a code
access that it has already started (up to five ``clk`` cycles, 37.6 ns) and
dropping its acknowledge, so that no stale acknowledge meets a new request.
A reset of the domain that holds a crossing's data, or the response of a
code access, can assert while the other domain copies them. Neither register
has a reset, so the copy gets the values that were sent. Each is loaded
before the other side may read it, the data when a transfer starts and the
response when the access is taken. An acknowledge that was already crossing
when ``rst_n`` fell thus ends the access with its own answer if it arrives
before READY falls, and with ERROR otherwise.

After ``hresetn`` a swap that the correlator domain committed before the
first snapshot of the reset reached it is reported back after the release,
and that report would clear the PENDING of a request made right after it.
The first snapshot after ``hresetn`` therefore carries a resync bit, the
correlator domain echoes it in its next status snapshot, and the ``hclk``
side shows READY, and takes swap requests and code accesses, only once the
echo is back. Every report of an older swap leaves before the echo does.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - scheme
   * - control snapshot (RX_EN, CODE_SEQ, PERIODS, swap request, resync)
     - hclk to clk
     - four-phase handshake, data held until acknowledged
   * - code memory access (bank, address, write, data) and its response
       (read data, error)
     - hclk to clk and back
     - four-phase handshake, request held until acknowledged, response held
       until the request falls
   * - status events (GAP, OVERFLOW, SYNC_IGNORED, FRAME_DONE, swap
       committed), levels (ACTIVE, BUSY) and the resync echo
     - clk to hclk
     - four-phase handshake, events gathered until sent
   * - READY
     - clk to hclk
     - two-flop synchronizer
   * - ``rst_n``
     - outside to clk
     - ``reset_sync``

The handshakes are built from ``cdc_handshake``, whose request and
acknowledge cross through ``sync_2ff``, and whose data are held stable while
the request is high, so the data cross as a qualified group. On the receiving
side the data are first copied into a plain register of that domain, loaded
at the synchronized request (for the code answer, at the synchronized
acknowledge), and only the copy feeds logic: ``ctrl_held``, the feeder's
``take_bank``, ``take_addr``, ``take_write`` and ``bank_wdata``,
``u_ahb.code_reply`` and ``status_held``. Every crossing path then runs from
a register to a register, and its ``set_max_delay`` of one ``clk`` period is
met with room to spare. The control
snapshot is sent after every write to RX_EN, CODE_SEQ, PERIODS or BANK, after
``hresetn`` and when READY rises. A register written while a snapshot is on
its way is sent in the next one.

Status events are gathered in the ``clk`` domain until a snapshot leaves, and
set the STATUS bits on arrival. BANK.PENDING is set in the ``hclk`` domain by
the swap request and cleared by the "swap committed" event or by READY
falling. While it is set, the ``hclk`` side refuses every code write, so no
write can slip into the pending bank before the request has crossed.
Every control snapshot also carries PENDING, and the ``clk`` side drops a swap
that it has not committed when a snapshot arrives with PENDING clear, which is
how ``hresetn`` cancels a request that has already crossed. Only the request
bit arms a swap, so a snapshot that leaves after a commit, before the commit
event is back, cannot arm it again.

Scan and modes
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - scan_en
     - test_mode
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 7.52 ns, ``hclk`` 20 ns
   * - ``shift``
     - 1
     - 1
     - both 40 ns

Full scan in both domains, with no chain mixing clocks. Each tile has two
chains, stitched by location after placement, and the top has one chain on
``clk`` and one on ``hclk``, ten in all. The tile's scan ports are declared in
its RTL with outputs tied low, so its LEF and RTL agree. No chain ends on the
first stage of a synchronizer. In test mode the clock gates are open and the
correlator reset bypasses its synchronizer.

Floorplan
---------

The first figures of the architecture plan assumed about 22 um2 per cell and
63.5 um2 per scan flop. The flow derived every outline from the measured
cell area after scan replacement, and the measured values are recorded in
Sizes below. The outlines were then frozen with the RTL, and the top's
floorplan now takes its die as a setting (``DIE_SIZE``), so that a later
netlist fills the outline rather than moving it.

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - tile
     - core utilization 50%, about twice as tall as wide, every signal pin on
       the south edge
   * - top
     - die 1.5:1, starting utilization 52%
   * - tile row
     - four tiles west to east (tile0 to tile3) along the north, channels of
       at most 25 um with no logic
   * - spine
     - along the south, holding all top logic and the SRAMs

We measure the top's utilization as its own standard-cell and SRAM area over
the core area outside the tile outlines, at global placement with scan flops
in. Counting the tiles' outlines as full would make 52% meaningless.

The spine follows the data flow from west to east:

1. sample ingress and ``frame_ctrl`` at the west end, beside the sample pins;
2. result block A, holding ``u_result_mem0`` and ``u_result_mem1``, under
   tiles 0 and 1;
3. the code feeder with both code banks at the centre, so the window reaches
   every tile within about 1.3 mm;
4. result block B, holding ``u_result_mem2`` and ``u_result_mem3``, under
   tiles 2 and 3;
5. the result stream, the AHB registers and the crossings at the east end,
   beside their pins.

Each SRAM pair is stacked with the lower macro mirrored (MX), so both face a
shared channel of about 90 um that holds their capture flops and write logic.
The gaps between stacks are at least 80 um, for two 40 um halos, and are the
ways into those channels. ``clk`` enters on the south edge in the gap east of
the code banks, and the root gates are placed in the band directly above it.
Pins on the south edge (``clk``, ``rst_n``, scan and test) use only the
stretches not backed by an SRAM stack. A band of about 150 um between the tile
row and the SRAM blocks carries the sample buses, the window bus and the
profile ports. The top routes signals on Metal1 to Metal5, which may cross
the SRAMs on Metal5 only.

Sample ports are on the west edge in receiver order, and the result stream,
AHB and ``hclk`` pins on the east edge.

Power grid
----------

The tile grid is Metal1 rails with Metal4 and Metal5 straps, and its supply
pins are the Metal5 straps. The top has a TopMetal1 and TopMetal2 grid and
ring, reaches the tile pins from TopMetal1, and crosses each SRAM's Metal4
supply pins with Metal5 straps. TopMetal2 lines wider than 5 um keep 5 um
apart where they run side by side for over 50 um (the kit's TM2.bR). The
static IR-drop limit of 3% is shared as 1.0% inside the tile and 2.0% in the
top, since the drops of the two levels add. Electromigration is held to the
technology LEF's DC current limits.

Clock tree
----------

The budget across the hierarchy is 4.6 ns of insertion and 0.6 ns of skew at
the slow corner. We plan 1.8 ns inside the tile from its clock pin, including
the group gates, and at most 2.6 ns from ``clk`` to each tile pin, 4.4 ns in
all, which leaves 0.2 ns of margin. The tile's Liberty carries its internal
insertion (1.30 to 1.46 ns at slow), and the top's tree is built to that
latency so that top flops, SRAM clock pins and tile flops are balanced. The
path from ``frame_ctrl`` to the root gates is budgeted, because its
flops' clock arrives late against the gates' own clock pins, which sit near
the root. The path loses most of the insertion delay, so the gate enables
come straight from flops with no logic after them.

Every pin of the clock trees is held to a slew of 0.4 ns at the slow corner
(``set_max_transition -clock_path`` in each mode), and every register clock
pin to 150 ps at typical. That is the output transition of the kit's
``sg13g2_buf_8`` at about a fifth of its 2.4 pF load limit, and it maps to
about 0.26 ns at typical by the 1.54 ratio of the kit's buffer tables. A
clock gate, ``sg13g2_slgcp_1``, reaches 0.4 ns with only 65 fF, about
300 um of wire.

The tree is built to tighter release targets at the tree stage, so that the
routed tree meets them before any repair and the ECO after routing has no
reason to touch it.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release target
   * - skew across the hierarchy over every ``clk`` sink, slow
     - 0.6 ns
     - 0.50 ns
   * - insertion, slow
     - 4.6 ns
     - 4.3 ns
   * - ``hclk`` port registers from their mean arrival, slow
     - 0.6 ns
     - 0.50 ns
   * - slew at every clock-tree pin, slow
     - 0.4 ns
     - 0.36 ns
   * - slew at register clock pins, typical
     - 150 ps
     - 135 ps

The ``clk`` tree follows the data flow. The root gates sit together in the
band over the ``clk`` pin, in the gap east of the code banks. The four tile
gates' trunks run west and east along the band under the tile row to each
tile's clock pin on its south edge, 230 um for tile 2 and up to 1.3 mm for
tile 0. The top gate's tree spreads along the band to the register groups
of the spine and down the gaps between the SRAM stacks into their channels,
and a macro tree reaches the six SRAM clock pins. The ingress gate's tree
runs west to ``smp_ingress`` beside the sample pins. The ``hclk`` gates sit
among their registers at the east end, each with a small tree of its own.

Trunks are ``sg13g2_buf_16`` cells, one beside each gate whose net runs
further than 200 um and one every 400 um on the way to each far load, and
they run on Metal4 and Metal5. The router keeps the nets that reach
registers on the signal layers, so no leaf buffer stands more than 60 um
from the centre of its registers. On Metal4 and Metal5 a buf_16 drives
400 um of wire in about 35 ps, where on Metal2 and Metal3 release 1.1's
leaf nets of up to 850 um reached 0.42 ns of slew. We use no non-default
rule beyond the one that the tree builder puts on its root nets: the
trunks' slew stays well inside the target on single-width Metal4 and
Metal5, and wider wires would take tracks from the band, which carries the
sample and window buses.

The tree stage times the tree with a clock wire model of its own: the kit's
resistance of Metal4 and Metal5 and a capacitance fitted to the extraction
of a routed top, because the kit's values read every cell of the tree 11 ps
fast and the sinks 0.29 ns early on average. The tiles' insertion is
balanced against the top's sinks at the tree stage: each branch (a gate's
clock input, or the free subtree's) is brought towards the mean arrival of
its clock's sinks, a tile pin counting with the middle of its tile's
Liberty insertion, and the early tile pins are delayed until they are level
with the latest, no later than 2.5 ns at slow. The global route stage then
balances the leaves once more on the routes' parasitics, which see the
detours round the SRAM stacks into the channels: every leaf group that lags
the 90th percentile of the leaves' arrivals by a whole buffer delay
(0.11 ns) gets buffers ahead of it.

The ECO after routing repairs data paths only, and sign-off's frozen check
holds its clock trees to the routed database's. If the built tree missed a
specification limit (not a release target) after three well-founded
attempts, release 1.1's clock repair in the ECO would run again, with its
cells listed under the frozen check's ``except`` and the reason given.

Spare cells
-----------

Both levels carry spare cells for metal-only changes, so that a late logic
fix needs new masks for the metal and via layers only. A group holds two
scan flops, two inverters, two NAND2, two NOR2, a MUX2, an XNOR2 and an
``sg13g2_buf_4``, with one tie-high and two tie-low cells for their inputs.
The logic's outputs are open. The flops take the gated clock of their area
and its scan enable before the tree is built and sit on the scan chains, with
only D and RESET_B tied, so they are ordinary gated sinks of the tree and a
change rewires data pins only. Every spare cell's name begins with
``spare_``, followed by its group's place in um.

Groups are placed from the registers: every register of a level lies within
150 um of a group. In the tile they lie over the lag groups and the shadow
chain, so all four tiles carry them. In the top they lie at the west end
(``smp_ingress``, ``frame_ctrl``), along the band above the SRAMs, in each
SRAM channel, and at the east end over the stream, the AHB registers and the
crossings. The spares stay under 2% of the tile's cells and under 5% of the
top's own placed cells. They are added by the flow after global placement,
and the RTL has none.

Tile port budgets
~~~~~~~~~~~~~~~~~

The tile's inputs all come from S1 registers in the top and its outputs go to
registers at the result SRAMs. With a balanced tree, a top register launches
at the same clock arrival as the tile's registers, so the tile's budgets
count from its mean clock arrival:

.. list-table::
   :header-rows: 1

   * - tile ports
     - budget
     - reason
   * - ``smp_*``, ``win``, ``ctl_*``
     - input 50% (3.76 ns)
     - the top's register and the wire from the feeder at the die centre to
       the farthest tile, up to about 1.3 mm with buffers
   * - ``rst_n``
     - input 30% (2.26 ns)
     - the reset tree inside the tile reaches about 3,500 flops
   * - ``prof_*``
     - output 50% (3.76 ns)
     - the wire to the collector's registers below the tile row
   * - ``scan_*``
     - input 50%, output 45%
     - the top's default

Metal-only change (version 0x02)
--------------------------------

Version 0x02 of release 1.3 is release 1.2's top with new wiring on Metal1 to
Metal5 and Via1 to Via4. Every cell keeps its master and place, fill
included, and so do the tile, the clock tree, the scan chains, the pins and
the outline. A BANK read returns ACTIVE and BUSY with the status copy of its
own ``hclk`` cycle applied, and ID reads version 0x02 (interface document,
Register map). Since release 1.4 the RTL in the tree is version 0x02, laid
out afresh. Release 1.3's change was a patch (``eco/version2.patch``) to
release 1.2's RTL, model and bench, and the patch and the ECO stage that
applied it run at commit 422bed2. The spare cells, nets and layers named in
the rest of this section are those of release 1.3's layout.

The change needs one new logic term and moves four pins:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - read data
     - change in the netlist
   * - BANK bit 0 (ACTIVE)
     - the read multiplexer's pin on ``u_ahb.bank_active`` moves to that
       register's D net, its next state
   * - BANK bit 3 (BUSY)
     - the same for ``u_ahb.frame_busy``
   * - ID bit 8
     - the ID term's input of the bit's AND-OR gate goes to a tie-low
   * - ID bit 9
     - a spare NAND2 forms the ID select from the decode of ``haddr[4:2]``
       and the register read qualifier, and a spare MUX2 ahead of the bit's
       repair buffer passes the read data, or a tie-high while ID is read

The spares come from group ``x2017_y163``, the group nearest the read
logic: ``nand0``, ``mux0``, ``tielo1`` and ``tiehi0``. The two tie cells also
still tie the group's unused inputs. The group's other ten cells and every
other group stay free. The rewiring script finds
the registers, the decode and the group by query and checks that no cell
was added, removed, resized or moved.

Eleven nets change their pins, and only they are routed again, in a
routing session of their own in which every other net is special and its
wires are fixed shapes. The new wires are then added to the rewired
database, whose other wires no router has read. The mask comparison with
release 1.2 lists nine changed layers, Metal1 to Metal5 and Via1 to Via4.

Sizes
-----

The requirements estimate 18,000 cells per tile and 12,000 in the top's own
logic. The locked cell limits are 24,000 for the tile and 16,000 for the top,
so that with the size check's factor of 1.5 synthesis may reach twice the
estimates.

The first synthesis of the tile (the flow's synthesis stage, slow corner
cells, before scan and placement buffers) gave these counts. The tile size
follows LAGS almost linearly, at about 320 cells a lag.

.. list-table::
   :header-rows: 1

   * - LAGS
     - cells
     - cell area (um2)
   * - 48
     - 15,581
     - 284,072
   * - 56
     - 18,116
     - 330,267
   * - 64
     - 20,671
     - 377,718

LAGS = 56 comes nearest the estimate of 18,000 cells, so the design uses 56
lags, and throughput is 224 bins every 256 cycles. The plan's 64 lags would
have been 15% over the estimate.

The first synthesis of the top's own logic (tiles and SRAMs as black boxes,
LAGS = 56) gave 5,348 cells and 141,197 um2, with 2,099 flops and 18 clock
gates. That is 45% of the estimate of 12,000 cells. The estimate allowed for
logic that the design does not need: the feeder shifts one window and copies
it into four registers, the slot records are 144 flops, and the crossings move
a few dozen bits. We therefore correct the planned size of the top's own logic
to about 5,500 cells, or about 7,000 once placement has added its port and
repair buffers. The locked planned cells (16,000) stay as they are, since they
only bound synthesis from above. With about 20,700 placed cells in each tile,
the whole block holds about 90,000 placed cells before the clock tree, near
the requirements' figure of 84,000.

The top's floorplan follows from these sizes (runs record corr_top_place_1):
the tile is 637.44 x 1,256.22 um, the die 2,656.80 x 1,769.04 um at 1.5:1,
the channels between tiles are 15.36 um, the SRAM stack channels 92.90 um,
and the band between the tile row and the SRAMs 121.88 um. The band is
narrower than the architecture plan's 150 um, because the 56-lag tile is
shorter than the planned one and the die is set by 52% utilization. A trial
global route of the placed top had no overflow.

Margins of the signed-off build
-------------------------------

The release 1.4 layout (runs record resets_1) leaves these margins
against the budgets above and the release targets of the clock tree.

.. list-table::
   :header-rows: 1

   * - budget
     - limit
     - release target
     - release 1.4
     - margin to the limit
   * - insertion across the hierarchy, slow
     - 4.6 ns
     - 4.3 ns
     - 3.924 ns
     - 0.68 ns
   * - ``clk`` to the tile pins, slow
     - 2.6 ns
     -
     - 2.380 ns
     - 0.22 ns
   * - insertion inside the tile, slow
     - 1.8 ns
     -
     - 1.664 ns
     - 0.14 ns
   * - skew over every ``clk`` sink, slow
     - 0.6 ns
     - 0.50 ns
     - 0.327 ns
     - 0.27 ns
   * - ``hclk`` port skew, slow (sign-off)
     - 0.6 ns
     - 0.50 ns
     - 0.236 ns
     - 0.36 ns
   * - clock-path slew, slow
     - 0.4 ns
     - 0.36 ns
     - 0.346 ns
     - 0.054 ns
   * - clock pin slew, typical (flat)
     - 150 ps
     - 135 ps
     - 77 ps
     - 73 ps
   * - static drop, tile / top / both
     - 1% / 2% / 3%
     -
     - 0.04% / 0.10% / 0.14%
     - large
   * - setup, tile / top (sign-off, slow)
     - 0
     -
     - +1.295 / +0.143 ns
     -
   * - hold, tile / top / flat (fast)
     - 0
     -
     - +0.109 / +0.149 / +0.109 ns
     - above the 0.05 ns aimed at

The clock-path slew keeps the least margin of the clock budgets, 0.054 ns
to its limit and 14 ps to the release target. The drop shares (1% to the
tile and 2% to the top) leave the grid large margins.

RTL freeze
----------

The RTL was frozen at commit 6a07ff4. At that point all twelve testbench
runs passed, coverage was 100% of lines and 99.5% of branches, and the mutant
check passed (43 of 52 caught, 2 proved equivalent). From then on an RTL
change needs a reason from a report, a review or a failing test, and the run
record that follows names it. The last change is release 1.4's reset mend
(commit 8901eee, runs record resets_1).
