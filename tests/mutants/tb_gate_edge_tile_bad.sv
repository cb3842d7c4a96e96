// Tile bench with a bad clock gate

module tb_gate_edge_tile_bad;

  rsu_tile_tb bench ();

  string bad_input = "";

  // Apply one bad input per run
  initial begin
    void'($value$plusargs("bad=%s", bad_input));
    if (bad_input != "")
      $display("bad input: %s", bad_input);
    case (bad_input)
      "": ;
      "stage_gate_open": force bench.dut.g_stage_gate[3].u_gate.enable = 1'b1;
      "carry_gate_open": force bench.dut.g_stage_gate[16].u_gate.enable = 1'b1;
      "node_gate_open": force bench.dut.g_l5[0].u_l5.u_gate2.enable = 1'b1;
      "test_enable_inverted": force bench.dut.u_l4_lane1.u_gate2.test_enable = 1'b1;
      "probe_missing": gate_edge_tally::root_probes[0]--;
      "never_armed": force bench.dut.u_gate_edge_pins.reset = 1'b0;
      default: $fatal(1, "unknown bad input %s", bad_input);
    endcase
  end

endmodule
