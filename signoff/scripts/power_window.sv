// Activity dump of the design over the power window of a bench run, bound
// into corr_tb. The run ends at the window's end.
module power_window;

  real from_ns;
  real to_ns;
  string file;

  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)
        && $value$plusargs("power_dump=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, corr_tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("POWER WINDOW %0.0f to %0.0f ns dumped", from_ns, to_ns);
      $finish;
    end
  end

endmodule

bind corr_tb power_window u_power_window ();
