diff -ruN a/model/corr_model.py b/model/corr_model.py
--- a/model/corr_model.py
+++ b/model/corr_model.py
@@ -41,7 +41,8 @@
 ADDR_IRQ_EN = 0x018
 ADDR_BANK_A = 0x400
 ADDR_BANK_B = 0x800
-ID_UPPER = 0x5243_0100
+VERSION = 0x02
+ID_UPPER = 0x5243_0000 | VERSION << 8
 
 # STATUS bits
 GAP_MASK = 0x0F
@@ -418,6 +419,8 @@
             ADDR_RX_EN: self.rx_en,
             ADDR_CODE_SEQ: self.code_seq,
             ADDR_PERIODS: self.periods,
+            # Untimed, so a read shows a commit's ACTIVE and BUSY together
+            # with PENDING clear, as version 0x02 does in the cycle of the commit
             ADDR_BANK: (engine.active * BANK_ACTIVE
                         | self.pending * BANK_PENDING
                         | engine.ready * BANK_READY
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -257,7 +257,7 @@
 
     def test_reset_values_and_access(self):
         registers, _ = block(lags=56)
-        expected = {cm.ADDR_ID: 0x5243_0138, cm.ADDR_RX_EN: 0, cm.ADDR_CODE_SEQ: 0xE4,
+        expected = {cm.ADDR_ID: 0x5243_0238, cm.ADDR_RX_EN: 0, cm.ADDR_CODE_SEQ: 0xE4,
                     cm.ADDR_PERIODS: 1, cm.ADDR_BANK: cm.BANK_READY, cm.ADDR_STATUS: 0,
                     cm.ADDR_IRQ_EN: 0, 0x01C: 0, 0xC00: 0}
         for address, value in expected.items():
@@ -269,7 +269,37 @@
         self.assertEqual(registers.write(cm.ADDR_RX_EN + 2, 0x3), cm.ERROR)
         self.assertEqual(registers.read(cm.ADDR_RX_EN)[0], 0)
         self.assertEqual(registers.write(cm.ADDR_ID, 0), cm.OKAY)
-        self.assertEqual(registers.read(cm.ADDR_ID)[0], 0x5243_0138)
+        self.assertEqual(registers.read(cm.ADDR_ID)[0], 0x5243_0238)
+
+    def test_bank_levels_with_the_commit(self):
+        registers, engine = block()
+        write_bank(registers, 1, [0x0F0F_0F0F] * 256)
+        settle(registers, rx_en=0x1, periods=1)
+        registers.write(cm.ADDR_BANK, 1)
+        self.assertEqual(registers.read(cm.ADDR_BANK)[0], cm.BANK_PENDING | cm.BANK_READY)
+
+        # a frame that runs: PENDING clears with the new ACTIVE and BUSY set
+        engine.clock(frame_sync=True)
+        self.assertEqual(registers.read(cm.ADDR_BANK)[0], cm.BANK_ACTIVE | cm.BANK_READY | cm.BANK_BUSY)
+        for _ in range(cm.LEAD - 1 + cm.PERIOD_WORDS - 1):
+            engine.clock()
+        self.assertEqual(registers.read(cm.ADDR_BANK)[0] & cm.BANK_BUSY, cm.BANK_BUSY)
+        engine.clock()
+        self.assertEqual(registers.read(cm.ADDR_BANK)[0], cm.BANK_ACTIVE | cm.BANK_READY)
+
+        # an empty frame right after the last word commits the next swap
+        registers.write(cm.ADDR_RX_EN, 0)
+        registers.write(cm.ADDR_BANK, 1)
+        engine.clock(frame_sync=True)
+        self.assertEqual(registers.read(cm.ADDR_BANK)[0], cm.BANK_READY)
+
+        # from READY's fall ACTIVE and BUSY read 0
+        registers.write(cm.ADDR_RX_EN, 0x1)
+        registers.write(cm.ADDR_BANK, 1)
+        engine.clock(frame_sync=True)
+        self.assertEqual(registers.read(cm.ADDR_BANK)[0], cm.BANK_ACTIVE | cm.BANK_READY | cm.BANK_BUSY)
+        engine.assert_reset()
+        self.assertEqual(registers.read(cm.ADDR_BANK)[0], 0)
 
     def test_status_rw1c_and_irq(self):
         registers, engine = block()
@@ -385,6 +415,10 @@
 
     def test_cases_are_current(self):
         folder = HERE.parent / "tests" / "cases"
+        # A patched copy of model/ has no tests/ beside it, and is run from
+        # the project root, whose cases it must still reproduce
+        if not folder.exists():
+            folder = pathlib.Path("tests") / "cases"
         for name in make_cases.CASES:
             files, _ = make_cases.build_case(name)
             for file_name, text in files.items():
diff -ruN a/rtl/ahb_regs.sv b/rtl/ahb_regs.sv
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -4,7 +4,9 @@
 // until the answer is back. Writes to RX_EN, CODE_SEQ, PERIODS and BANK are
 // forwarded in a control snapshot, and status snapshots from the correlator
 // set the STATUS bits and the BANK levels. Both answers from the correlator
-// are used from hclk copies, one cycle after they arrive.
+// are used from hclk copies, one cycle after they arrive. Version 0x02: a
+// BANK read returns ACTIVE and BUSY with the status copy of the same cycle
+// applied, as it returns PENDING.
 module ahb_regs
   import corr_pkg::*;
 (
@@ -47,7 +49,7 @@
   input  logic [10:0] status_data
 );
 
-  localparam logic [31:0] ID_VALUE = {16'h5243, 8'h01, 8'(LAGS)};
+  localparam logic [31:0] ID_VALUE = {16'h5243, 8'h02, 8'(LAGS)};
 
   localparam logic [2:0] REG_ID = 3'd0;
   localparam logic [2:0] REG_RX_EN = 3'd1;
@@ -243,6 +245,8 @@
   logic ready_rise;
   logic ctrl_change;
   logic bank_pending_next;
+  logic bank_active_next;
+  logic frame_busy_next;
 
 
   assign ready_rise = ready & ~ready_q;
@@ -252,6 +256,10 @@
   assign ctrl_data = {resync_due, bank_pending, swap_unsent, periods, code_seq, rx_en};
   assign bank_pending_next = ready & (swap_request | (bank_pending & ~(status_arrived & status_data[7])));
 
+  // The levels that the registers below take at the end of this cycle
+  assign bank_active_next = ready & (status_arrived ? status_data[8] : bank_active);
+  assign frame_busy_next = ready & (status_arrived ? status_data[9] : frame_busy);
+
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       ready_q <= 1'b0;
@@ -283,7 +291,8 @@
     end
   end
 
-  // Register reads, with the data phase write forwarded
+  // Register reads, with the data phase write forwarded and the BANK levels
+  // with this cycle's request, commit and status copy applied
   logic [31:0] read_value;
 
   always_comb begin
@@ -302,7 +311,7 @@
         read_value[9:0] = write_periods ? hwdata[9:0] : periods;
       end
       REG_BANK: begin
-        read_value[3:0] = {frame_busy, ready_seen, bank_pending_next, bank_active};
+        read_value[3:0] = {frame_busy_next, ready_seen, bank_pending_next, bank_active_next};
       end
       REG_STATUS: begin
         read_value[6:0] = status_next;
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -167,14 +167,18 @@
 Running
 -------
 
-Every run is selected by ``+test=NAME``. ``+seed=N`` seeds ``$urandom``
-(default 1), and ``+cases=a,b`` limits ``model_cases`` to some case folders.
-The twelve runs of the sign-off list together take about three seconds of
-wall time, and the Verilator build about two minutes on four threads. Sign-off
-takes twelve runs at most, so ``+test=partial`` (the frames of the workload
-with RX_EN = 0x3) is left out of the list. The power check still runs it. The
-extra bench with the enable checks runs ``r1`` and ``r5``. The last column
-names the cases of the Design review that a run answers.
+Every run is selected by ``+test=NAME``, or by several names separated by
+commas, which then run one after the other in one simulation, each from its
+own reset. ``+seed=N`` seeds ``$urandom`` (default 1), and ``+cases=a,b``
+limits ``model_cases`` to some case folders. The twelve runs of the sign-off
+list together take about three seconds of wall time, and the Verilator build
+about two minutes on four threads. Sign-off takes twelve runs at most, so
+``+test=partial`` (the frames of the workload with RX_EN = 0x3) is left out of
+the list. The power check still runs it. For the same reason ``bank_commit``
+runs behind ``r3`` in one run, where it takes ``$urandom`` as ``r3`` leaves
+it, so ``r3`` itself runs as before. The extra bench with the enable checks
+runs ``r1`` and ``r5``. The last column names the cases of the Design review
+that a run answers.
 
 .. list-table::
    :header-rows: 1
@@ -225,10 +229,13 @@
        request, ``irq`` within 220 ns of an empty frame) and six right behind
        another write (333 and 405 ns).
      - R2
-   * - ``+test=r3 +seed=3``
+   * - ``+test=r3,bank_commit +seed=3``
      - Two random codes in alternate periods (CODE_SEQ 0x44, then 0x11) with
        an echo at lag 40 on I and an inverted echo at lag 21 on Q. The
-       reference must show +2,048 and -2,048 there.
+       reference must show +2,048 and -2,048 there. Then ``bank_commit``:
+       BANK read in every ``hclk`` cycle across 17 swaps at a frame's start,
+       by an empty frame and at a frame's end, across a frame without a swap
+       and across ``rst_n``, and ID (see BANK in the cycle of a commit).
      - R3
    * - ``+test=r4``
      - Eleven periods with ``res_ready`` low until OVERFLOW is read: periods 0
@@ -325,6 +332,108 @@
 RTL, not kept, in which READY waits ten more ``hclk`` cycles after the echo
 (first read up to 539 ns after the release, 22 failures with seed 17).
 
+BANK in the cycle of a commit
+-----------------------------
+
+From version 0x02 a BANK read returns ACTIVE and BUSY with the status copy
+of its own ``hclk`` cycle applied, as it always did PENDING. Version 0x01
+returned them as they stood at the start of the cycle, so a read in the cycle
+of a commit showed PENDING clear with the old ACTIVE (interface document,
+Register map). ``bank_commit`` reads BANK in every ``hclk`` cycle around each
+event, 40 reads back to back, and takes the first read that shows PENDING
+clear as the cycle of the commit. It looks only at the pins, so it means the
+same on the netlists. Every read before that one must show the old bank with
+PENDING and READY set. That read and every later one must show the new bank,
+PENDING clear and the BUSY that came with the commit, and it must end within
+405 ns and one ``hclk`` cycle of the ``frame_sync``.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 28 72
+
+   * - case
+     - what the reads must show
+   * - swap at a frame's start, 6 points
+     - BUSY clear before the commit read and set from it on. Random RX_EN,
+       one period, ``frame_sync`` 2 to 10 ``clk`` cycles after the reads
+       begin.
+   * - swap by an empty frame, 3 points
+     - The new bank in the commit read, BUSY clear throughout.
+   * - swap at a frame's end, 8 points
+     - The empty frame's ``frame_sync`` is in the cycle after the last sample
+       word of a frame that runs, with another ``frame_sync`` ignored 1, 3,
+       5 and up to 15 cycles before that word. The commit read shows BUSY
+       clear. BUSY falls once, after the last word, within the status bound
+       and no later than the commit read.
+   * - frame without a swap
+     - BUSY rises once after the ``frame_sync`` and falls once after the last
+       word, each within the status bound, with ACTIVE and PENDING unchanged.
+   * - ``rst_n`` in a frame with bank B active
+     - 0xD until READY falls, within 60 ns and one ``hclk`` cycle of ``rst_n``,
+       then 0 while READY is low, then 0x4 once READY is back.
+
+The run reads ID at its start and at its end. ``check_id``, which
+``workload``, ``idle`` and ``r2`` also use, expects 0x5243, version 0x02 and
+LAGS.
+
+A change of BUSY that no commit comes with has no BANK bit to mark its cycle.
+At a frame's start the commit of a swap marks it. Without a swap the run holds
+BUSY only to one change within the bound, so BUSY shown a cycle late there
+would pass. At a frame's end the interface does not say whether the fall of
+BUSY and a commit one ``clk`` cycle later share a status copy. Where they do
+not, the commit read proves only that BUSY is already low, and a fall read a
+cycle late in its own copy goes unseen. We put the ignored ``frame_sync``
+before the last word to keep a status exchange on its way over that word, so
+that the fall and the commit wait for the same copy. The run prints how many
+of its 8 points saw the fall in the commit read, and fails as a fault of the
+bench if none did. All 8 did with seeds 1 to 10 and 19. In a copy of the run,
+not kept (seed 19), none of 32 points without the ignored pulse did (empty
+frame 1 to 8 cycles after the last word), while every point with the pulse 1
+to 16 cycles before the last word did, and none with 17 to 23. READY low
+after ``hresetn`` is not checked here, since the interface gives ACTIVE and
+BUSY only once READY reads 1 again.
+
+On release 1.2's RTL
+~~~~~~~~~~~~~~~~~~~~
+
+``make eco1-bench-on-1.2`` runs ``+test=bank_commit +seed=19`` of this bench
+through sign-off's bench check on release 1.2's ``rtl/``, and passes only if
+the run fails at the commit read. It did, with 29 of 3,934 checks failed: ID
+at both reads, the commit read at each of the 17 swaps, the fall of BUSY one
+cycle after the commit read at each of the 8 frame ends, and with it the count
+of frame ends seen in the commit read, and the first read with READY low
+under ``rst_n``.
+
+::
+
+   ERROR  ID reads 52430138, expected version 0x02
+   ERROR  swap at a frame's start, point 0: in the hclk cycle of the commit BANK reads 00000004, PENDING clear with ACTIVE 0 and BUSY 0, expected 0000000d
+   ERROR  swap by an empty frame, point 0: in the hclk cycle of the commit BANK reads 00000004, PENDING clear with ACTIVE 0 and BUSY 0, expected 00000005
+   ERROR  swap at a frame's end, frame_sync ignored 1 cycles before the last word: in the hclk cycle of the commit BANK reads 0000000d, PENDING clear with ACTIVE 1 and BUSY 1, expected 00000004
+   ERROR  swap at a frame's end, frame_sync ignored 1 cycles before the last word: BUSY fell 20.0 ns after the commit
+   ERROR  bench: BUSY never fell in the cycle of a commit, so no frame end was seen in its exact cycle
+   ERROR  rst_n in a frame with bank B active: read 3 of the watch gives BANK 00000009, expected 00000000 (READY low from read 3)
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 30 30
+
+   * - ``+test=bank_commit +seed=19``
+     - release 1.2's RTL
+     - version 0x02's RTL
+   * - checks failed
+     - 29 of 3,934
+     - 0 of 3,950
+   * - commit reads with the old ACTIVE or BUSY
+     - 17 of 17
+     - 0 of 17
+   * - frame ends seen in the commit read
+     - 0 of 8 (BUSY one cycle late)
+     - 8 of 8
+   * - verdict
+     - BENCH FAIL
+     - BENCH PASS
+
 Mutants
 -------
 
@@ -409,6 +518,20 @@
 enable checks are meant for it, since no gate may pass a clock there, but no
 run of this draw shows them catching it.
 
+For version 0x02 we ran sign-off's mutant check (``signoff run
+signoff/corr_top_eco1.toml --only mutants -j 4``) on the patched RTL with this
+bench, with ``+test=r3,bank_commit +seed=3`` in the run list in place of
+``+test=r3 +seed=3``. The draw is the one above, and so are the results:
+28 of 30 and 18 of 20 by the bench alone, 29 of 30 and 20 of 20 with the
+enable checks, ``~fifo_empty`` in ``u_stream.busy`` proved equivalent, and
+``u_frame_ctrl.ctl_active`` never reset the one survivor. No mutant of this
+draw lies in the lines that version 0x02 changed. Two faults there, made by
+hand in copies of the patched RTL and not kept, fail ``+test=bank_commit
++seed=19``: ACTIVE without the READY term of its read value (the first read
+with READY low shows 0x1), and BUSY read as it stood at the start of the
+cycle (the commit read shows the old BUSY at all 6 swaps at a frame's start
+and all 8 at a frame's end, 23 failed checks).
+
 What it does not check
 ----------------------
 
diff -ruN a/tb/corr_tb.sv b/tb/corr_tb.sv
--- a/tb/corr_tb.sv
+++ b/tb/corr_tb.sv
@@ -748,7 +748,7 @@
   task automatic check_id(bit report);
     logic [31:0] v;
     reg_read(A_ID, v);
-    `TB_CHECK(v === {16'h5243, 8'h01, 8'(LAGS)}, ("ID reads %h", v))
+    `TB_CHECK(v === {16'h5243, 8'h02, 8'(LAGS)}, ("ID reads %h, expected version 0x02", v))
     if (report) $display("FIGURE lags %0d", v[7:0]);
   endtask
 
@@ -2836,13 +2836,343 @@
     wait_cfg();
   endtask
 
-  task automatic test_model_cases();
-    string names [$];
-    string list;
-    string name;
+  // BANK in the hclk cycle of a commit. From version 0x02 a read returns
+  // ACTIVE and BUSY with the status copy of its own cycle applied, as it does
+  // PENDING, so the first read that shows PENDING clear after a request also
+  // shows the new ACTIVE and the BUSY that came with the commit. BANK is read
+  // in every hclk cycle around each event, and that first read marks the
+  // commit's cycle at the pins.
+  localparam int WATCH_READS = 40;
+  localparam int START_POINTS = 6;
+  localparam int EMPTY_POINTS = 3;
+  localparam int END_POINTS = 8;
+
+  logic [31:0] watch_value [$];
+  real watch_ns [$];
+
+  task automatic bank_watch(int reads, string where);
+    ahb_lock();
+    for (int i = 0; i < reads; i++) xq.push_back(make_xfer(1'b0, A_BANK, '0, 3'd2));
+    ahb_exec();
+    watch_value.delete();
+    watch_ns.delete();
+    foreach (xq[i]) begin
+      `TB_CHECK(!xq[i].aborted && !xq[i].error && xq[i].waits == 0,
+                ("%s: BANK read %0d: error %0d, %0d wait states", where, i, xq[i].error, xq[i].waits))
+      if (i > 0)
+        `TB_CHECK(xq[i].done_ns - xq[i - 1].done_ns < 1.5 * hclk_period,
+                  ("bench: %s: BANK reads %0d and %0d not in consecutive hclk cycles", where, i - 1, i))
+      watch_value.push_back(xq[i].rdata);
+      watch_ns.push_back(xq[i].done_ns);
+    end
+  endtask
+
+  // Index of the first watched read whose bit differs from the first read,
+  // or -1. Every later read must keep the new value.
+  function automatic int watch_change(int bit_index, string name, string where);
+    int at;
+    at = -1;
+    foreach (watch_value[i]) begin
+      if (at < 0 && watch_value[i][bit_index] !== watch_value[0][bit_index]) at = i;
+      if (at >= 0 && watch_value[i][bit_index] !== watch_value[at][bit_index]) begin
+        fail($sformatf("%s: %s changes twice, BANK reads %h then %h, %0.1f ns later", where, name, watch_value[at],
+                       watch_value[i], watch_ns[i] - watch_ns[at]));
+        break;
+      end
+    end
+    return at;
+  endfunction
+
+  // The reads before the commit show the old bank with PENDING set, and
+  // every read from the commit on shows the new bank and busy_after. BUSY
+  // before the commit is the caller's to judge.
+  function automatic int judge_commit(bit old_active, bit busy_after, real cause_ns, string where);
+    int at;
+    logic [31:0] after;
+    after = {28'd0, busy_after, 1'b1, 1'b0, !old_active};
+    at = watch_change(PENDING, "PENDING", where);
+    checks++;
+    if (!watch_value[0][PENDING] || at < 0) begin
+      fail($sformatf("%s: PENDING reads %b in the first and %b in the last of %0d reads, around the commit", where,
+                     watch_value[0][PENDING], watch_value[watch_value.size() - 1][PENDING], watch_value.size()));
+      return -1;
+    end
+    for (int i = 0; i < at; i++) begin
+      checks++;
+      if (watch_value[i][31:4] !== '0 || watch_value[i][2:0] !== {1'b1, 1'b1, old_active}) begin
+        fail($sformatf("%s: BANK reads %h %0.1f ns before the commit", where, watch_value[i],
+                       watch_ns[at] - watch_ns[i]));
+        break;
+      end
+    end
+    checks++;
+    if (watch_value[at] !== after)
+      fail($sformatf("%s: in the hclk cycle of the commit BANK reads %h, PENDING clear with ACTIVE %0d and BUSY %0d, expected %h",
+                     where, watch_value[at], watch_value[at][ACTIVE], watch_value[at][BUSY], after));
+    for (int i = at + 1; i < watch_value.size(); i++) begin
+      checks++;
+      if (watch_value[i] !== after) begin
+        fail($sformatf("%s: BANK reads %h %0.1f ns after the commit, expected %h", where, watch_value[i],
+                       watch_ns[i] - watch_ns[at], after));
+        break;
+      end
+    end
+    `TB_CHECK(watch_ns[at] > cause_ns && watch_ns[at] - cause_ns <= STATUS_BOUND_NS + hclk_period,
+              ("%s: commit read %0.1f ns after the frame_sync", where, watch_ns[at] - cause_ns))
+    return at;
+  endfunction
+
+  // A level that no other BANK bit marks: one change, after its cause and
+  // within the status bound
+  function automatic int judge_level(int bit_index, string name, bit first, real cause_ns, string where);
+    int at;
+    at = watch_change(bit_index, name, where);
+    checks++;
+    if (watch_value[0][bit_index] !== first || at < 0) begin
+      fail($sformatf("%s: %s reads %b in the first and %b in the last of %0d reads, expected a change from %b",
+                     where, name, watch_value[0][bit_index], watch_value[watch_value.size() - 1][bit_index],
+                     watch_value.size(), first));
+      return -1;
+    end
+    `TB_CHECK(watch_ns[at] > cause_ns && watch_ns[at] - cause_ns <= STATUS_BOUND_NS + hclk_period,
+              ("%s: %s changed in a read %0.1f ns after its cause", where, name, watch_ns[at] - cause_ns))
+    return at;
+  endfunction
+
+  task automatic test_bank_commit();
+    int exact;
     bring_up();
-    list = "alt_codes,swap_frames,gaps,tail";
-    void'($value$plusargs("cases=%s", list));
+    check_id(1'b0);
+    gen_echo_i = -1;
+    gen_echo_q = -1;
+    gen_flip = 0;
+    gaps_none();
+    ready_pct = 100;
+    code_load(1'b1, 0, 64);
+
+    // a swap committed by a frame that runs, so BUSY rises with it
+    for (int point = 0; point < START_POINTS; point++) begin
+      bit old_active;
+      int at;
+      string where;
+      old_active = m_active;
+      if (point == 1) code_load(1'b0, 0, 64);
+      set_frame(4'(1 + $urandom_range(14)), 8'h00, 10'd1);
+      request_swap();
+      wait_cfg();
+      where = $sformatf("swap at a frame's start, point %0d", point);
+      fork
+        bank_watch(WATCH_READS, where);
+        begin
+          wait_cycles(2 + $urandom_range(8));
+          run_frame();
+        end
+      join
+      `TB_CHECK(m_active != old_active, ("bench: %s: frame took no swap", where))
+      at = judge_commit(old_active, 1'b1, last_sync_ns, where);
+      for (int i = 0; i < at; i++)
+        `TB_CHECK(!watch_value[i][BUSY], ("%s: BUSY set %0.1f ns before the commit", where, watch_ns[at] - watch_ns[i]))
+      settle();
+      status_check(where);
+      status_clear();
+    end
+
+    // a swap committed by a frame that runs no period, BUSY low throughout
+    for (int point = 0; point < EMPTY_POINTS; point++) begin
+      bit old_active;
+      int at;
+      string where;
+      old_active = m_active;
+      set_frame(4'h0, 8'h00, 10'd1);
+      request_swap();
+      wait_cfg();
+      where = $sformatf("swap by an empty frame, point %0d", point);
+      fork
+        bank_watch(WATCH_READS, where);
+        begin
+          wait_cycles(2 + $urandom_range(8));
+          run_frame();
+        end
+      join
+      at = judge_commit(old_active, 1'b0, last_sync_ns, where);
+      for (int i = 0; i < at; i++)
+        `TB_CHECK(!watch_value[i][BUSY], ("%s: BUSY set before the commit", where))
+      #1000;
+      status_check(where);
+      status_clear();
+    end
+
+    // A frame's end, with a swap committed by an empty frame in the cycle
+    // after the last word. The fall of BUSY has no BANK bit of its own, but
+    // the commit's status copy must carry BUSY low. An ignored frame_sync 1
+    // to 15 cycles before the last word keeps a status exchange on its way,
+    // so that the fall and the commit can share the next copy, and the
+    // commit read then sees the fall in its exact cycle. The run counts
+    // those points.
+    exact = 0;
+    for (int point = 0; point < END_POINTS; point++) begin
+      bit old_active;
+      int at;
+      int fall;
+      int base;
+      longint last_word;
+      real end_ns;
+      string where;
+      old_active = m_active;
+      set_frame(4'(1 + $urandom_range(14)), 8'h00, 10'd1);
+      wait_cfg();
+      where = $sformatf("swap at a frame's end, frame_sync ignored %0d cycles before the last word", 2 * point + 1);
+      base = serial;
+      last_word = -1;
+      end_ns = 0.0;
+      fork
+        begin
+          extra_syncs = '{2 * point + 1};
+          run_frame();
+          run_frame();
+        end
+        begin
+          wait_frames(base + 1);
+          last_word = frame_end;
+          #300;
+          reg_write(A_RX_EN, 32'h0);
+          request_swap();
+          wait_until_cycle(last_word - 24);
+          bank_watch(WATCH_READS, where);
+        end
+        begin
+          wait_frames(base + 1);
+          wait_until_cycle(frame_end);
+          end_ns = $realtime;
+        end
+      join
+      `TB_CHECK(serial == base + 2 && last_sync == last_word + 1 && m_active != old_active,
+                ("bench: %s: empty frame %0d cycles after the last word", where, last_sync - last_word))
+      at = judge_commit(old_active, 1'b0, last_sync_ns, where);
+      fall = judge_level(BUSY, "BUSY", 1'b1, end_ns, where);
+      if (at >= 0 && fall >= 0) begin
+        `TB_CHECK(fall <= at, ("%s: BUSY fell %0.1f ns after the commit", where, watch_ns[fall] - watch_ns[at]))
+        if (fall == at) exact++;
+      end
+      settle();
+      status_check(where);
+      status_clear();
+    end
+    $display("BUSY fell in the hclk cycle of the commit at %0d of %0d frame ends", exact, END_POINTS);
+    `TB_CHECK(exact > 0, ("bench: BUSY never fell in the cycle of a commit, so no frame end was seen in its exact cycle"))
+
+    // Without a swap the rise and fall of BUSY are held to one change within
+    // the bound, which does not fix their cycle
+    begin
+      real end_ns;
+      string where;
+      where = "frame without a swap";
+      set_frame(4'hF, 8'h00, 10'd1);
+      wait_cfg();
+      fork
+        begin
+          wait_cycles(2 + $urandom_range(8));
+          run_frame();
+        end
+        begin
+          bank_watch(WATCH_READS, {where, ", start"});
+          void'(judge_level(BUSY, "BUSY", 1'b0, last_sync_ns, {where, ", start"}));
+          foreach (watch_value[i])
+            `TB_CHECK(watch_value[i][2:0] === {1'b1, 1'b0, m_active}, ("%s: BANK reads %h", where, watch_value[i]))
+          wait_until_cycle(frame_end - 12);
+          fork
+            bank_watch(WATCH_READS, {where, ", end"});
+            begin
+              wait_until_cycle(frame_end);
+              end_ns = $realtime;
+            end
+          join
+          void'(judge_level(BUSY, "BUSY", 1'b1, end_ns, {where, ", end"}));
+          foreach (watch_value[i])
+            `TB_CHECK(watch_value[i][2:0] === {1'b1, 1'b0, m_active}, ("%s: BANK reads %h", where, watch_value[i]))
+        end
+      join
+      settle();
+      status_check(where);
+      status_clear();
+    end
+
+    // From READY's fall under rst_n, ACTIVE and BUSY read 0
+    if (!m_active) begin
+      set_frame(4'h0, 8'h00, 10'd1);
+      request_swap();
+      wait_cfg();
+      run_frame();
+      #1000;
+    end
+    set_frame(4'hF, 8'h00, 10'd1);
+    wait_cfg();
+    begin
+      int base;
+      int at;
+      int back;
+      real fall_ns;
+      string where;
+      where = "rst_n in a frame with bank B active";
+      base = serial;
+      fork
+        run_frame();
+        begin
+          wait_frames(base + 1);
+          #(600.0 + real'($urandom_range(20000)) / 1000.0);
+          fork
+            bank_watch(WATCH_READS / 2, where);
+            begin
+              #(40.0);
+              fall_ns = $realtime;
+              rst_n_fall();
+              #(200.0);
+              rst_n_rise();
+            end
+          join
+        end
+      join
+      // bank B and BUSY, then 0 while READY is low, then READY alone
+      at = -1;
+      back = -1;
+      foreach (watch_value[i]) begin
+        if (at < 0 && !watch_value[i][READY]) at = i;
+        if (at >= 0 && back < 0 && watch_value[i][READY]) back = i;
+      end
+      if (back < 0) back = watch_value.size();
+      checks++;
+      if (watch_value[0] !== 32'hD || at < 0)
+        fail($sformatf("%s: BANK reads %h first and READY never falls in %0d reads, expected %h first", where,
+                       watch_value[0], watch_value.size(), 32'hD));
+      else begin
+        `TB_CHECK(watch_ns[at] > fall_ns && watch_ns[at] - fall_ns <= 60.0 + hclk_period,
+                  ("%s: READY fell in a read %0.1f ns after rst_n", where, watch_ns[at] - fall_ns))
+        foreach (watch_value[i]) begin
+          logic [31:0] want;
+          want = i < at ? 32'hD : i < back ? 32'h0 : 32'h4;
+          checks++;
+          if (watch_value[i] !== want) begin
+            fail($sformatf("%s: read %0d of the watch gives BANK %h, expected %h (READY low from read %0d)", where, i,
+                           watch_value[i], want, at));
+            break;
+          end
+        end
+      end
+    end
+    wait_ready();
+    bank_expect(1'b0, 1'b0, 1'b0, "after rst_n");
+    status_clear();
+    set_frame(4'hF, 8'h00, 10'd1);
+    wait_cfg();
+    run_frame();
+    settle();
+    bank_expect(1'b0, 1'b0, 1'b0, "frame after rst_n");
+    status_check("frame after rst_n");
+    check_id(1'b0);
+  endtask
+
+  function automatic void split_names(string list, ref string names [$]);
+    string name;
     name = "";
     for (int i = 0; i <= list.len(); i++) begin
       if (i == list.len() || list[i] == ",") begin
@@ -2850,15 +3180,36 @@
         name = "";
       end else name = {name, string'(list[i])};
     end
+  endfunction
+
+  task automatic test_model_cases();
+    string names [$];
+    string list;
+    bring_up();
+    list = "alt_codes,swap_frames,gaps,tail";
+    void'($value$plusargs("cases=%s", list));
+    split_names(list, names);
     foreach (names[i]) run_case(names[i]);
   endtask
 
+  // +test takes one name or several, comma separated, run one after the
+  // other in one simulation, because sign-off allows twelve runs
   task automatic run_test();
     int bad;
+    string names [$];
     bad = self_test();
     `TB_CHECK(bad == 0, ("reference fails %0d of the interface document's examples", bad))
-    if (test == "model_cases" || test == "resets" || test == "reset_race" || test == "r1") watchdog_ns = 1000000.0;
-    case (test)
+    split_names(test, names);
+    if (names.size() == 0) give_up("no test named");
+    foreach (names[i])
+      if (names[i] == "model_cases" || names[i] == "resets" || names[i] == "reset_race" || names[i] == "r1"
+          || names.size() > 1)
+        watchdog_ns = 1000000.0;
+    foreach (names[i]) run_one(names[i]);
+  endtask
+
+  task automatic run_one(string name);
+    case (name)
       "workload": test_load(4'hF, 1'b1);
       "partial": test_load(4'h3, 1'b0);
       "idle": test_idle();
@@ -2872,7 +3223,8 @@
       "reset_sweep": test_reset_sweep();
       "reset_race": test_reset_race();
       "model_cases": test_model_cases();
-      default: give_up($sformatf("unknown test %s", test));
+      "bank_commit": test_bank_commit();
+      default: give_up($sformatf("unknown test %s", name));
     endcase
   endtask
 
