// Top-level bench with a bad clock gate

module tb_gate_edge_top_bad;

  colugo_rsu_tb bench ();

  string bad_input = "";

  // Apply one bad input per run
  initial begin
    void'($value$plusargs("bad=%s", bad_input));
    if (bad_input != "")
      $display("bad input: %s", bad_input);
    case (bad_input)
      "": ;
      "stage_gate_open": force bench.dut.u_tile4.g_stage_gate[11].u_gate.enable = 1'b1;
      "carry_gate_open": force bench.dut.u_tile4.g_stage_gate[16].u_gate.enable = 1'b1;
      "node_gate_open": force bench.dut.u_tile2.u_l4_lane0.u_gate3.enable = 1'b1;
      "side_gate_open": force bench.dut.u_tile3.u_totals.u_side_gate.enable = 1'b1;
      "sequencer_gate_open": force bench.dut.u_sequencer.g_stage[7].u_gate.enable = 1'b1;
      "test_enable_inverted": force bench.dut.u_tile5.u_l3.u_gate1.test_enable = 1'b1;
      "sram_test_enable_inverted": force bench.dut.u_bank0.u_sram_gate.test_enable = 1'b1;
      "probe_missing": gate_edge_tally::stage_probes[6]--;
      "node_probes_missing": gate_edge_tally::node_probes[1] -= 10;
      "never_armed": force bench.dut.u_gate_edge_pins.reset = 1'b1;
      default: $fatal(1, "unknown bad input %s", bad_input);
    endcase
  end

endmodule
