Redstart-CORR interface
=======================

Redstart-CORR correlates the one-bit I and Q samples of four radar receivers
against a BPSK transmit code and streams range profiles to the radar DSP. This
document gives what is seen at the ports and registers of the top level
``corr_top``, and of the hardened tile ``corr_tile`` as the top uses it. It is
written so that a testbench can be built from it. The design behind it is in
the Redstart-CORR specification.

Conventions
-----------

Every rising edge of ``clk`` is a cycle. A signal "at the pins in cycle c" is
sampled by the rising edge that ends cycle c. Times at the ``clk`` pins count
from the rising edge that samples the signal. Where a bound decides which frame
uses a write, a frame uses the write if the edge that samples its
``frame_sync`` comes at or after the bound. ``LAGS`` is the number of range
lags of each tile (56 in this design). A bin is one lag of one receiver. A
profile is the ``LAGS`` bins of one receiver for one code period.

A sample bit and a code chip read +1 when set and -1 when clear.

Ports of corr_top
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - correlator clock, 133 MHz (7.52 ns)
   * - ``rst_n``
     - in
     - async
     - correlator domain reset, active low
   * - ``hclk``
     - in
     -
     - fabric clock, 50 MHz (20 ns), asynchronous to ``clk``. Both clocks
       run at their nominal frequencies, in any phase, and the times in ns
       assume them.
   * - ``hresetn``
     - in
     - hclk
     - fabric domain reset, active low, released synchronously to ``hclk``
   * - ``rxK_data[15:0]`` (K = 0 to 3)
     - in
     - clk
     - sample word of receiver K. Bits 7:0 are eight I samples and bits 15:8
       eight Q samples, bit 0 (and 8) the earliest.
   * - ``rxK_valid``
     - in
     - clk
     - ``rxK_data`` holds a sample word
   * - ``frame_sync``
     - in
     - clk
     - one-cycle pulse that announces a frame, 16 cycles ahead of its first
       sample word
   * - ``res_data[63:0]``
     - out
     - clk
     - result word, two bins (see Result stream)
   * - ``res_valid``
     - out
     - clk
     - ``res_data`` and the sideband hold a word
   * - ``res_ready``
     - in
     - clk
     - the DSP takes the word. A word moves in a cycle in which
       ``res_valid`` and ``res_ready`` are both high.
   * - ``res_last``
     - out
     - clk
     - the word is the last of its profile
   * - ``res_rx[1:0]``
     - out
     - clk
     - receiver of the profile
   * - ``res_period[9:0]``
     - out
     - clk
     - period index of the profile within its frame
   * - ``res_frame[3:0]``
     - out
     - clk
     - frame number of the profile, modulo 16
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata[31:0]``, ``hresp``
     - out
     - hclk
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - hclk
     - interrupt, high while any status bit enabled in IRQ_EN is set
   * - ``scan_en``, ``test_mode``
     - in
     -
     - both low in functional mode, both high in scan shift
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     -
     - scan chains. Chains 0 to 7 run through the tiles (two each), chain 8
       through the top's ``clk`` logic and chain 9 through its ``hclk``
       logic. Chain 9's two pins are timed on ``hclk``, the others on
       ``clk``. In functional mode each output shows the last flop of its
       chain and must be ignored. The RTL drives them low, because the
       chains are stitched after placement.

Every input is registered at the boundary, and every output comes from a
register.

Frames and samples
------------------

A frame is ``PERIODS`` code periods of 2,048 chips, one chip per sample, so a
period is 256 cycles of eight samples. The front end pulses ``frame_sync`` for
one cycle in cycle c, and the first sample word of the frame is at the pins in
cycle c + 16. Word t of the frame (t = 0 to 256 * PERIODS - 1) is at the pins in
cycle c + 16 + t, with no gap. Word t belongs to period p = t / 256 and sample
index n = 8 * (t mod 256) + j within that period, for bit j.

At an accepted ``frame_sync`` the block latches RX_EN, CODE_SEQ, PERIODS and a
pending bank swap. Later register writes apply to the next frame. Receiver K
takes part in the frame if RX_EN bit K was set. A frame runs no period when
RX_EN is 0 or PERIODS is 0, and it then writes no result, although the bank
swap is still committed and FRAME_DONE is still set. Such an empty frame has no
lead and is never running, so the next ``frame_sync`` is accepted from the
following cycle on.

In a frame, a cycle in which ``rxK_valid`` is low contributes nothing to any
bin of receiver K and sets STATUS.GAP bit K. The code keeps moving, because it
is tied to time and not to samples. Outside a frame, and for receivers that
don't take part, the sample ports are ignored.

A ``frame_sync`` is accepted only when no frame is running, that is, in a cycle
after the last sample word of the previous frame. One that comes earlier is
ignored and sets STATUS.SYNC_IGNORED, and the running frame goes on unchanged.
So the front end must leave at least 16 cycles without sample words between
frames: the first word of a frame can come 17 cycles after the last word of
the previous frame at the earliest. The profiles of a frame's last period are
still being written while the next frame starts, which is allowed.

For example, with the last sample word of a frame at the pins in cycle e, a
``frame_sync`` in cycle e is ignored, and one in cycle e + 1 is accepted and
has its first word in cycle e + 17. A frame that runs periods is running from
the cycle after its accepted ``frame_sync``, so a second pulse within its
16-cycle lead is ignored as well. An ignored ``frame_sync`` changes nothing
but SYNC_IGNORED. It latches no settings, commits no swap and is not counted
in ``res_frame``.

Correlation
-----------

Period p of a frame uses code CODE_SEQ[p mod 4] of the active bank. The code
is transmitted back to back, so the chip sequence seen by the correlator is
the concatenation of the period codes. For lag L and sample n of period p, the
product is sample(n) * chip(n - L), where chip(m) for m < 0 is chip 2048 + m of
the code of period p - 1. For period 0, chip(m) for m < 0 is chip 2048 + m of
period 0's own code, because the transmitter leads every frame with the last
chips of that code.

Bin L of receiver K for period p holds, for I and for Q separately,

    sum over n = 0 .. 2047 with valid word: sample(n) * chip(n - L)

as a 13-bit two's-complement value (-2,048 to +2,048).

Example. With a code of all ones and every I sample set, every I bin is
+2,048. If only the samples of one word carry a valid flag of zero, every I bin
of that receiver is +2,040.

Chip i of code k (i = 0 to 2,047) is bit (i mod 32) of code memory word
64 * k + i / 32 of the bank.

Result stream
-------------

Profiles leave in period order, over frames too, and within a period in
receiver order, skipping receivers that did not take part. A profile is
``LAGS / 2`` words. Word w carries bins 2w and 2w + 1:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 15:0
     - I of bin 2w, sign-extended
   * - 31:16
     - Q of bin 2w, sign-extended
   * - 47:32
     - I of bin 2w + 1, sign-extended
   * - 63:48
     - Q of bin 2w + 1, sign-extended

``res_last`` is high on word ``LAGS / 2 - 1`` of each profile. ``res_rx``,
``res_period`` and ``res_frame`` hold for a whole profile. ``res_frame``
counts accepted ``frame_sync`` pulses, including frames that run no period,
and starts at 0 for the first frame after reset. Once ``res_valid`` is high,
it stays high and the word and sideband stay unchanged until the word is
taken. While ``res_valid`` is low, ``res_data`` and the sideband carry no
meaning.

The results of a period are kept in one of eight slots until the stream has
read them out of the result memory. When a period ends while all eight slots
are still held, its profiles are dropped for every receiver, and
STATUS.OVERFLOW is set. The DSP sees the missing period as a step in
``res_period``. With ``res_ready`` held high, the stream sends the
``4 * LAGS / 2`` words of a period within the next period, so no slot is ever
held long. A DSP that takes fewer words than that per 256 cycles on average,
with all four receivers in the frame, will see drops once the eight slots are
full.

Back-pressure never reaches the front end. The frame goes on while slots are
full, later periods are kept as soon as a slot is free, and FRAME_DONE is set
as usual. With ``res_ready`` held low from an empty store, the first eight
periods to end are kept and every later one is dropped. Once ``res_ready``
rises, the kept periods leave in order, starting with the word that was held
on the port.

A slot is freed when the stream has read its last word from memory, a few
cycles before that word leaves the port. So a period is kept if the DSP has
taken the last word of the oldest held period (``res_last`` of its last
receiver) no later than the cycle in which the ending period's last sample
word is at the pins. If the DSP takes that word later, the period may be kept
or dropped, and that order is free.

Register map
------------

The registers sit on the AHB-Lite slave in the ``hclk`` domain. Only 32-bit
transfers (``hsize`` = 2) at word-aligned addresses are supported. Any other
size or alignment, at any address, gets an ERROR response, changes nothing and
reads 0. Every read that gets ERROR returns 0 on ``hrdata``. Unmapped addresses
read as 0 and ignore writes, with an OKAY response.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - address
     - register
     - access
     - fields (reset value)
   * - 0x000
     - ID
     - RO
     - 31:16 0x5243, 15:8 version 0x02, 7:0 LAGS
   * - 0x004
     - RX_EN
     - RW
     - 3:0 receiver enables (0)
   * - 0x008
     - CODE_SEQ
     - RW
     - 7:0 code index of period p mod 4 in bits 2(p mod 4)+1 : 2(p mod 4)
       (0xE4, so codes 0, 1, 2, 3)
   * - 0x00C
     - PERIODS
     - RW
     - 9:0 periods per frame (1)
   * - 0x010
     - BANK
     - R, W
     - read: 0 ACTIVE (0 for bank A, 1 for bank B), 1 PENDING, 2 READY
       (the correlator domain is out of reset), 3 BUSY (a frame is in its
       lead or its sample words). Write 1 to bit 0 to request a bank swap.
   * - 0x014
     - STATUS
     - RW1C
     - 3:0 GAP per receiver, 4 OVERFLOW, 5 SYNC_IGNORED, 6 FRAME_DONE (0).
       Writing 1 clears a bit.
   * - 0x018
     - IRQ_EN
     - RW
     - 6:0 enables of the STATUS bits for ``irq`` (0)
   * - 0x400 to 0x7FC
     - code bank A
     - RW
     - word (haddr - 0x400) / 4
   * - 0x800 to 0xBFC
     - code bank B
     - RW
     - word (haddr - 0x800) / 4

Register reads and writes complete with no wait state. Outside its own data
phases, and while ``hresetn`` is low, the slave drives ``hreadyout`` high and
``hresp`` OKAY. A read returns every write that completed before it, including
a write in the transfer just ahead of it. Bits outside the listed fields read
as 0 and ignore writes. Writes to ID, and to any bit of BANK other than bit 0,
are ignored with an OKAY response.

FRAME_DONE is set when a frame has written all its results into the slots
(or when its last period is dropped), or at once for a frame that runs no
period. STATUS events reach the register within the bound given in Crossing
times. A register write takes effect at the end of its data phase. ``irq`` is
registered and follows STATUS and IRQ_EN one ``hclk`` cycle later. An event
that reaches STATUS in the same ``hclk`` cycle as a write that clears its bit
leaves the bit set, so a clear never loses an event.
Because events take time to cross, one that happened shortly before the
clearing write (within that bound) can set the bit again after it. Repeated
events of one kind before a clear show as one set bit.

A swap request is taken when bit 0 of BANK is written as 1 while PENDING is
clear and READY is set. A request while PENDING is set is ignored, also in
the ``hclk`` cycle in which the commit clears PENDING. Two requests back to
back therefore give one swap, and software requests a swap only after it has
read PENDING clear. Writing 0 to bit 0 does nothing, and a pending swap is
withdrawn only by a reset. A BANK read returns PENDING, ACTIVE and BUSY with
the request, the commit and the status copy of the same ``hclk`` cycle
already applied. A read that shows PENDING clear after a swap request
therefore also shows the new ACTIVE, and the BUSY of the same status copy,
so software reads BANK once after a swap. From the cycle in which READY
falls because the correlator domain is in reset, ACTIVE and BUSY read 0.

Version 0x02 of the block (releases 1.3 and 1.4) behaves as above. Version
0x01 (release 1.2 and earlier) reads 0x01 in ID bits 15:8 and returns ACTIVE
and BUSY as they stood at the start of the read's cycle, so a read in the very
cycle of a commit can show PENDING clear with the old ACTIVE, and software for
version 0x01 reads BANK once more before it relies on ACTIVE.

When a write takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~

Each write to RX_EN, CODE_SEQ, PERIODS or BANK sends a control snapshot to
the correlator domain. The snapshot carries the current value of all three
settings and any swap request not yet sent, and the correlator domain
latches the settings at every accepted ``frame_sync``. A write that completes
(its data phase ends) at least 500 ns before the ``frame_sync`` pulse
applies to the frame that the pulse starts. One that completes later may
apply to that frame or to the next, and that order is free. The 500 ns cover
the settings bound in Crossing times with margin.

Within those 500 ns the following still holds:

* Writes take effect in the order in which they completed. A frame that takes
  a write also takes every earlier one, settings and swap requests alike.
* The last value written to each register always reaches the correlator
  domain, so a frame whose ``frame_sync`` comes 500 ns after the last write
  runs with every value written.
* A swap request in the window is committed either by that ``frame_sync`` or
  by the next accepted one. BANK shows which, because PENDING clears and
  ACTIVE changes with the commit.

Writes made while READY is low are sent once it is set again (see Resets).

Crossing times
--------------

Every path between the two clock domains is a four-phase handshake or a
two-flop synchronizer. A level that crosses is held by the second flop at most
three cycles of the receiving clock after it changes (one cycle to the first
sampling edge, one more when that edge resolves late, and the second stage),
and the logic behind it acts at the next edge. We count one further cycle for
a register that captures the crossing's data on the receiving side. So each
phase of a handshake takes at most five cycles of the clock that receives it,
and a whole exchange, with two phases each way, at most 10 ``clk`` + 10
``hclk`` cycles (275 ns). A new transfer waits for at most one exchange that
is already on its way. The bounds below follow from this, with ``clk`` at
7.52 ns and ``hclk`` at 20 ns, and hold while neither domain is in reset.
Exact cycle counts within them are not defined.

When no exchange is on its way, that is 400 ns after the last write to
RX_EN, CODE_SEQ, PERIODS or BANK, the last status event and the last reset,
a write is used by the correlator domain within 100 ns of completing (one
``hclk`` cycle to launch and five ``clk`` cycles for the request phase,
58 ns), and a status event reaches STATUS within 200 ns of its cause (four
``clk`` cycles to gather and launch and five ``hclk`` cycles for the request
phase, 130 ns).

.. list-table::
   :header-rows: 1
   :widths: 26 26 18 30

   * - from
     - to
     - at most
     - made up of
   * - a write to RX_EN, CODE_SEQ, PERIODS or BANK completes
     - the correlator domain uses it
     - 15 ``clk`` + 11 ``hclk`` (333 ns)
     - one exchange, launch, request phase
   * - the cause of a status event at the pins
     - the bit is set in STATUS, and the BANK levels are updated
     - 14 ``clk`` + 15 ``hclk`` (405 ns)
     - up to three ``clk`` cycles to gather the event, one exchange, launch,
       request phase
   * - end of a code access's address phase
     - end of its data phase
     - 15 ``clk`` + 12 ``hclk`` (353 ns)
     - end of the previous exchange, launch, request phase, clock gate and
       memory (five ``clk``), answer and end of the data phase (six ``hclk``)
   * - ``rst_n`` falls
     - READY falls in the ``hclk`` domain
     - 3 ``hclk`` (60 ns)
     - synchronizer
   * - ``rst_n`` rises
     - READY reads 1
     - 3 ``clk`` + 3 ``hclk`` (83 ns)
     - release through ``reset_sync``, synchronizer
   * - ``hresetn`` rises
     - a swap that is not committed is dropped in the correlator domain
     - 3 ``hclk`` + 5 ``clk`` (98 ns)
     - READY through its synchronizer again, launch, request phase
   * - ``hresetn`` rises
     - READY reads 1, and BANK.ACTIVE and BUSY are valid again
     - 19 ``hclk`` + 17 ``clk`` (508 ns)
     - the row above, the copy of the snapshot, one status exchange, launch,
       request phase, the copy of the status

The cause of GAP is the sample word with its valid flag low, of
SYNC_IGNORED the ignored ``frame_sync``, and of OVERFLOW the last sample word
of the dropped period. For FRAME_DONE it is the write of the frame's last
profile, which comes at most LAGS / 2 + 8 ``clk`` cycles after the frame's
last sample word, or the ``frame_sync`` of a frame that runs no period. A
change of ACTIVE or BUSY counts from the accepted ``frame_sync`` or from the
frame's last sample word.

Code memory
-----------

Each bank holds four codes of 64 words. The correlator reads only the active
bank, so software writes the other one and then requests a swap. The swap is
committed at the next accepted ``frame_sync``, so a frame never mixes banks.
BANK.PENDING is set by the request and clears at the commit, and ACTIVE then
changes.

A code memory access crosses to the correlator domain and holds the bus with
wait states until it has been done there, at most for the bound given in
Crossing times. The outcome of each access is fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - response
   * - read or write of the inactive bank, no swap pending
     - OKAY, done
   * - read of the inactive bank while a swap is pending
     - OKAY, done
   * - write of either bank while a swap is pending
     - ERROR, nothing written
   * - read or write of the active bank
     - ERROR, nothing read or written
   * - any code access while the correlator domain is in reset
     - ERROR
   * - the correlator domain is reset while the access waits
     - ERROR, the write may or may not have been done. An access whose
       answer arrives before READY falls in the ``hclk`` domain (at most
       three ``hclk`` cycles after ``rst_n`` falls) may still end OKAY, with
       the right data, at most five ``hclk`` cycles after ``rst_n`` falls.
   * - ``hresetn`` cuts the access
     - no response (the master is reset too). A cut write may or may not have
       been done.

Software writes again any word whose write was cut by a reset. After
``hresetn`` the next code access gets its own answer, never the answer of the
access that was cut.

The check against the active bank is made in the correlator domain in the
cycle in which the access would use the memory, so the feeder, which reads
only the active bank, never meets an AHB access on the same memory. An access
that reaches that cycle after the commit of a swap is checked against the new
active bank and gets ERROR. Near the commit either can happen, and that order
is free. Once an access to a bank has been refused because that bank became
active, every later access to it is refused until another swap makes it
inactive. A write that ends OKAY is in the bank before any frame reads it.

The ``hclk`` side sets PENDING at the end of the swap request's data phase,
so a code write in the transfer right behind the request is not yet refused
there. It is either done with OKAY or refused with ERROR in the correlator
domain, and that order is free too. Every later write gets ERROR until the
commit.

After reset bank A is active, so the first code is written into bank B and
made active by a swap and a ``frame_sync``.

Reading a result slot and writing one
-------------------------------------

Each receiver's result memory has one port. The profile writes of a period and
the stream's reads of an earlier slot can meet on it. The write always wins,
and the read waits a cycle. This changes only the timing of the stream,
never its content or order.

Resets
------

``rst_n`` resets the correlator domain alone. It stops a running frame without
results, empties every slot and the stream (``res_valid`` falls), clears the
frame counter, returns the code feeder to bank A with no swap pending, and
puts the correlator side of every crossing in its idle state. Status events
that have not reached STATUS when ``rst_n`` falls may be lost. Code memory
contents are kept. The AHB side sees READY fall, answers every code access
with ERROR until READY is set again, and forgets a pending swap
(BANK.PENDING clears). A swap request is forgotten whatever it had reached
when ``rst_n`` fell, and one made before READY is set again is ignored, so no
frame after the reset commits it. Software requests it again once READY is
set. Register values in the ``hclk`` domain are kept and are sent again to
the correlator domain once it leaves reset. Until then, a ``frame_sync``
latches the reset values (RX_EN 0), so the frame runs no period. A
``frame_sync`` that comes at least 500 ns after ``rst_n`` rises runs with the
values held in the ``hclk`` domain.

``rst_n`` is asynchronous. It must be low for at least 100 ns (five ``hclk``
cycles, 14 ``clk`` cycles), which lets the ``hclk`` side see READY fall and
drop a waiting access, and both clocks must run during that time. The
correlator domain leaves reset on the second rising edge of ``clk`` after
``rst_n`` rises. A ``frame_sync`` and sample words are taken from the third
rising edge on, and are ignored before, without setting SYNC_IGNORED.

``hresetn`` resets the ``hclk`` domain alone: the AHB slave, every register to
its reset value, STATUS and ``irq``, and the ``hclk`` side of every crossing. A
running frame and the result stream go on. A write whose control snapshot is
still crossing when ``hresetn`` falls may or may not reach the correlator
domain, and a frame accepted during the reset runs with the settings from
before that write or with it. The register reset values are sent
to the correlator domain after the reset and apply to the next frame, and a
swap that was requested but not committed is dropped. The drop reaches the
correlator domain with the reset values, so a ``frame_sync`` accepted while
``hresetn`` is low, or within the bound of Crossing times after it rises, can
still commit a swap whose request had already crossed. Such a commit is
reported back through the status crossing. The first control snapshot after
the reset asks the correlator domain for an echo, and READY reads 0, code
accesses get ERROR and swap requests are ignored until a status snapshot has
brought that echo back. By then every report of a swap requested before the
reset has arrived, and BANK.ACTIVE and BUSY are valid again. Until then they
carry no meaning. A request made as soon as READY reads 1 is committed by the
next accepted ``frame_sync`` that comes at least 500 ns after it. A status
event that happens within 1 us before ``hresetn`` rises may show in STATUS
after the reset.

``hresetn`` is asserted asynchronously and released synchronously to
``hclk``, as AHB requires, and must be low for at least three ``hclk`` cycles
(60 ns). The slave takes a transfer whose address phase is in the first
``hclk`` cycle after the release.

Both resets may be asserted together, in either order, each for its own
minimum length.

Hardened tile
-------------

The four instances ``u_tile0`` to ``u_tile3`` of ``corr_tile`` are placed in
the top. The tile's ports, as the top drives them, are listed below. All
inputs are registered at the tile edge (stage S2 of the pipeline) and all
outputs come from registers.

.. list-table::
   :header-rows: 1
   :widths: 22 6 72

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - tile clock, gated per tile in the top
   * - ``rst_n``
     - in
     - synchronized correlator reset, timed as an input
   * - ``scan_en``, ``test_mode``
     - in
     - open the tile's clock gates in test
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - the tile's two scan chains
   * - ``smp_data[15:0]``, ``smp_valid``
     - in
     - sample word of the tile's receiver, aligned with the window
   * - ``win[LAGS+6:0]``
     - in
     - code window. Bit i is the chip sent at sample index
       8t - (LAGS - 1) + i, for word t, so lag L and bit j use bit
       j + LAGS - 1 - L.
   * - ``ctl_active``
     - in
     - the slot belongs to a frame in which the receiver takes part
   * - ``ctl_load``
     - in
     - the accumulators load this slot's count instead of adding it
   * - ``ctl_copy``
     - in
     - the shadow registers take the accumulators before this slot's count,
       and the profile is unloaded
   * - ``prof_data[63:0]``, ``prof_valid``
     - out
     - profile words, ``LAGS / 2`` cycles in a row, in the word layout of the
       result stream

A word at the tile's inputs in cycle x is in the accumulators from cycle
x + 4. A slot with ``ctl_copy`` at the inputs in cycle x puts word 0 of the
profile on ``prof_data`` in cycle x + 4, with ``prof_valid`` high from x + 4
to x + 3 + LAGS / 2. The top closes each frame with one slot after its last word
that has ``ctl_active``, ``ctl_load`` and ``ctl_copy`` set. The count of that
slot is loaded and never used.
