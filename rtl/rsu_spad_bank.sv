// Scratchpad bank

module rsu_spad_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_pin_n, // raw pin, checks only
  input  logic        stall,
  input  logic        clock_gate_force,
  input  logic        scan_en,

  input  logic        read_valid,
  input  logic        read_valid_next,
  input  logic        read_slot,
  input  logic [7:0]  read_entry,

  input  logic        issue_valid,
  input  logic        issue_slot,
  input  logic        issue_index,
  input  logic        issue_fill,
  input  logic        issue_from_read,
  output logic [63:0] fill_data,

  input  logic        spill_last_next,
  input  logic        out_valid,
  input  logic        out_last,
  input  logic        out_spill,
  input  logic [7:0]  out_entry,
  input  logic [63:0] result_data,
  input  logic [63:0] first_beat_data,

  output logic        busy
);

  // Every gated register here holds a word for an unknown number of cycles, so
  // its gate opens only for its own load and ignores the force. The SRAM's
  // gate takes the force, which adds edges but no access, since ce_in stays
  // the access terms alone.
  localparam int SLOTS = 2;

  // SRAM port
  logic         read_now;
  logic         write_now;
  logic         write_meets_read;
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data;
  logic [127:0] write_word;
  logic [127:0] read_word;

  // SRAM clock
  logic         sram_clock_on_q;
  logic         clock_force_q;
  logic         sram_gate_enable;
  logic         sram_clk;

  // Write holding
  logic         held_valid_q;
  logic         held_select_q;
  logic [7:0]   held_entry_q;
  logic [127:0] held_word_q;
  logic         held_clk;
  logic         forward_q;

  // Fill side
  logic         read_done_q;
  logic         read_done_slot_q;
  logic         first_cycle_q;
  logic         take_read;
  logic [127:0] fill_word;
  logic [63:0]  live_fill;
  logic [63:0]  issue_fill_q;
  logic         issue_fill_clk;
  logic         issue_fill_load;
  logic [SLOTS-1:0] fill_load;

  // Schedule the access, a read always taking the cycle
  assign read_now = read_valid && !reset;
  assign write_now = out_valid && out_last && out_spill && !stall && !reset;
  assign write_meets_read = write_now && read_now;

  assign sram_enable = read_now || write_now || (held_valid_q && !reset);
  assign sram_write = !read_now;
  assign sram_address = read_now ? read_entry : (held_valid_q ? held_entry_q : out_entry);
  assign sram_write_data = held_select_q ? held_word_q : write_word;

  // Register the SRAM clock enable from the next state of every access term,
  // because the read and spill terms come from the far bands. A spill's last
  // beat counts whether or not it stalls, to keep the stall path off the gate.
  always_ff @(posedge clk) begin
    sram_clock_on_q <= reset || read_valid_next || spill_last_next || (out_valid && out_last && out_spill) ||
                       write_meets_read;
  end

  // Register the force beside the gate and join it after the enable register,
  // to keep the static mode bit off the late access terms
  always_ff @(posedge clk) begin
    clock_force_q <= clock_gate_force;
  end

  assign sram_gate_enable = sram_clock_on_q || held_valid_q || clock_force_q;

  rsu_sram_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (sram_gate_enable),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  fakeram_256x128 u_sram (
    .rd_out  (sram_read_data),
    .addr_in (sram_address),
    .we_in   (sram_write),
    .wd_in   (sram_write_data),
    .clk     (sram_clk),
    .ce_in   (sram_enable)
  );

  // Take the first beat of a spill from the result side's hold register of its slot
  assign write_word = {result_data, first_beat_data};

  // Hold a write that meets a read and write it in the next cycle. A second
  // copy of the held flag selects the 128 data bits, to keep the address fast.
  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid_q <= 1'b0;
      held_select_q <= 1'b0;
      forward_q <= 1'b0;
    end else begin
      held_valid_q <= write_meets_read;
      held_select_q <= write_meets_read;
      forward_q <= write_meets_read && out_entry == read_entry;
    end
  end

  rsu_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (write_meets_read),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_entry_q <= out_entry;
    held_word_q <= write_word;
  end

  // Return the written word to a read of the same row
  assign read_word = forward_q ? held_word_q : sram_read_data;

  // Capture every read in the fill register of its slot, stall or not
  always_ff @(posedge clk) begin
    if (reset) begin
      read_done_q <= 1'b0;
      first_cycle_q <= 1'b0;
    end else begin
      read_done_q <= read_now;
      first_cycle_q <= !stall;
    end
  end

  always_ff @(posedge clk) begin
    read_done_slot_q <= read_slot;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_fill
    logic         gated_clk;
    logic [127:0] word_q;

    assign fill_load[s] = read_done_q && read_done_slot_q == 1'(s);

    rsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_load[s]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word_q <= read_word;
    end
  end

  // Feed the beat register's beat from the read in its first cycle
  assign take_read = first_cycle_q && issue_from_read;
  assign fill_word = take_read ? read_word : (issue_slot ? g_fill[1].word_q : g_fill[0].word_q);
  assign live_fill = issue_index ? fill_word[127:64] : fill_word[63:0];

  // Keep the beat's lanes while it waits in the beat register, because the
  // slot's fill register can take the next warp's read during a long stall.
  assign issue_fill_load = first_cycle_q && issue_valid && issue_fill;

  rsu_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (issue_fill_load),
    .test_enable (scan_en),
    .gated_clk   (issue_fill_clk)
  );

  always_ff @(posedge issue_fill_clk) begin
    issue_fill_q <= live_fill;
  end

  assign fill_data = first_cycle_q ? live_fill : issue_fill_q;
  assign busy = held_valid_q;

  // One SRAM access per cycle, and the holding register never overflows
  bank_one_access: assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pin_n !== 1'b1) held_valid_q |-> !read_valid);
  bank_hold_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pin_n !== 1'b1) held_valid_q |-> !(out_valid && out_last && out_spill && !stall));

endmodule
