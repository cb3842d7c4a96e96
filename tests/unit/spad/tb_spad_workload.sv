// Sustained workload with a bad SRAM gate enable

module tb_spad_workload;

  colugo_rsu_tb bench ();

  real force_from_ns = 0.0;

  // Hold one bank's SRAM gate open from a given time, so that its clock runs through the idle window
  initial begin
    if ($test$plusargs("bad=enable_stuck_on")) begin
      void'($value$plusargs("force_from_ns=%f", force_from_ns));
      $display("bad input: enable_stuck_on from %.1f ns", force_from_ns);
      #(force_from_ns);
      force bench.dut.u_bank5.sram_gate_enable = 1'b1;
    end
  end

endmodule
