// Rotation of a received vector by the conjugate transpose of Q1.
module rotate
  import mimodet_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  input  logic [95:0]  in_y,
  input  logic [511:0] in_q,
  output logic         out_valid,
  output logic [159:0] out_ytilde
);

  localparam int LATENCY = 6;
  localparam int PRODUCT = 29;
  localparam int SUM = 32;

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

  // SAMPLE OPERANDS
  // Each conj(q) * y takes three products: t1 = c (a - b), t2 = a (d - c) and
  // t3 = b (c + d), with re = t1 + t3 and im = t1 + t2 (q = a + jb, y = c + jd).
  // in_y holds for four cycles, like in_q, so the operands follow it in every
  // cycle and are right in cycles 1 to 4.
  logic [11:0]        sample_re_n[4];  // complement of c, a plain copy
  logic signed [12:0] sample_sum [4];  // c + d
  logic signed [12:0] sample_diff[4];  // d - c

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      sample_re_n[i] <= ~in_y[24*i +: 12];
      sample_sum[i] <= 13'(signed'(in_y[24*i +: 12])) + 13'(signed'(in_y[24*i+12 +: 12]));
      sample_diff[i] <= 13'(signed'(in_y[24*i+12 +: 12])) - 13'(signed'(in_y[24*i +: 12]));
    end
  end

  // WEIGHT OPERANDS
  // One layer per cycle, layer k in cycle k. in_q must hold for four cycles,
  // as the bank's read register does, and the selects are one-hot registers.
  logic [127:0] column;

  always_comb begin
    column = '0;
    if (in_valid) begin
      column = column | in_q[127:0];
    end
    if (stage_valid[0]) begin
      column = column | in_q[255:128];
    end
    if (stage_valid[1]) begin
      column = column | in_q[383:256];
    end
    if (stage_valid[2]) begin
      column = column | in_q[511:384];
    end
  end

  logic signed [15:0] weight_a [4];
  logic signed [15:0] weight_b [4];
  logic signed [16:0] weight_ab[4];  // a - b

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      weight_a[i] <= column[32*i +: 16];
      weight_b[i] <= column[32*i+16 +: 16];
      weight_ab[i] <= 17'(signed'(column[32*i +: 16])) - 17'(signed'(column[32*i+16 +: 16]));
    end
  end

  // MULTIPLIERS
  logic signed [PRODUCT-1:0] product_common[4];  // t1
  logic signed [PRODUCT-1:0] product_im    [4];  // t2
  logic signed [PRODUCT-1:0] product_re    [4];  // t3

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      product_common[i] <= PRODUCT'(signed'(~sample_re_n[i])) * PRODUCT'(weight_ab[i]);
      product_im[i] <= PRODUCT'(weight_a[i]) * PRODUCT'(sample_diff[i]);
      product_re[i] <= PRODUCT'(weight_b[i]) * PRODUCT'(sample_sum[i]);
    end
  end

  // LAYER SUM, ROUNDING AND SATURATION
  function automatic logic [ROTATED_WIDTH-1:0] saturate(logic signed [SUM-1:0] value);
    logic signed [SUM-1:0] high;
    logic signed [SUM-1:0] low;
    high = SUM'((1 << (ROTATED_WIDTH - 1)) - 1);
    low = -SUM'(1 << (ROTATED_WIDTH - 1));
    if (value > high) begin
      return high[ROTATED_WIDTH-1:0];
    end
    if (value < low) begin
      return low[ROTATED_WIDTH-1:0];
    end
    return value[ROTATED_WIDTH-1:0];
  endfunction

  logic signed [SUM-1:0] total_re;
  logic signed [SUM-1:0] total_im;
  logic [39:0] layer;

  always_comb begin
    total_re = SUM'(128);
    total_im = SUM'(128);
    for (int i = 0; i < 4; i++) begin
      total_re = total_re + SUM'(product_common[i]) + SUM'(product_re[i]);
      total_im = total_im + SUM'(product_common[i]) + SUM'(product_im[i]);
    end
    layer = {saturate(total_im >>> 8), saturate(total_re >>> 8)};
  end

  // LAYERS 0 TO 2 WAIT FOR LAYER 3
  // The staging shifts in every cycle, so it holds the three layers before
  // the last when the output loads.
  // Polarity: a plain copy into a register costs no inverter if the two hold
  // opposite polarities, and a register that holds its value costs none if it
  // keeps its source's. The output holds the complement, so the side queue
  // behind it can keep one and expand's plain copy gets the true value; the
  // staging alternates to match, which leaves only layer 1 with an inverter.
  logic [39:0] staged_2_n;
  logic [39:0] staged_1;
  logic [39:0] staged_0_n;
  logic [159:0] ytilde_n;

  always_ff @(posedge clk) begin
    staged_2_n <= ~layer;
    staged_1 <= ~staged_2_n;
    staged_0_n <= ~staged_1;
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      ytilde_n <= {~layer, staged_2_n, ~staged_1, staged_0_n};
    end
  end

  assign out_ytilde = ~ytilde_n;

endmodule
