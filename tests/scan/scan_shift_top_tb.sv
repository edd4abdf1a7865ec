// Scan shift test of the top's netlist with the tiles' netlists inside. In
// shift mode every chain must return a random pattern after exactly its
// stitched length, and hold the reset value until then.
`timescale 1ns / 1ps

module scan_shift_top_tb;

  localparam int CHAINS = 10;
  localparam int PATTERN = 256;
  localparam time PERIOD = 40ns;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Both clocks shift at the same rate, and no chain mixes them
  corr_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .rx0_data   ('0),
    .rx0_valid  (1'b0),
    .rx1_data   ('0),
    .rx1_valid  (1'b0),
    .rx2_data   ('0),
    .rx2_valid  (1'b0),
    .rx3_data   ('0),
    .rx3_valid  (1'b0),
    .frame_sync (1'b0),
    .res_data   (),
    .res_valid  (),
    .res_ready  (1'b0),
    .res_last   (),
    .res_rx     (),
    .res_period (),
    .res_frame  (),
    .hsel       (1'b0),
    .haddr      ('0),
    .htrans     ('0),
    .hwrite     (1'b0),
    .hsize      ('0),
    .hwdata     ('0),
    .hready     (1'b1),
    .hreadyout  (),
    .hrdata     (),
    .hresp      (),
    .irq        (),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) hclk = ~hclk;

  int chain_length [CHAINS];
  int errors [CHAINS];
  bit sent [CHAINS][$];

  initial begin
    int cycles;
    int failed;
    void'($urandom(1));

    // Each length is read into a scalar first: Verilator wrote nothing into
    // the array element here, although the plusarg was found
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      value = 0;
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), value) || value < 1)
        $fatal(1, "no length for chain %0d (+chain%0d=N)", chain, chain);
      chain_length[chain] = value;
      cycles = (value > cycles) ? value : cycles;
    end
    cycles += PATTERN;

    // Reset, then shift mode
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;

    // Inputs change on the falling edge. Just before the new bit goes in,
    // each chain shows the bit that went in its length of cycles earlier.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit expected;
        expected = (cycle >= chain_length[chain]) ? sent[chain][cycle - chain_length[chain]] : 1'b0;
        if (scan_out[chain] !== expected) begin
          if (errors[chain] < 5)
            $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          errors[chain]++;
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits shifted, %0d wrong", chain, chain_length[chain], cycles, errors[chain]);
      if (errors[chain] != 0) failed++;
    end
    if (failed != 0) $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
