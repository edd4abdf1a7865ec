// Frame control, on the free-running clock. An accepted frame_sync latches the
// frame settings and commits a pending bank swap, and a frame with work then
// runs its lead and its sample words, counted here as they sit in S1. We
// register the tile control of every word slot, the enables of the root clock
// gates and the status events here, so the gated logic can stop between
// frames without losing anything.
module frame_ctrl
  import corr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // S1 inputs
  input  logic frame_sync,
  input  logic [3:0] smp_valid,

  // Control snapshot
  input  logic ctrl_arrival,
  input  logic ctrl_swap,
  input  logic ctrl_pending,
  input  logic ctrl_resync,
  input  logic [3:0] ctrl_rx_en,
  input  logic [7:0] ctrl_code_seq,
  input  logic [9:0] ctrl_periods,

  // Frame settings
  output logic [7:0] code_seq,
  output logic active_bank,
  output logic swap_pending,
  output logic [9:0] period_count,
  output logic [3:0] frame_number,

  // Feeder timing
  output logic feed_run,
  output logic feed_start,
  output logic window_load,
  output logic [1:0] feed_phase,

  // Tile control (S1)
  output logic [3:0] ctl_active,
  output logic ctl_load,
  output logic ctl_copy,
  output logic ctl_close,

  // Root gate enables
  input  logic stream_busy,
  input  logic code_request,
  input  logic access_busy,
  output logic top_gate_en,
  output logic [3:0] tile_gate_en,
  output logic ingress_gate_en,

  // Status snapshot
  input  logic overflow_event,
  input  logic frame_written_event,
  input  logic status_busy,
  output logic status_send,
  output logic [10:0] status_data,
  output logic ready
);

  // frame_sync reaches S1 one cycle into its 16-cycle lead, which leaves 15
  // lead cycles here. They count through the top of the word counter, so
  // word_count reads 255 in the last one, when the control of word 0 is
  // registered.
  localparam int LEAD_CYCLES = 15;
  localparam logic [7:0] LEAD_FIRST = 8'(256 - LEAD_CYCLES);

  // A copy unloads its profile from four to PROF_WORDS + 3 cycles later, and
  // the collector writes it one cycle after that.
  localparam logic [5:0] UNLOAD_CYCLES = 6'(PROF_WORDS + 10);

  logic in_lead;
  logic in_words;
  logic [7:0] word_count;
  logic [9:0] last_period;
  logic [3:0] rx_en;
  logic [5:0] unload_count;
  logic [3:0] unload_mask;

  logic running;
  logic accept;
  logic frame_empty;
  logic frame_start;
  logic word_last;
  logic lead_end;
  logic period_end;
  logic frame_end;
  logic slot_next;
  logic unloading;

  assign running = in_lead | in_words;
  assign accept = frame_sync & ~running;
  assign frame_empty = (ctrl_rx_en == '0) | (ctrl_periods == '0);
  assign frame_start = accept & ~frame_empty;
  assign word_last = word_count == 8'hFF;
  assign lead_end = in_lead & word_last;
  assign period_end = in_words & word_last;
  assign frame_end = period_end & (period_count == last_period);
  assign slot_next = lead_end | in_words;
  assign unloading = unload_count != '0;

  // Frame state and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_lead <= 1'b0;
      in_words <= 1'b0;
      word_count <= '0;
      period_count <= '0;
    end else begin
      in_lead <= frame_start | (in_lead & ~word_last);
      in_words <= lead_end | (in_words & ~frame_end);
      if (frame_start) begin
        word_count <= LEAD_FIRST;
      end else if (running) begin
        word_count <= word_count + 1'b1;
      end
      // The count moves on one cycle after the copy, so at the copy it still
      // names the period that ends.
      if (frame_start) begin
        period_count <= '0;
      end else if (in_words & ctl_copy) begin
        period_count <= period_count + 1'b1;
      end
    end
  end

  // A snapshot with PENDING clear drops a swap that is not committed, which
  // is how hresetn reaches this side. Only the one-shot request bit arms a
  // swap, so a snapshot sent after a commit that the fabric side has not seen
  // yet still reads PENDING set but never arms it again.
  //
  // The swap bits come from the clk copy of the snapshot, which is loaded at
  // the end of the arrival cycle, as the settings are. swap_held keeps the
  // swap state without the snapshot just copied, and swap_armed applies it,
  // so a frame_sync sees the swap and the settings of one snapshot together.
  logic ctrl_arrived;
  logic swap_held;
  logic swap_keep;
  logic swap_armed;

  assign swap_keep = ~ctrl_arrived | ctrl_pending;
  assign swap_armed = (swap_held | (ctrl_arrived & ctrl_swap)) & swap_keep;
  assign swap_pending = swap_armed;

  // Settings and bank swap at an accepted frame_sync
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_en <= '0;
      code_seq <= 8'hE4;
      last_period <= '0;
      frame_number <= 4'hF;
      active_bank <= 1'b0;
      ctrl_arrived <= 1'b0;
      swap_held <= 1'b0;
    end else begin
      if (accept) begin
        rx_en <= ctrl_rx_en;
        code_seq <= ctrl_code_seq;
        last_period <= ctrl_periods - 1'b1;
        frame_number <= frame_number + 1'b1;
      end
      active_bank <= active_bank ^ (accept & swap_armed);
      ctrl_arrived <= ctrl_arrival;
      swap_held <= swap_armed & ~accept;
    end
  end

  // Tile control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctl_active <= '0;
      ctl_load <= 1'b0;
      ctl_copy <= 1'b0;
      ctl_close <= 1'b0;
    end else begin
      ctl_active <= slot_next ? rx_en : '0;
      ctl_load <= slot_next & word_last;
      ctl_copy <= period_end;
      ctl_close <= frame_end;
    end
  end

  // Unload after the closing slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_count <= '0;
      unload_mask <= '0;
    end else if (frame_end) begin
      unload_count <= UNLOAD_CYCLES;
      unload_mask <= rx_en;
    end else if (unloading) begin
      unload_count <= unload_count - 1'b1;
    end
  end

  // Frames are more than a period apart, so one unload mask is enough
  assert property (@(posedge clk) disable iff (!rst_n) !(frame_end && unloading));

  // Root gate enables. The gates sit near the clock root and see their clock
  // early, so each enable comes straight from its own flop. A code access
  // holds the top gate open until the feeder is idle again, because hresetn
  // can withdraw the request halfway and a feeder stopped there would answer
  // the next request at once with the old result.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_gate_en <= 1'b0;
      tile_gate_en <= '0;
      ingress_gate_en <= 1'b0;
    end else begin
      top_gate_en <= frame_start | running | unloading | stream_busy | code_request | access_busy;
      tile_gate_en <= ({4{frame_start}} & ctrl_rx_en) | ({4{running}} & rx_en) | ({4{unloading}} & unload_mask);
      ingress_gate_en <= frame_start | in_lead | (in_words & ~frame_end);
    end
  end

  // Feeder timing
  assign feed_run = running;
  assign feed_start = in_lead & (word_count == LEAD_FIRST);
  assign window_load = lead_end;
  assign feed_phase = word_count[1:0];

  // Status events, gathered until a snapshot leaves
  logic [3:0] gap_event;
  logic [7:0] events_new;
  logic [7:0] events_held;
  logic [1:0] levels;
  logic [1:0] levels_sent;
  logic status_refresh;
  logic resync_echo;

  assign gap_event = {4{in_words}} & rx_en & ~smp_valid;
  assign events_new[3:0] = gap_event;
  assign events_new[4] = overflow_event;
  assign events_new[5] = frame_sync & running;
  assign events_new[6] = frame_written_event | (accept & frame_empty);
  assign events_new[7] = accept & swap_armed;
  assign levels = {running, active_bank};
  assign status_send = ~status_busy & ((events_held != '0) | (levels != levels_sent) | status_refresh | resync_echo);
  assign status_data = {resync_echo, levels, events_held};

  // Every control snapshot asks for the levels again, which refreshes the
  // fabric side after its own reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_held <= '0;
      levels_sent <= '0;
      status_refresh <= 1'b0;
      resync_echo <= 1'b0;
      ready <= 1'b0;
    end else begin
      events_held <= (status_send ? '0 : events_held) | events_new;
      if (status_send) begin
        levels_sent <= levels;
      end
      status_refresh <= ctrl_arrival | (status_refresh & ~status_send);
      resync_echo <= (resync_echo & ~status_send) | (ctrl_arrived & ctrl_resync);
      ready <= 1'b1;
    end
  end

endmodule
