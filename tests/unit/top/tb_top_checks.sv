// Top-level assertion checks

module tb_top_checks;

  import rsu_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic reset_pin_n = 1'b0;
  string check_case;

  always #0.5 clk = !clk;

  task automatic step();
    @(negedge clk);
    #0.1;
  endtask

  // Spill list pushed past its size, or written while empty
  logic       list_push = 1'b0;
  logic       list_pop = 1'b0;
  logic       list_match;

  rsu_spill_list u_list (
    .clk         (clk),
    .reset       (reset),
    .reset_pin_n (reset_pin_n),
    .push        (list_push),
    .push_entry  (8'd7),
    .pop         (list_pop),
    .check_entry (8'd7),
    .match       (list_match)
  );

  // Bank driven with a read or a second write while a write is held. Its SRAM
  // clock stays on, because these cases check only the access rules.
  logic        bank_read = 1'b0;
  logic        bank_out_valid = 1'b0;
  logic [63:0] bank_fill;
  logic        bank_busy;

  rsu_spad_bank u_bank (
    .clk             (clk),
    .reset           (reset),
    .reset_pin_n     (reset_pin_n),
    .stall           (1'b0),
    .scan_en         (1'b0),
    .read_valid      (bank_read),
    .read_valid_next (1'b1),
    .read_slot       (1'b0),
    .read_entry      (8'd3),
    .issue_valid     (1'b0),
    .issue_slot      (1'b0),
    .issue_index     (1'b0),
    .issue_fill      (1'b0),
    .issue_from_read (1'b0),
    .fill_data       (bank_fill),
    .spill_last_next (1'b1),
    .out_valid       (bank_out_valid),
    .out_last        (1'b1),
    .out_spill       (1'b1),
    .out_entry       (8'd3),
    .result_data     (64'h0123_4567_89AB_CDEF),
    .first_beat_data (64'h0011_2233_4455_6677),
    .busy            (bank_busy)
  );

  // Sequencer given a beat that reads the carry right after an FP32 update of its chain
  logic                    beat_valid = 1'b0;
  logic                    beat_index = 1'b0;
  logic                    beat_first = 1'b1;
  logic [ELEMENT_BITS-2:0] carry;
  logic [1:0]              write_valid;
  logic [9:0]              write_lane;
  logic [63:0]             write_value;
  logic                    out_valid;
  logic                    out_last;
  logic                    out_slot;
  logic                    out_spill;
  logic [7:0]              out_entry;
  logic                    sequencer_busy;

  rsu_sequencer u_sequencer (
    .clk               (clk),
    .reset             (reset),
    .reset_pin_n       (reset_pin_n),
    .stall             (1'b0),
    .clock_gate_force  (1'b0),
    .scan_en           (1'b0),
    .beat_valid        (beat_valid),
    .beat_slot         (1'b0),
    .beat_index        (beat_index),
    .beat_kind         (KIND_INCLUSIVE),
    .beat_format       (FORMAT_F32),
    .beat_function     (FUNCTION_ADD),
    .beat_chain        (2'd1),
    .beat_first        (beat_first),
    .beat_keep_total   (1'b0),
    .beat_spill        (1'b0),
    .beat_entry        (8'd0),
    .beat_total        ({2'b00, 32'h3F80_0000}),
    .carry_out         (carry),
    .total_write_valid (write_valid),
    .total_write_lane  (write_lane),
    .total_write_value (write_value),
    .out_valid         (out_valid),
    .out_last          (out_last),
    .out_slot          (out_slot),
    .out_spill         (out_spill),
    .out_entry         (out_entry),
    .busy              (sequencer_busy)
  );

  // Staging forced to accept with both warp registers full
  logic                     staging_ready;
  logic                     read_valid;
  logic                     read_slot;
  logic [7:0]               read_entry;
  logic                     staged_valid;
  logic                     staged_slot;
  logic                     staged_index;
  logic [TILES-1:0]         bank_slot;
  logic [TILES-1:0]         bank_index;
  logic [TILES-1:0]         bank_from_read;
  logic [1:0]               staged_kind;
  logic [1:0]               staged_format;
  logic [2:0]               staged_function;
  logic                     staged_fill;
  logic [1:0]               staged_chain;
  logic                     staged_first;
  logic                     staged_keep_total;
  logic                     staged_spill;
  logic [7:0]               staged_entry;
  logic [32*BEAT_LANES-1:0] staged_data;
  logic [BEAT_LANES-1:0]    staged_active;
  logic [BEAT_LANES-1:0]    staged_segment;
  logic [BEAT_LANES-1:0]    staged_mask;
  logic                     format_error;
  logic [15:0]              warp_count;
  logic                     staging_busy;

  rsu_staging u_staging (
    .clk              (clk),
    .reset            (reset),
    .reset_ahead      (1'b0),
    .reset_pin_n      (reset_pin_n),
    .stall            (1'b1),
    .clock_gate_force (1'b0),
    .scan_en          (1'b0),
    .accept_hold      (1'b0),
    .error_clear      (1'b0),
    .operand_valid    (1'b1),
    .operand_ready    (staging_ready),
    .operand_data     ('0),
    .operand_active   ('1),
    .operand_segment  ('0),
    .operand_desc     (32'h0000_0001),
    .result_ready     (1'b0),
    .result_load      (1'b0),
    .spill_write      (1'b0),
    .read_valid       (read_valid),
    .read_slot        (read_slot),
    .read_entry       (read_entry),
    .beat_valid       (staged_valid),
    .beat_slot        (staged_slot),
    .beat_index       (staged_index),
    .bank_slot        (bank_slot),
    .bank_index       (bank_index),
    .bank_from_read   (bank_from_read),
    .beat_kind        (staged_kind),
    .beat_format      (staged_format),
    .beat_function    (staged_function),
    .beat_fill        (staged_fill),
    .beat_chain       (staged_chain),
    .beat_first       (staged_first),
    .beat_keep_total  (staged_keep_total),
    .beat_spill       (staged_spill),
    .beat_entry       (staged_entry),
    .beat_data        (staged_data),
    .beat_active      (staged_active),
    .beat_segment     (staged_segment),
    .beat_mask        (staged_mask),
    .format_error     (format_error),
    .warp_count       (warp_count),
    .busy             (staging_busy)
  );

  // Result side with one ready copy or one tile out of step
  logic                     result_valid;
  logic [32*WARP_LANES-1:0] result_data;
  logic [WARP_LANES-1:0]    result_mask;
  logic [TILES-1:0]         tile_valid = '0;
  logic [32*BEAT_LANES-1:0] first_beat_data;
  logic                     stall_north;
  logic [TILES/2-1:0]       stall_column;
  logic                     stall_east;

  rsu_result u_result (
    .clk          (clk),
    .reset        (reset),
    .reset_ahead  (1'b0),
    .reset_pin_n  (reset_pin_n),
    .scan_en      (1'b0),
    .result_ready (1'b0),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_mask  (result_mask),
    .out_valid    (1'b0),
    .out_last     (1'b0),
    .out_slot     (1'b0),
    .out_spill    (1'b0),
    .tile_data    ('0),
    .tile_mask    ('0),
    .tile_valid   (tile_valid),
    .first_beat_data (first_beat_data),
    .stall_north  (stall_north),
    .stall_column (stall_column),
    .stall_east   (stall_east)
  );

  initial begin
    if (!$value$plusargs("case=%s", check_case)) begin
      $fatal(1, "no +case given");
    end
    $display("expected check: %s", check_case);
    step();
    reset_pin_n = 1'b1;
    step();
    reset = 1'b0;
    step();

    case (check_case)
      "list_overflow": begin
        list_push = 1'b1;
        repeat (15) step();
      end
      "list_underflow": begin
        list_pop = 1'b1;
        step();
        step();
      end
      "accept_full": begin
        repeat (12) step();
        force u_staging.operand_ready_q = 1'b1;
        repeat (3) step();
      end
      "carry_unit_out_of_step": begin
        force u_sequencer.unit_slow_valid = 1'b1;
        repeat (3) step();
      end
      "bank_read_meets_hold": begin
        bank_out_valid = 1'b1;
        bank_read = 1'b1;
        step();
        bank_out_valid = 1'b0;
        step();
        step();
      end
      "bank_hold_overflow": begin
        bank_out_valid = 1'b1;
        bank_read = 1'b1;
        step();
        bank_read = 1'b0;
        step();
        step();
      end
      "carry_pending": begin
        beat_valid = 1'b1;
        beat_index = 1'b0;
        beat_first = 1'b0;
        step();
        beat_index = 1'b1;
        step();
        beat_valid = 1'b0;
        repeat (20) step();
      end
      "copies_disagree": begin
        force u_result.u_ready_east.valid_q = 1'b1;
        repeat (3) step();
      end
      "tiles_out_of_step": begin
        tile_valid = 8'h10;
        repeat (3) step();
      end
      default: begin
        $fatal(1, "unknown case %s", check_case);
      end
    endcase

    $display("no assertion fired");
    $finish;
  end

endmodule
