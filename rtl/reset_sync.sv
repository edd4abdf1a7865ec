// Reset synchronizer, asynchronous assertion and synchronous release
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic sync_meta;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_meta <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_q <= sync_meta;
    end
  end

  // Test mode bypass keeps the reset controllable from the pin during scan
  assign rst_n_out = test_mode ? rst_n_in : sync_q;

endmodule
