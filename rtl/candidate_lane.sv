// Distance of one candidate per cycle from the per-point terms, with the layer-1 slicer.
module candidate_lane
  import mimodet_pkg::*;
#(
  parameter int LANES = 10,
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_start,
  input  logic [5:0]   in_point2,
  input  logic [5:0]   in_point3,
  input  logic [5:0]   in_point4,
  input  logic [41:0]  in_b14,
  input  logic [41:0]  in_b24,
  input  logic [41:0]  in_b34,
  input  logic [39:0]  in_a13,
  input  logic [39:0]  in_a23,
  input  logic [39:0]  in_a33,
  input  logic [19:0]  in_e4sq,
  input  logic [39:0]  in_p12,
  input  logic [39:0]  in_p22,
  input  logic [15:0]  in_r11,
  input  logic         in_mod,
  output logic         out_valid,
  output logic [19:0]  out_distance,
  output logic [5:0]   out_index,
  output logic [23:0]  out_levels
);

  localparam int P = CANDIDATES / LANES;
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 4;
  /* verilator lint_on UNUSEDPARAM */
  localparam int FIRST = LANE * P;
  localparam logic [5:0] FIRST_INDEX = 6'(FIRST);
  localparam logic [5:0] LAST_INDEX = 6'(FIRST + P - 1);

  // STEP
  // take[j] is set in the cycle of step j. The bundle words of each step come
  // registered from the selection ahead of the lanes.
  logic [P-1:0] take;

  assign take[0] = in_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      take[P-1:1] <= '0;
    end else begin
      take[P-1:1] <= take[P-2:0];
    end
  end

  // RESIDUALS
  // Round half up by 5 bits. A result of magnitude 1024 or more saturates the
  // distance by itself, so only 11 bits go on to the squares. The range test
  // of the layer-2 and layer-3 residuals waits for stage 2, which keeps it off
  // the end of the carry chain.
  // Every residual is summed in 22 bits. Only e1 and e2 can pass 2^21 - 1, by
  // at most 15 with the rounding constant, and they then wrap to near -2^21,
  // which saturates the distance as the true value would.
  function automatic logic signed [16:0] rounded(logic signed [21:0] biased);
    return 17'(biased >>> 5);
  endfunction

  function automatic logic outside(logic signed [16:0] value);
    return value > 17'sd1023 || value < -17'sd1023;
  endfunction

  function automatic logic [11:0] scaled(logic signed [21:0] biased);
    return {outside(rounded(biased)), rounded(biased)[10:0]};
  endfunction

  // Sum of two squares of 11-bit residuals and an addend, as one tree.
  function automatic logic [22:0] squares(logic [10:0] first, logic [10:0] second, logic [21:0] addend);
    logic signed [22:0] a;
    logic signed [22:0] b;
    a = 23'(signed'(first));
    b = 23'(signed'(second));
    return 23'(a * a + b * b) + 23'(addend);
  endfunction

  // STAGE 1: RESIDUALS FROM THE BUNDLE
  // The rounding constant of the layer-2 and layer-3 residuals goes into their
  // sums. z fits 22 bits, because its terms are below 2^20, 2^19 and 2^19 and
  // the slicer steps only move it toward zero.
  logic signed [21:0] z_re;
  logic signed [21:0] z_im;
  logic signed [21:0] e2_re;
  logic signed [21:0] e2_im;
  logic signed [21:0] e3_re;
  logic signed [21:0] e3_im;

  assign z_re = 22'(signed'(in_b14[20:0])) - 22'(signed'(in_a13[19:0])) - 22'(signed'(in_p12[19:0]));
  assign z_im = 22'(signed'(in_b14[41:21])) - 22'(signed'(in_a13[39:20])) - 22'(signed'(in_p12[39:20]));
  assign e2_re = 22'(signed'(in_b24[20:0])) - 22'(signed'(in_a23[19:0])) - 22'(signed'(in_p22[19:0])) + 22'sd16;
  assign e2_im = 22'(signed'(in_b24[41:21])) - 22'(signed'(in_a23[39:20])) - 22'(signed'(in_p22[39:20])) + 22'sd16;
  assign e3_re = 22'(signed'(in_b34[20:0])) - 22'(signed'(in_a33[19:0])) + 22'sd16;
  assign e3_im = 22'(signed'(in_b34[41:21])) - 22'(signed'(in_a33[39:20])) + 22'sd16;

  logic               valid1;
  logic signed [21:0] z_re1;
  logic signed [21:0] z_im1;
  logic signed [16:0] e2_re1;
  logic signed [16:0] e2_im1;
  logic signed [16:0] e3_re1;
  logic signed [16:0] e3_im1;
  logic [19:0]        e4sq1;
  logic [17:0]        upper1;      // layers 2 to 4
  logic [15:0]        r11_1;
  logic               mod1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= |take;
    end
  end

  always_ff @(posedge clk) begin
    z_re1 <= z_re;
    z_im1 <= z_im;
    e2_re1 <= rounded(e2_re);
    e2_im1 <= rounded(e2_im);
    e3_re1 <= rounded(e3_re);
    e3_im1 <= rounded(e3_im);
    e4sq1 <= in_e4sq;
    upper1 <= {in_point4, in_point3, in_point2};
    r11_1 <= in_r11;
    mod1 <= in_mod;
  end

  // STAGE 2: FIRST SLICER STEPS, LAYERS 3 AND 4 DISTANCE
  // The slicer is a non-restoring search: each step moves the residual toward
  // zero by 4, 2 and then 1 times r11 and keeps the sign as one bit of the level
  // index. 16-QAM skips the first step. Both outcomes of the second step are
  // formed beside the first, which then picks one.
  logic signed [21:0] r11_times4;
  logic signed [21:0] r11_times2;
  logic signed [21:0] first_re;    // z + the first step
  logic signed [21:0] first_im;
  logic               above_re;    // sign of the first step
  logic               above_im;

  // The first step is added as a conditional complement and a carry, so that
  // no separate negation goes ahead of the sum.
  assign r11_times4 = mod1 ? 22'(signed'({1'b0, r11_1, 2'b00})) : '0;
  assign r11_times2 = 22'(signed'({1'b0, r11_1, 1'b0}));
  assign first_re = z_re1 + (z_re1[21] ? r11_times4 : ~r11_times4) + 22'(!z_re1[21]);
  assign first_im = z_im1 + (z_im1[21] ? r11_times4 : ~r11_times4) + 22'(!z_im1[21]);
  assign above_re = !first_re[21];
  assign above_im = !first_im[21];

  // Registers with the suffix _n hold a complement. The kit's flops have only an
  // inverted output and synthesis keeps the stored polarity, so a plain copy
  // from one register to the next would cost an inverter per bit.
  logic               valid2;
  logic signed [21:0] rest_re2;
  logic signed [21:0] rest_im2;
  logic [1:0]         signs_re2;   // first and second step
  logic [1:0]         signs_im2;
  logic               outside2;    // a layer-2 or layer-3 residual saturates
  logic [21:0]        partial2;    // layer-3 squares and the layer-4 term
  logic [21:0]        e2_2_n;      // layer-2 residuals, im in the high half
  logic [17:0]        upper2_n;
  logic [15:0]        r11_2_n;
  logic               mod2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    rest_re2 <= above_re ? first_re - r11_times2 : first_re + r11_times2;
    rest_im2 <= above_im ? first_im - r11_times2 : first_im + r11_times2;
    signs_re2 <= {!z_re1[21], above_re};
    signs_im2 <= {!z_im1[21], above_im};
    outside2 <= outside(e2_re1) || outside(e2_im1) || outside(e3_re1) || outside(e3_im1);
    partial2 <= 22'(squares(e3_re1[10:0], e3_im1[10:0], 22'(e4sq1)));
    e2_2_n <= ~{e2_im1[10:0], e2_re1[10:0]};
    upper2_n <= ~upper1;
    r11_2_n <= ~r11_1;
    mod2 <= mod1;
  end

  // STAGE 3: LAST SLICER STEP, LAYERS 2 TO 4 DISTANCE
  // The layer-1 residual carries the rounding constant of rhu(., 5). The
  // layer-2 squares are added here rather than in stage 2, because four
  // squares and the carry network did not fit in one cycle.
  logic signed [21:0] r11_wide;
  logic signed [21:0] e1_re;
  logic signed [21:0] e1_im;
  logic [2:0]         index_re;
  logic [2:0]         index_im;

  assign r11_wide = 22'(signed'({1'b0, ~r11_2_n}));
  // The last step is added as a conditional complement and a carry, as the first.
  assign e1_re = rest_re2 + (rest_re2[21] ? r11_wide : ~r11_wide) + 22'(!rest_re2[21]) + 22'sd16;
  assign e1_im = rest_im2 + (rest_im2[21] ? r11_wide : ~r11_wide) + 22'(!rest_im2[21]) + 22'sd16;
  assign index_re = mod2 ? {signs_re2, !rest_re2[21]} : {signs_re2[0], !signs_re2[0], !rest_re2[21]};
  assign index_im = mod2 ? {signs_im2, !rest_im2[21]} : {signs_im2[0], !signs_im2[0], !rest_im2[21]};

  logic        valid3;
  logic [11:0] e1_re3;
  logic [11:0] e1_im3;
  logic [22:0] partial;
  logic [20:0] partial3;
  logic [23:0] levels3;

  assign partial = squares(~e2_2_n[10:0], ~e2_2_n[21:11], partial2);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    e1_re3 <= scaled(e1_re);
    e1_im3 <= scaled(e1_im);
    partial3 <= {outside2 || partial > 23'(DISTANCE_MAX), partial[19:0]};
    levels3 <= {~upper2_n, index_im, index_re};
  end

  // STAGE 4: TOTAL WITH SATURATION
  logic [21:0] total;

  assign total = 22'(squares(e1_re3[10:0], e1_im3[10:0], 22'(partial3[19:0])));

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid3;
    end
  end

  // Results of a vector leave in step order and back to back, so the index counts from FIRST.
  always_ff @(posedge clk) begin
    if (valid3) begin
      out_index <= out_valid && out_index != LAST_INDEX ? out_index + 6'd1 : FIRST_INDEX;
    end
  end

  logic [19:0] distance_n;
  logic [23:0] levels_n;

  always_ff @(posedge clk) begin
    distance_n <= ~(partial3[20] || e1_re3[11] || e1_im3[11] || total > 22'(DISTANCE_MAX)
                    ? DISTANCE_MAX : total[19:0]);
    levels_n <= ~levels3;
  end

  assign out_distance = ~distance_n;
  assign out_levels = ~levels_n;

endmodule
