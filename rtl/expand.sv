// Candidate points of layers 2 to 4 and the partial sums shared by the lanes.
module expand
  import mimodet_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     in_valid,
  input  logic [159:0]             in_ytilde,
  input  logic [255:0]             in_r,
  input  logic [77:0]              in_estimate,
  input  logic                     in_mod,
  output logic                     out_valid,
  output logic [17:0]              out_points2,
  output logic [23:0]              out_points3,
  output logic [29:0]              out_points4,
  output logic [20*44-1:0]         out_s1,
  output logic [20*44-1:0]         out_s2,
  output logic [20*DISTANCE_WIDTH-1:0] out_d34,
  output logic [3*40-1:0]          out_p12,
  output logic [3*40-1:0]          out_p22,
  output logic [15:0]              out_r11,
  output logic                     out_mod
);

  localparam int LATENCY = 6;
  localparam int TERM = PARTIAL_WIDTH;  // 22

  // VALID PIPELINE
  logic [LATENCY-1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = stage_valid[LATENCY-1];

  // HELD INPUTS
  logic [159:0] held_ytilde;
  logic [255:0] held_r;
  logic         held_mod;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      held_ytilde <= in_ytilde;
      held_r <= in_r;
      held_mod <= in_mod;
    end
  end

  // NEAREST POINTS (CYCLES 0 TO 2)
  logic [17:0] points2;
  logic [23:0] points3;
  logic [29:0] points4;

  /* verilator lint_off PINCONNECTEMPTY */
  nearest_points #(.COUNT(3)) u_points2 (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_estimate (in_estimate[25:0]),
    .in_mod      (in_mod),
    .out_valid   (),
    .out_points  (points2)
  );

  nearest_points #(.COUNT(4)) u_points3 (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_estimate (in_estimate[51:26]),
    .in_mod      (in_mod),
    .out_valid   (),
    .out_points  (points3)
  );

  nearest_points #(.COUNT(5)) u_points4 (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (in_valid),
    .in_estimate (in_estimate[77:52]),
    .in_mod      (in_mod),
    .out_valid   (),
    .out_points  (points4)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // FIELDS
  function automatic logic signed [TERM-1:0] ytilde(int k, bit imaginary);
    return TERM'(signed'(held_ytilde[40*k+20*imaginary +: 20]));
  endfunction

  // off-diagonal entry of word 4 or 5, counted from the low end of in_r
  function automatic logic signed [TERM-1:0] weight(int offset, bit imaginary);
    return TERM'(signed'(held_r[offset+16*imaginary +: 16]));
  endfunction

  // diagonal entries are unsigned
  function automatic logic signed [TERM-1:0] diagonal(int k);
    return TERM'({1'b0, held_r[16*k +: 16]});
  endfunction

  function automatic logic signed [TERM-1:0] level(logic [2:0] index);
    return TERM'(signed'({1'b0, index, 1'b1})) - TERM'(8);
  endfunction

  // A residual of magnitude 1024 or more saturates the distance by itself,
  // so only 11 bits go to the squarers, with a flag for the rest.
  localparam int SMALL = RESIDUAL_WIDTH - 1;

  function automatic logic [SMALL:0] residual(logic signed [TERM-1:0] value);
    logic signed [TERM-6:0] shifted;
    shifted = (TERM-5)'(value >>> 5);
    return {shifted > (TERM-5)'(1023) || shifted < -(TERM-5)'(1023), shifted[SMALL-1:0]};
  endfunction

  localparam int R12 = 64;
  localparam int R13 = 96;
  localparam int R14 = 128;
  localparam int R23 = 160;
  localparam int R24 = 192;
  localparam int R34 = 224;

  // STAGE 4: TERMS OF EACH POINT (CYCLE 3)
  // v terms carry y~ and the layer-4 product, u terms the layer-3 product.
  // The residual terms carry the rounding constant of rhu(., 5).
  logic signed [TERM-1:0] v1[5][2];
  logic signed [TERM-1:0] v2[5][2];
  logic signed [TERM-1:0] v3[5][2];
  logic [SMALL:0]         e4[5][2];
  logic signed [TERM-1:0] u1[4][2];
  logic signed [TERM-1:0] u2[4][2];
  logic signed [TERM-1:0] u3[4][2];

  always_ff @(posedge clk) begin
    for (int n = 0; n < 5; n++) begin
      logic signed [TERM-1:0] a;
      logic signed [TERM-1:0] b;
      a = level(points4[6*n +: 3]);
      b = level(points4[6*n+3 +: 3]);
      v1[n][0] <= ytilde(0, 0) - weight(R14, 0) * a + weight(R14, 1) * b;
      v1[n][1] <= ytilde(0, 1) - weight(R14, 0) * b - weight(R14, 1) * a;
      v2[n][0] <= ytilde(1, 0) - weight(R24, 0) * a + weight(R24, 1) * b;
      v2[n][1] <= ytilde(1, 1) - weight(R24, 0) * b - weight(R24, 1) * a;
      v3[n][0] <= ytilde(2, 0) - weight(R34, 0) * a + weight(R34, 1) * b + TERM'(16);
      v3[n][1] <= ytilde(2, 1) - weight(R34, 0) * b - weight(R34, 1) * a + TERM'(16);
      e4[n][0] <= residual(ytilde(3, 0) - diagonal(3) * a + TERM'(16));
      e4[n][1] <= residual(ytilde(3, 1) - diagonal(3) * b + TERM'(16));
    end
    for (int m = 0; m < 4; m++) begin
      logic signed [TERM-1:0] a;
      logic signed [TERM-1:0] b;
      a = level(points3[6*m +: 3]);
      b = level(points3[6*m+3 +: 3]);
      u1[m][0] <= weight(R13, 0) * a - weight(R13, 1) * b;
      u1[m][1] <= weight(R13, 0) * b + weight(R13, 1) * a;
      u2[m][0] <= weight(R23, 0) * a - weight(R23, 1) * b;
      u2[m][1] <= weight(R23, 0) * b + weight(R23, 1) * a;
      u3[m][0] <= diagonal(2) * a;
      u3[m][1] <= diagonal(2) * b;
    end
  end

  // STAGE 5: ROW-3 RESIDUALS AND ROW-4 SQUARES (CYCLE 4)
  localparam int SQUARE = 2 * SMALL - 2;  // 1023^2 < 2^20

  logic [SMALL:0]    e3[4][5][2];
  logic [SQUARE:0]   square4[5];
  logic              saturated4[5];

  function automatic logic [SQUARE-1:0] squared(logic [SMALL-1:0] value);
    logic signed [SQUARE-1:0] wide;
    wide = SQUARE'(signed'(value));
    return wide * wide;
  endfunction

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      for (int n = 0; n < 5; n++) begin
        e3[m][n][0] <= residual(v3[n][0] - u3[m][0]);
        e3[m][n][1] <= residual(v3[n][1] - u3[m][1]);
      end
    end
    for (int n = 0; n < 5; n++) begin
      square4[n] <= (SQUARE+1)'(squared(e4[n][0][SMALL-1:0])) + (SQUARE+1)'(squared(e4[n][1][SMALL-1:0]));
      saturated4[n] <= e4[n][0][SMALL] || e4[n][1][SMALL];
    end
  end

  // STAGE 6: BROADCAST BUNDLE (CYCLE 5)
  logic [20*44-1:0]                s1;
  logic [20*44-1:0]                s2;
  logic [20*DISTANCE_WIDTH-1:0]    d34;
  logic [3*40-1:0]                 p12;
  logic [3*40-1:0]                 p22;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      for (int n = 0; n < 5; n++) begin
        logic [SQUARE+1:0] distance;
        logic              saturated;
        int                entry;
        entry = 5 * m + n;
        s1[44*entry +: 22] = v1[n][0] - u1[m][0];
        s1[44*entry+22 +: 22] = v1[n][1] - u1[m][1];
        s2[44*entry +: 22] = v2[n][0] - u2[m][0];
        s2[44*entry+22 +: 22] = v2[n][1] - u2[m][1];
        distance = (SQUARE+2)'(squared(e3[m][n][0][SMALL-1:0])) + (SQUARE+2)'(squared(e3[m][n][1][SMALL-1:0]))
                 + (SQUARE+2)'(square4[n]);
        saturated = saturated4[n] || e3[m][n][0][SMALL] || e3[m][n][1][SMALL];
        d34[DISTANCE_WIDTH*entry +: DISTANCE_WIDTH] = saturated || distance > (SQUARE+2)'(DISTANCE_MAX)
                                                    ? DISTANCE_MAX : distance[DISTANCE_WIDTH-1:0];
      end
    end
    for (int l = 0; l < 3; l++) begin
      logic signed [TERM-1:0] a;
      logic signed [TERM-1:0] b;
      a = level(points2[6*l +: 3]);
      b = level(points2[6*l+3 +: 3]);
      p12[40*l +: 20] = PRODUCT_WIDTH'(weight(R12, 0) * a - weight(R12, 1) * b);
      p12[40*l+20 +: 20] = PRODUCT_WIDTH'(weight(R12, 0) * b + weight(R12, 1) * a);
      p22[40*l +: 20] = PRODUCT_WIDTH'(diagonal(1) * a);
      p22[40*l+20 +: 20] = PRODUCT_WIDTH'(diagonal(1) * b);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      out_points2 <= points2;
      out_points3 <= points3;
      out_points4 <= points4;
      out_s1 <= s1;
      out_s2 <= s2;
      out_d34 <= d34;
      out_p12 <= p12;
      out_p22 <= p22;
      out_r11 <= held_r[15:0];
      out_mod <= held_mod;
    end
  end

endmodule
