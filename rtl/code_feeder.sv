// Code feeder. The active bank is read one word every four cycles into a
// three-word buffer, and the chip window shifts down by one byte of that buffer
// per cycle, so it runs across period boundaries without a break. Window 0 is
// loaded in parallel from words 62, 63 and 0 of period 0's code, which the
// lead reads first. The other bank serves code accesses from AHB. We take the
// access fields into our own registers when the request arrives, and check
// them against the active bank in the cycle in which they use the memory.
module code_feeder
  import corr_pkg::*;
(
  input  logic clk,
  input  logic [3:0] tile_clk,
  input  logic rst_n,

  // Frame timing
  input  logic feed_run,
  input  logic feed_start,
  input  logic window_load,
  input  logic [1:0] feed_phase,
  input  logic [7:0] code_seq,
  input  logic active_bank,
  input  logic swap_pending,

  // Windows (S1), one per tile
  output logic [3:0][WIN_BITS-1:0] win,

  // Code access
  input  logic access_request,
  input  logic access_bank,
  input  logic [7:0] access_addr,
  input  logic access_write,
  input  logic [31:0] access_wdata,
  output logic access_respond,
  output logic [32:0] access_resp,
  output logic access_busy
);

  localparam int TAIL_BITS = 72;
  localparam logic [5:0] FIRST_WORD = 6'd62;

  // Read schedule. A read is issued while the last byte of the current word
  // is in use, and the buffer shifts at the same edge to the word read four
  // cycles before.
  logic read_issue;
  logic [5:0] read_word;
  logic [1:0] read_period;
  logic read_tail;
  logic [3:0][1:0] code_map;
  logic [7:0] read_addr;

  assign read_issue = feed_run & (feed_phase == 2'd2);
  assign code_map = code_seq;
  assign read_addr = {code_map[read_period], read_word};

  // Words 62 and 63 are the tail that leads the frame, so the wrap after them
  // stays in period 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      read_period <= '0;
      read_tail <= 1'b0;
    end else if (feed_start) begin
      read_word <= FIRST_WORD;
      read_period <= '0;
      read_tail <= 1'b1;
    end else if (read_issue) begin
      read_word <= read_word + 1'b1;
      if (read_word == 6'd63) begin
        read_tail <= 1'b0;
        read_period <= read_period + {1'b0, ~read_tail};
      end
    end
  end

  // Code access
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_TAKE,
    ACCESS_USE,
    ACCESS_WAIT,
    ACCESS_DONE
  } access_state_t;

  access_state_t access_state;
  logic access_error;
  logic access_start;
  logic access_allowed;
  logic access_issue;

  assign access_start = (access_state == ACCESS_IDLE) & access_request;
  assign access_busy = access_state != ACCESS_IDLE;

  // The access fields come straight from hclk registers, so only these copies
  // read them, loaded on the synchronized request and nothing else
  logic take_bank;
  logic [7:0] take_addr;
  logic take_write;
  logic [31:0] bank_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_bank <= 1'b0;
      take_addr <= '0;
      take_write <= 1'b0;
    end else if (access_start) begin
      take_bank <= access_bank;
      take_addr <= access_addr;
      take_write <= access_write;
    end
  end

  // The write data drive the memories' data pins, so they have no reset
  // (see Bank requests)
  always_ff @(posedge clk) begin
    if (access_start) begin
      bank_wdata <= access_wdata;
    end
  end

  assign access_allowed = (take_bank != active_bank) & ~(take_write & swap_pending);
  assign access_issue = (access_state == ACCESS_TAKE) & access_allowed;

  // A swap committed just before the memory cycle turns the access into an
  // error. The read still happens, on a bank the feeder does not read before
  // its lead reaches it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= ACCESS_IDLE;
      access_error <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_request) begin
            access_state <= ACCESS_TAKE;
          end
        end
        ACCESS_TAKE: begin
          access_state <= ACCESS_USE;
          access_error <= ~access_allowed;
        end
        ACCESS_USE: begin
          access_state <= ACCESS_WAIT;
          access_error <= access_error | (take_bank == active_bank);
        end
        ACCESS_WAIT: begin
          access_state <= ACCESS_DONE;
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Bank requests. The reset clears the enables at once, and leaves the
  // address and data registers as they are, since a memory may still take
  // an edge at which the reset asserts. That edge then writes the addressed
  // word or not, and no other word.
  logic [1:0] feed_select;
  logic [1:0] access_select;
  logic [1:0] bank_men;
  logic [1:0] bank_wen;
  logic [1:0] bank_ren;
  logic [1:0][7:0] bank_addr;
  logic [1:0][31:0] bank_rdata;

  assign feed_select = {active_bank, ~active_bank} & {2{read_issue}};
  assign access_select = {take_bank, ~take_bank} & {2{access_issue}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_men <= '0;
      bank_wen <= '0;
      bank_ren <= '0;
    end else begin
      bank_men <= feed_select | access_select;
      bank_wen <= access_select & {2{take_write}};
      bank_ren <= feed_select | (access_select & {2{~take_write}});
    end
  end

  always_ff @(posedge clk) begin
    bank_addr[0] <= access_select[0] ? take_addr : read_addr;
    bank_addr[1] <= access_select[1] ? take_addr : read_addr;
  end

  sram_256x32 u_code_bank0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .mem_enable   (bank_men[0]),
    .write_enable (bank_wen[0]),
    .read_enable  (bank_ren[0]),
    .addr         (bank_addr[0]),
    .wdata        (bank_wdata),
    .rdata        (bank_rdata[0])
  );

  sram_256x32 u_code_bank1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .mem_enable   (bank_men[1]),
    .write_enable (bank_wen[1]),
    .read_enable  (bank_ren[1]),
    .addr         (bank_addr[1]),
    .wdata        (bank_wdata),
    .rdata        (bank_rdata[1])
  );

  assign access_respond = access_state == ACCESS_DONE;
  assign access_resp[32] = access_error;
  assign access_resp[31:0] = (access_error | take_write) ? '0 : bank_rdata[take_bank];

  // Word buffer
  logic [31:0] word_a;
  logic [31:0] word_b;
  logic [31:0] word_cur;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_a <= '0;
      word_b <= '0;
      word_cur <= '0;
    end else if (read_issue) begin
      word_a <= word_b;
      word_b <= word_cur;
      word_cur <= bank_rdata[active_bank];
    end
  end

  // Window. Bit i of window t is chip 8t - (LAGS - 1) + i of the frame's chip
  // sequence, so window 0 is the last LAGS - 1 chips of the code and its
  // first byte.
  logic [TAIL_BITS-1:0] tail_chips;
  logic [3:0][7:0] cur_bytes;
  logic [1:0] byte_select;
  logic [WIN_BITS-1:0] win_next;
  logic [WIN_BITS-1:0] win_master;

  assign tail_chips = {word_cur[7:0], word_b, word_a};
  assign cur_bytes = word_cur;
  assign byte_select = feed_phase + 2'd1;
  assign win_next = window_load ? tail_chips[TAIL_BITS-1 -: WIN_BITS] : {cur_bytes[byte_select], win_master[WIN_BITS-1:8]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_master <= '0;
    end else begin
      win_master <= win_next;
    end
  end

  // Tile copies on the tile clocks, so a tile out of the frame sees a still bus
  for (genvar k = 0; k < 4; k++) begin : g_tile_win
    logic [WIN_BITS-1:0] win_tile;

    always_ff @(posedge tile_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        win_tile <= '0;
      end else begin
        win_tile <= win_next;
      end
    end

    assign win[k] = win_tile;
  end

endmodule
