// Four-state run of corr_top: reset, one code load and swap, one short frame.
// Every control output is sampled in the middle of each clk and hclk cycle
// from a few cycles after both resets are released, and must be 0 or 1.
`timescale 1ns/10ps

module four_state_tb;

  localparam real CLK_NS = 7.52;
  localparam real HCLK_NS = 20.0;
  localparam int WORDS_PER_RECEIVER = 28;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  always #(CLK_NS / 2) clk = ~clk;
  initial begin
    #3.1;
    forever #(HCLK_NS / 2) hclk = ~hclk;
  end

  logic [3:0][15:0] rx_data = '0;
  logic [3:0] rx_valid = '0;
  logic frame_sync = 1'b0;
  logic res_ready = 1'b1;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;

  logic [63:0] res_data;
  logic res_valid;
  logic res_last;
  logic [1:0] res_rx;
  logic [9:0] res_period;
  logic [3:0] res_frame;
  logic hreadyout;
  logic [31:0] hrdata;
  logic hresp;
  logic irq;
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
    .hready     (1'b1),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (10'd0),
    .scan_out   (scan_out)
  );

  // Watch of the control outputs
  bit watching = 1'b0;
  int samples = 0;
  int unknown = 0;

  task automatic look(string clock);
    logic [14:0] controls;
    controls = {res_valid, res_last, hreadyout, hresp, irq, scan_out};
    samples++;
    if ($isunknown(controls)) begin
      unknown++;
      if (unknown <= 5)
        $display("UNKNOWN at %0.2f ns (%s): res_valid %b res_last %b hreadyout %b hresp %b irq %b scan_out %b",
                 $realtime, clock, res_valid, res_last, hreadyout, hresp, irq, scan_out);
    end
  endtask

  always @(negedge clk) if (watching) look("clk");
  always @(negedge hclk) if (watching) look("hclk");

  // AHB-Lite single transfers, zero wait states expected
  task automatic ahb(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = addr;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = wdata;
    @(posedge hclk);
    while (hreadyout !== 1'b1) @(posedge hclk);
    rdata = hrdata;
    if (hresp !== 1'b0) $display("ERROR AHB %s at %h answered %b", write ? "write" : "read", addr, hresp);
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data);
    logic [31:0] ignored;
    ahb(1'b1, addr, data, ignored);
  endtask

  int words = 0;
  int lasts = 0;
  always @(posedge clk) if (res_valid === 1'b1 && res_ready) begin
    words++;
    if (res_last === 1'b1) lasts++;
  end

  initial begin
    logic [31:0] value;
    real released;

    // Both resets fall after time 0, so the flops see an edge
    #0.5;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #200;
    hresetn = 1'b1;
    #30;
    rst_n = 1'b1;
    released = $realtime;
    repeat (4) @(posedge clk);
    repeat (2) @(posedge hclk);
    watching = 1'b1;
    $display("watching from %0.2f ns, %0.2f ns after rst_n rose", $realtime, $realtime - released);

    // Wait for READY, load code 0 into bank B and swap to it
    value = '0;
    for (int tries = 0; tries < 50 && !value[2]; tries++) ahb(1'b0, 12'h010, '0, value);
    if (!value[2]) $display("ERROR READY never rose");
    for (int word = 0; word < 64; word++) write_reg(12'h800 + 12'(4 * word), $urandom());
    write_reg(12'h004, 32'hF);
    write_reg(12'h008, 32'hE4);
    write_reg(12'h00C, 32'd1);
    write_reg(12'h018, 32'h40);
    write_reg(12'h010, 32'h1);
    #600;

    // One frame of one period on all four receivers
    @(posedge clk);
    #1;
    frame_sync = 1'b1;
    @(posedge clk);
    #1;
    frame_sync = 1'b0;
    repeat (15) @(posedge clk);
    for (int word = 0; word < 256; word++) begin
      #1;
      foreach (rx_data[k]) rx_data[k] = 16'($urandom());
      rx_valid = '1;
      @(posedge clk);
    end
    #1;
    rx_valid = '0;

    // The stream drains and FRAME_DONE raises irq
    for (int cycle = 0; cycle < 4000 && lasts < 4; cycle++) @(posedge clk);
    for (int cycle = 0; cycle < 200 && irq !== 1'b1; cycle++) @(posedge hclk);
    ahb(1'b0, 12'h014, '0, value);
    repeat (20) @(posedge hclk);

    $display("FOUR_STATE words %0d lasts %0d status %h irq %b", words, lasts, value, irq);
    $display("FOUR_STATE samples %0d unknown %0d", samples, unknown);
    if (lasts != 4 || words != 4 * WORDS_PER_RECEIVER || value[6] !== 1'b1)
      $display("FOUR_STATE INCOMPLETE: the frame did not run to its end");
    $finish;
  end

  // A check of the check: one output is forced unknown in the frame
`ifdef INJECT_X
  initial begin
    wait (watching);
    #5000;
    force dut.irq = 1'bx;
    #100;
    release dut.irq;
  end
`endif

  initial begin
    #200_000;
    $display("FOUR_STATE INCOMPLETE: time-out");
    $finish;
  end

endmodule
