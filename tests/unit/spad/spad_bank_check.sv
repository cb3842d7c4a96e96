// Scratchpad SRAM access check

module spad_bank_check (
  input logic clk,
  input logic reset,
  input logic reset_pin_n,
  input logic sram_clk,
  input logic sram_enable,
  input logic read_valid,
  input logic out_valid,
  input logic out_last,
  input logic out_spill,
  input logic stall
);

  localparam int LONGEST_RUN = 16;

  // Arm once a reset has reached the bank, so that a random start state is never judged
  logic armed = 1'b0;

  always @(posedge clk) begin
    if (reset === 1'b1 && reset_pin_n === 1'b0)
      armed <= 1'b1;
  end

  // Record ce_in as the SRAM samples it, and the times of the last rises of clk and of the SRAM's clock pin
  logic access_at_edge = 1'b0;
  real  clk_rise_ns = -1.0;
  real  sram_rise_ns = -2.0;
  logic sram_rose;

  always @(posedge clk) begin
    access_at_edge <= sram_enable === 1'b1;
    clk_rise_ns = $realtime;
  end

  always @(posedge sram_clk) begin
    sram_rise_ns = $realtime;
  end

  assign sram_rose = sram_rise_ns == clk_rise_ns;

  sram_access_clocked: assert property (@(negedge clk) disable iff (!armed) access_at_edge |-> sram_rose)
    else $error("ce_in was 1 at a rising edge of clk with no edge at the SRAM clock pin");

  sram_no_access_in_reset: assert property (@(posedge clk) disable iff (!armed) reset === 1'b1 |-> sram_enable !== 1'b1)
    else $error("ce_in was 1 while the bank's reset was asserted");

  // Name the situation of each cycle from the bank's own inputs
  logic read_now;
  logic spill_last;
  logic write_now;
  logic spill_stalled;
  logic meet_q = 1'b0;
  int   stalled_run = 0;

  assign read_now = read_valid && !reset;
  assign spill_last = out_valid && out_last && out_spill && !reset;
  assign write_now = spill_last && !stall;
  assign spill_stalled = spill_last && stall;

  // Count each situation
  int cycles_checked = 0;
  int accesses = 0;
  int sram_edges = 0;
  int reads = 0;
  int writes = 0;
  int meets = 0;
  int held_writes = 0;
  int held_cut_by_reset = 0;
  int reads_beside_stalled_spill = 0;
  int stall_runs [LONGEST_RUN + 1];

  initial begin
    foreach (stall_runs[k])
      stall_runs[k] = 0;
  end

  always @(posedge clk) begin
    if (armed) begin
      cycles_checked++;
      accesses += int'(sram_enable === 1'b1);
      reads += int'(read_now);
      writes += int'(write_now);
      meets += int'(read_now && write_now);
      held_writes += int'(meet_q && !reset && sram_enable === 1'b1);
      held_cut_by_reset += int'(meet_q && reset === 1'b1);
      reads_beside_stalled_spill += int'(read_now && spill_stalled);
      if (write_now && stalled_run > 0)
        stall_runs[stalled_run > LONGEST_RUN ? LONGEST_RUN : stalled_run]++;
      stalled_run = spill_stalled ? stalled_run + 1 : 0;
    end
    meet_q <= read_now && write_now;
  end

  always @(negedge clk) begin
    if (armed && sram_rose)
      sram_edges++;
  end

  final begin
    $display("spad bank %m: %0d cycles, %0d accesses, %0d SRAM edges, %0d meets, %0d held writes, %0d cut by reset",
             cycles_checked, accesses, sram_edges, meets, held_writes, held_cut_by_reset);
  end

endmodule

bind rsu_spad_bank spad_bank_check u_spad_check (
  .clk         (clk),
  .reset       (reset),
  .reset_pin_n (reset_pin_n),
  .sram_clk    (u_sram.clk),
  .sram_enable (u_sram.ce_in),
  .read_valid  (read_valid),
  .out_valid   (out_valid),
  .out_last    (out_last),
  .out_spill   (out_spill),
  .stall       (stall)
);
