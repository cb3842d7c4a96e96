// Forced SRAM edges with one gate closed

module tb_spad_pin_edges;

  colugo_rsu_tb bench ();

  string bad_input = "";

  // Close bank 5's SRAM gate for one cycle inside the first force window. The core's bit rises at the
  // second clk edge after edge W and the SRAM gates follow from the fourth, so the fifth edge is forced.
  initial begin
    void'($value$plusargs("bad=%s", bad_input));
    case (bad_input)
      "": ;
      "gate_closed_in_window": begin
        @(posedge bench.dut.clock_gate_force);
        repeat (3) @(negedge bench.clk);
        $display("[%0t] bad input: %s, bank 5's SRAM gate closed for one cycle", $realtime, bad_input);
        force bench.dut.u_bank5.sram_gate_enable = 1'b0;
        @(negedge bench.clk);
        release bench.dut.u_bank5.sram_gate_enable;
      end
      default: $fatal(1, "unknown bad input %s", bad_input);
    endcase
  end

endmodule
