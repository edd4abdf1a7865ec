// Result stream. Written slots are read in order, receiver by receiver in
// ascending order and word 0 first, and a slot is released once its last word
// has been read. A read takes three cycles from the decision to its captured
// word, so a four-entry FIFO behind the output register holds whatever is in
// flight when res_ready falls. A read waits whenever the collector writes the
// same memory.
module result_stream
  import corr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Slots
  input  logic [3:0] wr_ptr,
  input  logic [7:0][3:0] slot_mask,
  input  logic [7:0][9:0] slot_period,
  input  logic [7:0][3:0] slot_frame,
  output logic [3:0] rd_ptr,

  // Memory reads
  input  logic [3:0] write_next,
  input  logic [3:0][63:0] read_data,
  output logic [3:0] read_request,
  output logic [7:0] read_addr,
  output logic busy,

  // Output
  input  logic res_ready,
  output logic [63:0] res_data,
  output logic res_valid,
  output logic res_last,
  output logic [1:0] res_rx,
  output logic [9:0] res_period,
  output logic [3:0] res_frame
);

  localparam int FIFO_DEPTH = 4;
  localparam logic [4:0] LAST_WORD = 5'(PROF_WORDS - 1);

  typedef struct packed {
    logic last;
    logic [1:0] rx;
    logic [9:0] period;
    logic [3:0] frame;
  } word_tag_t;

  // Read position
  logic [2:0] rd_slot;
  logic slot_ready;
  logic slot_open;
  logic [3:0] rx_left;
  logic [3:0] rx_pending;
  logic [3:0] rx_after;
  logic [1:0] rx_current;
  logic [4:0] rd_word;
  logic word_last;

  // Reads in flight and FIFO
  logic [2:0] stage_valid;
  // Packed, because Icarus 13 aborts on a struct member read from an element
  // of an unpacked array
  word_tag_t [2:0] stage_tag;
  logic [63:0] fifo_word [FIFO_DEPTH];
  word_tag_t fifo_tag [FIFO_DEPTH];
  logic [1:0] fifo_rd;
  logic [1:0] fifo_wr;
  logic [2:0] fifo_count;
  logic credit;
  logic issue;

  assign rd_slot = rd_ptr[2:0];
  assign slot_ready = rd_ptr != wr_ptr;
  assign rx_pending = slot_open ? rx_left : slot_mask[rd_slot];
  assign word_last = rd_word == LAST_WORD;

  always_comb begin
    if (rx_pending[0]) begin
      rx_current = 2'd0;
    end else if (rx_pending[1]) begin
      rx_current = 2'd1;
    end else if (rx_pending[2]) begin
      rx_current = 2'd2;
    end else begin
      rx_current = 2'd3;
    end
  end

  assign rx_after = rx_pending & ~(4'b0001 << rx_current);

  // A read is issued only if the FIFO can take it and every read before it,
  // so backpressure never needs to stop the memory pipeline.
  assign credit = (fifo_count + 3'(stage_valid[0]) + 3'(stage_valid[1]) + 3'(stage_valid[2])) < 3'(FIFO_DEPTH);
  assign issue = slot_ready & credit & ~write_next[rx_current];
  assign read_request = issue ? (4'b0001 << rx_current) : '0;

  // The read address drives the memories' address pins, so it has no reset
  // (see the collector's memory requests)
  always_ff @(posedge clk) begin
    read_addr <= {rd_slot, rd_word};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr <= '0;
      rd_word <= '0;
      rx_left <= '0;
      slot_open <= 1'b0;
    end else begin
      if (issue) begin
        if (word_last) begin
          rd_word <= '0;
          rx_left <= rx_after;
          slot_open <= rx_after != '0;
          if (rx_after == '0) begin
            rd_ptr <= rd_ptr + 1'b1;
          end
        end else begin
          rd_word <= rd_word + 1'b1;
          rx_left <= rx_pending;
          slot_open <= 1'b1;
        end
      end
    end
  end

  // Tags of the reads in flight, up to the captured word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_tag[0] <= '0;
      stage_tag[1] <= '0;
      stage_tag[2] <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], issue};
      stage_tag[0] <= {word_last, rx_current, slot_period[rd_slot], slot_frame[rd_slot]};
      stage_tag[1] <= stage_tag[0];
      stage_tag[2] <= stage_tag[1];
    end
  end

  // Output register, FIFO and bypass
  logic [63:0] capture_word;
  logic out_free;
  logic fifo_empty;
  logic take_fifo;
  logic take_capture;
  logic push;

  assign capture_word = read_data[stage_tag[2].rx];
  assign out_free = ~res_valid | res_ready;
  assign fifo_empty = fifo_count == '0;
  assign take_fifo = out_free & ~fifo_empty;
  assign take_capture = out_free & fifo_empty & stage_valid[2];
  assign push = stage_valid[2] & ~take_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_rd <= '0;
      fifo_wr <= '0;
      fifo_count <= '0;
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        fifo_word[i] <= '0;
        fifo_tag[i] <= '0;
      end
    end else begin
      // Every captured word is written at the write index, which is free by
      // the read credit, so res_ready only decides whether the index moves.
      if (stage_valid[2]) begin
        fifo_word[fifo_wr] <= capture_word;
        fifo_tag[fifo_wr] <= stage_tag[2];
      end
      if (push) begin
        fifo_wr <= fifo_wr + 1'b1;
      end
      if (take_fifo) begin
        fifo_rd <= fifo_rd + 1'b1;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(take_fifo);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= '0;
      res_last <= 1'b0;
      res_rx <= '0;
      res_period <= '0;
      res_frame <= '0;
    end else if (out_free) begin
      res_valid <= ~fifo_empty | stage_valid[2];
      if (fifo_empty) begin
        res_data <= capture_word;
        {res_last, res_rx, res_period, res_frame} <= stage_tag[2];
      end else begin
        res_data <= fifo_word[fifo_rd];
        {res_last, res_rx, res_period, res_frame} <= fifo_tag[fifo_rd];
      end
    end
  end

  assign busy = slot_ready | (stage_valid != '0) | ~fifo_empty | res_valid;

  // The read credit keeps the FIFO from overflowing
  assert property (@(posedge clk) disable iff (!rst_n) !(push && fifo_count == 3'(FIFO_DEPTH)));

endmodule
