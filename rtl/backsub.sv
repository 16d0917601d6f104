// MMSE estimates of layers 4, 3 and 2 by back-substitution.
module backsub
  import mimodet_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         in_valid,
  // Layer 1 of y~, word 4 (diagonal and row 1), r14 and inv1 belong to other units.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [159:0] in_ytilde,
  input  logic [255:0] in_r,
  input  logic [95:0]  in_inv,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         in_mod,
  output logic         out_valid,
  output logic [77:0]  out_estimate
);

  localparam int LATENCY = 10;
  localparam int REMAINDER = 22;  // t2 reaches 3 * 2^19
  localparam int SCALE_PART = REMAINDER + 9;
  localparam int SCALE_SUM = REMAINDER + RECIPROCAL_WIDTH + 1;
  localparam int ROUNDED = SCALE_SUM - 22;
  localparam int HALF_PRODUCT = QR_WORD_WIDTH + 7;
  localparam int COMBINE = 32;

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
  // The next vector can overwrite these at the end of cycle 5, so what is
  // read later moves to the late copies at the end of cycle 4.
  logic [39:0] held_y2;
  logic [39:0] held_y1;
  logic [31:0] held_r34;
  logic [31:0] held_r24;
  logic [31:0] held_r23;
  logic [23:0] held_inv3;
  logic [23:0] held_inv2;
  logic        held_mod;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      held_y2 <= in_ytilde[80 +: 40];
      held_y1 <= in_ytilde[40 +: 40];
      held_r34 <= in_r[224 +: 32];
      held_r24 <= in_r[192 +: 32];
      held_r23 <= in_r[160 +: 32];
      held_inv3 <= in_inv[48 +: 24];
      held_inv2 <= in_inv[24 +: 24];
      held_mod <= in_mod;
    end
  end

  logic [25:0] x4;
  logic [25:0] x3;
  logic [31:0] late_r23;
  logic [23:0] late_inv2;
  logic        late_mod;
  logic [25:0] late_x4;

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      late_r23 <= held_r23;
      late_inv2 <= held_inv2;
      late_mod <= held_mod;
      late_x4 <= x4;
    end
  end

  // SCALING HELPERS
  // Stage A multiplies by the three bytes of the reciprocal, stage B adds the
  // parts, rounds off 22 bits and clamps to (M + 1) * 256.
  function automatic logic [3*SCALE_PART-1:0] scale_parts(logic [REMAINDER-1:0] value,
                                                          logic [23:0] reciprocal);
    logic [3*SCALE_PART-1:0] parts;
    for (int b = 0; b < 3; b++) begin
      parts[b*SCALE_PART +: SCALE_PART] = SCALE_PART'(signed'(value))
                                        * SCALE_PART'(signed'({1'b0, reciprocal[8*b +: 8]}));
    end
    return parts;
  endfunction

  function automatic logic [ESTIMATE_WIDTH-1:0] scale_finish(logic [3*SCALE_PART-1:0] parts,
                                                             logic modulation);
    logic signed [SCALE_SUM-1:0] sum;
    logic signed [ROUNDED-1:0]   rounded;
    logic signed [ROUNDED-1:0]   limit;
    sum = SCALE_SUM'(signed'(parts[0 +: SCALE_PART]))
        + (SCALE_SUM'(signed'(parts[SCALE_PART +: SCALE_PART])) <<< 8)
        + (SCALE_SUM'(signed'(parts[2*SCALE_PART +: SCALE_PART])) <<< 16)
        + SCALE_SUM'(1 << 21);
    rounded = ROUNDED'(sum >>> 22);
    limit = modulation ? ROUNDED'(2048) : ROUNDED'(1024);
    if (rounded > limit) begin
      return limit[ESTIMATE_WIDTH-1:0];
    end
    if (rounded < -limit) begin
      return ESTIMATE_WIDTH'(-limit);
    end
    return rounded[ESTIMATE_WIDTH-1:0];
  endfunction

  // EARLY SCALING UNIT (x4 in cycles 0 and 1, x3 in cycles 4 and 5)
  logic [2*REMAINDER-1:0]  remainder;  // t3, then t2
  logic [REMAINDER-1:0]    early_re;
  logic [REMAINDER-1:0]    early_im;
  logic [23:0]             early_inv;
  logic [3*SCALE_PART-1:0] early_parts_re;
  logic [3*SCALE_PART-1:0] early_parts_im;

  always_comb begin
    if (stage_valid[3]) begin
      early_re = remainder[0 +: REMAINDER];
      early_im = remainder[REMAINDER +: REMAINDER];
      early_inv = held_inv3;
    end else begin
      early_re = REMAINDER'(signed'(in_ytilde[120 +: 20]));
      early_im = REMAINDER'(signed'(in_ytilde[140 +: 20]));
      early_inv = in_inv[72 +: 24];
    end
  end

  always_ff @(posedge clk) begin
    early_parts_re <= scale_parts(early_re, early_inv);
    early_parts_im <= scale_parts(early_im, early_inv);
  end

  logic [25:0] early_result;

  assign early_result = {scale_finish(early_parts_im, held_mod), scale_finish(early_parts_re, held_mod)};

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      x4 <= early_result;
    end
    if (stage_valid[4]) begin
      x3 <= early_result;
    end
  end

  // COMPLEX MULTIPLIER
  // Stage 1 splits the estimate into a signed high part and a 6-bit low part.
  // Stage 2 forms base - rhu(r x, 8) as (base * 256 - r x + 127) >> 8.
  logic [31:0] multiplier_r;
  logic [25:0] multiplier_x;

  always_comb begin
    if (stage_valid[5]) begin
      multiplier_r = late_r23;
      multiplier_x = x3;
    end else if (stage_valid[2]) begin
      multiplier_r = held_r24;
      multiplier_x = x4;
    end else begin
      multiplier_r = held_r34;
      multiplier_x = x4;
    end
  end

  function automatic logic [2*HALF_PRODUCT-1:0] split_product(logic [15:0] weight,
                                                              logic [12:0] estimate);
    logic signed [HALF_PRODUCT-1:0] high;
    logic signed [HALF_PRODUCT-1:0] low;
    high = HALF_PRODUCT'(signed'(weight)) * HALF_PRODUCT'(signed'(estimate[12:6]));
    low = HALF_PRODUCT'(signed'(weight)) * HALF_PRODUCT'(signed'({1'b0, estimate[5:0]}));
    return {high, low};
  endfunction

  logic [2*HALF_PRODUCT-1:0] product_rr;  // r re * x re
  logic [2*HALF_PRODUCT-1:0] product_ii;  // r im * x im
  logic [2*HALF_PRODUCT-1:0] product_ri;  // r re * x im
  logic [2*HALF_PRODUCT-1:0] product_ir;  // r im * x re

  always_ff @(posedge clk) begin
    product_rr <= split_product(multiplier_r[15:0], multiplier_x[12:0]);
    product_ii <= split_product(multiplier_r[31:16], multiplier_x[25:13]);
    product_ri <= split_product(multiplier_r[15:0], multiplier_x[25:13]);
    product_ir <= split_product(multiplier_r[31:16], multiplier_x[12:0]);
  end

  function automatic logic signed [COMBINE-1:0] joined(logic [2*HALF_PRODUCT-1:0] product);
    return (COMBINE'(signed'(product[HALF_PRODUCT +: HALF_PRODUCT])) <<< 6)
         + COMBINE'(signed'(product[0 +: HALF_PRODUCT]));
  endfunction

  logic [2*REMAINDER-1:0]    partial;  // y~2 - rhu(r24 x4)
  logic [2*REMAINDER-1:0]    base;
  logic signed [COMBINE-1:0] combined_re;
  logic signed [COMBINE-1:0] combined_im;
  logic [2*REMAINDER-1:0]    difference;

  always_comb begin
    if (stage_valid[2]) begin
      base = {REMAINDER'(signed'(held_y2[39:20])), REMAINDER'(signed'(held_y2[19:0]))};
    end else if (stage_valid[3]) begin
      base = {REMAINDER'(signed'(held_y1[39:20])), REMAINDER'(signed'(held_y1[19:0]))};
    end else begin
      base = partial;
    end
    combined_re = (COMBINE'(signed'(base[0 +: REMAINDER])) <<< 8)
                - joined(product_rr) + joined(product_ii) + COMBINE'(127);
    combined_im = (COMBINE'(signed'(base[REMAINDER +: REMAINDER])) <<< 8)
                - joined(product_ri) - joined(product_ir) + COMBINE'(127);
    difference = {REMAINDER'(combined_im >>> 8), REMAINDER'(combined_re >>> 8)};
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2] || stage_valid[6]) begin
      remainder <= difference;
    end
    if (stage_valid[3]) begin
      partial <= difference;
    end
  end

  // LATE SCALING UNIT (x2 in cycles 8 and 9)
  logic [3*SCALE_PART-1:0] late_parts_re;
  logic [3*SCALE_PART-1:0] late_parts_im;

  always_ff @(posedge clk) begin
    late_parts_re <= scale_parts(remainder[0 +: REMAINDER], late_inv2);
    late_parts_im <= scale_parts(remainder[REMAINDER +: REMAINDER], late_inv2);
  end

  always_ff @(posedge clk) begin
    if (stage_valid[8]) begin
      out_estimate <= {late_x4, x3, scale_finish(late_parts_im, late_mod),
                       scale_finish(late_parts_re, late_mod)};
    end
  end

endmodule
