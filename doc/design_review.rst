Design review
=============

The architecture plan was reviewed before any design work from three sides:
ordinary operation, limits with errors and mode changes, and budgets. A second
review of the plan later added cases S1 to S5, and the plan of release 1.2
(a clock tree built to its targets, and spare cells) was reviewed in the
same way, with its own cases S1 to S5 in the last table. Each finding below is a fault
that could be shown with a failing case. The specification carries every fix,
and the last column names the testbench run (``test=NAME`` of
``corr_tb``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``frame_sync`` and the first sample word arrived together, so window 0
       (words 62, 63 and 0 of the first code, each read with a 5.2 ns access)
       was ready five cycles late and the first 40 chips of period 0 were
       correlated against a stale window. A swap that crossed three cycles
       before ``frame_sync`` gave a frame whose first window came from the old
       bank.
     - high
     - ``frame_sync`` leads the first word by exactly 16 cycles. The swap is
       committed at ``frame_sync`` and window 0 is built within the lead. AHB
       writes to the pending bank get ERROR until the commit, and BANK shows
       the running bank.
     - ``test=r1``
   * - R2
     - All top logic, including the ``frame_sync`` register, ``frame_ctrl``
       and the ``clk`` side of the crossings, sat behind the root gate. Once
       the first frame ended the gate closed, so the next ``frame_sync`` was
       never seen, a code write waited forever and the last period's stream
       words stalled.
     - high
     - The ``frame_sync`` register, ``frame_ctrl``, the reset synchronizer and
       the ``clk`` side of every crossing run on the free-running clock. The
       top gate is open during a frame and its unload, while the stream holds
       a word or a written slot, and while a crossing request is pending.
     - ``test=r2``
   * - R3
     - With CODE_SEQ = {0, 1, 0, 1} and a target at lag 40 in period 1, a
       periodic window correlated the first 40 samples (chips 2,008 to 2,047
       of code 0) with code 1, so the peak fell and every lag picked up
       cross-code residue.
     - medium
     - The window slides over the transmitted sequence across period
       boundaries. Only window 0 of a frame is loaded in parallel, from the
       tail of period 0's code.
     - ``test=r3`` and ``test=model_cases`` (case alt_codes)
   * - R4
     - Frames of 100 periods wrote slot (period mod 8), so the next frame
       started in slot 0 and the stream sent stale slots or periods out of
       order. Under backpressure period P + 8 overwrote slot P while it was
       being sent.
     - high
     - Free-running write and read slot pointers with wrap bits across
       frames. The stream starts a slot once it is written and releases it
       after its last word. A period that finds all slots held is dropped for
       every receiver, with OVERFLOW and the interrupt.
     - ``test=r4``
   * - R5
     - A receiver disabled for frame F + 1 lost its last profile of frame F,
       because its tile gate closed while the profile was still unloading. An
       enable arriving at cycle 128 of a period gave a profile of stale sums
       plus 128 cycles of samples.
     - high
     - ``frame_ctrl`` latches the enables, CODE_SEQ, PERIODS and the bank at
       ``frame_sync``. Each slot stores its receiver mask. A tile gate stays
       open while a period runs with its receiver in the mask or while that
       receiver's profile unloads.
     - ``test=r5``
   * - R6
     - The size check allows 1.5 times the planned cells, so settings of
       36,000 and 24,000 would have let synthesis reach 54,000 tile cells and
       36,000 top cells, which the floorplan cannot hold.
     - medium
     - The planned cells are 24,000 for the tile and 16,000 for the top, so
       synthesis stops at twice the estimates. The locked limits carry them.
     - size check at the first synthesis of each level (Sizes in the
       specification)
   * - R7
     - Only the shadow chain had a gate in the tile, 1,664 of about 4,190
       flops. The 90% target holds at each level, and the top's root gates are
       not in the tile's netlist.
     - medium
     - Each group of eight lags has its own gate, enabled by a registered
       tile-active control. The tile's insertion budget grows to 1.8 ns, with
       2.6 ns in the top, 4.4 ns in all.
     - gated-flop count of each level's netlist; insertion and skew across
       the hierarchy on the routed design
   * - R8
     - The code banks stacked at the die centre reached the south core edge,
       so a ``clk`` pin near the centre landed on a macro. Only about 630 um of
       the south edge was not backed by SRAM, for clock, reset, scan and test
       pins.
     - medium
     - ``clk`` enters in the gap east of the code banks, and the root gates
       sit in the band above it. Gaps between stacks are at least 80 um, and
       south-edge pins use only the stretches not backed by SRAM.
     - floorplan check in CI and the top's placement
   * - S1
     - A ``frame_sync`` that arrived while a frame was still running latched
       the next frame's mask and code, so the gates of disabled tiles closed
       in mid-period and the last slot waited forever for its profiles. The
       plan gave no minimum spacing and no outcome.
     - high
     - A ``frame_sync`` is accepted only after the last sample word of the
       running frame. An earlier one is ignored and sets SYNC_IGNORED. The
       front end leaves at least 16 cycles without samples between frames.
     - ``test=r1``
   * - S2
     - After a dropped period the stream carried nothing that told the DSP
       which period was missing, so it took every later period, and every
       later frame, as the one before.
     - medium
     - Each slot stores its period index and a 4-bit frame number, which leave
       on ``res_period`` and ``res_frame`` beside ``res_rx``.
     - ``test=r4``
   * - S3
     - A read of bank B, checked as legal on the AHB side, was still crossing
       when ``frame_sync`` committed the swap to B, so the feeder and AHB
       wanted B's single port in the same cycle and one of them read a wrong
       word.
     - high
     - Every code access is checked in the correlator domain, in the cycle in
       which it would use the SRAM, against the register that selects the
       feeder's bank. Any access to the active bank gets ERROR, and so does a
       write while a swap is pending.
     - ``test=r1``
   * - S4
     - A frame that started with no receiver enabled took slots with mask
       0000. The stream could never release them, later periods were dropped
       as overflow until reset, and the full slots held the root gate open.
     - medium
     - A frame with RX_EN = 0 (or PERIODS = 0) runs no period and takes no
       slot, but still commits a pending swap.
     - ``test=r4``
   * - S5
     - A write in the first ``hclk`` cycle after ``hresetn`` rose was lost
       with an OKAY response, because the two-flop reset synchronizer held the
       slave in reset for two more cycles.
     - medium
     - ``hresetn`` is released synchronously to ``hclk``, as AHB requires, is
       timed as an input, and resets the ``hclk`` domain directly.
     - ``test=resets``

Implementation review
---------------------

A review of the first signed-off layout and of the clean rebuild that failed
after it gave the findings below. They changed the RTL of the crossings, the
flow's parasitics and clock trunks, and the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A clean rebuild missed setup at slow by 0.061 ns from the ``hclk``
       register holding the access bank, through the code bank's read mux,
       into the ``clk`` register of the code answer. Every crossing had logic
       of the launching domain in front of the first register of the
       capturing one, so its ``set_max_delay`` bound a logic path.
     - high
     - Each crossing is copied into a plain register of the capturing domain
       on the synchronized request or acknowledge, and only the copy feeds
       logic. The constraints give the reason for the one-period bound.
     - runs record corr_top_crossings_1; signoff's crossings and slack
       checks
   * - C2
     - ``bank_wdata`` loaded the held access data in every ``clk`` cycle, so
       a strict crossing check would flag it, and it toggled for nothing.
     - low
     - It loads only with the access copy.
     - runs record corr_top_crossings_1
   * - F1
     - The ECO and the final stage timed both corners on the nominal
       extraction, while sign-off takes max RC at slow and min RC at fast.
       The ECO read +0.364 ns where sign-off read -0.061 ns.
     - high
     - Every extraction also writes a slow and a fast SPEF with the
       capacitance scaled by 1.12 and 0.88, and each stage reads the file of
       its corner. The estimates before routing scale the layer RC the same
       way, and the ECO repairs setup with 0.1 ns of margin.
     - runs record corr_top_closure_1
   * - F2
     - The signed-off top had its stages up to detailed routing made before
       a constraint change and never rebuilt, so a clean rebuild gave another
       layout.
     - high
     - Every stage runs on four threads whatever the caller asks, and a
       release is built only from a clean checkout. Two clean builds gave
       the same routed figures.
     - runs record corr_top_closure_1
   * - F3
     - Repair before routing estimated a new net along a straight wire, so
       the sample buses' detours round the SRAM stacks were missed, and the
       ECO buffered every driver within 20% of its load limit.
     - medium
     - The global-route stage repairs again on the new nets' global routes
       until none is over a limit, and the ECO's repair buffers drive
       1.2 pF at least. The blanket rule is gone.
     - runs record corr_top_closure_1
   * - F4
     - ``flow/corr_top`` held copies of five common stage scripts.
     - low
     - The common platform script reads the macros' Liberty as a setting,
       and each stage has one script.
     - identical DEFs of both levels at every stage through stitching
   * - K1
     - The nets from the tile and ingress clock gates to their trees' roots
       ran up to 1.3 mm from an ``sg13g2_slgcp_1`` with slews up to 1.27 ns
       at slow.
     - high
     - A 0.4 ns clock-path slew limit in every mode, and a buffer beside
       each gate whose net runs over 200 um with a repeater every 500 um.
       ``make check-clock-slew`` reads every clock-tree pin at each corner
       and mode (0.397 ns worst on the clean build of 76cb9d7).
     - runs records clock_checks_1 and corr_top_closure_1
   * - K2
     - Sign-off's ``clock_skew_ns`` (0.636 ns) spans the top's own flops of
       the worst clock, while the project's check (0.519 ns) covered only
       part of the ``clk`` sinks.
     - medium
     - The project's check takes every ``clk`` sink: top flops, SRAM clock
       pins and each tile's flops through its own arrivals. It read 0.845 ns
       on the build of cf8f68b. The ECO now balances ``clk`` and ``hclk``
       on the extraction, and the clean build of 76cb9d7 reads 0.390 ns
       across the hierarchy and 0.368 ns of ``hclk`` port skew, whose
       216 port registers are every ``hclk`` register.
     - runs records clock_checks_1, corr_top_closure_1 and
       corr_top_closure_2
   * - T1
     - With ``hresetn`` asserted across a swap request's transfer, a
       ``frame_sync`` right after the release commits the cut swap, its
       report clears the PENDING of a new request made right after READY,
       and the next settings snapshot withdraws that request, so the next
       frame runs on the old bank (10 of 57 points).
     - high
     - The first control snapshot after ``hresetn`` asks for an echo, and
       READY shows only once a status snapshot brings it back, by when every
       report of an older swap has arrived. The global route stage, where
       its first layout stopped, now routes every net again after each
       repair.
     - ``test=reset_race`` with seeds 1 to 10 and 17, on the RTL and, at
       seed 17, on the netlists of the clean build of 76cb9d7
   * - T2
     - The four-state simulation ran on a patched copy of
       ``result_stream``, because Icarus aborts on one declaration.
     - low
     - The declaration is packed, proved equal to the old one, and the check
       runs on the committed files.
     - runs record corr_top_crossings_1

Release 1.2: clock tree and spare cells
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With every spare input tied, clock pin included, the tile's groups
       give spare flops whose clock pins have no clock, and the project's
       clock-tree check stops on them before it prints skew or insertion.
       Spares that exist before the tree stage would lead the tree script
       from a spare's clock net to a tie cell. Later, a leaf net already at
       fanout 8 can't take a spare flop by metal without breaking sign-off's
       fanout limit.
     - high
     - Spare flops take their area's gated clock and scan enable before the
       tree is built and sit on the scan chains, with only D and RESET_B
       tied.
     - ``make check-clock-tree``, ``make check-gated-flops`` and
       ``make scan-sim`` on the routed tile and top with spares (runs record
       clock_tree_1)
   * - S2
     - The plan did not say what gives way if the built tree misses a
       specification limit. Release 1.1's tree as built had 22 ``hclk``
       sinks over 150 ps at typical (up to 315 ps) and 0.845 ns of skew, and
       with the ECO barred from the clock such a tree would fail sign-off's
       clock check.
     - high
     - Only the release targets and the clock-free ECO may go to
       signoff/pending. If a specification limit is missed after three
       attempts, the earlier clock repair runs, its cells are listed under the
       frozen check's ``except`` with a reason, and the release still passes.
     - the clean ``make signoff`` of the release (runs record clock_tree_1)
   * - S3
     - The frozen check compares clock-tree cells, places and sinks, not
       wiring. The ECO's reroute list took clock nets (over 1,200 nets a
       round), and an antenna repair on a rerouted clock net added a buffer,
       which the frozen check then fails.
     - medium
     - Clock nets stay out of the ECO's reroute list (a round stops if a
       clock net's pins change), an antenna on a clock pin gets a diode, and
       the clock figures are measured again on the final database.
     - the frozen check in the top's sign-off, ``make check-clock-route``
       and ``make check-clock-tree`` (runs record clock_tree_1)
   * - S4
     - The SRAMs are about 119 um tall, so a group in the band reaches only
       about 31 um into a 93 um channel. About 19 groups of 15 cells give
       about 285 cells, over 2% of the top's own cells, and the listed places
       left out the west end and the band, where the distance check would
       fail.
     - medium
     - The top's groups cover every place that has registers, its channels
       each with groups of their own, under 5% of its own placed cells. The
       tile keeps 2%.
     - ``make check-spares`` on both levels, which prints the largest
       distance and the spare count, and ``make spares-selftest``
   * - S5
     - The clock-tree check had 0.6 ns and 4.6 ns written in, the slew
       check read 0.4 ns from the SDC, and sign-off used 150 ps, so a layout
       with 0.58 ns of skew, 4.5 ns of insertion, 0.39 ns of slew and 148 ps
       passed all three.
     - medium
     - The project's checks take the release targets as settings that fail
       under their own names, and each level's sign-off configuration
       tightens the clock-pin slew to 135 ps and sets a goal of 0.50 ns on
       port skew. The locked limits are unchanged.
     - ``make checks`` and ``make checks-selftest``, and sign-off on the
       release build

Release 1.3: version 0x02 as a metal-only change
------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - On release 1.2's routed top the detailed router reads stored wires
       at SRAM pins and ports as diagonal (DRT-1010), so an ECO that routes
       in place strips and routes every such net again (1,307 and 1,238 in
       two rounds of release 1.2's ECO, runs record corr_top_eco_1). That
       moved the clock figures by up to 0.02 ns and needed antenna buffers,
       which a metal-only change can't add, and no frozen item held the
       wires.
     - high
     - The touched nets alone are routed, in a session of their own where
       every other net is special and its wires are fixed shapes, and only
       their new wires are added to the rewired database. The change's
       frozen table compares the wires and vias of Metal1 to TopMetal2 with
       only the touched nets excepted by name.
     - sign-off's frozen check with ``base_layers`` and ``layers`` and its
       ``nets_rerouted`` figure on ``corr_top-eco1``, and ``make
       check-masks``
   * - M2
     - The top's synthesis leaves the tile out only when its files are
       named as hardened RTL, so a copy of the RTL in build/ would flatten
       all four tiles (about 4 x 18,100 cells), fail the size check and
       equivalence, and, written into release 1.2's folder, rebuild release
       1.2 from the patched netlist.
     - high
     - The patched RTL is synthesized in the change's own folder with
       release 1.2's script, the copies of the tile's files named as
       hardened RTL. Release 1.2's folder is only read.
     - sign-off's ``size`` and ``equiv`` checks on ``corr_top-eco1``, and
       release 1.2's DEFs from the same clean build against md5 90034eea
       (top) and db1ac015 (tile)
   * - M3
     - The project's own checks read the top's final database, netlist,
       parasitics and design file, which are release 1.2's, so the figures
       that rerouting moves would go unmeasured on the change.
     - medium
     - ``make checks-eco1`` runs the same checks on the change's layout,
       netlist, parasitics and design file, into a folder of their own, and
       ``make signoff`` runs it with the scan test of the change's netlist.
     - the clean ``make signoff`` of the release, with both tops' checks in
       its log
   * - M4
     - The interface specification gave version 0x01 and a BANK read in a
       commit cycle with the old ACTIVE, so a bench written from it would
       test the opposite of the change.
     - medium
     - The specification describes version 0x02 and says how version 0x01
       differs.
     - the bench test ``bank_commit`` and the ID read, which fail on release
       1.2's RTL (``make eco1-bench-on-1.2``) and pass on the patched RTL
   * - M5
     - The spare table listed every ``spare_`` cell by name and the
       integration notes called every spare output open, which is false for
       the cells the change used.
     - medium
     - The change's spare table marks each spare that drives a load with
       what it now does, and the integration notes name the group used.
     - ``make handoff``'s table for version 0x02 and ``make
       eco1-handoff-selftest``

Release 1.4: resets under a crossing or a memory
-------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An RX_EN write, then ``hresetn`` 24 ns after its data phase and a
       ``frame_sync`` while ``hresetn`` is low. ``hresetn`` cleared the
       control crossing's held data while the request was still showing on
       the ``clk`` side, so ``ctrl_held`` took RX_EN 0, CODE_SEQ 0x00 and
       PERIODS 0, and the frame ran no period. Every frame accepted during
       the reset did the same.
     - high
     - The held data of every crossing have no reset. They are loaded when
       a transfer starts, before the other side can see the request.
     - the bench case ``hreset_snapshot``, which fails on the RTL before
       the change and passes after it
   * - R2
     - ``hresetn`` cutting a code access cleared its bank, address, write
       bit and data while the feeder could still copy them, which gives a
       read of bank A word 0, or, torn at the copying edge, a write of a
       word that software never addressed.
     - high
     - As R1. The copy then holds the access as it was sent, so a cut
       write may be done or not, as the interface specification allows.
     - reasoning only: the tear needs ``hresetn`` inside the copying
       flops' setup and hold window, which no zero-delay simulation shows,
       and a copied read has no effect the bench can see
   * - R3
     - ``rst_n`` cleared the code response to ERROR while ``u_ahb``
       could copy it at the synchronized acknowledge, so a copy torn at
       that edge ended the access OKAY with part of its data cleared.
     - high
     - The response has no reset. It is loaded when the access is taken,
       with the acknowledge, so the source always copies its own answer.
       An access whose answer arrives before READY falls now ends OKAY
       with the right data, which the interface specification allows,
       where the old reset value made it ERROR.
     - reasoning for the tear; the bench case ``reset_sweep`` for the
       OKAY answers after ``rst_n``
   * - R4
     - ``rst_n`` cleared the status crossing's held data while
       ``status_held`` could copy them, giving zeros or a torn mix of
       events, ACTIVE and BUSY.
     - medium
     - As R1. Zeros were within what the interface specification allows
       after ``rst_n``, a torn mix was not.
     - reasoning only (a tear at the copying edge)
   * - R5
     - ``rst_n`` reaching the feeder's ``bank_men``, ``bank_wen``,
       ``bank_addr`` and ``bank_wdata`` inside the setup and hold window
       of the code SRAM's edge could leave the write enable high with part
       of the address cleared, so another word of the inactive bank was
       written.
     - high
     - The address and write data registers have no reset, and only the
       enables are cleared at once. At that edge the macro sees a stable
       address and data, so it writes the addressed word or leaves it.
       The result memories get the same treatment, with an address select
       without a reset, although ``rst_n`` empties every slot and a slot's
       words are written before they are read.
     - reasoning only (a reset at the memory's edge)
   * - R6
     - A reset that reaches a request or acknowledge flop just after the
       edge that raises it can leave a runt pulse there, which the other
       side's synchronizer may take. The data loaded at that edge are then
       read by the other side even though the reset cleared the request.
       They are whole unless the same reset also reached their sources
       inside their hold window. For the control and status crossings the
       sources are registers that the reset must clear, and for the code
       response they are the feeder's registers and the SRAM's captured
       read data.
     - low
     - None in this release. The two windows overlap only where the reset
       tree's skew between the request flop and the data's sources exceeds
       the sources' reset-to-output delay. Loading the data one source
       cycle before the request rises would close it, at one more cycle
       per exchange and new bounds in Crossing times.
     - not covered; listed as open
