// Sustained workload with bad SRAM pins

module tb_spad_pin_workload;

  colugo_rsu_tb bench ();

  string bad_input = "";
  real   force_from_ns = 0.0;

  // Apply one bad input per run, from a given time
  initial begin
    void'($value$plusargs("bad=%s", bad_input));
    void'($value$plusargs("force_from_ns=%f", force_from_ns));
    if (bad_input != "")
      $display("bad input: %s from %.1f ns", bad_input, force_from_ns);
    #(force_from_ns);
    case (bad_input)
      "": ;
      "enable_stuck_on": force bench.dut.u_bank5.sram_gate_enable = 1'b1;
      "access_stuck_on": force bench.dut.u_bank5.sram_enable = 1'b1;
      "probe_missing": spad_sram_tally::probes--;
      default: $fatal(1, "unknown bad input %s", bad_input);
    endcase
  end

endmodule
