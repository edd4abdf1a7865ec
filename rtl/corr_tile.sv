// Correlator tile with LAGS lags in groups of eight. Inputs are registered at
// the tile edge (S2), copied once per group (S3) to cut the bus fan-out, turned
// into per-lag counts (S4) and accumulated (S5). Each group runs on its own
// gated clock that is open for the S3 to S5 edges of active slots. A copy
// moves the accumulators into the shadow chain, which then shifts out two
// lags per cycle on prof_data.
module corr_tile
  import corr_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out,
  input  logic [15:0] smp_data,
  input  logic smp_valid,
  input  logic [WIN_BITS-1:0] win,
  input  logic ctl_active,
  input  logic ctl_load,
  input  logic ctl_copy,
  output logic [63:0] prof_data,
  output logic prof_valid
);

  localparam int UNLOAD_BITS = $clog2(PROF_WORDS);

  // Tile edge (S2)
  logic [15:0] in_data;
  logic in_valid;
  logic [WIN_BITS-1:0] in_win;
  logic in_active;
  logic in_load;
  logic in_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= '0;
      in_valid <= 1'b0;
      in_win <= '0;
      in_active <= 1'b0;
      in_load <= 1'b0;
      in_copy <= 1'b0;
    end else begin
      in_data <= smp_data;
      in_valid <= smp_valid;
      in_win <= win;
      in_active <= ctl_active;
      in_load <= ctl_load;
      in_copy <= ctl_copy;
    end
  end

  // Active and copy delays
  logic act_s3;
  logic act_s4;
  logic copy_s3;
  logic copy_s4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      act_s3 <= 1'b0;
      act_s4 <= 1'b0;
      copy_s3 <= 1'b0;
      copy_s4 <= 1'b0;
    end else begin
      act_s3 <= in_active;
      act_s4 <= act_s3;
      copy_s3 <= in_copy;
      copy_s4 <= copy_s3;
    end
  end

  // Gate enables
  logic test_enable;
  logic group_enable;
  logic shadow_enable;

  assign test_enable = scan_en | test_mode;
  assign group_enable = in_active | act_s3 | act_s4;
  assign shadow_enable = copy_s4 | prof_valid;

  // Shadow chain, two zero entries past the last lag
  logic shadow_clk;
  logic [ACC_BITS-1:0] shadow_i [LAGS+2];
  logic [ACC_BITS-1:0] shadow_q [LAGS+2];

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_enable),
    .test_enable (test_enable),
    .gated_clk   (shadow_clk)
  );

  assign shadow_i[LAGS] = '0;
  assign shadow_i[LAGS+1] = '0;
  assign shadow_q[LAGS] = '0;
  assign shadow_q[LAGS+1] = '0;

  // Lag groups
  for (genvar g = 0; g < LAG_GROUPS; g++) begin : g_group
    logic group_clk;
    logic [15:0] data_s3;
    logic valid_s3;
    logic load_s3;
    logic [14:0] win_s3;
    logic load_s4;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        data_s3 <= '0;
        valid_s3 <= 1'b0;
        load_s3 <= 1'b0;
        win_s3 <= '0;
        load_s4 <= 1'b0;
      end else begin
        data_s3 <= in_data;
        valid_s3 <= in_valid;
        load_s3 <= in_load;
        win_s3 <= in_win[LAGS-8-8*g +: 15];
        load_s4 <= load_s3;
      end
    end

    // Lag 8g+l uses chip win_s3[j+7-l] for sample j
    for (genvar l = 0; l < 8; l++) begin : g_lag
      localparam int LAG = 8*g + l;

      lag_slice u_lag (
        .clk        (group_clk),
        .shadow_clk (shadow_clk),
        .rst_n      (rst_n),
        .samples    (data_s3),
        .valid      (valid_s3),
        .chips      (win_s3[7-l +: 8]),
        .load       (load_s4),
        .copy       (copy_s4),
        .shift_in_i (shadow_i[LAG+2]),
        .shift_in_q (shadow_q[LAG+2]),
        .shadow_i   (shadow_i[LAG]),
        .shadow_q   (shadow_q[LAG])
      );
    end
  end

  // Unload
  logic [UNLOAD_BITS-1:0] unload_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unload_count <= '0;
      prof_valid <= 1'b0;
    end else if (copy_s4) begin
      unload_count <= UNLOAD_BITS'(PROF_WORDS - 1);
      prof_valid <= 1'b1;
    end else if (prof_valid) begin
      unload_count <= unload_count - 1'b1;
      prof_valid <= unload_count != '0;
    end
  end

  assign prof_data[15:0] = {{(16-ACC_BITS){shadow_i[0][ACC_BITS-1]}}, shadow_i[0]};
  assign prof_data[31:16] = {{(16-ACC_BITS){shadow_q[0][ACC_BITS-1]}}, shadow_q[0]};
  assign prof_data[47:32] = {{(16-ACC_BITS){shadow_i[1][ACC_BITS-1]}}, shadow_i[1]};
  assign prof_data[63:48] = {{(16-ACC_BITS){shadow_q[1][ACC_BITS-1]}}, shadow_q[1]};

  // Scan chains are stitched later
  assign scan_out = '0;

endmodule
