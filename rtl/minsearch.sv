// Smallest candidate distance of each vector across the lanes.
module minsearch #(
  parameter int LANES = 10
) (
  input  logic                clk,
  input  logic                rst,
  input  logic [LANES-1:0]    in_valid,
  input  logic [LANES*20-1:0] in_distance,
  input  logic [LANES*6-1:0]  in_index,
  input  logic [LANES*24-1:0] in_levels,
  output logic                out_valid,
  output logic [19:0]         out_distance,
  output logic [5:0]          out_index,
  output logic [23:0]         out_levels
);

  import mimodet_pkg::*;

  localparam int P = CANDIDATES / LANES;
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 3;
  /* verilator lint_on UNUSEDPARAM */
  localparam int DEPTH = $clog2(LANES);
  localparam int WIDTH = 2 ** DEPTH;
  localparam int SPLIT = (DEPTH + 1) / 2;    // tree levels before the first register
  localparam int KEY = 27;                   // invalid flag, distance, index
  localparam int NODE = KEY + 24;

  // A lower key wins, and the index in its low bits settles a tie in distance.
  // In the tree every index on the left is below every index on the right,
  // because lane n takes candidates n P to n P + P - 1. A tie there keeps the
  // left node, so the tree compares the flag and the distance only.
  function automatic logic [NODE-1:0] better(input logic [NODE-1:0] left, input logic [NODE-1:0] right);
    return (right[NODE-1 -: 21] < left[NODE-1 -: 21]) ? right : left;
  endfunction

  // The loop leaves out the invalid flag and holds on an invalid result instead.
  function automatic logic [NODE-1:0] smaller(input logic [NODE-1:0] left, input logic [NODE-1:0] right);
    return (right[NODE-2 -: KEY-1] < left[NODE-2 -: KEY-1]) ? right : left;
  endfunction

  // VECTOR MARKS
  // Lane 0 takes candidates 0 to P-1 in order, so its index marks the first and last result of a vector.
  logic first0;
  logic last0;

  assign first0 = in_valid[0] && in_index[5:0] == 6'd0;
  assign last0 = in_valid[0] && in_index[5:0] == 6'(P - 1);

  // TREE
  for (genvar level = 0; level <= DEPTH; level++) begin : g_level
    localparam int COUNT = WIDTH >> level;
    logic [NODE-1:0] node [COUNT];
    logic [NODE-1:0] held [COUNT];

    for (genvar n = 0; n < COUNT; n++) begin : g_node
      if (level > 0) begin : g_compare
        assign node[n] = better(g_level[level-1].held[2*n], g_level[level-1].held[2*n+1]);
      end else if (n < LANES) begin : g_lane
        assign node[n] = {!in_valid[n], in_distance[20*n +: 20], in_index[6*n +: 6], in_levels[24*n +: 24]};
      end else begin : g_pad
        assign node[n] = {1'b1, {(NODE-1){1'b0}}};
      end
    end

    // Nodes with no lane below them stay padding and take no register.
    if (level == SPLIT || level == DEPTH) begin : g_register
      for (genvar n = 0; n < COUNT; n++) begin : g_held
        if ((n << level) < LANES) begin : g_lanes
          always_ff @(posedge clk) begin
            held[n] <= node[n];
          end
        end else begin : g_pad
          assign held[n] = node[n];
        end
      end
    end else begin : g_wire
      assign held = node;
    end
  end

  logic first1;
  logic last1;
  logic first2;
  logic last2;

  always_ff @(posedge clk) begin
    if (rst) begin
      first1 <= 1'b0;
      last1 <= 1'b0;
      first2 <= 1'b0;
      last2 <= 1'b0;
    end else begin
      first1 <= first0;
      last1 <= last0;
      first2 <= first1;
      last2 <= last1;
    end
  end

  // RUNNING MINIMUM
  logic [NODE-1:0] result;
  logic [NODE-1:0] running;
  logic [NODE-1:0] merged;

  assign result = g_level[DEPTH].held[0];
  assign merged = first2 ? result : smaller(running, result);

  always_ff @(posedge clk) begin
    if (!result[NODE-1]) begin
      running <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= last2;
    end
  end

  always_ff @(posedge clk) begin
    if (last2) begin
      out_distance <= merged[NODE-2 -: 20];
      out_index <= merged[29:24];
      out_levels <= merged[23:0];
    end
  end

endmodule
