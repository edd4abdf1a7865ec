// One correlator lag. Each cycle the eight I and eight Q samples are compared
// with this lag's eight chips, and the match counts (2 * matches - 8) are
// registered and added to the I and Q accumulators, or loaded into them at the
// start of a period. The shadow registers take the accumulators on copy and
// otherwise shift towards lag 0 for the unload.
module lag_slice
  import corr_pkg::*;
(
  input  logic clk,
  input  logic shadow_clk,
  input  logic rst_n,
  input  logic [15:0] samples,
  input  logic valid,
  input  logic [7:0] chips,
  input  logic load,
  input  logic copy,
  input  logic [ACC_BITS-1:0] shift_in_i,
  input  logic [ACC_BITS-1:0] shift_in_q,
  output logic [ACC_BITS-1:0] shadow_i,
  output logic [ACC_BITS-1:0] shadow_q
);

  // Match count as a balanced adder tree
  function automatic logic [COUNT_BITS-1:0] match_count(input logic [7:0] match);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    logic [3:0] total;
    for (int p = 0; p < 4; p++) begin
      pair[p] = {1'b0, match[2*p]} + {1'b0, match[2*p+1]};
    end
    for (int q = 0; q < 2; q++) begin
      quad[q] = {1'b0, pair[2*q]} + {1'b0, pair[2*q+1]};
    end
    total = {1'b0, quad[0]} + {1'b0, quad[1]};
    // 2 * total - 8, with the subtraction done on the upper bits only
    match_count = {total - 4'd4, 1'b0};
  endfunction

  logic [7:0] match_i;
  logic [7:0] match_q;

  assign match_i = ~(samples[7:0] ^ chips);
  assign match_q = ~(samples[15:8] ^ chips);

  // Counts (S4)
  logic [COUNT_BITS-1:0] count_i;
  logic [COUNT_BITS-1:0] count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_i <= '0;
      count_q <= '0;
    end else begin
      count_i <= valid ? match_count(match_i) : '0;
      count_q <= valid ? match_count(match_q) : '0;
    end
  end

  // Accumulators (S5)
  logic [ACC_BITS-1:0] count_wide_i;
  logic [ACC_BITS-1:0] count_wide_q;
  logic [ACC_BITS-1:0] acc_i;
  logic [ACC_BITS-1:0] acc_q;

  assign count_wide_i = {{(ACC_BITS-COUNT_BITS){count_i[COUNT_BITS-1]}}, count_i};
  assign count_wide_q = {{(ACC_BITS-COUNT_BITS){count_q[COUNT_BITS-1]}}, count_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_i <= '0;
      acc_q <= '0;
    end else begin
      acc_i <= (load ? '0 : acc_i) + count_wide_i;
      acc_q <= (load ? '0 : acc_q) + count_wide_q;
    end
  end

  // Shadows
  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow_i <= '0;
      shadow_q <= '0;
    end else begin
      shadow_i <= copy ? acc_i : shift_in_i;
      shadow_q <= copy ? acc_q : shift_in_q;
    end
  end

endmodule
