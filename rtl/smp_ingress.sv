// Sample and frame_sync input registers (S1)
module smp_ingress (
  input  logic clk,
  input  logic ingress_clk,
  input  logic rst_n,
  input  logic frame_sync,
  input  logic [3:0][15:0] rx_data,
  input  logic [3:0] rx_valid,
  output logic frame_sync_q,
  output logic [3:0][15:0] smp_data,
  output logic [3:0] smp_valid
);

  // Frame sync, free-running
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sync_q <= 1'b0;
    end else begin
      frame_sync_q <= frame_sync;
    end
  end

  // Samples, on the ingress gate
  always_ff @(posedge ingress_clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_data <= '0;
      smp_valid <= '0;
    end else begin
      smp_data <= rx_data;
      smp_valid <= rx_valid;
    end
  end

endmodule
