// In-flight spill list

module rsu_spill_list (
  input  logic       clk,
  input  logic       reset,
  input  logic       reset_pin_n, // raw pin, checks only
  input  logic       push,
  input  logic [7:0] push_entry,
  input  logic       pop,
  input  logic [7:0] check_entry,
  output logic       match
);

  // At most 11 spill or flush last beats fit between the beat register and the
  // tile output, because two of them never issue in consecutive working cycles.
  // Two more can wait in the warp registers.
  localparam int ENTRIES = 13;
  localparam int POINTER_BITS = 4;

  logic [ENTRIES-1:0] entry_valid;
  logic [7:0] entry_row [ENTRIES];
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] tail;
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] hit;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    logic [POINTER_BITS-1:0] next;
    next = pointer + 1'b1;
    if (pointer == POINTER_BITS'(ENTRIES - 1)) begin
      next = '0;
    end
    return next;
  endfunction

  // Advance head and tail
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
    end else begin
      if (push) begin
        tail <= advance(tail);
      end
      if (pop) begin
        head <= advance(head);
      end
    end
  end

  // Mark entries, push wins over pop on a full list
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (push && tail == POINTER_BITS'(index)) begin
          entry_valid[index] <= 1'b1;
        end else if (pop && head == POINTER_BITS'(index)) begin
          entry_valid[index] <= 1'b0;
        end
      end
    end
  end

  // Store the row
  always_ff @(posedge clk) begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (push && tail == POINTER_BITS'(index)) begin
        entry_row[index] <= push_entry;
      end
    end
  end

  // Compare against every entry that is not written at this edge
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      live[index] = entry_valid[index] && !(pop && head == POINTER_BITS'(index));
      hit[index] = live[index] && entry_row[index] == check_entry;
    end
  end

  assign match = |hit;

  list_no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pin_n !== 1'b1) (push && entry_valid[tail]) |-> (pop && head == tail));
  list_no_underflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || reset_pin_n !== 1'b1) pop |-> entry_valid[head]);

endmodule
