// Clock gate edge checks

// Every check here binds to the clock gate cells and to the top's own ports, so that it still sees the gates
// after the design is flattened. The gates are told apart by their instance paths.
package gate_edge_tally;

  localparam int GROUPS = 9;
  localparam int SEQUENCER = 8;
  localparam int STAGES = 20;
  localparam int NODES = 8;
  localparam int NODE_GATES = 3;
  localparam int NODES_KEPT = 5;
  localparam real ARM_DEADLINE_NS = 500.0;

  // Valid bit that feeds each node's first gate
  localparam int NODE_BASE [NODES] = '{0, 3, 6, 9, 12, 12, 16, 16};

  // State from the unit's pins
  bit     pins_bound = 1'b0;
  bit     scan_en = 1'b0;
  bit     armed = 1'b0;
  bit     unarmed_reported = 1'b0;

  // Gates found, by kind
  int     probes = 0;
  int     stage_probes [GROUPS] = '{default: 0};
  int     root_probes [GROUPS] = '{default: 0};
  int     node_probes [GROUPS] = '{default: 0};

  // Gates that rose at the last clock edge
  logic [STAGES-1:0]     stage_rose [GROUPS] = '{default: '0};
  logic [NODE_GATES-1:0] node_present [GROUPS][NODES] = '{default: '{default: '0}};
  logic [NODE_GATES-1:0] node_rose [GROUPS][NODES] = '{default: '{default: '0}};
  bit                    side_present [GROUPS] = '{default: 1'b0};
  bit                    side_rose [GROUPS] = '{default: 1'b0};

  // Counts for the report
  longint gate_edges = 0;
  longint closed_checked = 0;
  longint chain_checked = 0;
  longint node_checked = 0;

  function automatic int find(string text, string key);
    for (int index = 0; index + key.len() <= text.len(); index++)
      if (text.substr(index, index + key.len() - 1) == key)
        return index;
    return -1;
  endfunction

  // Number right after a key, in brackets or not, or -1 where there is none
  function automatic int number_after(string text, string key);
    int at;
    int value;
    at = find(text, key);
    if (at < 0)
      return -1;
    at += key.len();
    if (at < text.len() && text.substr(at, at) == "[")
      at++;
    value = 0;
    if (at >= text.len() || text[at] < "0" || text[at] > "9")
      return -1;
    while (at < text.len() && text[at] >= "0" && text[at] <= "9") begin
      value = value * 10 + int'(text[at] - "0");
      at++;
    end
    return value;
  endfunction

endpackage

module gate_edge_probe (
  input logic CLK,
  input logic ENA,
  input logic GCLK
);

  import gate_edge_tally::*;

  typedef enum int {OTHER, STAGE, ROOT, NODE, SIDE} role_t;

  string path;
  role_t role = OTHER;
  int    group = -1;
  int    slot = -1;
  int    node = -1;
  int    gate = -1;
  logic  enable_low = 1'b0;
  bit    ready = 1'b0;

  // Place the gate from its instance path
  initial begin
    path = $sformatf("%m");
    probes++;
    // Take a gate outside u_tile0 to u_tile7 and the sequencer as the tile's own, as in the tile's bench.
    // At the top such a gate has none of the tile's names, so it stays unplaced.
    group = number_after(path, ".u_tile");
    if (group < 0)
      group = find(path, ".u_sequencer.") >= 0 ? SEQUENCER : 0;

    if (group == SEQUENCER) begin
      slot = number_after(path, ".g_stage");
      if (slot >= 0 && find(path, ".u_gate.") >= 0)
        role = STAGE;
    end else if (group >= 0) begin
      slot = number_after(path, "g_stage_gate");
      if (slot >= 0)
        role = STAGE;
      else if (find(path, ".u_root_gate.") >= 0)
        role = ROOT;
      else if (find(path, ".u_side_gate.") >= 0)
        role = SIDE;
      else begin
        if (find(path, ".u_l0.") >= 0) node = 0;
        else if (find(path, ".u_l1.") >= 0) node = 1;
        else if (find(path, ".u_l2.") >= 0) node = 2;
        else if (find(path, ".u_l3.") >= 0) node = 3;
        else if (find(path, ".u_l4_lane0.") >= 0) node = 4;
        else if (find(path, ".u_l4_lane1.") >= 0) node = 5;
        else if (find(path, "g_l5[0].u_l5.") >= 0) node = 6;
        else if (find(path, "g_l5[1].u_l5.") >= 0) node = 7;
        gate = number_after(path, ".u_gate");
        if (node >= 0 && gate >= 1 && gate <= NODE_GATES)
          role = NODE;
      end
    end

    case (role)
      STAGE: if (slot < STAGES) stage_probes[group]++;
      ROOT: root_probes[group]++;
      SIDE: side_present[group] = 1'b1;
      NODE: begin
        node_probes[group]++;
        node_present[group][node][gate - 1] = 1'b1;
      end
      default: ;
    endcase
  end

  // Follow the enable as the cell's latch does, so that its value at a rising edge is known
  always @(CLK or ENA) begin
    if (CLK === 1'b0)
      enable_low = ENA;
  end

  always @(negedge CLK) begin
    if (armed)
      ready <= 1'b1;
  end

  // With scan_en low, a gate passes an edge only when its enable was high before it
  // Every testbench resets the unit in its first cycles, so checks that are still unarmed after that mean
  // that the unit's pins were not bound or the reset never came.
  always @(posedge GCLK) begin
    gate_edges++;
    if (!armed && $realtime > ARM_DEADLINE_NS) begin : gate_checks_armed
      $error("%s: the gate checks were not armed by %.0f ns (pins bound %0d)", path, ARM_DEADLINE_NS, pins_bound);
    end
    if (ready && scan_en == 1'b0) begin
      closed_checked++;
      if (enable_low !== 1'b1) begin : gate_closed_edge
        $error("%s passed a clock edge with its enable low and scan_en low", path);
      end
    end
    case (role)
      STAGE: if (slot < STAGES) stage_rose[group][slot] = 1'b1;
      NODE: node_rose[group][node][gate - 1] = 1'b1;
      SIDE: side_rose[group] = 1'b1;
      default: ;
    endcase
  end

  // Fail a run too short to reach the deadline as well
  final begin
    if (!armed && !unarmed_reported) begin : gate_checks_armed_at_end
      unarmed_reported = 1'b1;
      $error("the gate checks were never armed in this run (pins bound %0d)", pins_bound);
    end
  end

endmodule

bind ICGx2_ASAP7_75t_L gate_edge_probe u_gate_edge (.CLK(CLK), .ENA(ENA), .GCLK(GCLK));
bind ICGx5_ASAP7_75t_L gate_edge_probe u_gate_edge (.CLK(CLK), .ENA(ENA), .GCLK(GCLK));

// Stage order of the pipelines
// A stage gate of a tile or of the sequencer opens, outside reset, force and scan, only for a beat that the
// stage before took at the last working edge. A working edge is one at which a stage gate of the pipeline
// rose. An edge at which all of them rose (reset, force or scan) is not judged, nor is the one after it.
module gate_edge_pins #(
  parameter int TILES = 8,
  parameter bit HAS_SEQUENCER = 1'b1,
  parameter bit RESET_LOW = 1'b1,
  parameter int RESET_EDGES = 5
) (
  input logic clk,
  input logic reset,
  input logic scan_en
);

  import gate_edge_tally::*;

  int                reset_run = 0;
  bit                pipeline_used [GROUPS];
  bit                chain_armed [GROUPS];
  logic [STAGES-1:0] last_rose [GROUPS];
  bit                last_all_open [GROUPS];
  bit                last_known [GROUPS];

  initial begin
    pins_bound = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      pipeline_used[g] = g < TILES || (g == SEQUENCER && HAS_SEQUENCER);
      chain_armed[g] = 1'b0;
      last_rose[g] = '0;
      last_all_open[g] = 1'b0;
      last_known[g] = 1'b0;
    end
  end

  always @(scan_en)
    gate_edge_tally::scan_en = scan_en !== 1'b0;

  // Arm once the unit's reset has reached every gate, and check that every pipeline gate was found
  // Flattening drops the L1 to L3 nodes of tile 7, whose results nothing reads, so a tile needs only the
  // gates of five nodes and its flush capture gate.
  always @(posedge clk) begin
    if (RESET_LOW ? reset === 1'b0 : reset === 1'b1)
      reset_run++;
    else
      reset_run = 0;
    if (reset_run >= RESET_EDGES && !armed) begin
      armed = 1'b1;
      for (int g = 0; g < GROUPS; g++) begin
        if (pipeline_used[g] && (stage_probes[g] != STAGES || root_probes[g] != int'(g < TILES) ||
            (g < TILES && (node_probes[g] < NODES_KEPT * NODE_GATES || !side_present[g])))) begin : gate_probes_bound
          $error("group %0d: %0d stage gates, %0d root gates, %0d node gates and %0d capture gates found", g,
                 stage_probes[g], root_probes[g], node_probes[g], side_present[g]);
        end
      end
    end
  end

  // Judge the gates of the last rising edge at the falling edge, clear of the race with it
  always @(negedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (armed && pipeline_used[g]) begin
        if (&stage_rose[g])
          chain_armed[g] = 1'b1;

        // Each stage after the first follows the stage before
        if (chain_armed[g] && |stage_rose[g] && !(&stage_rose[g]) && last_known[g] && !last_all_open[g]) begin
          chain_checked++;
          if (stage_rose[g][STAGES-1:1] != last_rose[g][STAGES-2:0]) begin : stage_out_of_order
            $error("group %0d: stage gates %b rose after %b at the last working edge", g, stage_rose[g],
                   last_rose[g]);
          end
        end

        // A node gate opens with the tile's stage gate of the same stage
        if (chain_armed[g] && g < TILES) begin
          for (int n = 0; n < NODES; n++) begin
            for (int k = 0; k < NODE_GATES; k++) begin
              if (node_present[g][n][k]) begin
                node_checked++;
                if (node_rose[g][n][k] != stage_rose[g][NODE_BASE[n] + k + 1]) begin : node_out_of_step
                  $error("tile %0d: gate %0d of node %0d rose %0d, the stage %0d gate rose %0d", g, k + 1, n,
                         node_rose[g][n][k], NODE_BASE[n] + k + 1, stage_rose[g][NODE_BASE[n] + k + 1]);
                end
              end
            end
          end
          if (side_present[g] && side_rose[g] && !stage_rose[g][STAGES-2]) begin : side_without_stage
            $error("tile %0d: the flush capture gate rose with no beat entering the capture stage", g);
          end
        end
      end

      if (|stage_rose[g]) begin
        last_rose[g] = stage_rose[g];
        last_all_open[g] = &stage_rose[g];
        last_known[g] = chain_armed[g];
      end
      stage_rose[g] = '0;
      for (int n = 0; n < NODES; n++)
        node_rose[g][n] = '0;
      side_rose[g] = 1'b0;
    end
  end

  // Print the summary only when asked, because sign-off wants BENCH PASS as the last line of a run
  final begin
    if ($test$plusargs("gate_edge_report"))
      $display("gate edges: %0d probes, %0d stage gates, %0d node gates, %0d gate edges, %0d judged against the enable, %0d working edges in stage order, %0d node gate comparisons",
               probes, stage_probes.sum(), node_probes.sum(), gate_edges, closed_checked, chain_checked, node_checked);
  end

endmodule
