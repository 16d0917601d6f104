// Candidate points of layers 2 to 4 and their per-point terms for the lanes.
module expand
  import mimodet_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,
  input  logic                         in_valid,
  input  logic [159:0]                 in_ytilde,
  input  logic [255:0]                 in_r,
  input  logic [77:0]                  in_estimate,
  input  logic                         in_mod,
  output logic                         out_valid,
  output logic                         out_early,
  output logic [17:0]                  out_next_points2,
  output logic [23:0]                  out_next_points3,
  output logic [29:0]                  out_next_points4,
  output logic [5*42-1:0]              out_next_b14,
  output logic [5*42-1:0]              out_next_b24,
  output logic [5*42-1:0]              out_next_b34,
  output logic [4*40-1:0]              out_next_a13,
  output logic [4*40-1:0]              out_next_a23,
  output logic [4*40-1:0]              out_next_a33,
  output logic [5*DISTANCE_WIDTH-1:0]  out_next_e4sq,
  output logic [3*40-1:0]              out_next_p12,
  output logic [3*40-1:0]              out_next_p22,
  output logic [17:0]                  out_points2,
  output logic [23:0]                  out_points3,
  output logic [29:0]                  out_points4,
  output logic [5*42-1:0]              out_b14,
  output logic [5*42-1:0]              out_b24,
  output logic [5*42-1:0]              out_b34,
  output logic [4*40-1:0]              out_a13,
  output logic [4*40-1:0]              out_a23,
  output logic [4*40-1:0]              out_a33,
  output logic [5*DISTANCE_WIDTH-1:0]  out_e4sq,
  output logic [3*40-1:0]              out_p12,
  output logic [3*40-1:0]              out_p22,
  output logic [15:0]                  out_r11,
  output logic                         out_mod
);

  localparam int LATENCY = 7;

  // SCHEDULE
  // step[k] is set while a vector is k cycles past in_valid. Inputs come at
  // least five cycles apart, so every unit serves one vector per cycle, and the
  // held inputs are read only in cycles 1 to 5. One search finds the points of
  // layers 4, 3 and 2 in cycles 0, 1 and 2. The terms of a layer start a cycle
  // after its search, with points 0 and 1 taken from the search ahead of its
  // full result, and wait in slots until the bank loads at the end of cycle 6.
  logic [LATENCY:0] step;

  assign step[0] = in_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      step[LATENCY:1] <= '0;
    end else begin
      step[LATENCY:1] <= step[LATENCY-1:0];
    end
  end

  assign out_valid = step[LATENCY];
  assign out_early = step[LATENCY-2];

  // CLOCK GATES
  logic capture_clk;
  logic residual_clk;
  logic bank_clk;
  logic slot_clk[1:5];

  clock_gate u_capture_gate (
    .clk(clk),
    .enable(step[0]),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  for (genvar k = 1; k <= 5; k++) begin : g_slot
    clock_gate u_gate (
      .clk(clk),
      .enable(step[k]),
      .test_enable(scan_en),
      .gated_clk(slot_clk[k])
    );
  end

  clock_gate u_residual_gate (
    .clk(clk),
    .enable(|step[5:1]),
    .test_enable(scan_en),
    .gated_clk(residual_clk)
  );

  clock_gate u_bank_gate (
    .clk(clk),
    .enable(step[6]),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  // HELD INPUTS
  logic [159:0] ytilde;
  logic [255:0] r;
  logic         mod;
  logic [25:0]  estimate3;
  logic [25:0]  estimate2;
  logic [15:0]  r11;
  logic         last_mod;

  always_ff @(posedge capture_clk) begin
    ytilde <= in_ytilde;
    r <= in_r;
    mod <= in_mod;
    estimate3 <= in_estimate[51:26];
    estimate2 <= in_estimate[25:0];
  end

  // The next vector may replace the held inputs at the end of cycle 5.
  always_ff @(posedge slot_clk[5]) begin
    r11 <= r[15:0];
    last_mod <= mod;
  end

  // NEAREST POINTS
  logic [25:0] search_estimate;
  logic        search_mod;
  logic [5:0]  nearest;
  logic [5:0]  second;
  logic [29:0] found;

  // The choice rests on registered steps, to keep in_valid off the search path.
  assign search_estimate = step[1] ? estimate3 : (step[2] ? estimate2 : in_estimate[77:52]);
  assign search_mod = step[1] || step[2] ? mod : in_mod;

  nearest_points #(.COUNT(5)) u_points (
    .clk(clk),
    .in_estimate(search_estimate),
    .in_mod(search_mod),
    .out_nearest(nearest),
    .out_second(second),
    .out_points(found)
  );

  logic [29:0] points4;
  logic [23:0] points3;
  logic [17:0] points2;

  always_ff @(posedge slot_clk[2]) begin
    points4 <= found;
  end

  always_ff @(posedge slot_clk[3]) begin
    points3 <= found[23:0];
  end

  always_ff @(posedge slot_clk[4]) begin
    points2 <= found[17:0];
  end

  // POINT OF EACH UNIT
  // Each point is chosen a cycle ahead and registered, because the choice and
  // its fan-out to the products had taken about a third of the cycle. The
  // search gives each point one cycle before the units read it.
  logic [5:0] point4;
  logic [5:0] point3;
  logic [5:0] point2;

  always_ff @(posedge clk) begin
    point4 <= (step[0] ? nearest : '0) | (step[1] ? second : '0) | (step[2] ? found[12 +: 6] : '0)
              | (step[3] ? points4[18 +: 6] : '0) | (step[4] ? points4[24 +: 6] : '0);
    point3 <= (step[1] ? nearest : '0) | (step[2] ? second : '0) | (step[3] ? found[12 +: 6] : '0)
              | (step[4] ? points3[18 +: 6] : '0);
    point2 <= (step[2] ? nearest : '0) | (step[3] ? second : '0) | (step[4] ? found[12 +: 6] : '0);
  end

  // ARITHMETIC
  function automatic logic signed [4:0] level(logic [2:0] index);
    return signed'({2'b00, index}) * 5'sd2 - 5'sd7;
  endfunction

  // y - r p with a complex r, re in the low half
  function automatic logic [41:0] row_term(logic [39:0] y, logic [31:0] weight, logic [5:0] point);
    logic signed [20:0] a;
    logic signed [20:0] b;
    logic signed [20:0] weight_re;
    logic signed [20:0] weight_im;
    logic signed [20:0] re;
    logic signed [20:0] im;
    a = 21'(level(point[2:0]));
    b = 21'(level(point[5:3]));
    weight_re = 21'(signed'(weight[15:0]));
    weight_im = 21'(signed'(weight[31:16]));
    re = 21'(signed'(y[19:0])) - weight_re * a + weight_im * b;
    im = 21'(signed'(y[39:20])) - weight_re * b - weight_im * a;
    return {im, re};
  endfunction

  // r p with a complex r
  function automatic logic [39:0] complex_product(logic [31:0] weight, logic [5:0] point);
    logic signed [19:0] a;
    logic signed [19:0] b;
    logic signed [19:0] weight_re;
    logic signed [19:0] weight_im;
    logic signed [19:0] re;
    logic signed [19:0] im;
    a = 20'(level(point[2:0]));
    b = 20'(level(point[5:3]));
    weight_re = 20'(signed'(weight[15:0]));
    weight_im = 20'(signed'(weight[31:16]));
    re = weight_re * a - weight_im * b;
    im = weight_re * b + weight_im * a;
    return {im, re};
  endfunction

  // r p with an unsigned diagonal r
  function automatic logic [39:0] diagonal_product(logic [15:0] weight, logic [5:0] point);
    logic signed [19:0] re;
    logic signed [19:0] im;
    re = 20'(signed'({1'b0, weight})) * 20'(level(point[2:0]));
    im = 20'(signed'({1'b0, weight})) * 20'(level(point[5:3]));
    return {im, re};
  endfunction

  // A residual of magnitude 1024 or more saturates the distance by itself, so
  // 11 bits go on to the squarer with a flag for the rest.
  function automatic logic [11:0] residual(logic signed [20:0] value);
    logic signed [15:0] rounded;
    rounded = 16'((value + 21'sd16) >>> 5);
    return {rounded > 16'sd1023 || rounded < -16'sd1023, rounded[10:0]};
  endfunction


  // FIELDS OF r
  localparam int R12 = 64;
  localparam int R13 = 96;
  localparam int R14 = 128;
  localparam int R23 = 160;
  localparam int R24 = 192;
  localparam int R34 = 224;

  // LAYER 4
  logic [125:0] term4;
  logic [23:0]  e4_residual;
  logic [20:0]  e4_sum;
  logic [19:0]  e4_square;

  assign term4 = {row_term(ytilde[119:80], r[R34 +: 32], point4),
                  row_term(ytilde[79:40], r[R24 +: 32], point4),
                  row_term(ytilde[39:0], r[R14 +: 32], point4)};

  always_ff @(posedge residual_clk) begin
    e4_residual[11:0] <= residual(21'(signed'(ytilde[139:120]))
                                  - 21'(signed'({1'b0, r[63:48]})) * 21'(level(point4[2:0])));
    e4_residual[23:12] <= residual(21'(signed'(ytilde[159:140]))
                                   - 21'(signed'({1'b0, r[63:48]})) * 21'(level(point4[5:3])));
  end

  assign e4_sum = 21'(22'(signed'(e4_residual[10:0])) * 22'(signed'(e4_residual[10:0]))
                    + 22'(signed'(e4_residual[22:12])) * 22'(signed'(e4_residual[22:12])));
  assign e4_square = e4_residual[11] || e4_residual[23] || e4_sum[20] ? DISTANCE_MAX : e4_sum[19:0];

  // LAYER 3
  logic [119:0] term3;

  assign term3 = {diagonal_product(r[47:32], point3),
                  complex_product(r[R23 +: 32], point3),
                  complex_product(r[R13 +: 32], point3)};

  // LAYER 2
  logic [79:0] term2;

  assign term2 = {diagonal_product(r[31:16], point2), complex_product(r[R12 +: 32], point2)};

  // SLOTS
  logic [125:0] slot4[5];
  logic [19:0]  slot_square[4];
  logic [119:0] slot3[4];
  logic [79:0]  slot2[3];

  for (genvar k = 1; k <= 5; k++) begin : g_layer4
    logic [125:0] term;

    always_ff @(posedge slot_clk[k]) begin
      term <= term4;
    end

    assign slot4[k-1] = term;
  end

  for (genvar k = 2; k <= 5; k++) begin : g_square
    logic [19:0] square;

    always_ff @(posedge slot_clk[k]) begin
      square <= e4_square;
    end

    assign slot_square[k-2] = square;
  end

  for (genvar k = 2; k <= 5; k++) begin : g_layer3
    logic [119:0] term;

    always_ff @(posedge slot_clk[k]) begin
      term <= term3;
    end

    assign slot3[k-2] = term;
  end

  for (genvar k = 3; k <= 5; k++) begin : g_layer2
    logic [79:0] term;

    always_ff @(posedge slot_clk[k]) begin
      term <= term2;
    end

    assign slot2[k-3] = term;
  end

  // NEXT BUNDLE
  // The bank's input leaves as well, so that the lane selection can load the
  // words of step 0 in the edge that loads the bank. Entry 4 of e4sq comes
  // straight from the squarer, but a lane that starts on the last layer-4
  // entry stays on it and reads the bank, so no choice follows the squarer.
  assign out_next_points2 = points2;
  assign out_next_points3 = points3;
  assign out_next_points4 = points4;

  for (genvar n = 0; n < 5; n++) begin : g_next4
    assign out_next_b14[42*n +: 42] = slot4[n][41:0];
    assign out_next_b24[42*n +: 42] = slot4[n][83:42];
    assign out_next_b34[42*n +: 42] = slot4[n][125:84];
  end

  for (genvar n = 0; n < 4; n++) begin : g_next3
    assign out_next_e4sq[20*n +: 20] = slot_square[n];
    assign out_next_a13[40*n +: 40] = slot3[n][39:0];
    assign out_next_a23[40*n +: 40] = slot3[n][79:40];
    assign out_next_a33[40*n +: 40] = slot3[n][119:80];
  end

  assign out_next_e4sq[80 +: 20] = e4_square;

  for (genvar n = 0; n < 3; n++) begin : g_next2
    assign out_next_p12[40*n +: 40] = slot2[n][39:0];
    assign out_next_p22[40*n +: 40] = slot2[n][79:40];
  end

  // BROADCAST BANK
  // The bank holds the complement of every field. The kit's flops have only an
  // inverted output and synthesis keeps the stored polarity, so a plain copy
  // from a slot to the bank and on to a port would cost two inverters per bit.
  logic [17:0]  bank_points2;
  logic [23:0]  bank_points3;
  logic [29:0]  bank_points4;
  logic [209:0] bank_b14;
  logic [209:0] bank_b24;
  logic [209:0] bank_b34;
  logic [159:0] bank_a13;
  logic [159:0] bank_a23;
  logic [159:0] bank_a33;
  logic [99:0]  bank_e4sq;
  logic [119:0] bank_p12;
  logic [119:0] bank_p22;
  logic [15:0]  bank_r11;
  logic         bank_mod;

  always_ff @(posedge bank_clk) begin
    bank_points2 <= ~out_next_points2;
    bank_points3 <= ~out_next_points3;
    bank_points4 <= ~out_next_points4;
    bank_b14 <= ~out_next_b14;
    bank_b24 <= ~out_next_b24;
    bank_b34 <= ~out_next_b34;
    bank_a13 <= ~out_next_a13;
    bank_a23 <= ~out_next_a23;
    bank_a33 <= ~out_next_a33;
    bank_e4sq <= ~out_next_e4sq;
    bank_p12 <= ~out_next_p12;
    bank_p22 <= ~out_next_p22;
    bank_r11 <= ~r11;
    bank_mod <= ~last_mod;
  end

  assign out_points2 = ~bank_points2;
  assign out_points3 = ~bank_points3;
  assign out_points4 = ~bank_points4;
  assign out_b14 = ~bank_b14;
  assign out_b24 = ~bank_b24;
  assign out_b34 = ~bank_b34;
  assign out_a13 = ~bank_a13;
  assign out_a23 = ~bank_a23;
  assign out_a33 = ~bank_a33;
  assign out_e4sq = ~bank_e4sq;
  assign out_p12 = ~bank_p12;
  assign out_p22 = ~bank_p22;
  assign out_r11 = ~bank_r11;
  assign out_mod = ~bank_mod;

endmodule
