// Bundle entries of each lane's steps, one registered choice per step pattern.
module lane_select
  import mimodet_pkg::*;
#(
  parameter int LANES = 10
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                in_early,          // two cycles before the lanes start
  input  logic [17:0]         in_next_points2,   // bundle of the next bank load
  input  logic [23:0]         in_next_points3,
  input  logic [29:0]         in_next_points4,
  input  logic [209:0]        in_next_b14,
  input  logic [209:0]        in_next_b24,
  input  logic [209:0]        in_next_b34,
  input  logic [159:0]        in_next_a13,
  input  logic [159:0]        in_next_a23,
  input  logic [159:0]        in_next_a33,
  input  logic [99:0]         in_next_e4sq,
  input  logic [119:0]        in_next_p12,
  input  logic [119:0]        in_next_p22,
  input  logic [17:0]         in_points2,
  input  logic [23:0]         in_points3,
  input  logic [29:0]         in_points4,
  input  logic [209:0]        in_b14,
  input  logic [209:0]        in_b24,
  input  logic [209:0]        in_b34,
  input  logic [159:0]        in_a13,
  input  logic [159:0]        in_a23,
  input  logic [159:0]        in_a33,
  input  logic [99:0]         in_e4sq,
  input  logic [119:0]        in_p12,
  input  logic [119:0]        in_p22,
  output logic [LANES*6-1:0]  out_point2,
  output logic [LANES*6-1:0]  out_point3,
  output logic [LANES*6-1:0]  out_point4,
  output logic [LANES*42-1:0] out_b14,
  output logic [LANES*42-1:0] out_b24,
  output logic [LANES*42-1:0] out_b34,
  output logic [LANES*40-1:0] out_a13,
  output logic [LANES*40-1:0] out_a23,
  output logic [LANES*40-1:0] out_a33,
  output logic [LANES*20-1:0] out_e4sq,
  output logic [LANES*40-1:0] out_p12,
  output logic [LANES*40-1:0] out_p22
);

  localparam int P = CANDIDATES / LANES;
  localparam int WIDTH4 = 152;    // b14, b24, b34, e4sq, point
  localparam int WIDTH3 = 126;    // a13, a23, a33, point
  localparam int WIDTH2 = 86;     // p12, p22, point

  // STEP PATTERNS
  // Step j of lane l takes candidate c = l P + j, whose layer entries are
  // c / 12 % 5, c / 3 % 4 and c % 3. Lanes with the same entries in every step
  // share one choice, and a lane that takes one entry in every step reads the
  // bundle itself.
  function automatic int entry(int lane, int step, int divisor, int count);
    return (lane * P + step) / divisor % count;
  endfunction

  function automatic logic [5*P-1:0] pattern(int lane, int divisor, int count);
    logic [5*P-1:0] steps;
    steps = '0;
    for (int j = 0; j < P; j++) begin
      steps[entry(lane, j, divisor, count) * P + j] = 1'b1;
    end
    return steps;
  endfunction

  function automatic bit fixed(int lane, int divisor, int count);
    for (int j = 1; j < P; j++) begin
      if (entry(lane, j, divisor, count) != entry(lane, 0, divisor, count)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int leader(int lane, int divisor, int count);
    for (int other = 0; other < lane; other++) begin
      if (pattern(other, divisor, count) == pattern(lane, divisor, count)) begin
        return other;
      end
    end
    return lane;
  endfunction

  // SCHEDULE
  // ahead[j] is set two cycles before step j.
  logic [P-1:0] ahead;

  assign ahead[0] = in_early;

  always_ff @(posedge clk) begin
    if (rst) begin
      ahead[P-1:1] <= '0;
    end else begin
      ahead[P-1:1] <= ahead[P-2:0];
    end
  end

  // ENTRIES BY LAYER
  // A layer that every lane takes fixed leaves its next entries and its
  // choices unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5*WIDTH4-1:0] next4;
  logic [5*WIDTH4-1:0] entries4;
  logic [4*WIDTH3-1:0] next3;
  logic [4*WIDTH3-1:0] entries3;
  logic [3*WIDTH2-1:0] next2;
  logic [3*WIDTH2-1:0] entries2;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar n = 0; n < 5; n++) begin : g_entry4
    assign next4[WIDTH4*n +: WIDTH4] = {in_next_points4[6*n +: 6], in_next_e4sq[20*n +: 20],
                                        in_next_b34[42*n +: 42], in_next_b24[42*n +: 42], in_next_b14[42*n +: 42]};
    assign entries4[WIDTH4*n +: WIDTH4] = {in_points4[6*n +: 6], in_e4sq[20*n +: 20],
                                           in_b34[42*n +: 42], in_b24[42*n +: 42], in_b14[42*n +: 42]};
  end

  for (genvar n = 0; n < 4; n++) begin : g_entry3
    assign next3[WIDTH3*n +: WIDTH3] = {in_next_points3[6*n +: 6], in_next_a33[40*n +: 40],
                                        in_next_a23[40*n +: 40], in_next_a13[40*n +: 40]};
    assign entries3[WIDTH3*n +: WIDTH3] = {in_points3[6*n +: 6], in_a33[40*n +: 40],
                                           in_a23[40*n +: 40], in_a13[40*n +: 40]};
  end

  for (genvar n = 0; n < 3; n++) begin : g_entry2
    assign next2[WIDTH2*n +: WIDTH2] = {in_next_points2[6*n +: 6], in_next_p22[40*n +: 40], in_next_p12[40*n +: 40]};
    assign entries2[WIDTH2*n +: WIDTH2] = {in_points2[6*n +: 6], in_p22[40*n +: 40], in_p12[40*n +: 40]};
  end

  // CHOICES
  // A choice is built in the lowest lane of its pattern and read by the
  // others, so each pattern has one register set.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH4-1:0] shared4[LANES];
  logic [WIDTH3-1:0] shared3[LANES];
  logic [WIDTH2-1:0] shared2[LANES];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    localparam int LEADER4 = leader(i, 12, 5);
    localparam int LEADER3 = leader(i, 3, 4);
    localparam int LEADER2 = leader(i, 1, 3);
    localparam logic [5*P-1:0] PATTERN4 = pattern(i, 12, 5);
    localparam logic [5*P-1:0] PATTERN3 = pattern(i, 3, 4);
    localparam logic [5*P-1:0] PATTERN2 = pattern(i, 1, 3);

    logic [WIDTH4-1:0] word4;
    logic [WIDTH3-1:0] word3;
    logic [WIDTH2-1:0] word2;

    if (fixed(i, 12, 5)) begin : g_fixed4
      assign word4 = entries4[WIDTH4*entry(i, 0, 12, 5) +: WIDTH4];
    end else if (LEADER4 == i) begin : g_choice4
      pattern_select #(
        .WIDTH(WIDTH4),
        .COUNT(5),
        .P(P),
        .STEPS(PATTERN4[5*P-1:0])
      ) u_choice (
        .clk(clk),
        .in_ahead(ahead),
        .in_next(next4),
        .in_entries(entries4),
        .out_word(shared4[i])
      );
      assign word4 = shared4[i];
    end else begin : g_shared4
      assign word4 = shared4[LEADER4];
    end

    if (fixed(i, 3, 4)) begin : g_fixed3
      assign word3 = entries3[WIDTH3*entry(i, 0, 3, 4) +: WIDTH3];
    end else if (LEADER3 == i) begin : g_choice3
      pattern_select #(
        .WIDTH(WIDTH3),
        .COUNT(4),
        .P(P),
        .STEPS(PATTERN3[4*P-1:0])
      ) u_choice (
        .clk(clk),
        .in_ahead(ahead),
        .in_next(next3),
        .in_entries(entries3),
        .out_word(shared3[i])
      );
      assign word3 = shared3[i];
    end else begin : g_shared3
      assign word3 = shared3[LEADER3];
    end

    if (fixed(i, 1, 3)) begin : g_fixed2
      assign word2 = entries2[WIDTH2*entry(i, 0, 1, 3) +: WIDTH2];
    end else if (LEADER2 == i) begin : g_choice2
      pattern_select #(
        .WIDTH(WIDTH2),
        .COUNT(3),
        .P(P),
        .STEPS(PATTERN2[3*P-1:0])
      ) u_choice (
        .clk(clk),
        .in_ahead(ahead),
        .in_next(next2),
        .in_entries(entries2),
        .out_word(shared2[i])
      );
      assign word2 = shared2[i];
    end else begin : g_shared2
      assign word2 = shared2[LEADER2];
    end

    assign out_b14[42*i +: 42] = word4[41:0];
    assign out_b24[42*i +: 42] = word4[83:42];
    assign out_b34[42*i +: 42] = word4[125:84];
    assign out_e4sq[20*i +: 20] = word4[145:126];
    assign out_point4[6*i +: 6] = word4[151:146];
    assign out_a13[40*i +: 40] = word3[39:0];
    assign out_a23[40*i +: 40] = word3[79:40];
    assign out_a33[40*i +: 40] = word3[119:80];
    assign out_point3[6*i +: 6] = word3[125:120];
    assign out_p12[40*i +: 40] = word2[39:0];
    assign out_p22[40*i +: 40] = word2[79:40];
    assign out_point2[6*i +: 6] = word2[85:80];
  end

endmodule
