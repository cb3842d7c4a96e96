// Activity dump around the top-level testbench

`timescale 1ns/1ps

module power_tb;

  colugo_rsu_tb bench ();

  real from_ns = 0.0;
  real to_ns = 0.0;
  string dump_file = "";
  bit dumping = 1'b0;

  // Dump the unit's activity over one window, then end the run
  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns) &&
        $value$plusargs("power_dump=%s", dump_file)) begin
      #(from_ns);
      $display("power: dumping activity of bench.dut from %.1f ns into %s", $realtime, dump_file);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      dumping = 1'b1;
      #(to_ns - from_ns);
      $display("power: window ends at %.1f ns", $realtime);
      $finish;
    end
  end

  // Flag a run that the bench ended inside the window
  final begin
    if (dumping && $realtime < to_ns)
      $display("power: ERROR the bench ended at %.1f ns, inside the window", $realtime);
  end

endmodule
