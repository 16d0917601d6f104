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
  localparam int SCALE_SUM = REMAINDER + RECIPROCAL_WIDTH + 1;
  localparam int ROUNDED = SCALE_SUM - 22;
  localparam int COMBINE = 32;
  localparam int VALUE_DIGITS = REMAINDER / 2;
  localparam int ESTIMATE_DIGITS = (ESTIMATE_WIDTH + 1) / 2;
  localparam int MAX_ROWS = 2 * ESTIMATE_DIGITS + 3;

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

  // SCHEDULE
  // The early scaling unit forms x4 in cycles 0 and 1. The complex multiplier
  // forms t3 in cycles 2 and 3, y~2 - rhu(r24 x4) in cycles 3 and 4 and t2 in
  // cycles 6 and 7. The late scaling unit forms x3 in cycles 4 and 5 and x2 in
  // cycles 8 and 9. Each operand is loaded into a register of its own unit in
  // the cycle before use, so no stage starts with a multiplexer. The inputs
  // are read in cycles 0 to 4 and must hold for those five cycles, as the
  // output registers of rotate and its side queue do.

  // CARRY-SAVE HELPERS
  // Products are formed as radix-4 Booth rows and reduced by 3:2 counters, and
  // the next stage adds the last few rows. Each row carries its sign bit
  // inverted and the constant this costs goes into a spare row, so no row is
  // sign-extended.

  // Booth digits of a signed value: {negative, double, single} per digit
  function automatic logic [3*VALUE_DIGITS-1:0] value_digits(logic [REMAINDER-1:0] value);
    logic [REMAINDER:0]        bits;
    logic [3*VALUE_DIGITS-1:0] digits;
    bits = {value, 1'b0};
    for (int i = 0; i < VALUE_DIGITS; i++) begin
      digits[3*i] = bits[2*i+1] ^ bits[2*i];
      digits[3*i+1] = (bits[2*i+2] && !bits[2*i+1] && !bits[2*i]) || (!bits[2*i+2] && bits[2*i+1] && bits[2*i]);
      digits[3*i+2] = bits[2*i+2];
    end
    return digits;
  endfunction

  function automatic logic [3*ESTIMATE_DIGITS-1:0] estimate_digits(logic [ESTIMATE_WIDTH-1:0] estimate);
    logic [ESTIMATE_WIDTH+1:0]    bits;
    logic [3*ESTIMATE_DIGITS-1:0] digits;
    bits = {estimate[ESTIMATE_WIDTH-1], estimate, 1'b0};
    for (int i = 0; i < ESTIMATE_DIGITS; i++) begin
      digits[3*i] = bits[2*i+1] ^ bits[2*i];
      digits[3*i+1] = (bits[2*i+2] && !bits[2*i+1] && !bits[2*i]) || (!bits[2*i+2] && bits[2*i+1] && bits[2*i]);
      digits[3*i+2] = bits[2*i+2];
    end
    return digits;
  endfunction

  // 3:2 counters, level by level, until at most `target` rows are left
  function automatic logic [3*SCALE_SUM-1:0] reduce(logic [SCALE_SUM-1:0] rows[MAX_ROWS], int count,
                                                    int target);
    logic [SCALE_SUM-1:0] level[MAX_ROWS];
    logic [SCALE_SUM-1:0] next[MAX_ROWS];
    int                   left;
    int                   made;
    level = rows;
    left = count;
    for (int step = 0; step < 8; step++) begin
      if (left > target) begin
        next = '{default: '0};
        made = 0;
        for (int g = 0; g < MAX_ROWS; g += 3) begin
          if (g + 2 < left) begin
            next[made] = level[g] ^ level[g+1] ^ level[g+2];
            next[made+1] = ((level[g] & level[g+1]) | (level[g] & level[g+2]) | (level[g+1] & level[g+2])) << 1;
            made += 2;
          end else if (g < left) begin
            next[made] = level[g];
            made += 1;
            if (g + 1 < left) begin
              next[made] = level[g+1];
              made += 1;
            end
          end
        end
        left = made;
        level = next;
      end
    end
    return {level[2], level[1], level[0]};
  endfunction

  // SCALING HELPERS
  // Stage A reduces value * reciprocal + 2^21 to two rows. Stage B adds them,
  // drops 22 bits and clamps to (M + 1) * 256.
  function automatic logic [2*SCALE_SUM-1:0] scale_rows(logic [3*VALUE_DIGITS-1:0] digits,
                                                        logic [23:0] reciprocal);
    logic [SCALE_SUM-1:0]   rows[MAX_ROWS];
    logic [SCALE_SUM-1:0]   spare;
    logic [25:0]            magnitude;
    logic [25:0]            row;
    // Only two of the three rows are left.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3*SCALE_SUM-1:0] reduced;
    /* verilator lint_on UNUSEDSIGNAL */
    rows = '{default: '0};
    spare = SCALE_SUM'(1) << 21;
    for (int i = 0; i < VALUE_DIGITS; i++) begin
      spare = spare - (SCALE_SUM'(1) << (25 + 2 * i));
    end
    for (int i = 0; i < VALUE_DIGITS; i++) begin
      magnitude = digits[3*i] ? {2'b00, reciprocal} : (digits[3*i+1] ? {1'b0, reciprocal, 1'b0} : '0);
      row = digits[3*i+2] ? ~magnitude : magnitude;
      row[25] = !row[25];
      rows[i] = SCALE_SUM'(row) << (2 * i);
      spare[2*i] = digits[3*i+2];
    end
    rows[VALUE_DIGITS] = spare;
    reduced = reduce(rows, VALUE_DIGITS + 1, 2);
    return reduced[2*SCALE_SUM-1:0];
  endfunction

  function automatic logic [ESTIMATE_WIDTH-1:0] scale_finish(logic [2*SCALE_SUM-1:0] rows,
                                                             logic modulation);
    logic signed [SCALE_SUM-1:0] sum;
    logic signed [ROUNDED-1:0]   rounded;
    logic signed [ROUNDED-1:0]   limit;
    sum = rows[0 +: SCALE_SUM] + rows[SCALE_SUM +: SCALE_SUM];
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

  // EARLY SCALING UNIT (x4)
  logic [2*SCALE_SUM-1:0] early_parts_re;
  logic [2*SCALE_SUM-1:0] early_parts_im;
  logic [25:0]            early_result;

  always_ff @(posedge clk) begin
    early_parts_re <= scale_rows(value_digits(REMAINDER'(signed'(in_ytilde[120 +: 20]))), in_inv[72 +: 24]);
    early_parts_im <= scale_rows(value_digits(REMAINDER'(signed'(in_ytilde[140 +: 20]))), in_inv[72 +: 24]);
  end

  assign early_result = {scale_finish(early_parts_im, in_mod), scale_finish(early_parts_re, in_mod)};

  // LATE SCALING UNIT (x3, then x2)
  // The remainder follows the multiplier in every cycle, so it is t3 in cycle 4
  // and t2 in cycle 8, when the late unit takes it.
  logic [2*REMAINDER-1:0]    remainder;
  logic [23:0]               late_inv_n; // complement of inv3, then of inv2
  logic                      late_mod;
  logic [2*SCALE_SUM-1:0]    late_parts_re;
  logic [2*SCALE_SUM-1:0]    late_parts_im;
  logic [25:0]               late_result;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      late_inv_n <= ~in_inv[48 +: 24];
    end
    if (stage_valid[3]) begin
      late_inv_n <= ~in_inv[24 +: 24];
      late_mod <= in_mod;
    end
  end

  always_ff @(posedge clk) begin
    late_parts_re <= scale_rows(value_digits(remainder[0 +: REMAINDER]), ~late_inv_n);
    late_parts_im <= scale_rows(value_digits(remainder[REMAINDER +: REMAINDER]), ~late_inv_n);
  end

  assign late_result = {scale_finish(late_parts_im, late_mod), scale_finish(late_parts_re, late_mod)};

  // ESTIMATES
  // x3 and x4 wait for the output as complements, so their copies need no inverters.
  logic [25:0] x3_n;
  logic [25:0] late_x4_n;
  logic [25:0] operand_x;     // x4, then x3

  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      late_x4_n <= ~operand_x;
    end
    if (stage_valid[4]) begin
      x3_n <= ~late_result;
    end
  end

  // COMPLEX MULTIPLIER OPERANDS
  logic [31:0]                  operand_r_n;   // complement of r34, r24, then r23
  logic [2*REMAINDER-1:0]       operand_base;  // y~3, y~2, then y~2 - rhu(r24 x4)
  logic signed [COMBINE-1:0]    combined_re;
  logic signed [COMBINE-1:0]    combined_im;
  logic [2*REMAINDER-1:0]       difference;

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      operand_r_n <= ~in_r[224 +: 32];
      operand_base <= {REMAINDER'(signed'(in_ytilde[100 +: 20])), REMAINDER'(signed'(in_ytilde[80 +: 20]))};
      operand_x <= early_result;
    end
    if (stage_valid[1]) begin
      operand_r_n <= ~in_r[192 +: 32];
      operand_base <= {REMAINDER'(signed'(in_ytilde[60 +: 20])), REMAINDER'(signed'(in_ytilde[40 +: 20]))};
    end
    // r23 waits in operand_r_n from cycle 4, so that the inputs are read within five cycles.
    if (stage_valid[3]) begin
      operand_r_n <= ~in_r[160 +: 32];
      operand_base <= difference;
    end
    if (stage_valid[4]) begin
      operand_x <= late_result;
    end
  end

  // COMPLEX MULTIPLIER
  // Stage 1 reduces base * 256 + 127 - r x to two rows per part, with the
  // digits of x negated where a product is subtracted. Stage 2 adds the rows
  // and drops 8 bits, which gives base - rhu(r x, 8).
  function automatic logic [2*COMBINE-1:0] combine_rows(logic [REMAINDER-1:0] base,
                                                        logic [31:0] weights,
                                                        logic [6*ESTIMATE_DIGITS-1:0] digits,
                                                        logic [1:0] negate);
    logic [SCALE_SUM-1:0]   rows[MAX_ROWS];
    logic [COMBINE-1:0]     negative[2];
    logic [COMBINE-1:0]     spare;
    logic [17:0]            magnitude;
    logic [17:0]            row;
    logic                   minus;
    logic [15:0]            weight;
    logic [COMBINE-1:0]     shifted_base;
    // The rows are wider than the sum, whose bits above COMBINE are dropped.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3*SCALE_SUM-1:0] reduced;
    /* verilator lint_on UNUSEDSIGNAL */
    rows = '{default: '0};
    negative = '{default: '0};
    spare = '0;
    for (int i = 0; i < 2 * ESTIMATE_DIGITS; i++) begin
      spare = spare - (COMBINE'(1) << (17 + 2 * (i % ESTIMATE_DIGITS)));
    end
    for (int p = 0; p < 2; p++) begin
      weight = weights[16*p +: 16];
      for (int i = 0; i < ESTIMATE_DIGITS; i++) begin
        magnitude = digits[3*(ESTIMATE_DIGITS*p+i)] ? 18'(signed'(weight))
                  : (digits[3*(ESTIMATE_DIGITS*p+i)+1] ? {weight[15], weight, 1'b0} : '0);
        minus = digits[3*(ESTIMATE_DIGITS*p+i)+2] ^ negate[p];
        row = minus ? ~magnitude : magnitude;
        row[17] = !row[17];
        rows[ESTIMATE_DIGITS*p+i] = SCALE_SUM'(COMBINE'(row) << (2 * i));
        negative[p][2*i] = minus;
      end
    end
    shifted_base = COMBINE'(signed'(base)) << 8;
    rows[2*ESTIMATE_DIGITS] = SCALE_SUM'(shifted_base | COMBINE'(127));
    rows[2*ESTIMATE_DIGITS+1] = SCALE_SUM'(negative[0]);
    rows[2*ESTIMATE_DIGITS+2] = SCALE_SUM'(negative[1] | spare);
    reduced = reduce(rows, MAX_ROWS, 2);
    return {reduced[SCALE_SUM +: COMBINE], reduced[0 +: COMBINE]};
  endfunction

  logic [2*COMBINE-1:0]         rows_re;
  logic [2*COMBINE-1:0]         rows_im;
  logic [3*ESTIMATE_DIGITS-1:0] x_re_digits;
  logic [3*ESTIMATE_DIGITS-1:0] x_im_digits;

  assign x_re_digits = estimate_digits(operand_x[12:0]);
  assign x_im_digits = estimate_digits(operand_x[25:13]);

  // re: base * 256 + 127 - r_re x_re + r_im x_im
  // im: base * 256 + 127 - r_re x_im - r_im x_re
  always_ff @(posedge clk) begin
    rows_re <= combine_rows(operand_base[0 +: REMAINDER], ~operand_r_n, {x_im_digits, x_re_digits}, 2'b01);
    rows_im <= combine_rows(operand_base[REMAINDER +: REMAINDER], ~operand_r_n, {x_re_digits, x_im_digits}, 2'b11);
  end

  always_comb begin
    combined_re = rows_re[0 +: COMBINE] + rows_re[COMBINE +: COMBINE];
    combined_im = rows_im[0 +: COMBINE] + rows_im[COMBINE +: COMBINE];
    difference = {REMAINDER'(combined_im >>> 8), REMAINDER'(combined_re >>> 8)};
  end

  always_ff @(posedge clk) begin
    remainder <= difference;
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (stage_valid[8]) begin
      out_estimate <= {~late_x4_n, ~x3_n, late_result};
    end
  end

endmodule
