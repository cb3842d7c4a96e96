// Eight-tile testbench

module tb_tile;

  import rsu_pkg::*;

  localparam int WORDS_PER_CYCLE = 38;
  localparam int MAX_CYCLES = 20000;

  logic clk = 1'b0;
  logic rst;
  logic stall;
  logic clock_gate_force;
  logic beat_valid;
  logic beat_index;
  logic [1:0] beat_kind;
  logic [1:0] beat_format;
  logic [2:0] beat_function;
  logic beat_fill;
  logic [31:0] beat_data [BEAT_LANES];
  logic [31:0] fill_data [BEAT_LANES];
  logic [BEAT_LANES-1:0] beat_active;
  logic [BEAT_LANES-1:0] beat_segment;
  logic [BEAT_LANES-1:0] beat_mask;
  logic [32:0] carry_in;
  logic [1:0] total_write_valid;
  logic [9:0] total_write_lane;
  logic [63:0] total_write_value;

  logic [ELEMENT_BITS-1:0] link_l1 [TILES];
  logic [ELEMENT_BITS-1:0] link_l2 [TILES];
  logic [ELEMENT_BITS-1:0] link_l3 [TILES];
  logic [ELEMENT_BITS-1:0] link_l4 [TILES];
  logic [ELEMENT_BITS-1:0] beat_total [TILES];
  logic [1:0] scan_out [TILES];
  logic result_valid [TILES];
  logic [63:0] result_data [TILES];
  logic [1:0] result_mask [TILES];

  // Tiles, linked to t-1, t-2, t-4 and t-1
  // A missing neighbour's input is wired around to a live tile, so that only the tile's own rule makes it empty.
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    rsu_tile u_tile (
      .clk              (clk),
      .rst              (rst),
      .reset_pin_n      (!rst),
      .stall            (stall),
      .clock_gate_force (clock_gate_force),
      .tile_index       (3'(t)),
      .scan_en          (1'b0),
      .scan_in          (2'b00),
      .scan_out         (scan_out[t]),
      .beat_valid       (beat_valid),
      .beat_index       (beat_index),
      .beat_kind        (beat_kind),
      .beat_format      (beat_format),
      .beat_function    (beat_function),
      .beat_fill        (beat_fill),
      .beat_data        ({beat_data[2*t+1], beat_data[2*t]}),
      .fill_data        ({fill_data[2*t+1], fill_data[2*t]}),
      .beat_active      (beat_active[2*t+1:2*t]),
      .beat_segment     (beat_segment[2*t+1:2*t]),
      .beat_mask        (beat_mask[2*t+1:2*t]),
      .link_l1_in       (link_l1[(t+TILES-1)%TILES]),
      .link_l1_out      (link_l1[t]),
      .link_l2_in       (link_l2[(t+TILES-2)%TILES]),
      .link_l2_out      (link_l2[t]),
      .link_l3_in       (link_l3[(t+TILES-4)%TILES]),
      .link_l3_out      (link_l3[t]),
      .link_l4_in       (link_l4[(t+TILES-1)%TILES]),
      .link_l4_out      (link_l4[t]),
      .beat_total       (beat_total[t]),
      .carry_in         (carry_in),
      .total_write_valid(total_write_valid),
      .total_write_lane (total_write_lane),
      .total_write_value(total_write_value),
      .result_valid     (result_valid[t]),
      .result_data      (result_data[t]),
      .result_mask      (result_mask[t])
    );
  end

  logic [31:0] stimulus [1 + MAX_CYCLES * WORDS_PER_CYCLE];
  string stimulus_path;
  string log_path;
  int log_file;
  int cycles;

  // Drive one cycle's inputs from its record
  task automatic apply(input int cycle);
    int base;
    logic [31:0] control;
    base = 1 + cycle * WORDS_PER_CYCLE;
    control = stimulus[base];
    rst = control[0];
    stall = control[1];
    clock_gate_force = control[2];
    beat_valid = control[3];
    beat_index = control[4];
    beat_kind = control[6:5];
    beat_format = control[8:7];
    beat_function = control[11:9];
    beat_fill = control[12];
    total_write_valid = control[14:13];
    total_write_lane = control[24:15];
    carry_in = {control[25], stimulus[base+3]};
    beat_active = stimulus[base+1][15:0];
    beat_segment = stimulus[base+1][31:16];
    beat_mask = stimulus[base+2][15:0];
    total_write_value = {stimulus[base+5], stimulus[base+4]};
    for (int lane = 0; lane < BEAT_LANES; lane++) begin
      beat_data[lane] = stimulus[base+6+lane];
      fill_data[lane] = stimulus[base+22+lane];
    end
  endtask

  // Write what the tiles show after the edge
  task automatic record(input int cycle);
    $fwrite(log_file, "%0d", cycle);
    for (int t = 0; t < TILES; t++) begin
      $fwrite(log_file, " %h %h %h %h %h %h %h %h", result_valid[t], result_mask[t], result_data[t],
              beat_total[t], link_l1[t], link_l2[t], link_l3[t], link_l4[t]);
    end
    $fwrite(log_file, "\n");
  endtask

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path)) $fatal(1, "no +stimulus=FILE");
    if (!$value$plusargs("log=%s", log_path)) $fatal(1, "no +log=FILE");
    $readmemh(stimulus_path, stimulus);
    cycles = int'(stimulus[0]);
    if (cycles <= 0 || cycles > MAX_CYCLES) $fatal(1, "stimulus holds %0d cycles", cycles);
    log_file = $fopen(log_path, "w");
    if (log_file == 0) $fatal(1, "cannot write %s", log_path);
    $display("tb_tile: %0d cycles from %s", cycles, stimulus_path);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      apply(cycle);
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      record(cycle);
      if (cycle % 1000 == 999) $display("tb_tile: cycle %0d", cycle + 1);
    end

    // Scan outputs are tied off until the chains are stitched
    for (int t = 0; t < TILES; t++) begin
      if (scan_out[t] !== 2'b00) $fatal(1, "tile %0d drives scan_out", t);
    end
    $fclose(log_file);
    $display("tb_tile: done");
    $finish;
  end

endmodule
