// Redstart-CORR top-level testbench
`timescale 1ns / 1ps

`define TB_CHECK(cond, msg) begin checks++; if (!(cond)) fail($sformatf msg); end

module corr_tb;

  import corr_pkg::LAGS;
  import corr_score_pkg::*;

  localparam int WORDS = LAGS / 2;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_RX_EN = 12'h004;
  localparam logic [11:0] A_CODE_SEQ = 12'h008;
  localparam logic [11:0] A_PERIODS = 12'h00C;
  localparam logic [11:0] A_BANK = 12'h010;
  localparam logic [11:0] A_STATUS = 12'h014;
  localparam logic [11:0] A_IRQ_EN = 12'h018;

  localparam int OVERFLOW = 4;
  localparam int SYNC_IGNORED = 5;
  localparam int FRAME_DONE = 6;

  localparam int ACTIVE = 0;
  localparam int PENDING = 1;
  localparam int READY = 2;
  localparam int BUSY = 3;

  // Crossing times of the interface, and the shorter ones after 400 ns
  // without a control write, a status event or a reset, when no exchange is
  // on its way
  localparam real SETTINGS_BOUND_NS = 333.0;
  localparam real STATUS_BOUND_NS = 405.0;
  localparam real CODE_BOUND_NS = 353.0;
  localparam real DROP_BOUND_NS = 98.0;
  localparam real SNAPSHOT_QUIET_NS = 400.0;
  localparam real QUIET_SETTINGS_NS = 100.0;
  localparam real QUIET_STATUS_NS = 200.0;

  // BANK.ACTIVE and BUSY valid again after hresetn, which the bench also
  // takes as the bound for READY
  localparam real RESYNC_BOUND_NS = 508.0;
  localparam int READY_POLLS = 28;

  // Clocks. The bench drives every input SKEW after the clock edge and
  // samples outputs at the edge: Verilator commits a task's nonblocking
  // assignment before the design's flops sample at that same edge.
  localparam real SKEW = 1.0;
  real clk_period = 7.52;
  real hclk_period = 20.0;
  real hclk_phase = 0.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  longint cycle = 0;

  // Pins
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  logic [15:0] rx_data [4];
  logic [3:0] rx_valid = '0;
  logic frame_sync = 1'b0;
  logic res_ready = 1'b0;
  logic [63:0] res_data;
  logic res_valid;
  logic res_last;
  logic [1:0] res_rx;
  logic [9:0] res_period;
  logic [3:0] res_frame;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic irq;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  corr_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .rx0_data   (rx_data[0]),
    .rx0_valid  (rx_valid[0]),
    .rx1_data   (rx_data[1]),
    .rx1_valid  (rx_valid[1]),
    .rx2_data   (rx_data[2]),
    .rx2_valid  (rx_valid[2]),
    .rx3_data   (rx_data[3]),
    .rx3_valid  (rx_valid[3]),
    .frame_sync (frame_sync),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_last   (res_last),
    .res_rx     (res_rx),
    .res_period (res_period),
    .res_frame  (res_frame),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hreadyout),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run bookkeeping
  string test = "workload";
  int unsigned seed = 1;
  int errors = 0;
  int checks = 0;
  real watchdog_ns = 400000.0;

  int printed = 0;

  function automatic void fail(string what);
    errors++;
    printed++;
    if (printed <= 40) $display("%t  ERROR  %s", $realtime, what);
    if (printed == 40) $display("%t  (further errors not printed)", $realtime);
  endfunction

  task automatic finish_run();
    errors += corr_power_pkg::errors;
    checks += int'(corr_power_pkg::checked);
    if (corr_power_pkg::bound)
      $display("enable checks: %0d clock gate and SRAM edges judged, %0d failed", corr_power_pkg::checked,
               corr_power_pkg::errors);
    $display("FIGURE cycles %0d", cycle);
    $display("test %s, seed %0d: %0d checks, %0d failed; %0d profiles (%0d words) received, %0d periods dropped",
             test, seed, checks, errors, profiles_total, words_total, drops);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic give_up(string what);
    fail(what);
    finish_run();
  endtask

  // ---------------------------------------------------------------------
  // Models of what the bench has set up

  logic [3:0] m_rx_en = '0;
  logic [7:0] m_code_seq = 8'hE4;
  logic [9:0] m_periods = 10'd1;
  logic [6:0] m_irq_en = '0;
  logic [6:0] m_status = '0;
  real cfg_ns = -1.0e9;
  real swap_ns = -1.0e9;
  bit m_ready = 1'b0;
  bit clk_defaults = 1'b1;
  bit m_active = 1'b0;
  bit m_pending = 1'b0;
  bit late_swap_ok = 1'b0;
  real swap_bound_ns = 0.0;
  bit settings_either = 1'b0;

  // A frame whose settings the stream decides: every receiver is driven and
  // nothing is queued for it
  bit settings_open = 1'b0;

  // code memory as written; an unsure word holds either value
  logic [31:0] m_code [2][256];
  bit m_known [2][256];
  bit m_unsure [2][256];
  logic [31:0] m_alt [2][256];

  // frames
  int m_frames = 0;
  int serial = 0;
  longint frame_end = -1;
  longint frame_last = -1;
  longint take_from = 0;
  longint last_sync = 0;
  real last_sync_ns = 0.0;
  int rst_count = 0;
  frame_record last_frame;
  frame_record open_frame;
  period_expect open_periods [$];
  bit idle_junk = 1'b1;
  int gen_echo_i = -1;
  int gen_echo_q = -1;
  int gen_flip = 0;
  int gen_gap [4] = '{0, 0, 0, 0};
  int extra_syncs [$];
  int empty_syncs [$];
  bit case_mode = 1'b0;

  function automatic logic [11:0] code_addr(bit bank, int index);
    return (bank ? 12'h800 : 12'h400) + 12'(4 * index);
  endfunction

  // ---------------------------------------------------------------------
  // Clocks, plusargs and watchdog

  initial begin
    $timeformat(-9, 2, " ns", 14);
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($urandom(seed));
    for (int k = 0; k < 4; k++) rx_data[k] = '0;
    for (int b = 0; b < 2; b++)
      for (int i = 0; i < 256; i++) begin
        m_code[b][i] = '0;
        m_known[b][i] = 1'b0;
        m_unsure[b][i] = 1'b0;
        m_alt[b][i] = '0;
      end
    // hclk starts at an odd offset and its edges then drift across the clk
    // cycle, since 20 ns is no multiple of the clk period
    hclk_phase = 1.013 + real'($urandom_range(8000)) / 1000.0;
    fork
      forever begin
        #(clk_period / 2.0) clk = 1'b1;
        cycle++;
        #(clk_period / 2.0) clk = 1'b0;
      end
      begin
        #(hclk_phase);
        forever begin
          #(hclk_period / 2.0) hclk = 1'b1;
          #(hclk_period / 2.0) hclk = 1'b0;
        end
      end
    join_none
    run_test();
    finish_run();
  end

  // The enable checks are bound into the kit's cells only in the RTL bench
  // that adds tb/corr_power_binds.sv, since the bench that also runs on
  // the netlists may not reach inside the design. Where they are bound,
  // every gate and SRAM must be found.
  initial begin
    #(0.3);
    corr_power_pkg::clk_period = clk_period;
    if (corr_power_pkg::bound) begin
      for (int k = 0; k < 4; k++)
        `TB_CHECK(corr_power_pkg::tile_gates[k] == corr_pkg::LAG_GROUPS + 1,
                  ("%0d clock gates found in tile %0d", corr_power_pkg::tile_gates[k], k))
      `TB_CHECK(corr_power_pkg::top_gates == 6, ("%0d of the six root and sample gates found",
                                                 corr_power_pkg::top_gates))
      `TB_CHECK(corr_power_pkg::code_banks == 2 && corr_power_pkg::result_memories == 4,
                ("%0d code banks and %0d result memories found", corr_power_pkg::code_banks,
                 corr_power_pkg::result_memories))
    end else $display("note: no enable checks in this build, which has no tb/corr_power_binds.sv");
  end

  initial begin
    #1;
    #(watchdog_ns);
    give_up($sformatf("watchdog: test %s still running after %0.0f ns", test, watchdog_ns));
  end

  // ---------------------------------------------------------------------
  // Result stream checker

  period_expect exp_q [$];
  period_expect cur;
  logic [3:0] cur_left = '0;
  int cur_rx = 0;
  int cur_word = 0;
  logic [9:0] cur_period = '0;
  logic [3:0] cur_frame = '0;
  bit skip_profile = 1'b0;
  bit profile_wrong = 1'b0;
  bit drops_allowed = 1'b0;
  int drops = 0;
  bit got_period [int];
  longint first_cycle [int];
  longint first_count [int];
  longint words_total = 0;
  int profiles_total = 0;
  longint profiles_rx [4] = '{0, 0, 0, 0};

  // Words taken aside instead of checked, for a frame that may run with
  // more than one set of settings
  typedef struct {
    logic [63:0] data;
    logic last;
    logic [1:0] rx;
    logic [9:0] period;
    logic [3:0] frame;
  } stream_word_t;

  bit capture_on = 1'b0;
  stream_word_t captured [$];

  function automatic void capture_word();
    captured.push_back('{res_data, res_last, res_rx, res_period, res_frame});
    words_total++;
    if (res_last) begin
      profiles_total++;
      profiles_rx[res_rx]++;
    end
  endfunction

  function automatic int period_key(period_expect e);
    return 1024 * int'(e.serial) + int'(e.period);
  endfunction

  function automatic void flush_stream();
    exp_q.delete();
    cur = null;
    cur_left = '0;
    cur_word = 0;
    skip_profile = 1'b0;
  endfunction

  function automatic void stream_word();
    if (cur_word == 0) begin
      skip_profile = 1'b0;
      profile_wrong = 1'b0;
      if (cur != null && !(cur.frame == res_frame && cur.period == res_period)) begin
        fail($sformatf("frame %0d period %0d ended before receivers %b (next profile is frame %0d period %0d)",
                       cur.frame, cur.period, cur_left, res_frame, res_period));
        cur = null;
      end
      if (cur == null) begin
        int hit;
        hit = -1;
        for (int i = 0; i < exp_q.size(); i++)
          if (exp_q[i].frame == res_frame && exp_q[i].period == res_period) begin
            hit = i;
            break;
          end
        checks++;
        if (hit < 0) begin
          fail($sformatf("unexpected profile: frame %0d period %0d rx %0d (%0d periods outstanding)",
                         res_frame, res_period, res_rx, exp_q.size()));
          skip_profile = 1'b1;
        end else begin
          for (int i = 0; i < hit; i++) begin
            period_expect d;
            d = exp_q.pop_front();
            drops++;
            if (drops_allowed) m_status[OVERFLOW] = 1'b1;
            else fail($sformatf("frame %0d period %0d missing from the stream without a stall (next is period %0d)",
                                d.frame, d.period, res_period));
          end
          cur = exp_q.pop_front();
          cur_left = cur.mask;
          if (!cur.filled) fail($sformatf("bench: expectation of frame %0d period %0d not ready", cur.frame, cur.period));
          got_period[period_key(cur)] = 1'b1;
          first_cycle[period_key(cur)] = cycle;
          first_count[period_key(cur)] = words_total;
        end
      end
      if (!skip_profile) begin
        int want;
        want = -1;
        for (int k = 3; k >= 0; k--) if (cur_left[k]) want = k;
        checks++;
        if (int'(res_rx) != want) begin
          fail($sformatf("frame %0d period %0d: profile of rx %0d where rx %0d is due (mask %b)",
                         res_frame, res_period, res_rx, want, cur.mask));
          if (!cur_left[res_rx]) skip_profile = 1'b1;
        end
        cur_rx = int'(res_rx);
        cur_period = res_period;
        cur_frame = res_frame;
      end
    end

    words_total++;
    if (!skip_profile) begin
      checks++;
      if (res_rx != 2'(cur_rx) || res_period != cur_period || res_frame != cur_frame)
        fail($sformatf("sideband changed within a profile: rx %0d period %0d frame %0d, profile began as rx %0d period %0d frame %0d",
                       res_rx, res_period, res_frame, cur_rx, cur_period, cur_frame));
      if (res_last !== (cur_word == WORDS - 1))
        fail($sformatf("res_last %0d on word %0d of frame %0d period %0d rx %0d", res_last, cur_word,
                       cur_frame, cur_period, cur_rx));
      // one line for each wrong profile, every wrong word counted
      if (res_data !== cur.words[cur_rx][cur_word]) begin
        if (profile_wrong) errors++;
        else fail($sformatf("frame %0d period %0d rx %0d word %0d: got %h, expected %h (later words of the profile counted, not listed)",
                            cur_frame, cur_period, cur_rx, cur_word, res_data, cur.words[cur_rx][cur_word]));
        profile_wrong = 1'b1;
      end
    end

    cur_word++;
    if (cur_word == WORDS) begin
      cur_word = 0;
      profiles_total++;
      if (!skip_profile) begin
        profiles_rx[cur_rx]++;
        cur_left[cur_rx] = 1'b0;
        if (cur_left == '0) cur = null;
      end
    end
  endfunction

  // held words, reset and the stream handshake
  logic hold = 1'b0;
  logic [63:0] hold_data = '0;
  logic [16:0] hold_side = '0;
  int reset_edges = 0;
  bit reset_flagged = 1'b0;
  bit started = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_edges++;
      hold = 1'b0;
      if (reset_edges >= 2 && res_valid !== 1'b0 && !reset_flagged) begin
        fail("res_valid high while rst_n is low");
        reset_flagged = 1'b1;
      end
    end else begin
      reset_edges = 0;
      reset_flagged = 1'b0;
      if (hold && (res_valid !== 1'b1 || res_data !== hold_data || {res_last, res_rx, res_period, res_frame} !== hold_side))
        fail("stream word or sideband changed before it was taken");
      hold = 1'b0;
      if (res_valid === 1'b1) begin
        if (res_ready) begin
          if (capture_on) capture_word();
          else stream_word();
        end else begin
          hold = 1'b1;
          hold_data = res_data;
          hold_side = {res_last, res_rx, res_period, res_frame};
        end
      end
      if (started && $isunknown(scan_out)) fail("scan_out unknown in functional mode");
    end
  end

  // res_ready: percentage of cycles high
  int ready_pct = 100;
  always @(posedge clk) begin
    #(SKEW);
    res_ready = (ready_pct >= 100) || (ready_pct > 0 && $urandom_range(99) < ready_pct);
  end

  task automatic wait_drain(int max_cycles = 6000);
    longint stop;
    stop = cycle + max_cycles;
    while ((exp_q.size() != 0 || cur != null) && cycle < stop) @(posedge clk);
    checks++;
    if (exp_q.size() != 0 || cur != null)
      fail($sformatf("stream stalled with %0d periods outstanding", exp_q.size() + (cur != null)));
  endtask

  // ---------------------------------------------------------------------
  // AHB-Lite master

  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [2:0] size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit error;
    bit done;
    bit aborted;
    int waits;
    real start_ns;
    real done_ns;
    bit poll;
    bit skipped;
    bit code;
    int written;
    int resets;
    real data_ns;
  } xfer_t;

  xfer_t xq [$];
  bit ahb_busy = 1'b0;
  bit hrst_flagged = 1'b0;

  int hreset_edges = 0;

  always @(posedge hclk) begin
    if (!hresetn) hreset_edges++;
    else hreset_edges = 0;
    if (hreset_edges >= 2) begin
      if ((hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0) && !hrst_flagged) begin
        fail("hreadyout low, hresp or irq high while hresetn is low");
        hrst_flagged = 1'b1;
      end
    end else hrst_flagged = 1'b0;
  end

  function automatic xfer_t make_xfer(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size);
    xfer_t x;
    x.write = write;
    x.addr = addr;
    x.size = size;
    x.wdata = wdata;
    x.rdata = '0;
    x.error = 1'b0;
    x.done = 1'b0;
    x.aborted = 1'b0;
    x.waits = 0;
    x.start_ns = 0.0;
    x.done_ns = 0.0;
    x.poll = 1'b0;
    x.skipped = 1'b0;
    x.code = size == 3'd2 && addr[1:0] == 2'b00 && (addr[11] ^ addr[10]);
    x.written = -1;
    x.resets = -1;
    x.data_ns = 0.0;
    return x;
  endfunction

  task automatic ahb_lock();
    while (ahb_busy) @(posedge hclk);
    ahb_busy = 1'b1;
    xq.delete();
  endtask

  task automatic ahb_drive_address(int i);
    hsel <= 1'b1;
    haddr <= xq[i].addr;
    htrans <= 2'b10;
    hwrite <= xq[i].write;
    hsize <= xq[i].size;
    xq[i].start_ns = $realtime;
  endtask

  task automatic ahb_drive_idle();
    hsel <= 1'($urandom());
    htrans <= 2'b00;
    haddr <= 12'($urandom());
    hwrite <= 1'($urandom());
    hsize <= 3'd2;
  endtask

  // Runs xq as one pipelined sequence. With now set, the first address phase
  // is driven at once, which the caller uses right after an hclk edge.
  task automatic ahb_run(bit now = 1'b0);
    int issued;
    int addr_phase;
    int data_phase;
    int waits;
    bit error_first;
    if (!now) begin
      @(posedge hclk);
      #(SKEW);
    end
    // a master in hresetn issues nothing
    if (!hresetn) begin
      foreach (xq[i]) xq[i].aborted = 1'b1;
      return;
    end
    issued = 0;
    addr_phase = -1;
    data_phase = -1;
    waits = 0;
    error_first = 1'b0;
    if (xq.size() > 0) begin
      ahb_drive_address(0);
      addr_phase = 0;
      issued = 1;
    end
    while (addr_phase >= 0 || data_phase >= 0) begin
      logic ready_seen;
      logic resp_seen;
      logic [31:0] rdata_seen;
      real edge_ns;
      @(posedge hclk);
      ready_seen = hreadyout;
      resp_seen = hresp;
      rdata_seen = hrdata;
      edge_ns = $realtime;
      if (!hresetn) begin
        foreach (xq[i]) if (!xq[i].done) xq[i].aborted = 1'b1;
        #(SKEW);
        ahb_drive_idle();
        break;
      end
      #(SKEW);
      if (ready_seen) begin
        if (data_phase >= 0) begin
          xq[data_phase].error = resp_seen;
          xq[data_phase].rdata = rdata_seen;
          xq[data_phase].waits = waits;
          xq[data_phase].done = 1'b1;
          xq[data_phase].done_ns = edge_ns;
          if (xq[data_phase].code) begin
            real took;
            xq[data_phase].written = corr_power_pkg::code_written;
            took = edge_ns - xq[data_phase].data_ns;
            if (xq[data_phase].resets == rst_count && rst_n && took > CODE_BOUND_NS)
              fail($sformatf("code access at %h took %0.1f ns from its address phase, over %0.0f ns",
                             xq[data_phase].addr, took, CODE_BOUND_NS));
          end
          if (resp_seen && !error_first)
            fail($sformatf("ERROR response at %h without its first cycle (hreadyout low, hresp high)", xq[data_phase].addr));
          // a poll of BANK that shows READY ends the polling
          if (xq[data_phase].poll && rdata_seen[READY])
            while (issued < xq.size() && xq[issued].poll) begin
              xq[issued].skipped = 1'b1;
              issued++;
            end
        end
        data_phase = addr_phase;
        if (data_phase >= 0) xq[data_phase].data_ns = edge_ns;
        if (data_phase >= 0 && rst_n && m_ready) xq[data_phase].resets = rst_count;
        if (data_phase >= 0 && xq[data_phase].code)
          corr_power_pkg::open_code_access(xq[data_phase].write, xq[data_phase].addr[11],
                                           xq[data_phase].addr[9:2], xq[data_phase].wdata);
        if (data_phase >= 0) hwdata <= xq[data_phase].write ? xq[data_phase].wdata : $urandom();
        if (issued < xq.size()) begin
          ahb_drive_address(issued);
          addr_phase = issued;
          issued++;
        end else begin
          ahb_drive_idle();
          addr_phase = -1;
        end
        waits = 0;
        error_first = 1'b0;
      end else begin
        if (data_phase < 0) fail("hreadyout low with no transfer in its data phase");
        waits++;
        error_first = resp_seen;
        if (waits > 400) give_up($sformatf("AHB transfer at %h hangs", xq[data_phase].addr));
      end
    end
  endtask

  // One process runs every sequence, so that ahb_run has a single call
  // site; Verilator inlines a task wherever it is called.
  int ahb_posted = 0;
  int ahb_served = 0;
  bit ahb_post_now = 1'b0;

  initial forever begin
    wait (ahb_posted != ahb_served);
    ahb_run(ahb_post_now);
    ahb_served = ahb_posted;
  end

  task automatic ahb_exec(bit now = 1'b0);
    ahb_post_now = now;
    ahb_posted++;
    wait (ahb_served == ahb_posted);
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_single(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size, output xfer_t x);
    ahb_lock();
    xq.push_back(make_xfer(write, addr, wdata, size));
    ahb_exec();
    x = xq[0];
  endtask

  // ---------------------------------------------------------------------
  // Registers

  function automatic void note_write(logic [11:0] addr, logic [31:0] data, real t);
    case (addr)
      A_RX_EN: begin
        m_rx_en = data[3:0];
        cfg_ns = t;
      end
      A_CODE_SEQ: begin
        m_code_seq = data[7:0];
        cfg_ns = t;
      end
      A_PERIODS: begin
        m_periods = data[9:0];
        cfg_ns = t;
      end
      // a request while PENDING is set or READY is low is ignored
      A_BANK: if (data[0] && m_ready && !m_pending) begin
        m_pending = 1'b1;
        swap_ns = t;
      end
      A_STATUS: m_status &= ~data[6:0];
      A_IRQ_EN: m_irq_en = data[6:0];
      default: ;
    endcase
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    xfer_t x;
    ahb_single(1'b1, addr, data, 3'd2, x);
    `TB_CHECK(!x.aborted && !x.error && x.waits == 0,
              ("register write %h: error %0d, %0d wait states", addr, x.error, x.waits))
    if (!x.aborted && !x.error) note_write(addr, data, x.done_ns);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    xfer_t x;
    ahb_single(1'b0, addr, '0, 3'd2, x);
    `TB_CHECK(!x.aborted && !x.error && x.waits == 0,
              ("register read %h: error %0d, %0d wait states", addr, x.error, x.waits))
    data = x.rdata;
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] value, string where);
    logic [31:0] v;
    reg_read(addr, v);
    `TB_CHECK(v === value, ("%s: register %h reads %h, expected %h", where, addr, v, value))
  endtask

  task automatic set_frame(logic [3:0] rx_en, logic [7:0] code_seq, logic [9:0] periods);
    reg_write(A_RX_EN, 32'(rx_en));
    reg_write(A_CODE_SEQ, 32'(code_seq));
    reg_write(A_PERIODS, 32'(periods));
  endtask

  task automatic request_swap();
    reg_write(A_BANK, 32'h1);
  endtask

  task automatic check_settings(string where);
    reg_expect(A_RX_EN, 32'(m_rx_en), where);
    reg_expect(A_CODE_SEQ, 32'(m_code_seq), where);
    reg_expect(A_PERIODS, 32'(m_periods), where);
    reg_expect(A_IRQ_EN, 32'(m_irq_en), where);
  endtask

  task automatic bank_expect(bit active, bit pending, bit busy, string where);
    reg_expect(A_BANK, {28'd0, busy, 1'b1, pending, active}, where);
  endtask

  task automatic status_check(string where);
    reg_expect(A_STATUS, 32'(m_status), where);
  endtask

  task automatic status_clear();
    reg_write(A_STATUS, 32'h7F);
  endtask

  real irq_rise_ns = -1.0;
  always @(posedge irq) irq_rise_ns = $realtime;

  // irq follows STATUS and IRQ_EN one hclk cycle later; used when no event
  // can arrive
  task automatic irq_check(string where);
    logic [31:0] s;
    reg_read(A_STATUS, s);
    repeat (3) @(posedge hclk);
    `TB_CHECK(irq === |(s[6:0] & m_irq_en), ("%s: irq %0d with STATUS %h and IRQ_EN %h", where, irq, s, m_irq_en))
  endtask

  task automatic wait_ready();
    logic [31:0] v;
    int n;
    n = 0;
    do begin
      reg_read(A_BANK, v);
      n++;
      if (n > 200) give_up("BANK.READY never set after rst_n");
    end while (!v[READY]);
    m_ready = 1'b1;
    clk_defaults = 1'b0;
    if ($realtime > cfg_ns) cfg_ns = $realtime;
  endtask

  task automatic check_id(bit report);
    logic [31:0] v;
    reg_read(A_ID, v);
    `TB_CHECK(v === {16'h5243, 8'h02, 8'(LAGS)}, ("ID reads %h, expected version 0x02", v))
    if (report) $display("FIGURE lags %0d", v[7:0]);
  endtask

  // ---------------------------------------------------------------------
  // Code memory

  function automatic bit code_error_due(bit write, bit bank);
    return !m_ready || bank == m_active || (write && m_pending);
  endfunction

  function automatic void note_code_write(bit bank, int index, logic [31:0] data, bit sure);
    if (sure) begin
      m_code[bank][index] = data;
      m_known[bank][index] = 1'b1;
      m_unsure[bank][index] = 1'b0;
    end else begin
      m_alt[bank][index] = data;
      m_unsure[bank][index] = 1'b1;
    end
  endfunction

  function automatic void note_code_read(bit bank, int index, logic [31:0] data, string where);
    checks++;
    if (m_unsure[bank][index]) begin
      if (data !== m_code[bank][index] && data !== m_alt[bank][index])
        fail($sformatf("%s: bank %0d word %0d reads %h, neither %h nor %h", where, bank, index, data,
                       m_code[bank][index], m_alt[bank][index]));
    end else if (m_known[bank][index] && data !== m_code[bank][index])
      fail($sformatf("%s: bank %0d word %0d reads %h, expected %h", where, bank, index, data, m_code[bank][index]));
    note_code_write(bank, index, data, 1'b1);
  endfunction

  // A ternary of two string literals pads the shorter one
  function automatic string pick(bit which, string first, string second);
    if (which) return first;
    return second;
  endfunction

  // An OKAY code write reaches its bank once, and an ERROR leaves it alone,
  // as the SRAM pins show
  function automatic void write_reach_check(xfer_t x, string where);
    if (x.aborted || !x.write || !corr_power_pkg::bound) return;
    checks++;
    if (x.written != (x.error ? 0 : 1))
      fail($sformatf("%s: bank %0d word %0d answered %s and reached the memory %0d times", where, x.addr[11],
                     x.addr[9:2], pick(x.error, "ERROR", "OKAY"), x.written));
  endfunction

  task automatic code_write(bit bank, int index, logic [31:0] data, string where = "code write");
    xfer_t x;
    bit due;
    due = code_error_due(1'b1, bank);
    ahb_single(1'b1, code_addr(bank, index), data, 3'd2, x);
    `TB_CHECK(!x.aborted && x.error == due, ("%s: bank %0d word %0d got %s, expected %s", where, bank, index,
                                             x.error ? "ERROR" : "OKAY", due ? "ERROR" : "OKAY"))
    write_reach_check(x, where);
    if (!x.error && !x.aborted) note_code_write(bank, index, data, 1'b1);
  endtask

  task automatic code_read(bit bank, int index, string where = "code read");
    xfer_t x;
    bit due;
    due = code_error_due(1'b0, bank);
    ahb_single(1'b0, code_addr(bank, index), '0, 3'd2, x);
    `TB_CHECK(!x.aborted && x.error == due, ("%s: bank %0d word %0d got %s, expected %s", where, bank, index,
                                             x.error ? "ERROR" : "OKAY", due ? "ERROR" : "OKAY"))
    if (x.error) `TB_CHECK(x.rdata === '0, ("%s: ERROR read returns %h", where, x.rdata))
    else if (!x.aborted) note_code_read(bank, index, x.rdata, where);
  endtask

  // Writes codes into a bank as one pipelined sequence, from a case file
  // when given, else random
  logic [31:0] case_codes [512];

  task automatic code_load(bit bank, int first_word, int count, bit from_case = 1'b0);
    bit due;
    due = code_error_due(1'b1, bank);
    ahb_lock();
    for (int i = 0; i < count; i++) begin
      int w;
      w = first_word + i;
      xq.push_back(make_xfer(1'b1, code_addr(bank, w), from_case ? case_codes[256 * bank + w] : $urandom(), 3'd2));
    end
    ahb_exec();
    for (int i = 0; i < count; i++) begin
      `TB_CHECK(!xq[i].aborted && xq[i].error == due, ("code load bank %0d word %0d: error %0d", bank,
                                                       first_word + i, xq[i].error))
      write_reach_check(xq[i], "code load");
      if (!xq[i].error && !xq[i].aborted) note_code_write(bank, first_word + i, xq[i].wdata, 1'b1);
    end
  endtask

  // Back-to-back writes of the inactive bank, each read right behind its
  // write, with an access of the active bank refused after every third word
  task automatic code_interleave(bit bank, int first_word, int count);
    bit due;
    due = code_error_due(1'b1, bank);
    ahb_lock();
    for (int i = 0; i < count; i++) begin
      xq.push_back(make_xfer(1'b1, code_addr(bank, first_word + i), $urandom(), 3'd2));
      xq.push_back(make_xfer(1'b0, code_addr(bank, first_word + i), '0, 3'd2));
      if (i % 3 == 2) xq.push_back(make_xfer(i % 2 == 1, code_addr(!bank, first_word + i), $urandom(), 3'd2));
    end
    ahb_exec();
    foreach (xq[i]) begin
      int word;
      bit refused;
      word = int'(xq[i].addr[9:2]);
      refused = xq[i].addr[11] != bank || due;
      `TB_CHECK(!xq[i].aborted && xq[i].error == refused, ("interleaved %s bank %0d word %0d: error %0d",
                                                          pick(xq[i].write, "write to", "read of"), xq[i].addr[11], word,
                                                          xq[i].error))
      write_reach_check(xq[i], "interleaved code access");
      if (xq[i].error || xq[i].aborted) begin
        if (!xq[i].write) `TB_CHECK(xq[i].rdata === '0, ("ERROR read returns %h", xq[i].rdata))
      end else if (xq[i].write) note_code_write(bank, word, xq[i].wdata, 1'b1);
      else note_code_read(bank, word, xq[i].rdata, "read right behind its write");
    end
  endtask

  task automatic code_verify(bit bank, int first_word, int count);
    bit due;
    due = code_error_due(1'b0, bank);
    ahb_lock();
    for (int i = 0; i < count; i++) xq.push_back(make_xfer(1'b0, code_addr(bank, first_word + i), '0, 3'd2));
    ahb_exec();
    for (int i = 0; i < count; i++) begin
      `TB_CHECK(!xq[i].aborted && xq[i].error == due, ("code read bank %0d word %0d: error %0d", bank,
                                                       first_word + i, xq[i].error))
      if (!xq[i].error && !xq[i].aborted) note_code_read(bank, first_word + i, xq[i].rdata, "code read back");
    end
  endtask

  // ---------------------------------------------------------------------
  // Result memory accesses

  // Between quiet points with no rst_n, each profile is written once into
  // its receiver's memory and read once for the stream
  bit memory_mark_valid = 1'b0;
  longint mark_writes [4];
  longint mark_reads [4];
  longint mark_profiles [4];

  function automatic void memory_mark();
    for (int k = 0; k < 4; k++) begin
      mark_writes[k] = corr_power_pkg::result_writes[k];
      mark_reads[k] = corr_power_pkg::result_reads[k];
      mark_profiles[k] = profiles_rx[k];
    end
    memory_mark_valid = 1'b1;
  endfunction

  function automatic void memory_check(string where);
    if (memory_mark_valid && corr_power_pkg::bound)
      for (int k = 0; k < 4; k++) begin
        longint writes;
        longint reads;
        longint profiles;
        writes = corr_power_pkg::result_writes[k] - mark_writes[k];
        reads = corr_power_pkg::result_reads[k] - mark_reads[k];
        profiles = profiles_rx[k] - mark_profiles[k];
        checks++;
        if (writes != WORDS * profiles || reads != WORDS * profiles)
          fail($sformatf("%s: result memory %0d took %0d writes and %0d reads for %0d profiles", where, k, writes,
                         reads, profiles));
      end
    memory_mark();
  endfunction

  // ---------------------------------------------------------------------
  // Resets

  task automatic rst_n_fall();
    rst_n = 1'b0;
    rst_count++;
    corr_power_pkg::reset_fell(cycle + 1);
    corr_power_pkg::quiet_to_ns = -1.0;
    memory_mark_valid = 1'b0;
    flush_stream();
    m_frames = 0;
    m_active = 1'b0;
    m_pending = 1'b0;
    m_ready = 1'b0;
    clk_defaults = 1'b1;
    frame_end = -1;
  endtask

  task automatic rst_n_rise();
    rst_n = 1'b1;
    take_from = cycle + 3;
  endtask

  // hresetn drops a swap that is not yet committed
  task automatic hresetn_fall();
    hresetn = 1'b0;
    corr_power_pkg::quiet_to_ns = -1.0;
    m_pending = 1'b0;
    m_rx_en = '0;
    m_code_seq = 8'hE4;
    m_periods = 10'd1;
    m_irq_en = '0;
    m_status = '0;
    m_ready = 1'b0;
  endtask

  // Releases hresetn on an hclk edge
  task automatic hresetn_rise();
    @(posedge hclk);
    #(SKEW);
    hresetn = 1'b1;
    cfg_ns = $realtime;
  endtask

  // The same with a transfer whose address phase is in the first cycle
  // after the release; its result is left in xq[0]
  task automatic hresetn_rise_with(xfer_t first);
    @(posedge hclk);
    if (ahb_busy) fail("bench: AHB busy at the release of hresetn");
    ahb_busy = 1'b1;
    xq.delete();
    xq.push_back(first);
    #(SKEW);
    hresetn = 1'b1;
    cfg_ns = $realtime;
    ahb_exec(1'b1);
  endtask

  // The same with BANK read in every cycle from the release on, and a swap
  // requested in the cycle after the first read that shows READY
  real hresetn_rise_ns = -1.0;

  task automatic hresetn_rise_request();
    @(posedge hclk);
    if (ahb_busy) fail("bench: AHB busy at the release of hresetn");
    ahb_busy = 1'b1;
    xq.delete();
    for (int i = 0; i < READY_POLLS; i++) begin
      xfer_t poll;
      poll = make_xfer(1'b0, A_BANK, '0, 3'd2);
      poll.poll = 1'b1;
      xq.push_back(poll);
    end
    xq.push_back(make_xfer(1'b1, A_BANK, 32'h1, 3'd2));
    #(SKEW);
    hresetn = 1'b1;
    cfg_ns = $realtime;
    hresetn_rise_ns = $realtime;
    ahb_exec(1'b1);
  endtask

  // Both resets fall just after time 0, since a reset held from time 0 has
  // no edge for the flops behind clock gates
  task automatic bring_up();
    #(0.5);
    rst_n_fall();
    hresetn_fall();
    #(200.0 + real'($urandom_range(20000)) / 1000.0);
    hresetn_rise();
    #(30.0 + real'($urandom_range(20000)) / 1000.0);
    rst_n_rise();
    wait_ready();
    started = 1'b1;
    corr_power_pkg::armed = 1'b1;
    memory_mark();
  endtask

  // ---------------------------------------------------------------------
  // Frames

  function automatic void take_code(frame_record f, bit bank);
    f.bank = bank;
    for (int i = 0; i < 256; i++) f.code[i] = m_code[bank][i];
  endfunction

  function automatic void fill_open(bit bank);
    take_code(open_frame, bank);
    for (int p = 0; p < int'(open_frame.periods) && p < 4; p++) begin
      int k;
      k = open_frame.code_index(p);
      for (int i = 0; i < 64; i++)
        if (!m_known[bank][64 * k + i] || m_unsure[bank][64 * k + i])
          fail($sformatf("bench: frame uses code %0d of bank %0d, word %0d not known", k, bank, i));
    end
    foreach (open_periods[i]) begin
      if (case_mode) case_fill(open_frame, open_periods[i]);
      else open_frame.fill(open_periods[i]);
    end
  endfunction

  // The swap of a frame whose request came within 500 ns of its
  // frame_sync: BANK tells which frame took it.
  task automatic resolve_bank();
    logic [31:0] v;
    bit was_active;
    was_active = m_active;
    reg_read(A_BANK, v);
    checks++;
    if (v[ACTIVE] != was_active && !v[PENDING]) begin
      m_active = v[ACTIVE];
      m_pending = 1'b0;
    end else if (v[ACTIVE] == was_active && v[PENDING]) begin
      m_pending = 1'b1;
    end else fail($sformatf("BANK reads %h after a late swap request from bank %0d", v, was_active));
    fill_open(m_active);
    late_swap_ok = 1'b0;
  endtask

  task automatic drive_idle_pins();
    for (int k = 0; k < 4; k++) begin
      rx_data[k] <= idle_junk ? 16'($urandom()) : '0;
      rx_valid[k] <= idle_junk ? 1'($urandom()) : 1'b0;
    end
  endtask

  // Drives one frame_sync and the frame's samples, called just after a clk
  // edge; the pulse is at the pins in the next cycle. Settings and bank come
  // from the register model. A prefilled record brings its own samples.
  task automatic drive_frame(frame_record pre = null);
    frame_record f;
    longint sync;
    bit accepted;
    bit runs;
    bit unresolved;
    int my_rst;
    int words;
    int ignore_at [$];

    my_rst = rst_count;
    sync = cycle + 1;
    #(SKEW);
    frame_sync <= 1'b1;
    accepted = rst_n && sync > frame_end && sync >= take_from;
    if (pre != null) f = pre;
    else f = new;
    words = 0;
    runs = 1'b0;
    unresolved = 1'b0;

    if (!accepted) begin
      if (rst_n && sync >= take_from) m_status[SYNC_IGNORED] = 1'b1;
    end else begin
      f.number = m_frames % 16;
      m_frames++;
      serial++;
      if (settings_open) begin
        if (pre == null) fail("bench: a frame with open settings needs its record");
      end else if (clk_defaults) begin
        if (sync > take_from + 8) fail("bench: frame_sync while the correlator settings are in flight");
        f.rx_en = '0;
        f.code_seq = 8'hE4;
        f.periods = 1;
      end else begin
        if ($realtime - cfg_ns < 500.0 && !settings_either)
          fail("bench: settings written less than 500 ns before frame_sync");
        if (pre != null && (f.rx_en != m_rx_en || f.code_seq != m_code_seq || f.periods != m_periods))
          fail("bench: case settings not programmed");
        f.rx_en = m_rx_en;
        f.code_seq = m_code_seq;
        f.periods = m_periods;
      end
      if (m_pending && !clk_defaults) begin
        if ($realtime - swap_ns >= 500.0 || (swap_bound_ns > 0.0 && $realtime + clk_period - swap_ns >= swap_bound_ns)) begin
          m_active = !m_active;
          m_pending = 1'b0;
        end else if (late_swap_ok) unresolved = 1'b1;
        else fail("bench: swap requested less than 500 ns before frame_sync");
      end
      runs = f.rx_en != '0 && f.periods != 0;
      words = PERIOD_WORDS * int'(f.periods);
      open_frame = f;
      open_periods.delete();
      if (runs && settings_open) begin
        take_code(f, m_active);
        frame_end = sync + 16 + words - 1;
        frame_last = frame_end;
      end else if (runs) begin
        if (!unresolved) take_code(f, m_active);
        if (pre == null) f.make_samples(gen_echo_i, gen_echo_q, gen_flip, gen_gap);
        for (int p = 0; p < int'(f.periods); p++) begin
          period_expect e;
          e = new;
          e.frame = f.number;
          e.period = p;
          e.mask = f.rx_en;
          e.serial = serial;
          e.filled = 1'b0;
          open_periods.push_back(e);
          exp_q.push_back(e);
        end
        if (!unresolved) fill_open(m_active);
        frame_end = sync + 16 + words - 1;
        frame_last = frame_end;
      end else begin
        if (!unresolved) f.bank = m_active;
        frame_end = sync;
        frame_last = sync + 15 + words;
        m_status[FRAME_DONE] = 1'b1;
      end
      corr_power_pkg::frame_started(sync, runs ? longint'(f.periods) : 0, runs ? f.rx_en : 4'h0);
      last_frame = f;
      last_sync = sync;
      last_sync_ns = $realtime + clk_period;
      foreach (extra_syncs[i]) ignore_at.push_back(int'(frame_end - sync) - extra_syncs[i]);
      extra_syncs.delete();
      if (empty_syncs.size() != 0 && (runs || m_pending)) fail("bench: repeated frame_sync behind a frame that runs");
    end

    @(posedge clk);
    #(SKEW);
    frame_sync <= 1'b0;
    drive_idle_pins();
    for (int c = 1; c < 16 + words; c++) begin
      int t;
      if (rst_count != my_rst) break;
      frame_sync <= 1'b0;
      foreach (ignore_at[i])
        if (ignore_at[i] == c) begin
          frame_sync <= 1'b1;
          if (rst_n && 64'(sync + c) <= frame_end) m_status[SYNC_IGNORED] = 1'b1;
        end

      // An empty frame has no lead, so a frame_sync in any later cycle
      // starts another empty frame with the same settings.
      foreach (empty_syncs[i])
        if (accepted && !runs && empty_syncs[i] == c) begin
          frame_sync <= 1'b1;
          corr_power_pkg::frame_started(sync + c, 0, 4'h0);
          m_frames++;
          serial++;
          frame_end = sync + c;
          m_status[FRAME_DONE] = 1'b1;
        end
      t = c - 16;
      if (t < 0) drive_idle_pins();
      else
        for (int k = 0; k < 4; k++) begin
          if (runs && f.rx_en[k]) begin
            rx_data[k] <= f.data[f.word_index(t, k)];
            rx_valid[k] <= f.valid[t][k];
            if (!f.valid[t][k]) m_status[k] = 1'b1;
          end else begin
            rx_data[k] <= idle_junk ? 16'($urandom()) : '0;
            rx_valid[k] <= idle_junk ? 1'($urandom()) : 1'b0;
          end
        end
      @(posedge clk);
      #(SKEW);
    end
    frame_sync <= 1'b0;
    drive_idle_pins();
    empty_syncs.delete();
    if (runs && rst_count == my_rst) m_status[FRAME_DONE] = 1'b1;
  endtask

  function automatic real cfg_settled_ns();
    real t;
    t = cfg_ns + 520.0;
    if (m_pending && swap_ns + 520.0 > t) t = swap_ns + 520.0;
    return t;
  endfunction

  // One process drives every frame, for the same reason as the AHB master
  frame_record frame_pre;
  int frames_posted = 0;
  int frames_served = 0;

  initial forever begin
    wait (frames_posted != frames_served);
    drive_frame(frame_pre);
    frames_served = frames_posted;
  end

  // Called just after a clk edge; the frame_sync pulse is in the next cycle
  task automatic run_frame(frame_record pre = null);
    frame_pre = pre;
    frames_posted++;
    wait (frames_served == frames_posted);
  endtask

  // Ends just after a clk edge once the settings apply to the next frame
  task automatic wait_cfg();
    @(posedge clk);
    while ($realtime < cfg_settled_ns()) @(posedge clk);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_until_cycle(longint c);
    while (cycle < c) @(posedge clk);
  endtask

  task automatic wait_frames(int n);
    while (serial < n) @(posedge clk);
  endtask

  // Idle: with no frame, no AHB transfer and nothing crossing, every clock
  // gate stays closed and no SRAM is enabled. The bus is held for the
  // window, after 400 ns for the last snapshot to finish.
  task automatic quiet_check(int edges);
    if (frames_posted != frames_served || !corr_power_pkg::armed) return;
    ahb_lock();
    #400;
    corr_power_pkg::quiet_from_ns = $realtime;
    corr_power_pkg::quiet_to_ns = $realtime + real'(edges) * clk_period;
    wait_cycles(edges);
    corr_power_pkg::quiet_to_ns = -1.0;
    ahb_busy = 1'b0;
  endtask

  // Quiet point: stream drained, frame over, status events arrived
  task automatic settle();
    wait_until_cycle(frame_end + 1);
    wait_drain();
    #1500;
    memory_check("quiet point");
    quiet_check(40);
  endtask

  task automatic gaps_none();
    for (int k = 0; k < 4; k++) gen_gap[k] = 0;
  endtask

  // ---------------------------------------------------------------------
  // Shared cases of the reference model

  logic [31:0] case_meta [4];
  logic [63:0] case_frames [256];
  logic [67:0] case_samples [65536];
  logic [63:0] case_expected [65536];
  int case_profile_at [int];
  int case_profiles_used = 0;

  function automatic int case_key(int frame, int period, int rx);
    return (frame * 1024 + period) * 4 + rx;
  endfunction

  function automatic void case_fill(frame_record f, period_expect e);
    period_expect own;
    own = new;
    own.frame = e.frame;
    own.period = e.period;
    own.mask = e.mask;
    f.fill(own);
    for (int rx = 0; rx < 4; rx++) begin
      int at;
      if (!e.mask[rx]) continue;
      checks++;
      if (!case_profile_at.exists(case_key(e.frame, e.period, rx))) begin
        fail($sformatf("case has no profile for frame %0d period %0d rx %0d", e.frame, e.period, rx));
        for (int w = 0; w < WORDS; w++) e.words[rx][w] = own.words[rx][w];
        continue;
      end
      at = case_profile_at[case_key(e.frame, e.period, rx)];
      case_profiles_used++;
      for (int w = 0; w < WORDS; w++) begin
        e.words[rx][w] = case_expected[at + 1 + w];
        checks++;
        if (own.words[rx][w] !== e.words[rx][w])
          fail($sformatf("scoreboard and model differ: frame %0d period %0d rx %0d word %0d: %h against %h",
                         e.frame, e.period, rx, w, own.words[rx][w], e.words[rx][w]));
      end
    end
    e.filled = 1'b1;
  endfunction

  task automatic run_case(string name);
    string dir;
    int lags;
    int frames;
    int lines;
    int profiles;
    int line_all;
    int line_run;
    bit runs_only;
    int line;
    int base;
    bit loaded [2];
    frame_record recs [$];

    dir = {"tests/cases/", name, "/"};
    $readmemh({dir, "meta.hex"}, case_meta);
    lags = int'(case_meta[0]);
    frames = int'(case_meta[1]);
    lines = int'(case_meta[2]);
    profiles = int'(case_meta[3]);
    $display("case %s: LAGS %0d, %0d frames, %0d sample lines, %0d profiles", name, lags, frames, lines, profiles);
    `TB_CHECK(lags == LAGS, ("case %s: meta.hex gives LAGS %0d", name, lags))
    if (frames > 256 || lines > 65536 || profiles * (WORDS + 1) > 65536)
      give_up($sformatf("case %s does not fit the bench", name));
    $readmemh({dir, "codes.hex"}, case_codes);
    $readmemh({dir, "frames.hex"}, case_frames);
    if (lines > 0) $readmemh({dir, "samples.hex"}, case_samples);
    if (profiles > 0) $readmemh({dir, "expected.hex"}, case_expected);

    case_profile_at.delete();
    case_profiles_used = 0;
    for (int i = 0; i < profiles; i++) begin
      logic [63:0] h;
      h = case_expected[i * (WORDS + 1)];
      case_profile_at[case_key(int'(h[3:0]), int'(h[25:16]), int'(h[9:8]))] = i * (WORDS + 1);
    end

    // sample lines for every frame, or for frames that run periods only
    line_all = 0;
    line_run = 0;
    for (int i = 0; i < frames; i++) begin
      logic [63:0] fr;
      fr = case_frames[i];
      line_all += PERIOD_WORDS * int'(fr[21:12]);
      if (fr[3:0] != 0) line_run += PERIOD_WORDS * int'(fr[21:12]);
    end
    if (lines == line_all) runs_only = 1'b0;
    else if (lines == line_run) runs_only = 1'b1;
    else give_up($sformatf("case %s: %0d sample lines fit no reading of its frames", name, lines));

    // records with the case's samples
    line = 0;
    for (int i = 0; i < frames; i++) begin
      logic [63:0] fr;
      frame_record f;
      fr = case_frames[i];
      f = new;
      f.rx_en = fr[3:0];
      f.code_seq = fr[11:4];
      f.periods = fr[21:12];
      f.bank = fr[22];
      f.size_samples();
      if (!runs_only || f.rx_en != 0)
        for (int t = 0; t < PERIOD_WORDS * int'(f.periods); t++) begin
          logic [67:0] s;
          s = case_samples[line++];
          for (int k = 0; k < 4; k++) f.data[f.word_index(t, k)] = s[16 * k +: 16];
          f.valid[t] = s[67:64];
        end
      recs.push_back(f);
    end

    // Fresh start, then the register and bank sequence of the cases: bank B
    // and frame 0's settings first, later banks and settings each after
    // the frame_sync before the frame that needs them
    #(13.7);
    rst_n_fall();
    hresetn_fall();
    #(120.0);
    hresetn_rise();
    #(21.3);
    rst_n_rise();
    wait_ready();
    loaded[0] = 1'b0;
    loaded[1] = 1'b1;
    code_load(1'b1, 0, 256, 1'b1);
    request_swap();
    set_frame(recs[0].rx_en, recs[0].code_seq, 10'(recs[0].periods));

    // The case starts once the settings apply, 500 ns after the writes
    case_mode = 1'b1;
    wait_cfg();
    frame_last = cycle;
    for (int i = 0; i < frames; i++) begin
      longint sync_at;
      sync_at = frame_last + longint'(case_frames[i][63:32]) - 15;
      if ($realtime < cfg_settled_ns()) wait_cfg();
      if (cycle >= sync_at) $display("case %s frame %0d: frame_sync %0d cycles late for the settings", name, i,
                                     cycle + 1 - sync_at);
      wait_until_cycle(sync_at - 1);
      base = serial;
      fork
        run_frame(recs[i]);
        if (i + 1 < frames) begin
          frame_record g;
          g = recs[i + 1];
          wait_frames(base + 1);
          set_frame(g.rx_en, g.code_seq, 10'(g.periods));
          if (g.bank != m_active) begin
            if (!loaded[g.bank]) code_load(g.bank, 0, 256, 1'b1);
            loaded[g.bank] = 1'b1;
            request_swap();
          end
        end
      join
    end
    settle();
    case_mode = 1'b0;
    status_check({"end of case ", name});
    `TB_CHECK(case_profiles_used == profiles, ("case %s: %0d of its %0d profiles were due from the design",
                                               name, case_profiles_used, profiles))
  endtask

  // ---------------------------------------------------------------------
  // Tests

  // Full or partial load: back-to-back frames with res_ready high
  task automatic test_load(logic [3:0] rx_en, bit report);
    real from_ns;
    real to_ns;
    int mid;
    idle_junk = 1'b0;
    bring_up();
    check_id(report);
    code_load(1'b1, 0, 256);
    request_swap();
    set_frame(rx_en, 8'hE4, 10'd6);
    wait_cfg();
    run_frame();
    from_ns = $realtime;
    mid = serial + 1;
    run_frame();
    run_frame();
    to_ns = $realtime;
    settle();
    status_check("after the frames");
    bank_expect(1'b1, 1'b0, 1'b0, "after the frames");

    // bins over the middle frame, from its first period's first word to
    // its last period's first word
    if (report) begin
      longint cycles;
      longint words;
      real rate;
      cycles = first_cycle[1024 * mid + 5] - first_cycle[1024 * mid];
      words = first_count[1024 * mid + 5] - first_count[1024 * mid];
      rate = 2.0 * real'(words) * 256.0 / real'(cycles);
      if (rate == real'(longint'(rate))) $display("FIGURE bins_per_256_cycles %0d", longint'(rate));
      else $display("FIGURE bins_per_256_cycles %0.3f", rate);
      `TB_CHECK(rate >= real'(4 * LAGS), ("%0.3f bins per 256 cycles, below 4 x LAGS", rate))
    end
    $display("FIGURE power_from_ns %0.0f", from_ns);
    $display("FIGURE power_to_ns %0.0f", to_ns);
  endtask

  task automatic test_idle();
    real from_ns;
    idle_junk = 1'b0;
    bring_up();
    check_id(1'b0);
    check_settings("after reset");
    set_frame(4'hF, 8'h1B, 10'd4);
    check_settings("after programming");
    status_check("idle");
    from_ns = $realtime;
    corr_power_pkg::quiet_from_ns = from_ns + 500.0;
    corr_power_pkg::quiet_to_ns = from_ns + 4000.0 * clk_period;
    wait_cycles(4000);
    corr_power_pkg::quiet_to_ns = -1.0;
    $display("FIGURE power_from_ns %0.0f", from_ns);
    $display("FIGURE power_to_ns %0.0f", $realtime);
    `TB_CHECK(words_total == 0, ("%0d result words while idle", words_total))
    bank_expect(1'b0, 1'b0, 1'b0, "idle");
    status_check("idle");
  endtask

  // R1: back-to-back frames, swaps, ignored frame_sync pulses, pending and
  // active bank accesses, a swap committed while an AHB read crosses
  task automatic test_r1();
    int base;
    longint end_before;
    bring_up();
    code_load(1'b1, 0, 256);
    request_swap();
    set_frame(4'hF, 8'hE4, 10'd3);
    wait_cfg();
    base = serial;
    fork
      run_frame();
      begin
        wait_frames(base + 1);
        #600;
        code_load(1'b0, 0, 128);
      end
    join
    settle();

    // minimum spacing with PERIODS 5 then 3 and a swap between them, bank
    // accesses while it is pending, frame_sync pulses in the second frame,
    // and a swap request in the last cycles before the third
    set_frame(4'hF, 8'hB1, 10'd5);
    wait_cfg();
    base = serial;
    fork
      begin
        run_frame();
        extra_syncs = '{300, 20, 16, 0};
        run_frame();
        late_swap_ok = 1'b1;
        run_frame();
      end
      begin
        wait_frames(base + 1);
        #300;
        set_frame(4'hF, 8'h14, 10'd3);
        request_swap();
        bank_expect(1'b1, 1'b1, 1'b1, "swap pending in a frame");
        code_write(1'b0, 5, 32'hA5A5_0005, "write to the pending bank");
        code_write(1'b1, 6, 32'h5A5A_0006, "write to the active bank");
        code_read(1'b0, 70, "read of the pending bank");
        code_read(1'b1, 7, "read of the active bank");
        wait_frames(base + 2);
        #300;
        bank_expect(1'b0, 1'b0, 1'b1, "swap committed");
        set_frame(4'hF, 8'hE4, 10'd2);
        end_before = frame_end;
        wait_until_cycle(end_before - 14);
        request_swap();
        `TB_CHECK(cycle <= end_before, ("bench: late swap request done at cycle %0d, after frame_sync at %0d",
                                        cycle, end_before + 1))
        wait_frames(base + 3);
        #1000;
        resolve_bank();
      end
    join
    $display("late swap request taken by %s", m_pending ? "the frame after next" : "the next frame");
    if (m_pending) begin
      settle();
      set_frame(4'hF, 8'hE4, 10'd1);
      wait_cfg();
      run_frame();
    end
    settle();
    status_check("after back-to-back frames");
    status_clear();

    // a read of the pending bank crossing while the swap is committed
    for (int round = 0; round < 3; round++) begin
      bit target;
      xfer_t reads [$];
      real sync_ns;
      bit seen_error;
      target = !m_active;
      set_frame(4'hF, 8'h14, 10'd1);
      request_swap();
      wait_cfg();
      base = serial;
      fork
        begin
          wait_cycles(40 + 7 * round);
          run_frame();
        end
        begin
          int word;
          word = 0;
          while ((serial == base || cycle < last_sync + 60) && reads.size() < 200) begin
            xfer_t x;
            ahb_single(1'b0, code_addr(target, word), '0, 3'd2, x);
            reads.push_back(x);
            word = (word + 1) % 128;
          end
        end
      join
      sync_ns = last_sync_ns;
      seen_error = 1'b0;
      foreach (reads[i]) begin
        checks++;
        if (reads[i].aborted) fail("read aborted without hresetn");
        if (reads[i].error) begin
          seen_error = 1'b1;
          if (reads[i].done_ns < sync_ns - clk_period)
            fail($sformatf("read of the pending bank done before frame_sync got ERROR (round %0d)", round));
          if (reads[i].rdata !== '0) fail($sformatf("ERROR read returns %h", reads[i].rdata));
        end else begin
          if (seen_error) fail($sformatf("read of the swapped bank got OKAY after one got ERROR (round %0d)", round));
          if (reads[i].start_ns > sync_ns + 17.0 * clk_period)
            fail($sformatf("read of the newly active bank got OKAY (round %0d, %0.1f ns after frame_sync)",
                           round, reads[i].start_ns - sync_ns));
          note_code_read(target, i % 128, reads[i].rdata, "read across the swap");
        end
      end
      `TB_CHECK(seen_error, ("no read got ERROR across the swap (round %0d)", round))
      settle();
      bank_expect(target, 1'b0, 1'b0, "after the swap race");
    end
    for (int round = 0; round < 3; round++) access_swap_round(round);
    status_check("after the swap races");
    snapshot_order_sweep();
  endtask

  // A swap request and a later CODE_SEQ write that cross in one snapshot,
  // behind the exchange of a first write, with frame_sync swept across the
  // snapshot's arrival. A frame that takes the later write must also take
  // the earlier swap, so it runs either with the old CODE_SEQ on the old
  // bank or with the new one on the new bank.
  localparam int ORDER_POINTS = 40;

  task automatic snapshot_order_sweep();
    int swapped;
    swapped = 0;
    set_frame(4'h1, 8'h00, 10'd1);
    wait_cfg();
    for (int point = 0; point < ORDER_POINTS; point++) begin
      bit was_active;
      logic [7:0] old_seq;
      logic [7:0] new_seq;
      real offset;
      real written_ns;
      int base;
      was_active = m_active;
      old_seq = m_code_seq;
      new_seq = ~old_seq & 8'h55;
      offset = 85.0 + 1.5 * real'(point);
      #(SNAPSHOT_QUIET_NS);
      ahb_lock();
      xq.push_back(make_xfer(1'b1, A_RX_EN, 32'(m_rx_en), 3'd2));
      xq.push_back(make_xfer(1'b1, A_BANK, 32'h1, 3'd2));
      xq.push_back(make_xfer(1'b1, A_CODE_SEQ, 32'(new_seq), 3'd2));
      ahb_exec();
      foreach (xq[i]) note_write(xq[i].addr, xq[i].wdata, xq[i].done_ns);
      written_ns = xq[2].done_ns;
      @(posedge clk);
      while ($realtime + clk_period < written_ns + offset) @(posedge clk);
      base = serial;
      late_swap_ok = 1'b1;
      settings_either = 1'b1;
      fork
        run_frame();
        begin
          wait_frames(base + 1);
          #1000;
          resolve_pair(was_active, old_seq, new_seq, $sformatf("frame_sync %0.1f ns after the writes",
                                                                last_sync_ns - written_ns));
        end
      join
      settings_either = 1'b0;
      settle();
      if (m_pending) begin
        wait_cfg();
        run_frame();
        settle();
      end else swapped++;
    end
    $display("snapshot order: %0d of %0d frames took the swap and the later CODE_SEQ together", swapped, ORDER_POINTS);
    `TB_CHECK(swapped > 0 && swapped < ORDER_POINTS, ("bench: the sweep missed the snapshot's arrival"))
  endtask

  // BANK tells whether the frame took the snapshot, and with it the settings
  task automatic resolve_pair(bit was_active, logic [7:0] old_seq, logic [7:0] new_seq, string where);
    logic [31:0] v;
    reg_read(A_BANK, v);
    checks++;
    if (v[ACTIVE] != was_active && !v[PENDING]) begin
      m_active = v[ACTIVE];
      m_pending = 1'b0;
      open_frame.code_seq = new_seq;
    end else if (v[ACTIVE] == was_active && v[PENDING]) open_frame.code_seq = old_seq;
    else fail($sformatf("%s: BANK reads %h with bank %0d active before", where, v, was_active));
    fill_open(m_active);
    late_swap_ok = 1'b0;
  endtask

  // Back-to-back reads and writes of both banks while a swap is committed.
  // Writes to the bank that the swap makes active are refused throughout,
  // reads of it turn from OKAY to ERROR, and reads and writes of the other
  // bank turn from ERROR to OKAY, each never back.
  task automatic access_swap_round(int round);
    bit target;
    bit target_refused;
    bit other_read;
    bit other_written;
    int base;
    real sync_ns;
    xfer_t seen [$];
    target = !m_active;
    set_frame(4'hF, 8'h14, 10'd1);
    request_swap();
    wait_cfg();
    base = serial;
    fork
      begin
        wait_cycles(30 + 11 * round);
        run_frame();
      end
      begin
        int step;
        step = 0;
        while ((serial == base || cycle < last_sync + 80) && seen.size() < 240) begin
          ahb_lock();
          for (int j = 0; j < 8; j++) begin
            int kind;
            kind = (step + j + round) % 4;
            xq.push_back(make_xfer(kind[0], code_addr(kind < 2 ? target : !target, 192 + (step + j) % 64),
                                   $urandom(), 3'd2));
          end
          ahb_exec();
          foreach (xq[j]) seen.push_back(xq[j]);
          step += 8;
        end
      end
    join
    sync_ns = last_sync_ns;
    target_refused = 1'b0;
    other_read = 1'b0;
    other_written = 1'b0;
    foreach (seen[i]) begin
      xfer_t x;
      int word;
      string what;
      x = seen[i];
      word = int'(x.addr[9:2]);
      what = $sformatf("%s bank %0d word %0d %0.1f ns after frame_sync (round %0d)", pick(x.write, "write to", "read of"),
                       x.addr[11], word, x.start_ns - sync_ns, round);
      checks++;
      if (x.aborted) begin
        fail({what, ": aborted without hresetn"});
        continue;
      end
      if (x.write) write_reach_check(x, what);
      if (x.error && !x.write && x.rdata !== '0) fail($sformatf("%s: ERROR read returns %h", what, x.rdata));
      if (x.addr[11] == target) begin
        if (x.write) begin
          if (!x.error) fail({what, ": OKAY with a swap pending or committed"});
        end else if (x.error) begin
          target_refused = 1'b1;
          if (x.done_ns < sync_ns - clk_period) fail({what, ": ERROR before the frame_sync"});
        end else begin
          if (target_refused) fail({what, ": OKAY after an earlier read got ERROR"});
          if (x.start_ns > sync_ns + 17.0 * clk_period) fail({what, ": OKAY from the newly active bank"});
          note_code_read(target, word, x.rdata, what);
        end
      end else if (!x.write) begin
        if (!x.error) begin
          other_read = 1'b1;
          if (x.done_ns < sync_ns) fail({what, ": OKAY from the active bank"});
          note_code_read(!target, word, x.rdata, what);
        end else begin
          if (other_read) fail({what, ": ERROR after an earlier read got OKAY"});
          if (x.start_ns > sync_ns + 17.0 * clk_period) fail({what, ": ERROR from the bank the swap left"});
        end
      end else if (!x.error) begin
        other_written = 1'b1;
        if (x.done_ns < sync_ns) fail({what, ": OKAY on the active bank"});
        note_code_write(!target, word, x.wdata, 1'b1);
      end else if (other_written) fail({what, ": ERROR after an earlier write got OKAY"});
    end
    `TB_CHECK(target_refused && other_read && other_written,
              ("round %0d: reads of the new bank refused %0d, old bank read %0d and written %0d", round,
               target_refused, other_read, other_written))
    settle();
    bank_expect(target, 1'b0, 1'b0, "after reads and writes across a swap");
    code_verify(!target, 192, 64);
  endtask

  // R2: bring-up, register map, first code, a frame, and a long idle
  task automatic test_r2();
    xfer_t x;
    logic [11:0] unmapped [6] = '{12'h01C, 12'h020, 12'h100, 12'h3FC, 12'hC00, 12'hFFC};
    logic [2:0] sizes [3] = '{3'd0, 3'd1, 3'd3};
    bring_up();
    check_id(1'b0);
    check_settings("after reset");
    bank_expect(1'b0, 1'b0, 1'b0, "after reset");
    status_check("after reset");
    irq_check("after reset");

    // unmapped addresses read 0 and ignore writes
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_expect(unmapped[i], '0, "unmapped");
    end
    check_settings("after unmapped writes");

    // sizes other than 32 bits and unaligned addresses
    foreach (sizes[i]) begin
      ahb_single(1'b1, A_RX_EN, 32'hF, sizes[i], x);
      `TB_CHECK(x.error, ("RX_EN write of size %0d not refused", sizes[i]))
      ahb_single(1'b0, A_CODE_SEQ, '0, sizes[i], x);
      `TB_CHECK(x.error, ("CODE_SEQ read of size %0d not refused", sizes[i]))
    end
    ahb_single(1'b1, A_PERIODS + 12'd2, 32'h3, 3'd2, x);
    `TB_CHECK(x.error, ("unaligned write not refused"))
    ahb_single(1'b1, 12'h801, 32'h3, 3'd2, x);
    `TB_CHECK(x.error, ("unaligned code write not refused"))
    ahb_single(1'b1, 12'h804, 32'h3, 3'd1, x);
    `TB_CHECK(x.error, ("halfword code write not refused"))
    check_settings("after refused transfers");

    // pipelined writes and reads, each read right behind a write
    ahb_lock();
    xq.push_back(make_xfer(1'b1, A_RX_EN, 32'hFFFF_FFF5, 3'd2));
    xq.push_back(make_xfer(1'b0, A_RX_EN, '0, 3'd2));
    xq.push_back(make_xfer(1'b1, A_CODE_SEQ, 32'hFFFF_FF1B, 3'd2));
    xq.push_back(make_xfer(1'b1, A_PERIODS, 32'hFFFF_FC02, 3'd2));
    xq.push_back(make_xfer(1'b0, A_CODE_SEQ, '0, 3'd2));
    xq.push_back(make_xfer(1'b0, A_PERIODS, '0, 3'd2));
    xq.push_back(make_xfer(1'b1, A_IRQ_EN, 32'hFFFF_FFC0, 3'd2));
    xq.push_back(make_xfer(1'b0, A_IRQ_EN, '0, 3'd2));
    ahb_exec();
    foreach (xq[i]) `TB_CHECK(!xq[i].error && xq[i].waits == 0, ("pipelined transfer %0d: error %0d, %0d waits",
                                                               i, xq[i].error, xq[i].waits))
    `TB_CHECK(xq[1].rdata === 32'h5, ("RX_EN read behind its write: %h", xq[1].rdata))
    `TB_CHECK(xq[4].rdata === 32'h1B, ("CODE_SEQ read: %h", xq[4].rdata))
    `TB_CHECK(xq[5].rdata === 32'h2, ("PERIODS read: %h", xq[5].rdata))
    `TB_CHECK(xq[7].rdata === 32'h40, ("IRQ_EN read: %h", xq[7].rdata))
    foreach (xq[i]) if (xq[i].write) note_write(xq[i].addr, xq[i].wdata, xq[i].done_ns);

    // first code into bank B, bank A refused while active
    code_load(1'b1, 0, 128);
    code_verify(1'b1, 0, 128);
    code_interleave(1'b1, 160, 24);
    code_read(1'b0, 3, "read of the active bank");
    code_write(1'b0, 3, 32'h1234_5678, "write to the active bank");
    request_swap();
    bank_expect(1'b0, 1'b1, 1'b0, "swap requested");
    request_swap();
    bank_expect(1'b0, 1'b1, 1'b0, "second swap request while one is pending");
    code_write(1'b1, 9, 32'h0BAD_0009, "write while a swap is pending");
    code_read(1'b1, 9, "read of the pending bank");
    set_frame(4'hF, 8'h44, 10'd2);
    reg_write(A_IRQ_EN, 32'h40);
    status_clear();
    irq_check("before the frame");
    wait_cfg();

    fork
      run_frame();
      begin
        wait_frames(1);
        #1500;
        bank_expect(1'b1, 1'b0, 1'b1, "in the frame");
        reg_expect(A_STATUS, '0, "in the frame");
        code_read(1'b1, 4, "read of the active bank in the frame");
        code_write(1'b0, 200, 32'hCAFE_0200, "write to the inactive bank in the frame");
        code_read(1'b0, 200, "read of the inactive bank in the frame");
      end
    join
    settle();
    bank_expect(1'b1, 1'b0, 1'b0, "after the frame");
    status_check("after the frame");
    irq_check("frame done");
    reg_write(A_STATUS, 32'h40);
    status_check("after clearing FRAME_DONE");
    irq_check("FRAME_DONE cleared");

    // long idle
    begin
      longint words_before;
      words_before = words_total;
      wait_cycles(3000);
      `TB_CHECK(words_total == words_before, ("%0d words in the idle after the frame", words_total - words_before))
    end
    bank_expect(1'b1, 1'b0, 1'b0, "after the idle");
    status_check("after the idle");
    snapshot_latency();
  endtask

  // Snapshot latency. After a quiet time a swap request applies to a
  // frame_sync sampled QUIET_SETTINGS_NS after it completes, and FRAME_DONE of
  // an empty frame reaches irq within QUIET_STATUS_NS and one hclk cycle.
  // Right behind another write, while its exchange is on the way, the
  // bounds of the interface hold.
  task automatic snapshot_latency();
    real worst_swap [2];
    real worst_irq [2];
    worst_swap = '{0.0, 0.0};
    worst_irq = '{0.0, 0.0};
    set_frame(4'h0, 8'hE4, 10'd1);
    reg_write(A_IRQ_EN, 32'h40);
    wait_cfg();
    for (int trial = 0; trial < 18; trial++) begin
      bit busy;
      bit was_active;
      string when;
      real jitter;
      real bound;
      real irq_ns;
      busy = trial % 3 == 2;
      if (busy) when = "right behind another write";
      else when = "after a quiet bus";

      // status, with a control exchange on its way when busy
      status_clear();
      #(SNAPSHOT_QUIET_NS + real'($urandom_range(20000)) / 1000.0);
      if (busy) reg_write(A_CODE_SEQ, 32'hE4);
      @(posedge clk);
      irq_rise_ns = -1.0;
      settings_either = 1'b1;
      run_frame();
      settings_either = 1'b0;
      #600;
      bound = busy ? STATUS_BOUND_NS : QUIET_STATUS_NS;
      irq_ns = irq_rise_ns - last_sync_ns;
      `TB_CHECK(irq_rise_ns > 0.0 && irq_ns <= bound + hclk_period,
                ("FRAME_DONE of an empty frame %s: irq %0.1f ns after frame_sync, over %0.0f ns and one hclk cycle",
                 when, irq_ns, bound))
      if (irq_ns > worst_irq[busy]) worst_irq[busy] = irq_ns;

      // control, right behind another write when busy
      was_active = m_active;
      #(SNAPSHOT_QUIET_NS + real'($urandom_range(20000)) / 1000.0);
      if (busy) begin
        ahb_lock();
        xq.push_back(make_xfer(1'b1, A_CODE_SEQ, 32'hE4, 3'd2));
        xq.push_back(make_xfer(1'b1, A_BANK, 32'h1, 3'd2));
        ahb_exec();
        foreach (xq[k]) note_write(xq[k].addr, xq[k].wdata, xq[k].done_ns);
      end else request_swap();
      bound = busy ? SETTINGS_BOUND_NS : QUIET_SETTINGS_NS;
      jitter = real'($urandom_range(15000)) / 1000.0;
      @(posedge clk);
      while ($realtime + clk_period < swap_ns + bound + jitter) @(posedge clk);
      swap_bound_ns = bound;
      settings_either = 1'b1;
      run_frame();
      settings_either = 1'b0;
      swap_bound_ns = 0.0;
      `TB_CHECK(m_active != was_active, ("bench: swap request not modelled as taken"))
      if (last_sync_ns - swap_ns > worst_swap[busy]) worst_swap[busy] = last_sync_ns - swap_ns;
      #1000;
      bank_expect(m_active, 1'b0, 1'b0, $sformatf("swap requested %s, %0.1f ns before frame_sync", when,
                                                  last_sync_ns - swap_ns));
    end
    $display("swaps taken by a frame_sync %0.1f ns after their request after a quiet bus, %0.1f ns right behind a write",
             worst_swap[0], worst_swap[1]);
    $display("irq at most %0.1f ns after the frame_sync of an empty frame after a quiet bus, %0.1f ns behind a write",
             worst_irq[0], worst_irq[1]);
    status_clear();
  endtask

  // R3: two codes in alternate periods, an echo at lag 40
  task automatic test_r3();
    int base;
    bring_up();
    code_load(1'b1, 0, 128);
    request_swap();
    set_frame(4'hF, 8'h44, 10'd6);
    gen_echo_i = 40;
    gen_echo_q = 21;
    gen_flip = 10;
    wait_cfg();
    base = serial;
    fork
      run_frame();
      begin
        wait_frames(base + 1);
        #500;
        set_frame(4'hF, 8'h11, 10'd5);
      end
    join
    begin
      period_expect e;
      e = open_periods[0];
      `TB_CHECK(bin_of(e, 0, 40, 1'b0) == 2048 && bin_of(e, 0, 21, 1'b1) == -2048,
                ("reference misses the echo: I %0d at lag 40, Q %0d at lag 21", bin_of(e, 0, 40, 1'b0),
                 bin_of(e, 0, 21, 1'b1)))
    end
    wait_cfg();
    wait_until_cycle(frame_end + 30);
    run_frame();
    settle();
    status_check("after the frames");
    gen_echo_i = -1;
    gen_echo_q = -1;
    gen_flip = 0;
  endtask

  // R4: overflow with the sideband showing the missing period, then frames
  // that run no period, which take no slot and still commit a swap
  task automatic test_r4();
    int first;
    int base;
    int step;
    bring_up();
    code_load(1'b1, 0, 128);
    request_swap();
    set_frame(4'hF, 8'h50, 10'd11);
    reg_write(A_IRQ_EN, 32'h10);
    wait_cfg();
    ready_pct = 0;
    drops_allowed = 1'b1;
    first = serial + 1;
    fork
      run_frame();
      begin
        logic [31:0] s;
        int n;
        wait_frames(first);
        n = 0;
        do begin
          #300;
          reg_read(A_STATUS, s);
          n++;
        end while (!s[OVERFLOW] && n < 200);
        `TB_CHECK(s[OVERFLOW], ("no OVERFLOW with res_ready low for %0d periods", (cycle - last_sync) / 256))
        `TB_CHECK(cycle > last_sync + 16 + 9 * 256, ("OVERFLOW %0d cycles after frame_sync, before the ninth period ended",
                                                   cycle - last_sync))
        repeat (3) @(posedge hclk);
        `TB_CHECK(irq === 1'b1, ("irq low with OVERFLOW and IRQ_EN set"))
        @(posedge clk);
        ready_pct = 100;
      end
    join
    settle();
    drops_allowed = 1'b0;
    for (int p = 0; p < 8; p++)
      `TB_CHECK(got_period.exists(1024 * first + p), ("period %0d lost, though it had a free slot", p))
    `TB_CHECK(!got_period.exists(1024 * first + 8), ("period 8 streamed, though it ended with all slots held"))
    $display("periods dropped: %0d", drops);
    status_check("after the overflow");
    irq_check("overflow");
    reg_write(A_STATUS, 32'h10);
    irq_check("OVERFLOW cleared");
    status_clear();
    code_load(1'b0, 0, 128);

    // seven slots held, a frame without receivers that commits a swap, one
    // of no periods, then one period into the last slot
    ready_pct = 0;
    set_frame(4'hF, 8'h50, 10'd7);
    wait_cfg();
    base = serial;
    step = 0;
    fork
      begin
        run_frame();
        while (step < 1) @(posedge clk);
        wait_cfg();
        empty_syncs = '{1, 17};
        run_frame();
        while (step < 2) @(posedge clk);
        wait_cfg();
        empty_syncs = '{1};
        run_frame();
        while (step < 3) @(posedge clk);
        wait_cfg();
        run_frame();
      end
      begin
        wait_frames(base + 1);
        #500;
        set_frame(4'h0, 8'h50, 10'd3);
        request_swap();
        wait_until_cycle(frame_end + 100);
        #500;
        status_clear();
        step = 1;
        wait_frames(base + 2);
        #1500;
        `TB_CHECK(last_frame.rx_en == 0, ("bench: frame without receivers not where expected"))
        bank_expect(1'b0, 1'b0, 1'b0, "after a frame without receivers");
        status_check("after a frame without receivers");
        status_clear();
        set_frame(4'hF, 8'h50, 10'd0);
        step = 2;
        wait_frames(base + 5);
        #1500;
        status_check("after a frame of no periods");
        set_frame(4'hF, 8'h50, 10'd1);
        step = 3;
      end
    join
    wait_cycles(600);
    ready_pct = 100;
    settle();
    status_check("after the held slots");
    bank_expect(1'b0, 1'b0, 1'b0, "at the end");
    status_clear();
    swap_once();
  endtask

  // A swap committed by an empty frame, then an RX_EN write that completes
  // 12 to 84 ns after its frame_sync, before the commit can be back in BANK.
  // There is no second request, so the next frame must keep the new bank.
  task automatic swap_once();
    real offsets [6] = '{-28.0, -21.0, -14.0, -7.0, 0.0, 24.0};
    foreach (offsets[i]) begin
      int base;
      bit was_active;
      real sync_ns;
      real after_ns;
      was_active = m_active;
      set_frame(4'h0, 8'h50, 10'd1);
      request_swap();
      wait_cfg();
      base = serial;
      sync_ns = $realtime + 8.0 * clk_period;
      fork
        begin
          wait_cycles(7);
          run_frame();
        end
        // the write ends on the third hclk edge after its call
        begin
          xfer_t x;
          #(8.0 * clk_period + offsets[i]);
          ahb_single(1'b1, A_RX_EN, 32'hF, 3'd2, x);
          `TB_CHECK(!x.error && x.waits == 0, ("RX_EN write behind a commit: error %0d, %0d waits", x.error, x.waits))
          note_write(A_RX_EN, 32'hF, x.done_ns);
          after_ns = x.done_ns - sync_ns;
        end
      join
      `TB_CHECK(serial == base + 1 && m_active != was_active && after_ns > 0.0,
                ("bench: empty frame took no swap, or RX_EN written %0.1f ns before its frame_sync", -after_ns))
      $display("swap committed, RX_EN written %0.1f ns after frame_sync", after_ns);
      #1000;
      bank_expect(m_active, 1'b0, 1'b0, $sformatf("swap committed, RX_EN written %0.1f ns after frame_sync", after_ns));
      wait_cfg();
      run_frame();
      settle();
      bank_expect(m_active, 1'b0, 1'b0, $sformatf("frame after RX_EN written %0.1f ns behind a commit", after_ns));
      status_check("after a frame behind a commit");
      status_clear();
    end
  endtask

  // R5: RX_EN changes mid-frame, between frames and during an unload
  task automatic test_r5();
    int step;
    bring_up();
    code_load(1'b1, 0, 128);
    request_swap();
    set_frame(4'hF, 8'h44, 10'd3);
    wait_cfg();
    ready_pct = 90;
    step = 0;
    fork
      begin
        run_frame();
        run_frame();
        while (step < 1) @(posedge clk);
        wait_cfg();
        run_frame();
        run_frame();
        while (step < 2) @(posedge clk);
        wait_cfg();
        run_frame();
      end
      begin
        wait_frames(1);
        #1200;
        reg_write(A_RX_EN, 32'h5);
        reg_write(A_PERIODS, 32'h2);
        wait_frames(2);
        wait_until_cycle(frame_end + 3);
        reg_write(A_RX_EN, 32'hA);
        reg_write(A_PERIODS, 32'h3);
        step = 1;
        wait_frames(3);
        #800;
        reg_write(A_RX_EN, 32'h8);
        reg_write(A_PERIODS, 32'h1);
        wait_frames(4);
        wait_until_cycle(frame_end + 20);
        reg_write(A_RX_EN, 32'h7);
        reg_write(A_PERIODS, 32'h2);
        step = 2;
      end
    join
    settle();
    ready_pct = 100;
    status_check("after the frames");
  endtask

  // Valid gaps with a random res_ready
  task automatic test_gaps();
    frame_record f;
    bring_up();
    code_load(1'b1, 0, 128);
    request_swap();
    set_frame(4'b1011, 8'h44, 10'd4);
    reg_write(A_IRQ_EN, 32'h0F);
    wait_cfg();
    ready_pct = 75;
    gen_gap = '{5, 0, 50, 30};
    run_frame();
    settle();
    `TB_CHECK(m_status[3:0] == 4'b1001, ("bench: gap model %b", m_status[3:0]))
    status_check("after gaps on receivers 0 and 3");
    irq_check("gaps");
    reg_write(A_STATUS, 32'h1);
    status_check("GAP 0 cleared");
    irq_check("GAP 0 cleared");
    reg_write(A_STATUS, 32'h48);
    status_check("all cleared");
    irq_check("all cleared");

    // gaps on the first and the last word only
    gaps_none();
    set_frame(4'hF, 8'h44, 10'd2);
    f = new;
    f.rx_en = 4'hF;
    f.code_seq = 8'h44;
    f.periods = 2;
    f.make_samples(-1, -1, 0, '{0, 0, 0, 0});
    f.valid[0][1] = 1'b0;
    f.valid[PERIOD_WORDS * 2 - 1][2] = 1'b0;
    ready_pct = 60;
    wait_cfg();
    run_frame(f);
    settle();
    ready_pct = 100;
    `TB_CHECK(m_status[3:0] == 4'b0110, ("bench: gap model %b", m_status[3:0]))
    status_check("after gaps on the first and last words");
  endtask

  // Resets: each alone in traffic, at the minimum length, the first access
  // after each, and both together from a busy state
  task automatic test_resets();
    xfer_t x;
    logic [31:0] v;

    // both at their minimum length from the start, with a write in the
    // first hclk cycle after hresetn
    #(0.5);
    rst_n_fall();
    hresetn_fall();
    fork
      begin
        #(60.0 + real'($urandom_range(3000)) / 1000.0);
        hresetn_rise_with(make_xfer(1'b1, A_IRQ_EN, 32'h55, 3'd2));
        `TB_CHECK(xq[0].done && !xq[0].error, ("write in the first cycle after hresetn not taken"))
        note_write(A_IRQ_EN, 32'h55, xq[0].done_ns);
      end
      begin
        #(100.0 + real'($urandom_range(3000)) / 1000.0);
        rst_n_rise();
      end
    join
    reg_expect(A_IRQ_EN, 32'h55, "write in the first cycle after hresetn");
    wait_ready();
    started = 1'b1;
    corr_power_pkg::armed = 1'b1;
    memory_mark();
    check_settings("after the first resets");
    reg_write(A_IRQ_EN, 32'h0);

    // bank B loaded and made active, bank A loaded behind it
    code_load(1'b1, 0, 128);
    request_swap();
    set_frame(4'hF, 8'h44, 10'd1);
    wait_cfg();
    run_frame();
    settle();
    code_load(1'b0, 0, 128);
    code_load(1'b0, 192, 64);

    // rst_n in a frame with the stream busy and a code write waiting
    set_frame(4'hF, 8'h44, 10'd4);
    wait_cfg();
    fork
      run_frame();
      begin
        wait_until_cycle(last_sync + 16 + 2 * 256 + 60);
        fork
          begin
            xfer_t y;
            ahb_single(1'b1, code_addr(1'b0, 217), 32'h1717_1717, 3'd2, y);
            x = y;
          end
          begin
            #(47.3);
            rst_n_fall();
            #(100.0);
            rst_n_rise();
          end
        join
      end
    join
    note_code_write(1'b0, 217, 32'h1717_1717, !x.error);
    `TB_CHECK(words_total > 0, ("no words streamed before rst_n"))
    wait_ready();
    check_settings("after rst_n");
    bank_expect(1'b0, 1'b0, 1'b0, "after rst_n");
    code_verify(1'b1, 0, 128);
    code_read(1'b0, 217, "read of the active bank after rst_n");
    code_write(1'b1, 130, 32'h0130_0130, "first write after rst_n");
    code_read(1'b1, 130, "first read after rst_n");
    status_clear();

    // frame_sync in the first cycle it may be taken after rst_n: a frame
    // with the reset settings, so frame 0 runs no period
    #(3.1);
    rst_n_fall();
    #(100.0);
    rst_n_rise();
    wait_until_cycle(take_from - 1);
    run_frame();
    `TB_CHECK(m_frames == 1, ("bench: frame_sync at the first cycle not counted"))
    wait_ready();
    #1500;
    status_check("frame_sync in the first cycle after rst_n");
    status_clear();
    wait_cfg();
    run_frame();
    settle();
    status_check("frame 1 after rst_n");
    status_clear();

    // one cycle earlier it is not taken, so the next frame is frame 0
    #(5.9);
    rst_n_fall();
    #(100.0);
    rst_n_rise();
    wait_until_cycle(take_from - 2);
    run_frame();
    `TB_CHECK(m_frames == 0, ("bench: early frame_sync counted"))
    wait_ready();
    #1500;
    status_check("frame_sync a cycle before it may be taken");
    wait_cfg();
    run_frame();
    settle();
    status_check("frame 0 after rst_n");
    status_clear();

    // a longer rst_n seen from the AHB side, with a swap pending
    request_swap();
    #(7.7);
    rst_n_fall();
    #(150.0);
    reg_read(A_BANK, v);
    `TB_CHECK(v[READY] == 1'b0 && v[PENDING] == 1'b0, ("BANK reads %h in rst_n", v))
    code_read(1'b1, 3, "read in rst_n");
    code_write(1'b1, 3, 32'h0303_0303, "write in rst_n");
    request_swap();
    reg_read(A_BANK, v);
    `TB_CHECK(v[PENDING] == 1'b0, ("swap request taken with READY low (BANK %h)", v))
    rst_n_rise();
    wait_ready();
    bank_expect(1'b0, 1'b0, 1'b0, "after rst_n with a swap pending");
    #500;
    bank_expect(1'b0, 1'b0, 1'b0, "swap requested in rst_n");

    // hresetn in a frame, with a code write waiting, and a write in the
    // first cycle after it
    set_frame(4'hF, 8'h44, 10'd5);
    reg_write(A_IRQ_EN, 32'h7F);
    wait_cfg();
    fork
      run_frame();
      begin
        wait_until_cycle(last_sync + 16 + 256 + 80);
        fork
          begin
            xfer_t y;
            ahb_single(1'b1, code_addr(1'b1, 40), 32'h4040_4040, 3'd2, y);
            x = y;
          end
          begin
            #(33.1);
            hresetn_fall();
            #(60.0);
            hresetn_rise_with(make_xfer(1'b1, A_CODE_SEQ, 32'h1C, 3'd2));
            `TB_CHECK(xq[0].done && !xq[0].error, ("write in the first cycle after hresetn not taken"))
            note_write(A_CODE_SEQ, 32'h1C, xq[0].done_ns);
          end
        join
        `TB_CHECK(x.aborted, ("code write not cut by hresetn"))
        note_code_write(1'b1, 40, 32'h4040_4040, 1'b0);
        check_settings("after hresetn");
        wait_ready();
        code_read(1'b1, 40, "write cut by hresetn");
        code_write(1'b1, 41, 32'h4141_4141, "first code write after hresetn");
        code_read(1'b1, 41, "first code read after hresetn");
        #500;
        bank_expect(1'b0, 1'b0, 1'b1, "in the frame after hresetn");
      end
    join
    settle();
    status_clear();

    // the next frame takes the reset settings and runs no period
    `TB_CHECK(m_rx_en == 0, ("bench: RX_EN model not reset"))
    wait_cfg();
    run_frame();
    wait_cycles(300);
    #1500;
    status_check("frame with the settings of hresetn");
    set_frame(4'hF, 8'h1C, 10'd1);
    wait_cfg();
    run_frame();
    settle();
    status_clear();

    // both together from a busy state, in either order
    for (int round = 0; round < 4; round++) begin
      real gap;
      set_frame(4'hF, 8'h44, 10'd3);
      wait_cfg();
      ready_pct = 50;
      fork
        run_frame();
        begin
          wait_until_cycle(last_sync + 16 + 256 + 40 + $urandom_range(400));
          fork
            begin
              xfer_t y;
              ahb_single(1'b1, code_addr(1'b1, 50 + round), $urandom(), 3'd2, y);
            end
            begin
              #(real'($urandom_range(60000)) / 1000.0);
              gap = real'($urandom_range(50000)) / 1000.0;
              case (round)
                0: begin
                  rst_n_fall();
                  #(gap);
                  hresetn_fall();
                  #(60.0);
                  hresetn_rise();
                  #(100.0);
                  rst_n_rise();
                end
                1: begin
                  hresetn_fall();
                  #(gap);
                  rst_n_fall();
                  #(100.0);
                  rst_n_rise();
                  hresetn_rise_with(make_xfer(1'b0, A_BANK, '0, 3'd2));
                end
                2: begin
                  rst_n_fall();
                  hresetn_fall();
                  #(60.0);
                  hresetn_rise_with(make_xfer(1'b1, A_RX_EN, 32'h3, 3'd2));
                  note_write(A_RX_EN, 32'h3, xq[0].done_ns);
                  #(40.0 + gap);
                  rst_n_rise();
                end
                default: begin
                  hresetn_fall();
                  #(gap);
                  rst_n_fall();
                  #(60.0 > gap ? 60.0 - gap : 0.0);
                  hresetn_rise();
                  #(100.0);
                  rst_n_rise();
                end
              endcase
            end
          join
        end
      join
      m_known[1][50 + round] = 1'b0;
      m_unsure[1][50 + round] = 1'b0;
      ready_pct = 100;
      wait_ready();
      check_settings($sformatf("after both resets, round %0d", round));
      bank_expect(1'b0, 1'b0, 1'b0, $sformatf("after both resets, round %0d", round));
      set_frame(4'hF, 8'h44, 10'd1);
      wait_cfg();
      run_frame();
      settle();
      status_clear();
    end

    // hresetn with a swap pending drops it, so the next frame keeps bank A
    // and bank B takes writes again
    code_load(1'b1, 0, 128);
    request_swap();
    #600;
    bank_expect(1'b0, 1'b1, 1'b0, "swap pending before hresetn");
    hresetn_fall();
    #(60.0);
    hresetn_rise();
    wait_ready();
    #500;
    bank_expect(1'b0, 1'b0, 1'b0, "after hresetn with a swap pending");
    code_write(1'b1, 9, 32'h0909_0909, "write to bank B after hresetn dropped its swap");
    code_read(1'b1, 9, "read of bank B after hresetn dropped its swap");
    set_frame(4'hF, 8'h44, 10'd1);
    wait_cfg();
    run_frame();
    settle();
    bank_expect(1'b0, 1'b0, 1'b0, "after the frame behind a dropped swap");
    status_check("after the frame behind a dropped swap");
    status_clear();
  endtask

  // rst_n swept across a code memory access and across a settings snapshot
  task automatic test_reset_sweep();
    logic [31:0] v;
    bring_up();
    code_load(1'b1, 0, 128);
    request_swap();
    set_frame(4'hF, 8'h44, 10'd1);
    wait_cfg();
    run_frame();
    settle();
    code_load(1'b0, 0, 128);
    #(1.7);
    rst_n_fall();
    #(100.0);
    rst_n_rise();
    wait_ready();

    // code accesses of bank B, rst_n from the address phase on
    for (int i = 0; i < 72; i++) begin
      xfer_t x;
      real offset;
      real fall_ns;
      bit write;
      int index;
      logic [31:0] data;
      offset = 3.3 * real'(i);
      write = i % 2 == 0;
      index = 64 + (i % 16);
      data = $urandom();
      fork
        ahb_single(write, code_addr(1'b1, index), data, 3'd2, x);
        begin
          @(posedge hclk);
          #(offset + 0.1);
          fall_ns = $realtime;
          rst_n_fall();
          #(100.0);
          rst_n_rise();
        end
      join
      // An answer that is out of its synchronizer before READY falls may
      // still end OKAY. READY falls within 3 hclk cycles of rst_n, so such an
      // answer is out within 2, and the take, the reply from the copy and the
      // end of the data phase add 3 more (5 cycles, 100 ns after rst_n).
      checks++;
      if (x.aborted) fail("code access aborted without hresetn");
      else if (x.done_ns <= fall_ns) begin
        if (x.error) fail($sformatf("code access done before rst_n got ERROR (offset %0.1f ns)", offset));
      end else if (x.done_ns > fall_ns + 5.0 * hclk_period && !x.error)
        fail($sformatf("code access waiting at rst_n got OKAY %0.1f ns after it (offset %0.1f ns)",
                       x.done_ns - fall_ns, offset));
      if (write) note_code_write(1'b1, index, data, !x.error);
      else if (x.error) `TB_CHECK(x.rdata === '0, ("ERROR read returns %h", x.rdata))
      else begin
        `TB_CHECK(x.rdata === m_code[1][index],
                  ("read with rst_n falling %0.1f ns after its address phase got OKAY %0.1f ns after rst_n with %h, not %h",
                   offset, x.done_ns - fall_ns, x.rdata, m_code[1][index]))
      end
      wait_ready();
      if (write && x.error) code_read(1'b1, index, "write across rst_n");
    end

    // new settings and a swap request, rst_n while their snapshot crosses
    for (int i = 0; i < 12; i++) begin
      logic [3:0] rx_en;
      rx_en = 4'(1 + $urandom_range(14));
      ahb_lock();
      xq.push_back(make_xfer(1'b1, A_RX_EN, 32'(rx_en), 3'd2));
      xq.push_back(make_xfer(1'b1, A_BANK, 32'h1, 3'd2));
      ahb_exec();
      foreach (xq[j]) `TB_CHECK(!xq[j].error, ("settings write %0d refused", j))
      note_write(A_RX_EN, 32'(rx_en), xq[0].done_ns);
      #(17.3 * real'(i) + 0.2);
      rst_n_fall();
      #(100.0);
      rst_n_rise();
      reg_read(A_BANK, v);
      `TB_CHECK(!v[PENDING], ("PENDING still set after rst_n (BANK %h)", v))
      wait_ready();
      bank_expect(1'b0, 1'b0, 1'b0, $sformatf("after rst_n across a snapshot, step %0d", i));
      reg_expect(A_RX_EN, 32'(rx_en), "RX_EN kept over rst_n");
      wait_cfg();
      run_frame();
      settle();
    end
    status_clear();

    // hresetn across a code write, then the first access after READY
    // must meet no stale acknowledge
    for (int i = 0; i < 24; i++) begin
      xfer_t x;
      int index;
      logic [31:0] data;
      index = 96 + (i % 16);
      data = $urandom();
      fork
        ahb_single(1'b1, code_addr(1'b1, index), data, 3'd2, x);
        begin
          @(posedge hclk);
          #(9.7 * real'(i) + 0.1);
          hresetn_fall();
          #(60.0);
          hresetn_rise();
        end
      join
      `TB_CHECK(!x.error, ("code write refused with hresetn falling %0.1f ns after its address phase", 9.7 * real'(i)))
      note_code_write(1'b1, index, data, x.done && !x.error);
      wait_ready();
      code_read(1'b1, 96 + (i + 5) % 16, $sformatf("first read after hresetn %0.1f ns into a code write (done %0d)",
                                                    9.7 * real'(i), x.done));
      code_read(1'b1, index, "write across hresetn");
    end

    // hresetn while new settings and a swap request cross: the reset values
    // apply next, and the swap is dropped even where the empty frame behind
    // it could commit one
    for (int i = 0; i < 8; i++) begin
      reg_write(A_RX_EN, 32'(1 + $urandom_range(14)));
      reg_write(A_PERIODS, 32'd2);
      request_swap();
      #(23.0 * real'(i) + 0.3);
      hresetn_fall();
      #(60.0);
      hresetn_rise();
      check_settings($sformatf("hresetn across a snapshot, step %0d", i));
      wait_ready();
      wait_cfg();
      run_frame();
      wait_cycles(300);
      #1500;
      status_check($sformatf("frame after hresetn across a snapshot, step %0d", i));
      bank_expect(m_active, 1'b0, 1'b0, $sformatf("frame after hresetn across a swap request, step %0d", i));
      status_clear();
    end
    set_frame(4'hF, 8'h44, 10'd1);
    wait_cfg();
    run_frame();
    settle();
  endtask

  // hresetn at its minimum length in every clk and hclk cycle of a swap
  // request's crossing, with an empty frame around the release that may
  // still commit it, and a new request as soon as READY is back. Nothing
  // waits the 1 us that software is asked to wait, so the report of that
  // commit may clear PENDING of the new request, but the new request stays
  // armed until the next frame commits it.
  localparam int RACE_POINTS = 57;
  localparam real RACE_STEP_NS = 5.3;

  // The second sweep takes as the old request the one made as soon as READY
  // is back after an earlier hresetn, with no settings write between the two
  // resets
  localparam int TWICE_POINTS = 24;
  localparam real TWICE_STEP_NS = 12.5;

  real ready_min_ns = 1.0e9;
  real ready_max_ns = 0.0;

  task automatic test_reset_race();
    bring_up();
    code_load(1'b1, 0, 256);
    request_swap();
    set_frame(4'h0, 8'hE4, 10'd1);
    wait_cfg();
    run_frame();
    settle();
    code_load(1'b0, 0, 256);

    // random start: the active bank, then settings and traffic per point
    repeat ($urandom_range(3)) begin
      request_swap();
      wait_cfg();
      run_frame();
      settle();
    end
    for (int point = 0; point < RACE_POINTS; point++) race_point(point, 1'b0);
    for (int point = 0; point < TWICE_POINTS; point++) race_point(point, 1'b1);
    ready_pct = 100;
    $display("READY back %0.1f to %0.1f ns after the release of hresetn", ready_min_ns, ready_max_ns);
  endtask

  // Polls and request of hresetn_rise_request
  task automatic take_new_request(string where, output xfer_t request);
    int polls;
    real ready_ns;
    request = xq[xq.size() - 1];
    polls = 0;
    foreach (xq[i]) if (xq[i].poll && xq[i].done) begin
      polls++;
      `TB_CHECK(!xq[i].rdata[PENDING], ("%s: PENDING set after hresetn (BANK %h)", where, xq[i].rdata))
    end
    `TB_CHECK(polls > 0 && xq[polls - 1].rdata[READY], ("%s: READY not back %0d hclk cycles after hresetn", where,
                                                       polls))
    if (polls > 0 && xq[polls - 1].rdata[READY]) begin
      ready_ns = xq[polls - 1].data_ns - hresetn_rise_ns;
      if (ready_ns < ready_min_ns) ready_min_ns = ready_ns;
      if (ready_ns > ready_max_ns) ready_max_ns = ready_ns;
      `TB_CHECK(ready_ns <= RESYNC_BOUND_NS + hclk_period, ("%s: READY first read %0.1f ns after the release of hresetn",
                                                            where, ready_ns))
    end
    `TB_CHECK(request.done && !request.error, ("%s: swap request after READY not taken", where))
    m_ready = 1'b1;
    m_pending = 1'b1;
    swap_ns = request.done_ns;
  endtask

  task automatic race_point(int point, bit twice);
    real offset;
    real fall_ns;
    real release_ns;
    real sync_at_ns;
    real sync_ns;
    bit with_sync;
    bit with_read;
    bit first_bank;
    bit next_bank;
    logic [31:0] v;
    int base;
    xfer_t request;
    string where;

    offset = (twice ? TWICE_STEP_NS : RACE_STEP_NS) * real'(point);
    with_sync = $urandom_range(3) != 0;
    with_read = $urandom_range(1) == 1;
    ready_pct = 60 + 10 * $urandom_range(4);
    first_bank = m_active;

    // old request, then hresetn swept across its crossing
    if (twice) begin
      // first hresetn, exactly three hclk cycles
      @(posedge hclk);
      #(SKEW);
      hresetn_fall();
      #(2.5 * hclk_period);
      hresetn_rise_request();
      take_new_request($sformatf("second sweep, point %0d, first hresetn", point), request);
    end else request_swap();
    fall_ns = swap_ns + offset;
    release_ns = hclk_phase + hclk_period / 2.0
                 + hclk_period * $ceil((fall_ns + 60.0 - hclk_phase - hclk_period / 2.0) / hclk_period) + SKEW;
    sync_at_ns = release_ns - 40.0 + real'($urandom_range(138000)) / 1000.0;
    where = $sformatf("point %0d, hresetn %0.1f ns after the request, frame_sync %s", point, offset,
                      with_sync ? $sformatf("%0.1f ns after the release", sync_at_ns - release_ns) : "none");
    if (twice) where = {"second sweep, ", where};
    settings_either = 1'b1;
    fork
      begin
        if (fall_ns > $realtime) #(fall_ns - $realtime);
        hresetn_fall();
        #(60.0);
        hresetn_rise_request();
      end
      // the empty frame's drive runs on for a period, so it is not waited for
      if (with_sync) begin
        @(posedge clk);
        while ($realtime + clk_period < sync_at_ns) @(posedge clk);
        frame_pre = null;
        frames_posted++;
        wait (last_sync_ns > fall_ns);
      end
      if (with_read) begin
        xfer_t x;
        int index;
        index = $urandom_range(255);
        #(offset * real'($urandom_range(100)) / 100.0);
        if (hresetn) begin
          ahb_single(1'b0, code_addr(!first_bank, index), '0, 3'd2, x);
          `TB_CHECK(x.aborted || !x.error, ("%s: read of the inactive bank refused", where))
          if (x.done && !x.error) note_code_read(!first_bank, index, x.rdata, where);
        end
      end
    join
    settings_either = 1'b0;
    sync_ns = with_sync ? last_sync_ns : -1.0;

    // the new request is taken
    take_new_request(where, request);
    reg_read(A_BANK, v);
    `TB_CHECK(v[READY] && (v[PENDING] || with_sync), ("%s: BANK reads %h right after the new request", where, v))
    `TB_CHECK(!with_sync || sync_ns < swap_ns, ("bench: frame_sync after the new request"))

    // F2 settings, then BANK once the old snapshots are over. A frame_sync
    // up to DROP_BOUND_NS after the release may have committed the old
    // request, and its report may have cleared PENDING. The new request is
    // pending in any case.
    set_frame(4'(1 + $urandom_range(14)), 8'($urandom()), 10'd1);
    #1000;
    reg_read(A_BANK, v);
    checks++;
    if (!v[READY] || (v[ACTIVE] == first_bank && !v[PENDING])
        || (v[ACTIVE] != first_bank && !(with_sync && sync_ns <= release_ns + DROP_BOUND_NS + 2.0 * clk_period)))
      fail($sformatf("%s: BANK reads %h 1 us after the new request, with bank %0d active before (request done %0.1f ns after the release)",
                     where, v, first_bank, swap_ns - release_ns));
    m_active = v[ACTIVE];
    m_pending = 1'b1;
    next_bank = !v[ACTIVE];

    // the next frame takes the new request, so it runs on the other bank
    $display("race point %0d: %s: BANK %h 1 us after the new request", point, where, v);
    wait (frames_served == frames_posted);
    wait_cfg();
    base = serial;
    fork
      run_frame();
      begin
        logic [31:0] w;
        wait_frames(base + 1);
        #1000;
        reg_read(A_BANK, w);
        `TB_CHECK(w[ACTIVE] == next_bank && !w[PENDING],
                  ("%s: BANK reads %h 1 us into the frame after the new request, where bank %0d must be active",
                   where, w, next_bank))
      end
    join
    settle();
    reg_read(A_BANK, v);
    checks++;
    if (v[ACTIVE] != next_bank || v[PENDING])
      fail($sformatf("%s: the frame after the new request left BANK at %h, where bank %0d must be active (request done %0.1f ns after the release)",
                     where, v, next_bank, swap_ns - release_ns));
    m_active = v[ACTIVE];
    m_pending = 1'b0;

    // back to empty frames; stale status events may show after hresetn
    set_frame(4'h0, 8'hE4, 10'd1);
    status_clear();
    m_status = '0;
    wait_cfg();
  endtask

  // hresetn while a control snapshot crosses. A frame accepted during the
  // reset runs with the settings from before the crossing write or with it,
  // and after a burst with those of some prefix of the burst. The reset
  // values cross after the release and apply to the frame after it.
  localparam int SNAPSHOT_SINGLE_POINTS = 30;
  localparam real SNAPSHOT_SINGLE_FROM_NS = 20.5;
  localparam real SNAPSHOT_SINGLE_STEP_NS = 1.0;
  localparam int SNAPSHOT_BURST_POINTS = 75;
  localparam real SNAPSHOT_BURST_FROM_NS = 0.5;
  localparam real SNAPSHOT_BURST_STEP_NS = 4.0;

  // the frame_sync is in the tenth clk cycle after the fall, and the release
  // is at the first hclk edge from 136 ns after it
  localparam int SNAPSHOT_SYNC_CYCLES = 10;
  localparam real SNAPSHOT_HOLD_NS = 136.0;

  typedef struct {
    logic [3:0] rx_en;
    logic [7:0] code_seq;
    logic [9:0] periods;
  } settings_t;

  int snapshot_taken [2][3];
  real snapshot_low_min_ns = 1.0e9;
  real snapshot_low_max_ns = 0.0;

  function automatic string settings_text(settings_t s);
    return $sformatf("RX_EN 0x%h, CODE_SEQ 0x%h, PERIODS %0d", s.rx_en, s.code_seq, s.periods);
  endfunction

  // Index of the allowed settings whose profiles the stream carried, or -1.
  // Every profile taken aside must belong to frame f, since the frame after
  // it runs with the reset values (RX_EN 0).
  function automatic int judge_open_frame(frame_record f, settings_t allowed [$], string where);
    int profiles;
    string seen;
    string near;
    string names;
    profiles = captured.size() / WORDS;
    seen = "";
    for (int i = 0; i < profiles; i++)
      seen = {seen, pick(i == 0, "", ", "), $sformatf("frame %0d period %0d rx %0d", captured[WORDS * i].frame,
                                                      captured[WORDS * i].period, captured[WORDS * i].rx)};
    near = "";
    names = "";
    checks++;
    if (captured.size() == 0) begin
      fail($sformatf("%s: frame %0d ran no period, the stream carried no profile", where, f.number));
      return -1;
    end
    foreach (captured[i])
      if (captured[i].frame != 4'(f.number)) begin
        fail($sformatf("%s: the stream carried %0d profiles (%s), but the frame after frame %0d runs with the reset values",
                       where, profiles, seen, f.number));
        return -1;
      end
    foreach (allowed[a]) begin
      int due;
      int n;
      bit same;
      logic [3:0] driven_rx_en;
      logic [7:0] driven_code_seq;
      names = {names, pick(a == 0, "", " or "), settings_text(allowed[a])};
      if (int'(allowed[a].periods) > int'(f.periods)) fail("bench: allowed settings with more periods than driven");
      due = WORDS * int'(allowed[a].periods) * $countones(allowed[a].rx_en);
      if (captured.size() != due) continue;

      // sideband first, then the data of every profile
      same = 1'b1;
      n = 0;
      for (int p = 0; p < int'(allowed[a].periods); p++)
        for (int rx = 0; rx < 4; rx++)
          if (allowed[a].rx_en[rx])
            for (int w = 0; w < WORDS; w++) begin
              if (captured[n].frame != 4'(f.number) || captured[n].period != 10'(p) || captured[n].rx != 2'(rx)
                  || captured[n].last != (w == WORDS - 1))
                same = 1'b0;
              n++;
            end
      if (!same) continue;
      driven_rx_en = f.rx_en;
      driven_code_seq = f.code_seq;
      f.rx_en = allowed[a].rx_en;
      f.code_seq = allowed[a].code_seq;
      n = 0;
      for (int p = 0; p < int'(allowed[a].periods); p++) begin
        period_expect e;
        e = f.expect_period(p);
        for (int rx = 0; rx < 4; rx++)
          if (allowed[a].rx_en[rx])
            for (int w = 0; w < WORDS; w++) begin
              if (same && captured[n].data !== e.words[rx][w]) begin
                same = 1'b0;
                near = $sformatf("; with %s, period %0d rx %0d word %0d is %h, expected %h", settings_text(allowed[a]),
                                 p, rx, w, captured[n].data, e.words[rx][w]);
              end
              n++;
            end
      end
      f.rx_en = driven_rx_en;
      f.code_seq = driven_code_seq;
      if (same) return a;
    end
    fail($sformatf("%s: the stream carried %0d profiles (%s), which fit none of %s%s", where, profiles, seen, names,
                   near));
    return -1;
  endfunction

  // One point: registers back to the starting settings and a quiet bus, the
  // writes, hresetn offset_ns after the last data phase, a frame accepted
  // while it is low, and the frame after it with the reset values
  task automatic snapshot_point(bit burst, int point, real offset_ns);
    settings_t start;
    settings_t allowed [$];
    frame_record f;
    xfer_t sent [$];
    real edge_ns;
    real written_ns;
    real fall_ns;
    real release_ns;
    longint fall_cycle;
    int base;
    int taken;
    string where;

    start = '{4'h3, 8'h4A, 10'd1};
    set_frame(start.rx_en, start.code_seq, start.periods);
    #1500;
    allowed.push_back(start);
    where = $sformatf("%s, point %0d, hresetn %0.1f ns after the last data phase", pick(burst, "burst", "single write"),
                      point, offset_ns);

    // every receiver carries valid words, whichever RX_EN the frame takes
    f = new;
    f.rx_en = 4'hF;
    f.code_seq = start.code_seq;
    f.periods = 1;
    f.make_samples(-1, -1, 0, '{0, 0, 0, 0});

    // the writes start at the next hclk edge, so their last data phase ends
    // (writes + 1) cycles after it
    @(posedge hclk);
    edge_ns = $realtime;
    #(SKEW);
    ahb_lock();
    if (burst) begin
      xq.push_back(make_xfer(1'b1, A_RX_EN, 32'hC, 3'd2));
      xq.push_back(make_xfer(1'b1, A_CODE_SEQ, 32'hB5, 3'd2));
      xq.push_back(make_xfer(1'b1, A_PERIODS, 32'h1, 3'd2));
      allowed.push_back('{4'hC, 8'h4A, 10'd1});
      allowed.push_back('{4'hC, 8'hB5, 10'd1});
    end else begin
      xq.push_back(make_xfer(1'b1, A_RX_EN, 32'hC, 3'd2));
      allowed.push_back('{4'hC, 8'h4A, 10'd1});
    end
    written_ns = edge_ns + hclk_period * real'(xq.size() + 2);
    base = serial;
    captured.delete();
    capture_on = 1'b1;
    settings_open = 1'b1;
    fork
      begin
        ahb_exec();
        foreach (xq[i]) sent.push_back(xq[i]);
      end
      begin
        #(written_ns + offset_ns - $realtime);
        fall_ns = $realtime;
        fall_cycle = cycle;
        hresetn_fall();
        fork
          begin
            wait_cycles(SNAPSHOT_SYNC_CYCLES);
            run_frame(f);
          end
          begin
            #(SNAPSHOT_HOLD_NS);
            hresetn_rise();
            release_ns = $realtime;
          end
        join
      end
    join
    settings_open = 1'b0;

    // the writes ended OKAY, the last one where the offset counts from, and
    // the frame_sync came while hresetn was low
    foreach (sent[i])
      `TB_CHECK(sent[i].done && !sent[i].aborted && !sent[i].error && sent[i].waits == 0,
                ("%s: write %0d to %h: done %0d, error %0d, %0d wait states", where, i, sent[i].addr, sent[i].done,
                 sent[i].error, sent[i].waits))
    `TB_CHECK(sent[sent.size() - 1].done_ns == written_ns, ("bench: %s: last data phase ends at %0.3f ns, not %0.3f ns",
                                                          where, sent[sent.size() - 1].done_ns, written_ns))
    `TB_CHECK(serial == base + 1 && last_sync == fall_cycle + SNAPSHOT_SYNC_CYCLES + 1 && last_sync_ns < release_ns,
              ("bench: %s: frame_sync at clk edge %0d, hresetn fell before edge %0d and rose %0.1f ns after the sampling edge",
               where, last_sync, fall_cycle + 1, release_ns - last_sync_ns))
    if (release_ns - fall_ns < snapshot_low_min_ns) snapshot_low_min_ns = release_ns - fall_ns;
    if (release_ns - fall_ns > snapshot_low_max_ns) snapshot_low_max_ns = release_ns - fall_ns;

    // READY back with every register at its reset value, and the reset
    // values in the next frame, which therefore runs no period
    wait_ready();
    check_settings({where, ", after the release"});
    wait_cfg();
    run_frame();
    wait_until_cycle(frame_end + 1);
    #1500;
    capture_on = 1'b0;
    taken = judge_open_frame(f, allowed, where);
    if (taken >= 0) snapshot_taken[burst][taken]++;
    captured.delete();
    status_check(where);
    status_clear();
    bank_expect(1'b1, 1'b0, 1'b0, where);
  endtask

  task automatic test_hreset_snapshot();
    bring_up();
    ready_pct = 100;
    gaps_none();
    code_load(1'b1, 0, 256);
    request_swap();
    set_frame(4'h3, 8'h4A, 10'd1);
    wait_cfg();
    run_frame();
    settle();
    bank_expect(1'b1, 1'b0, 1'b0, "bank B made active");
    status_check("bank B made active");
    status_clear();

    // The enable checks need a frame's receivers when it starts, and here
    // only the stream tells them, so they are off for the sweeps
    corr_power_pkg::armed = 1'b0;
    snapshot_taken = '{'{0, 0, 0}, '{0, 0, 0}};
    for (int point = 0; point < SNAPSHOT_SINGLE_POINTS; point++)
      snapshot_point(1'b0, point, SNAPSHOT_SINGLE_FROM_NS + SNAPSHOT_SINGLE_STEP_NS * real'(point));
    for (int point = 0; point < SNAPSHOT_BURST_POINTS; point++)
      snapshot_point(1'b1, point, SNAPSHOT_BURST_FROM_NS + SNAPSHOT_BURST_STEP_NS * real'(point));
    corr_power_pkg::armed = 1'b1;
    memory_mark();

    $display("hresetn after one RX_EN write, %0.1f to %0.1f ns: the frame ran without it at %0d and with it at %0d of %0d points",
             SNAPSHOT_SINGLE_FROM_NS, SNAPSHOT_SINGLE_FROM_NS + SNAPSHOT_SINGLE_STEP_NS * (SNAPSHOT_SINGLE_POINTS - 1),
             snapshot_taken[0][0], snapshot_taken[0][1], SNAPSHOT_SINGLE_POINTS);
    $display("hresetn after a burst, %0.1f to %0.1f ns: the frame took none of it at %0d, RX_EN alone at %0d and RX_EN with CODE_SEQ at %0d of %0d points",
             SNAPSHOT_BURST_FROM_NS, SNAPSHOT_BURST_FROM_NS + SNAPSHOT_BURST_STEP_NS * (SNAPSHOT_BURST_POINTS - 1),
             snapshot_taken[1][0], snapshot_taken[1][1], snapshot_taken[1][2], SNAPSHOT_BURST_POINTS);
    $display("hresetn low for %0.1f to %0.1f ns", snapshot_low_min_ns, snapshot_low_max_ns);
  endtask

  // BANK in the hclk cycle of a commit. From version 0x02 a read returns
  // ACTIVE and BUSY with the status copy of its own cycle applied, as it does
  // PENDING, so the first read that shows PENDING clear after a request also
  // shows the new ACTIVE and the BUSY that came with the commit. BANK is read
  // in every hclk cycle around each event, and that first read marks the
  // commit's cycle at the pins.
  localparam int WATCH_READS = 40;
  localparam int START_POINTS = 6;
  localparam int EMPTY_POINTS = 3;
  localparam int END_POINTS = 8;

  logic [31:0] watch_value [$];
  real watch_ns [$];

  task automatic bank_watch(int reads, string where);
    ahb_lock();
    for (int i = 0; i < reads; i++) xq.push_back(make_xfer(1'b0, A_BANK, '0, 3'd2));
    ahb_exec();
    watch_value.delete();
    watch_ns.delete();
    foreach (xq[i]) begin
      `TB_CHECK(!xq[i].aborted && !xq[i].error && xq[i].waits == 0,
                ("%s: BANK read %0d: error %0d, %0d wait states", where, i, xq[i].error, xq[i].waits))
      if (i > 0)
        `TB_CHECK(xq[i].done_ns - xq[i - 1].done_ns < 1.5 * hclk_period,
                  ("bench: %s: BANK reads %0d and %0d not in consecutive hclk cycles", where, i - 1, i))
      watch_value.push_back(xq[i].rdata);
      watch_ns.push_back(xq[i].done_ns);
    end
  endtask

  // Index of the first watched read whose bit differs from the first read,
  // or -1. Every later read must keep the new value.
  function automatic int watch_change(int bit_index, string name, string where);
    int at;
    at = -1;
    foreach (watch_value[i]) begin
      if (at < 0 && watch_value[i][bit_index] !== watch_value[0][bit_index]) at = i;
      if (at >= 0 && watch_value[i][bit_index] !== watch_value[at][bit_index]) begin
        fail($sformatf("%s: %s changes twice, BANK reads %h then %h, %0.1f ns later", where, name, watch_value[at],
                       watch_value[i], watch_ns[i] - watch_ns[at]));
        break;
      end
    end
    return at;
  endfunction

  // The reads before the commit show the old bank with PENDING set, and
  // every read from the commit on shows the new bank and busy_after. BUSY
  // before the commit is the caller's to judge.
  function automatic int judge_commit(bit old_active, bit busy_after, real cause_ns, string where);
    int at;
    logic [31:0] after;
    after = {28'd0, busy_after, 1'b1, 1'b0, !old_active};
    at = watch_change(PENDING, "PENDING", where);
    checks++;
    if (!watch_value[0][PENDING] || at < 0) begin
      fail($sformatf("%s: PENDING reads %b in the first and %b in the last of %0d reads, around the commit", where,
                     watch_value[0][PENDING], watch_value[watch_value.size() - 1][PENDING], watch_value.size()));
      return -1;
    end
    for (int i = 0; i < at; i++) begin
      checks++;
      if (watch_value[i][31:4] !== '0 || watch_value[i][2:0] !== {1'b1, 1'b1, old_active}) begin
        fail($sformatf("%s: BANK reads %h %0.1f ns before the commit", where, watch_value[i],
                       watch_ns[at] - watch_ns[i]));
        break;
      end
    end
    checks++;
    if (watch_value[at] !== after)
      fail($sformatf("%s: in the hclk cycle of the commit BANK reads %h, PENDING clear with ACTIVE %0d and BUSY %0d, expected %h",
                     where, watch_value[at], watch_value[at][ACTIVE], watch_value[at][BUSY], after));
    for (int i = at + 1; i < watch_value.size(); i++) begin
      checks++;
      if (watch_value[i] !== after) begin
        fail($sformatf("%s: BANK reads %h %0.1f ns after the commit, expected %h", where, watch_value[i],
                       watch_ns[i] - watch_ns[at], after));
        break;
      end
    end
    `TB_CHECK(watch_ns[at] > cause_ns && watch_ns[at] - cause_ns <= STATUS_BOUND_NS + hclk_period,
              ("%s: commit read %0.1f ns after the frame_sync", where, watch_ns[at] - cause_ns))
    return at;
  endfunction

  // A level that no other BANK bit marks: one change, after its cause and
  // within the status bound
  function automatic int judge_level(int bit_index, string name, bit first, real cause_ns, string where);
    int at;
    at = watch_change(bit_index, name, where);
    checks++;
    if (watch_value[0][bit_index] !== first || at < 0) begin
      fail($sformatf("%s: %s reads %b in the first and %b in the last of %0d reads, expected a change from %b",
                     where, name, watch_value[0][bit_index], watch_value[watch_value.size() - 1][bit_index],
                     watch_value.size(), first));
      return -1;
    end
    `TB_CHECK(watch_ns[at] > cause_ns && watch_ns[at] - cause_ns <= STATUS_BOUND_NS + hclk_period,
              ("%s: %s changed in a read %0.1f ns after its cause", where, name, watch_ns[at] - cause_ns))
    return at;
  endfunction

  task automatic test_bank_commit();
    int exact;
    bring_up();
    check_id(1'b0);
    gen_echo_i = -1;
    gen_echo_q = -1;
    gen_flip = 0;
    gaps_none();
    ready_pct = 100;
    code_load(1'b1, 0, 64);

    // a swap committed by a frame that runs, so BUSY rises with it
    for (int point = 0; point < START_POINTS; point++) begin
      bit old_active;
      int at;
      string where;
      old_active = m_active;
      if (point == 1) code_load(1'b0, 0, 64);
      set_frame(4'(1 + $urandom_range(14)), 8'h00, 10'd1);
      request_swap();
      wait_cfg();
      where = $sformatf("swap at a frame's start, point %0d", point);
      fork
        bank_watch(WATCH_READS, where);
        begin
          wait_cycles(2 + $urandom_range(8));
          run_frame();
        end
      join
      `TB_CHECK(m_active != old_active, ("bench: %s: frame took no swap", where))
      at = judge_commit(old_active, 1'b1, last_sync_ns, where);
      for (int i = 0; i < at; i++)
        `TB_CHECK(!watch_value[i][BUSY], ("%s: BUSY set %0.1f ns before the commit", where, watch_ns[at] - watch_ns[i]))
      settle();
      status_check(where);
      status_clear();
    end

    // a swap committed by a frame that runs no period, BUSY low throughout
    for (int point = 0; point < EMPTY_POINTS; point++) begin
      bit old_active;
      int at;
      string where;
      old_active = m_active;
      set_frame(4'h0, 8'h00, 10'd1);
      request_swap();
      wait_cfg();
      where = $sformatf("swap by an empty frame, point %0d", point);
      fork
        bank_watch(WATCH_READS, where);
        begin
          wait_cycles(2 + $urandom_range(8));
          run_frame();
        end
      join
      at = judge_commit(old_active, 1'b0, last_sync_ns, where);
      for (int i = 0; i < at; i++)
        `TB_CHECK(!watch_value[i][BUSY], ("%s: BUSY set before the commit", where))
      #1000;
      status_check(where);
      status_clear();
    end

    // A frame's end, with a swap committed by an empty frame in the cycle
    // after the last word. The fall of BUSY has no BANK bit of its own, but
    // the commit's status copy must carry BUSY low. An ignored frame_sync 1
    // to 15 cycles before the last word keeps a status exchange on its way,
    // so that the fall and the commit can share the next copy, and the
    // commit read then sees the fall in its exact cycle. The run counts
    // those points.
    exact = 0;
    for (int point = 0; point < END_POINTS; point++) begin
      bit old_active;
      int at;
      int fall;
      int base;
      longint last_word;
      real end_ns;
      string where;
      old_active = m_active;
      set_frame(4'(1 + $urandom_range(14)), 8'h00, 10'd1);
      wait_cfg();
      where = $sformatf("swap at a frame's end, frame_sync ignored %0d cycles before the last word", 2 * point + 1);
      base = serial;
      last_word = -1;
      end_ns = 0.0;
      fork
        begin
          extra_syncs = '{2 * point + 1};
          run_frame();
          run_frame();
        end
        begin
          wait_frames(base + 1);
          last_word = frame_end;
          #300;
          reg_write(A_RX_EN, 32'h0);
          request_swap();
          wait_until_cycle(last_word - 24);
          bank_watch(WATCH_READS, where);
        end
        begin
          wait_frames(base + 1);
          wait_until_cycle(frame_end);
          end_ns = $realtime;
        end
      join
      `TB_CHECK(serial == base + 2 && last_sync == last_word + 1 && m_active != old_active,
                ("bench: %s: empty frame %0d cycles after the last word", where, last_sync - last_word))
      at = judge_commit(old_active, 1'b0, last_sync_ns, where);
      fall = judge_level(BUSY, "BUSY", 1'b1, end_ns, where);
      if (at >= 0 && fall >= 0) begin
        `TB_CHECK(fall <= at, ("%s: BUSY fell %0.1f ns after the commit", where, watch_ns[fall] - watch_ns[at]))
        if (fall == at) exact++;
      end
      settle();
      status_check(where);
      status_clear();
    end
    $display("BUSY fell in the hclk cycle of the commit at %0d of %0d frame ends", exact, END_POINTS);
    `TB_CHECK(exact > 0, ("bench: BUSY never fell in the cycle of a commit, so no frame end was seen in its exact cycle"))

    // Without a swap the rise and fall of BUSY are held to one change within
    // the bound, which does not fix their cycle
    begin
      real end_ns;
      string where;
      where = "frame without a swap";
      set_frame(4'hF, 8'h00, 10'd1);
      wait_cfg();
      fork
        begin
          wait_cycles(2 + $urandom_range(8));
          run_frame();
        end
        begin
          bank_watch(WATCH_READS, {where, ", start"});
          void'(judge_level(BUSY, "BUSY", 1'b0, last_sync_ns, {where, ", start"}));
          foreach (watch_value[i])
            `TB_CHECK(watch_value[i][2:0] === {1'b1, 1'b0, m_active}, ("%s: BANK reads %h", where, watch_value[i]))
          wait_until_cycle(frame_end - 12);
          fork
            bank_watch(WATCH_READS, {where, ", end"});
            begin
              wait_until_cycle(frame_end);
              end_ns = $realtime;
            end
          join
          void'(judge_level(BUSY, "BUSY", 1'b1, end_ns, {where, ", end"}));
          foreach (watch_value[i])
            `TB_CHECK(watch_value[i][2:0] === {1'b1, 1'b0, m_active}, ("%s: BANK reads %h", where, watch_value[i]))
        end
      join
      settle();
      status_check(where);
      status_clear();
    end

    // From READY's fall under rst_n, ACTIVE and BUSY read 0
    if (!m_active) begin
      set_frame(4'h0, 8'h00, 10'd1);
      request_swap();
      wait_cfg();
      run_frame();
      #1000;
    end
    set_frame(4'hF, 8'h00, 10'd1);
    wait_cfg();
    begin
      int base;
      int at;
      int back;
      real fall_ns;
      string where;
      where = "rst_n in a frame with bank B active";
      base = serial;
      fork
        run_frame();
        begin
          wait_frames(base + 1);
          #(600.0 + real'($urandom_range(20000)) / 1000.0);
          fork
            bank_watch(WATCH_READS / 2, where);
            begin
              #(40.0);
              fall_ns = $realtime;
              rst_n_fall();
              #(200.0);
              rst_n_rise();
            end
          join
        end
      join
      // bank B and BUSY, then 0 while READY is low, then READY alone
      at = -1;
      back = -1;
      foreach (watch_value[i]) begin
        if (at < 0 && !watch_value[i][READY]) at = i;
        if (at >= 0 && back < 0 && watch_value[i][READY]) back = i;
      end
      if (back < 0) back = watch_value.size();
      checks++;
      if (watch_value[0] !== 32'hD || at < 0)
        fail($sformatf("%s: BANK reads %h first and READY never falls in %0d reads, expected %h first", where,
                       watch_value[0], watch_value.size(), 32'hD));
      else begin
        `TB_CHECK(watch_ns[at] > fall_ns && watch_ns[at] - fall_ns <= 60.0 + hclk_period,
                  ("%s: READY fell in a read %0.1f ns after rst_n", where, watch_ns[at] - fall_ns))
        foreach (watch_value[i]) begin
          logic [31:0] want;
          want = i < at ? 32'hD : i < back ? 32'h0 : 32'h4;
          checks++;
          if (watch_value[i] !== want) begin
            fail($sformatf("%s: read %0d of the watch gives BANK %h, expected %h (READY low from read %0d)", where, i,
                           watch_value[i], want, at));
            break;
          end
        end
      end
    end
    wait_ready();
    bank_expect(1'b0, 1'b0, 1'b0, "after rst_n");
    status_clear();
    set_frame(4'hF, 8'h00, 10'd1);
    wait_cfg();
    run_frame();
    settle();
    bank_expect(1'b0, 1'b0, 1'b0, "frame after rst_n");
    status_check("frame after rst_n");
    check_id(1'b0);
  endtask

  function automatic void split_names(string list, ref string names [$]);
    string name;
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (name.len() > 0) names.push_back(name);
        name = "";
      end else name = {name, string'(list[i])};
    end
  endfunction

  task automatic test_model_cases();
    string names [$];
    string list;
    bring_up();
    list = "alt_codes,swap_frames,gaps,tail";
    void'($value$plusargs("cases=%s", list));
    split_names(list, names);
    foreach (names[i]) run_case(names[i]);
  endtask

  // +test takes one name or several, comma separated, run one after the
  // other in one simulation, because sign-off allows twelve runs
  task automatic run_test();
    int bad;
    string names [$];
    bad = self_test();
    `TB_CHECK(bad == 0, ("reference fails %0d of the interface document's examples", bad))
    split_names(test, names);
    if (names.size() == 0) give_up("no test named");
    foreach (names[i])
      if (names[i] == "model_cases" || names[i] == "resets" || names[i] == "reset_race" || names[i] == "r1"
          || names.size() > 1)
        watchdog_ns = 1000000.0;
    foreach (names[i]) if (names[i] == "hreset_snapshot") watchdog_ns += 1500000.0;
    foreach (names[i]) run_one(names[i]);
  endtask

  task automatic run_one(string name);
    case (name)
      "workload": test_load(4'hF, 1'b1);
      "partial": test_load(4'h3, 1'b0);
      "idle": test_idle();
      "r1": test_r1();
      "r2": test_r2();
      "r3": test_r3();
      "r4": test_r4();
      "r5": test_r5();
      "gaps": test_gaps();
      "resets": test_resets();
      "reset_sweep": test_reset_sweep();
      "reset_race": test_reset_race();
      "model_cases": test_model_cases();
      "bank_commit": test_bank_commit();
      "hreset_snapshot": test_hreset_snapshot();
      default: give_up($sformatf("unknown test %s", name));
    endcase
  endtask

endmodule
