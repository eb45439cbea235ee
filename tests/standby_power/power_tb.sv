// Activity dump around the top-level testbench

`timescale 1ns/1fs

module power_tb;

  cpr_tb bench ();

  real   stop_ns;
  string saif_file;

  // Dump the design from the start, and stop early when asked
  initial begin
    if (!$value$plusargs("power_saif=%s", saif_file))
      $fatal(1, "power_tb: give +power_saif=FILE");
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
    if ($value$plusargs("power_stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("power_tb %0.1f ns: stopped where the window opens", $realtime);
      $finish;
    end
  end

endmodule
