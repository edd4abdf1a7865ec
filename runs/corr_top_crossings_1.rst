corr_top crossings, run 1
=========================

A clean ``make signoff`` of 9e45345 missed setup at the slow corner by
0.061 ns, in both modes, on the path from the ``hclk`` register
``u_code_cdc.src_data_q[41]`` (the access bank, named
``u_code_feeder.access_bank$_DFF_PN0_`` in the netlist) through the feeder's
read mux ``bank_rdata[access_bank]`` into the ``clk`` register
``u_code_cdc.g_response.resp_q`` (``code_resp[3]$_DFF_PN0_``). The path is
bounded by the ``set_max_delay 7.52 -ignore_clock_latency`` of the crossing
section of the top's constraints. Looking at why a crossing path has a mux in
it at all gave three findings, which this run fixes in the RTL:

* C1. Data of the launching domain passed through logic before the first
  register of the capturing domain. The code access fields fed the feeder's
  bank check, bank select, address mux and read mux directly, the control
  snapshot's swap and PENDING bits fed ``swap_pending`` through logic, the
  code answer reached ``hrdata``, ``hresp`` and ``hreadyout`` through their
  muxes and an inverter, and the status snapshot fed STATUS, BANK.PENDING and
  the BANK read mux.
* C2. ``bank_wdata`` loaded ``access_wdata`` in every ``clk`` cycle, not only
  on the synchronized request.
* T2. The four-state simulation ran on a patched copy of
  ``rtl/result_stream.sv``, because Icarus 13 aborts on the committed file::

     rtl/result_stream.sv:143: assert: ../elab_expr.cc:2677: failed assertion
     base_index.size()+1 == net->packed_dimensions()

Changes
-------

Every crossing now ends in a plain register of the capturing domain, loaded
only on the synchronized request or acknowledge, and only that copy feeds
logic. The copy's own load enable or clock gate is the only thing in front of
it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - crossing
     - copy
     - what moved
   * - code access, hclk to clk
     - ``take_bank``, ``take_addr``, ``take_write`` and ``bank_wdata`` in
       ``code_feeder``, loaded when ``code_request`` finds the feeder idle
     - The feeder has a new state ``ACCESS_TAKE`` between the copy and the
       bank request, so the memory is used one ``clk`` cycle later.
       ``bank_wdata`` loads only with the copy (C2).
   * - control snapshot, hclk to clk
     - ``ctrl_held`` (the handshake's own copy), now also for bits 22 and 23
     - ``frame_ctrl`` reads the swap bits from the copy a cycle after
       ``ctrl_arrival`` and applies them combinationally (``swap_armed``), so
       a frame sees the swap and the settings of one snapshot in the same
       cycle as before.
   * - code answer, clk to hclk
     - ``u_ahb.code_reply``, on its own gate opened at ``code_done``
     - ``hrdata``, ``hresp`` and ``hreadyout`` load from the copy one
       ``hclk`` cycle later.
   * - status snapshot, clk to hclk
     - ``status_held`` (``CAPTURE`` of ``u_status_cdc``)
     - STATUS, BANK.PENDING, ACTIVE and BUSY update one ``hclk`` cycle later.

The array of read tags in ``result_stream`` (``stage_tag``) is now declared
packed, which Icarus reads, and ``signoff/scripts/four_state.py`` simulates
the files of ``designs/corr_top.json`` as they stand, with no patch. The
``[[crossing]]`` entries of the top name the new registers, and the comments
of the crossing section in both SDC files now give the reason for the
bound. Its value (one ``clk`` period) is unchanged.

Crossing paths at synthesis
---------------------------

Both netlists were made by the synthesis stage of the committed flow
(02e02ef), the committed RTL into ``build/rtl_work/before`` and the changed
RTL into ``build/rtl_work/corr_top`` (``make LEVEL=corr_top
BUILD=build/rtl_work/<folder> synth``). OpenSTA read each with the kit's slow
Liberty, the SRAMs' and the routed tile's slow views and
``constraints/corr_top.func.sdc``, with ideal clocks and no parasitics, and
ran ``report_checks -path_delay max -from [get_clocks hclk] -to [get_clocks
clk]`` and the reverse, once over all endpoints and once from the start
registers of each group. Figures are the worst ``set_max_delay`` slack of
each group in ns.

.. list-table::
   :header-rows: 1
   :widths: 28 12 30 30

   * - group
     - direction
     - before (endpoints)
     - after (endpoints)
   * - code access
     - hclk to clk
     - +4.762, ``access_bank`` to ``bank_addr[10]`` (87)
     - +6.791, ``access_bank`` to ``take_bank`` (42)
   * - control snapshot
     - hclk to clk
     - +6.853, ``ctrl_swap`` to ``swap_pending`` (23)
     - +7.039, to ``ctrl_held[10]`` (24)
   * - requests and acknowledges
     - hclk to clk
     - +7.016 (3)
     - +7.013 (3)
   * - code answer
     - clk to hclk
     - +6.630, ``code_resp[32]`` to ``hreadyout`` (34)
     - +7.039, to ``u_ahb.code_reply[32]`` (33)
   * - status snapshot
     - clk to hclk
     - +6.355, ``status_raw[3]`` to ``hrdata[3]`` (17)
     - +7.077, to ``status_held[0]`` (10)
   * - requests, acknowledges, READY
     - clk to hclk
     - +7.036 (4)
     - +7.037 (4)

The old worst path left the bank bit with a fanout of 66 and went through
five cells of the bank check and address mux. The new worst is the load
enable of the copy alone (arrival times in ns)::

   before
   u_code_feeder.access_bank$_DFF_PN0_/Q (sg13g2_dfrbpq_1)   1.016
   _3591_/Y (sg13g2_xnor2_1)                                 1.324
   _3594_/Y (sg13g2_nand3b_1)                                1.537
   _3595_/Y (sg13g2_a21oi_1)                                 1.712
   _3596_/Y (sg13g2_nand2_1)                                 2.175
   _3607_/X (sg13g2_mux2_1)                                  2.551
   u_code_feeder.bank_addr[10]$_DFF_PN0_/D                   slack 4.762

   after
   u_code_feeder.access_bank$_DFF_PN0_/Q (sg13g2_dfrbpq_1)   0.252
   _5154_/Y (sg13g2_nor2_1)                                  0.304
   _5155_/Y (sg13g2_a21oi_1)                                 0.440
   u_code_feeder.take_bank$_DFFE_PN0P_/D                     slack 6.791

The path that failed at sign-off (``access_bank`` to ``code_resp``) no longer
exists, because ``code_resp`` now loads from ``clk`` registers only. These
slacks have no wires in them. The routed figure comes only from the next
layout.

.. list-table::
   :header-rows: 1

   * - figure, top synthesis
     - before
     - after
   * - cells (10 macros included)
     - 5,354
     - 5,472
   * - flops
     - 2,098
     - 2,157
   * - clock gates
     - 18
     - 20
   * - flops behind a gate (``gated_flops.py`` on ``1_synth.v``)
     - 1,980 (94.4%)
     - 2,036 (94.4%)
   * - area as Yosys ``stat`` gives it (um2)
     - 141,241
     - 145,017

The 59 new flops are the feeder's 10 copy bits and one state bit, the 33 bits
of the code answer copy, the 10 of the status copy, bits 22 and 23 of
``ctrl_held``, which were unused before, and three one-cycle delays of the
arrival and answer strobes.

Function and equivalence
------------------------

``signoff run signoff/corr_top.toml --only design,bench,coverage,mutants -j
4`` on a checkout of 02e02ef with the changed files gave design 14 of 14,
bench 16 of 16, coverage 100% of lines and 99.5% of branches, and mutants 2 of
2 with six survivors. They are the survivors of the test plan, now numbered
7, 12, 28, 99, 100 and 105, except the stream's ``busy`` stuck at 1, which
the new draw does not hold. ``bench_cycles`` went from 11,175 to
11,178 and the power window moved by 23 ns. The same run with ``--only
design,bench`` on the committed RTL gave 14 of 14 and 16 of 16. A short bench
of our own, kept out of the repository, made 40 code writes and reads of bank
B at ten phases of ``clk`` against ``hclk``: every access took 6 wait states
before and 7 or 8 after, and the settings copy took at most 50 ns after the
write in both.

``python3 -B signoff/scripts/four_state.py --out build/rtl_work/four_state``
now reads the committed files::

   PASS four_state: 0 of 3199 samples of res_valid, res_last, hreadyout, hresp,
   irq and scan_out unknown from 62.60 ns after reset, frame of 112 words,
   STATUS 00000040

With ``--define INJECT_X`` it fails as it should (19 of 3,199 samples
unknown, the first ``irq x`` at 5,294.08 ns). The run before the change, on
the patched copy, had 0 of 2,950 samples unknown. It has more samples now
because the code accesses take longer.

Yosys proved the old and new ``result_stream`` equal after ``prep``,
``memory_map`` and ``async2sync``, with ``equiv_make``, ``equiv_simple -seq
5``, ``equiv_induct -seq 5`` and ``equiv_status -assert``: 465 of 465
``$equiv`` cells proved, covering every output and every register. The
``stage_tag`` wires were left out of the name matching, because the unpacked
array puts element 0 at the top of the flattened vector and the packed one at
the bottom. The same script fails with 320 unproven cells on a copy that reads
``capture_word`` from ``stage_tag[1]``. A second proof of this kind (237 of
237 cells) shows that ``frame_ctrl`` with the swap bits from the copy gives
every output in the same cycle as before, for the same arrivals and
snapshots. It fails (2 unproven) when ``swap_held`` ignores the commit.

The crossing check on the new synthesized netlist, linked into a database
and run with a copy of the top's configuration that points ``files.odb`` at
it, passed 12 of 12 items. Every crossing it found ends in one of the copies
above or in the first stage of a synchronizer. With the old netlist the same
entries fail, naming ``ctrl_raw``, ``status_raw`` and ``swap_pending`` as
unlisted crossings. ``signoff run --early`` on the new netlist passed lock,
sdc, constrained and exceptions.

Not run
-------

Placement, routing and sign-off timing of the new RTL were not run, so the
crossing paths' routed slack is not known yet. ``signoff run
signoff/corr_top.toml --only crossings`` on the committed configuration reads
the layout of the old RTL (``build/corr_top/6_final.odb``) and fails there,
because the new entries name registers that it lacks. It has to be run again
on the next layout. Gate-level simulation, equivalence of a netlist and the
project's own checks after the flow were not run.
