// Distance of one candidate per cycle, with the layer-1 slicer.
module lane #(
  parameter int LANES = 10,
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_start,
  input  logic [17:0]  in_points2,
  input  logic [23:0]  in_points3,
  input  logic [29:0]  in_points4,
  input  logic [879:0] in_s1,
  input  logic [879:0] in_s2,
  input  logic [399:0] in_d34,
  input  logic [119:0] in_p12,
  input  logic [119:0] in_p22,
  input  logic [15:0]  in_r11,
  input  logic         in_mod,
  output logic         out_valid,
  output logic [19:0]  out_distance,
  output logic [5:0]   out_index,
  output logic [23:0]  out_levels
);

  import mimodet_pkg::*;

  localparam int P = CANDIDATES / LANES;
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 5;
  /* verilator lint_on UNUSEDPARAM */
  localparam int FIRST = LANE * P;
  localparam logic [5:0] FIRST_INDEX = 6'(FIRST);
  localparam logic [2:0] FIRST_I4 = 3'(FIRST / 12);
  localparam logic [1:0] FIRST_I3 = 2'((FIRST % 12) / 3);
  localparam logic [1:0] FIRST_I2 = 2'(FIRST % 3);
  localparam logic [3:0] LAST_STEP = 4'(P - 1);

  // Round half up by 5 bits and saturate to the 12-bit residual.
  function automatic logic signed [11:0] round_residual(input logic signed [23:0] value);
    logic signed [24:0] biased;
    logic signed [19:0] shifted;
    biased = 25'(value) + 25'sd16;
    shifted = 20'(biased >>> 5);
    if (shifted > 20'sd2047) begin
      return 12'sd2047;
    end
    if (shifted < -20'sd2048) begin
      return -12'sd2048;
    end
    return 12'(shifted);
  endfunction

  // BUNDLE TABLES
  logic [43:0] s1_table [4][5];
  logic [43:0] s2_table [4][5];
  logic [19:0] d34_table [4][5];
  logic [39:0] p12_table [3];
  logic [39:0] p22_table [3];
  logic [5:0]  points2_table [3];
  logic [5:0]  points3_table [4];
  logic [5:0]  points4_table [5];

  for (genvar i3 = 0; i3 < 4; i3++) begin : g_i3
    for (genvar i4 = 0; i4 < 5; i4++) begin : g_i4
      assign s1_table[i3][i4] = in_s1[44*(i3*5+i4) +: 44];
      assign s2_table[i3][i4] = in_s2[44*(i3*5+i4) +: 44];
      assign d34_table[i3][i4] = in_d34[20*(i3*5+i4) +: 20];
    end
  end

  for (genvar n = 0; n < 3; n++) begin : g_layer2
    assign p12_table[n] = in_p12[40*n +: 40];
    assign p22_table[n] = in_p22[40*n +: 40];
    assign points2_table[n] = in_points2[6*n +: 6];
  end

  for (genvar n = 0; n < 4; n++) begin : g_layer3
    assign points3_table[n] = in_points3[6*n +: 6];
  end

  for (genvar n = 0; n < 5; n++) begin : g_layer4
    assign points4_table[n] = in_points4[6*n +: 6];
  end

  // CANDIDATE SEQUENCE
  logic       busy;
  logic [3:0] step;                // candidates taken since in_start
  logic [2:0] i4_next;
  logic [1:0] i3_next;
  logic [1:0] i2_next;
  logic [5:0] index_next;
  logic       take;
  logic [3:0] position;
  logic [2:0] i4;
  logic [1:0] i3;
  logic [1:0] i2;
  logic [5:0] index;

  assign take = in_start | busy;
  assign position = in_start ? 4'd0 : step;
  assign i4 = in_start ? FIRST_I4 : i4_next;
  assign i3 = in_start ? FIRST_I3 : i3_next;
  assign i2 = in_start ? FIRST_I2 : i2_next;
  assign index = in_start ? FIRST_INDEX : index_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= 4'd0;
    end else if (take) begin
      busy <= position != LAST_STEP;
      step <= position + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      index_next <= index + 6'd1;
      i3_next <= i3;
      i4_next <= i4;
      if (i2 != 2'd2) begin
        i2_next <= i2 + 2'd1;
      end else begin
        i2_next <= 2'd0;
        if (i3 != 2'd3) begin
          i3_next <= i3 + 2'd1;
        end else begin
          i3_next <= 2'd0;
          i4_next <= i4 + 3'd1;
        end
      end
    end
  end

  // STAGE 1: LAYER-1 AND LAYER-2 RESIDUALS
  logic [43:0] s1_pick;
  logic [43:0] s2_pick;
  logic [39:0] p12_pick;
  logic [39:0] p22_pick;

  assign s1_pick = s1_table[i3][i4];
  assign s2_pick = s2_table[i3][i4];
  assign p12_pick = p12_table[i2];
  assign p22_pick = p22_table[i2];

  logic               valid1;
  logic signed [22:0] z_re1;
  logic signed [22:0] z_im1;
  logic signed [22:0] e2_re1;
  logic signed [22:0] e2_im1;
  logic [19:0]        d34_1;
  logic [15:0]        r11_1;
  logic               mod1;
  logic [17:0]        upper1;      // layers 2 to 4
  logic [5:0]         index1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= take;
    end
  end

  always_ff @(posedge clk) begin
    z_re1 <= 23'($signed(s1_pick[21:0])) - 23'($signed(p12_pick[19:0]));
    z_im1 <= 23'($signed(s1_pick[43:22])) - 23'($signed(p12_pick[39:20]));
    e2_re1 <= 23'($signed(s2_pick[21:0])) - 23'($signed(p22_pick[19:0]));
    e2_im1 <= 23'($signed(s2_pick[43:22])) - 23'($signed(p22_pick[39:20]));
    d34_1 <= d34_table[i3][i4];
    r11_1 <= in_r11;
    mod1 <= in_mod;
    upper1 <= {points4_table[i4], points3_table[i3], points2_table[i2]};
    index1 <= index;
  end

  // STAGE 2: SLICER
  // Boundaries sit at (2k - 6) * r11 for k = 0..6, and 16-QAM uses k = 2..4 only.
  logic signed [23:0] diff_re [7];
  logic signed [23:0] diff_im [7];
  logic [6:0]         above_re;
  logic [6:0]         above_im;

  for (genvar k = 0; k < 7; k++) begin : g_boundary
    localparam logic signed [3:0] MULTIPLE = 4'(2 * k - 6);
    logic signed [20:0] offset;
    assign offset = 21'($signed({1'b0, r11_1})) * 21'(MULTIPLE);
    assign diff_re[k] = 24'(z_re1) - 24'(offset);
    assign diff_im[k] = 24'(z_im1) - 24'(offset);
    assign above_re[k] = !diff_re[k][23];
    assign above_im[k] = !diff_im[k][23];
  end

  logic [2:0] count_re;
  logic [2:0] count_im;
  logic [2:0] level_re;
  logic [2:0] level_im;
  logic [2:0] lowest;
  logic       bottom_re;
  logic       bottom_im;
  logic [2:0] select_re;
  logic [2:0] select_im;

  always_comb begin
    count_re = 3'd0;
    count_im = 3'd0;
    for (int k = 0; k < 7; k++) begin
      count_re = count_re + 3'(above_re[k]);
      count_im = count_im + 3'(above_im[k]);
    end
  end

  assign lowest = mod1 ? 3'd0 : 3'd2;
  assign level_re = mod1 ? count_re : (count_re < 3'd2 ? 3'd2 : (count_re > 3'd5 ? 3'd5 : count_re));
  assign level_im = mod1 ? count_im : (count_im < 3'd2 ? 3'd2 : (count_im > 3'd5 ? 3'd5 : count_im));
  assign bottom_re = level_re == lowest;
  assign bottom_im = level_im == lowest;
  assign select_re = bottom_re ? lowest : level_re - 3'd1;
  assign select_im = bottom_im ? lowest : level_im - 3'd1;

  logic               valid2;
  logic signed [23:0] near_re2;    // z minus the nearest boundary
  logic signed [23:0] near_im2;
  logic               bottom_re2;
  logic               bottom_im2;
  logic signed [11:0] e2_re2;
  logic signed [11:0] e2_im2;
  logic [19:0]        d34_2;
  logic [15:0]        r11_2;
  logic [23:0]        levels2;
  logic [5:0]         index2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    near_re2 <= diff_re[select_re];
    near_im2 <= diff_im[select_im];
    bottom_re2 <= bottom_re;
    bottom_im2 <= bottom_im;
    e2_re2 <= round_residual(24'(e2_re1));
    e2_im2 <= round_residual(24'(e2_im1));
    d34_2 <= d34_1;
    r11_2 <= r11_1;
    levels2 <= {upper1, level_im, level_re};
    index2 <= index1;
  end

  // STAGE 3: LAYER-1 RESIDUAL, LAYERS 2 TO 4 DISTANCE
  logic signed [23:0] r11_signed;
  logic signed [23:0] e1_re;
  logic signed [23:0] e1_im;
  logic [23:0]        partial;

  assign r11_signed = 24'($signed({1'b0, r11_2}));
  assign e1_re = bottom_re2 ? near_re2 + r11_signed : near_re2 - r11_signed;
  assign e1_im = bottom_im2 ? near_im2 + r11_signed : near_im2 - r11_signed;
  assign partial = 24'(d34_2) + 24'(e2_re2 * e2_re2) + 24'(e2_im2 * e2_im2);

  logic               valid3;
  logic signed [11:0] e1_re3;
  logic signed [11:0] e1_im3;
  logic [19:0]        partial3;
  logic               partial_over3;
  logic [23:0]        levels3;
  logic [5:0]         index3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    e1_re3 <= round_residual(e1_re);
    e1_im3 <= round_residual(e1_im);
    partial3 <= partial[19:0];
    partial_over3 <= |partial[23:20];
    levels3 <= levels2;
    index3 <= index2;
  end

  // STAGE 4: LAYER-1 DISTANCE
  logic [23:0] layer1;

  assign layer1 = 24'(e1_re3 * e1_re3) + 24'(e1_im3 * e1_im3);

  logic        valid4;
  logic [19:0] layer1_4;
  logic        over4;
  logic [19:0] partial4;
  logic [23:0] levels4;
  logic [5:0]  index4;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge clk) begin
    layer1_4 <= layer1[19:0];
    over4 <= partial_over3 | (|layer1[23:20]);
    partial4 <= partial3;
    levels4 <= levels3;
    index4 <= index3;
  end

  // STAGE 5: TOTAL WITH SATURATION
  logic [20:0] total;

  assign total = 21'(layer1_4) + 21'(partial4);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid4;
    end
  end

  always_ff @(posedge clk) begin
    out_distance <= (over4 | total[20]) ? DISTANCE_MAX : total[19:0];
    out_levels <= levels4;
    out_index <= index4;
  end

endmodule
