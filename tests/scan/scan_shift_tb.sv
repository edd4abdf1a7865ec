// Scan shift test of a tile netlist. In shift mode every chain must return a
// random pattern after exactly its stitched length, and hold the reset value
// until then.
`timescale 1ns / 1ps

module scan_shift_tb
  import corr_pkg::*;
;

  localparam int CHAINS = 2;
  localparam int PATTERN = 256;
  localparam time PERIOD = 40ns;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  corr_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .smp_data   ('0),
    .smp_valid  (1'b0),
    .win        ('0),
    .ctl_active (1'b0),
    .ctl_load   (1'b0),
    .ctl_copy   (1'b0),
    .prof_data  (),
    .prof_valid ()
  );

  always #(PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  int errors [CHAINS];
  bit sent [CHAINS][$];

  initial begin
    int cycles;
    int failed;
    void'($urandom(1));

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1)
        $fatal(1, "no length for chain %0d (+chain%0d=N)", chain, chain);
      cycles = (length[chain] > cycles) ? length[chain] : cycles;
    end
    cycles += PATTERN;

    // Reset, then shift mode
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;

    // Inputs change on the falling edge. Just before the new bit goes in,
    // each chain shows the bit that went in its length of cycles earlier.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit expected;
        expected = (cycle >= length[chain]) ? sent[chain][cycle - length[chain]] : 1'b0;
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
      $display("chain %0d: %0d flops, %0d bits shifted, %0d wrong", chain, length[chain], cycles, errors[chain]);
      if (errors[chain] != 0) failed++;
    end
    if (failed != 0) $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
