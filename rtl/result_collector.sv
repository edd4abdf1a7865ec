// Result collector. Each tile's profile words are registered below the tile
// row and written into that receiver's result memory at 32 * slot + word. A
// slot is taken at the copy that ends a period and records the receiver mask,
// the period and the frame, and the write pointer moves on once the last word
// is written. A period that ends while all eight slots are held is dropped.
module result_collector
  import corr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Tile profiles
  input  logic [3:0][63:0] prof_data,
  input  logic [3:0] prof_valid,

  // Copy slot (S1)
  input  logic ctl_copy,
  input  logic ctl_close,
  input  logic [3:0] ctl_active,
  input  logic [9:0] period_count,
  input  logic [3:0] frame_number,

  // Stream
  input  logic [3:0] rd_ptr,
  input  logic [3:0] read_request,
  input  logic [7:0] read_addr,
  output logic [3:0][63:0] read_data,
  output logic [3:0] write_next,
  output logic [3:0] wr_ptr,
  output logic [7:0][3:0] slot_mask,
  output logic [7:0][9:0] slot_period,
  output logic [7:0][3:0] slot_frame,

  // Events
  output logic overflow_event,
  output logic frame_written_event
);

  localparam logic [4:0] LAST_WORD = 5'(PROF_WORDS - 1);

  logic [2:0] wr_slot;
  logic full;
  logic [3:0] write_mask;
  logic write_last;
  logic [4:0] write_word;
  logic write_done;

  logic [3:0][63:0] prof_q;
  logic [3:0] mem_men;
  logic [3:0] mem_wen;
  logic [3:0] mem_ren;
  logic [3:0] mem_write_select;
  logic [7:0] write_addr;

  assign wr_slot = wr_ptr[2:0];
  assign full = (wr_ptr[2:0] == rd_ptr[2:0]) & (wr_ptr[3] != rd_ptr[3]);
  assign write_next = prof_valid & write_mask;
  assign write_done = (mem_wen != '0) & (write_addr[4:0] == LAST_WORD);
  assign overflow_event = ctl_copy & full;
  assign frame_written_event = (write_done & write_last) | (ctl_copy & ctl_close & full);

  // Slot allocation and write pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      write_mask <= '0;
      write_last <= 1'b0;
      write_word <= '0;
    end else begin
      if (ctl_copy) begin
        write_mask <= full ? '0 : ctl_active;
        write_last <= ctl_close;
        write_word <= '0;
      end else begin
        if (write_done) begin
          write_mask <= '0;
        end
        if (write_next != '0) begin
          write_word <= write_word + 1'b1;
        end
      end
      if (write_done) begin
        wr_ptr <= wr_ptr + 1'b1;
      end
    end
  end

  // Periods are 256 cycles apart, so a slot is written before the next copy
  assert property (@(posedge clk) disable iff (!rst_n) !(ctl_copy && write_mask != '0));

  // Slot records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_mask <= '0;
      slot_period <= '0;
      slot_frame <= '0;
    end else if (ctl_copy & ~full) begin
      slot_mask[wr_slot] <= ctl_active;
      slot_period[wr_slot] <= period_count;
      slot_frame[wr_slot] <= frame_number;
    end
  end

  // Memory requests. A write always wins, and the stream leaves out a read
  // that meets one. The reset clears the enables at once, and leaves the
  // registers that drive the memories' address and data pins as they are,
  // since a memory may still take an edge at which the reset asserts. The
  // address select is a copy of the write enable without a reset, loaded at
  // every edge with it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men <= '0;
      mem_wen <= '0;
      mem_ren <= '0;
    end else begin
      mem_men <= write_next | read_request;
      mem_wen <= write_next;
      mem_ren <= read_request;
    end
  end

  always_ff @(posedge clk) begin
    prof_q <= prof_data;
    mem_write_select <= write_next;
    write_addr <= {wr_slot, write_word};
  end

  // Result memories
  sram_256x64 u_result_mem0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .mem_enable   (mem_men[0]),
    .write_enable (mem_wen[0]),
    .read_enable  (mem_ren[0]),
    .addr         (mem_write_select[0] ? write_addr : read_addr),
    .wdata        (prof_q[0]),
    .rdata        (read_data[0])
  );

  sram_256x64 u_result_mem1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .mem_enable   (mem_men[1]),
    .write_enable (mem_wen[1]),
    .read_enable  (mem_ren[1]),
    .addr         (mem_write_select[1] ? write_addr : read_addr),
    .wdata        (prof_q[1]),
    .rdata        (read_data[1])
  );

  sram_256x64 u_result_mem2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .mem_enable   (mem_men[2]),
    .write_enable (mem_wen[2]),
    .read_enable  (mem_ren[2]),
    .addr         (mem_write_select[2] ? write_addr : read_addr),
    .wdata        (prof_q[2]),
    .rdata        (read_data[2])
  );

  sram_256x64 u_result_mem3 (
    .clk          (clk),
    .rst_n        (rst_n),
    .mem_enable   (mem_men[3]),
    .write_enable (mem_wen[3]),
    .read_enable  (mem_ren[3]),
    .addr         (mem_write_select[3] ? write_addr : read_addr),
    .wdata        (prof_q[3]),
    .rdata        (read_data[3])
  );

endmodule
