// One row of the extended channel: working columns, scaled pivot entry and product unit.
module qr_row #(
  parameter bit EXTRA = 1'b0,          // also holds the slot 2 entry
  parameter int COLUMNS = 4,           // working entries held
  parameter int INDEX = $clog2(COLUMNS)
) (
  input  logic               clk,

  input  logic               load,
  input  logic [18*COLUMNS-1:0] load_re,     // entry j at [18j+17:18j]
  input  logic [18*COLUMNS-1:0] load_im,

  input  logic               horner_load,
  input  logic               pivot_force,    // noise slot of the pivot: take pivot_value while idle
  input  logic signed [17:0] pivot_value,
  input  logic               horner_round,
  input  logic [1:0]         horner_digit,
  input  logic               q_capture,

  input  logic               issue_project,
  input  logic               issue_update,
  input  logic               issue_part,     // 0 real, 1 imaginary
  input  logic [INDEX-1:0]   issue_slot,     // entry index
  input  logic               issue_extra,    // act on the slot 2 entry
  input  logic signed [17:0] proj_first,     // update operands: re, im for part 0, im, re for part 1
  input  logic signed [17:0] proj_second,

  input  logic               write_valid,
  input  logic               write_part,
  input  logic [INDEX-1:0]   write_slot,     // entry index
  input  logic               write_extra,

  output logic signed [34:0] product,
  output logic [31:0]        q_word,         // {im, re}
  output logic [31:0]        q_word_next     // q_word as it is taken at q_capture
);

  // COLUMNS
  // An extended column's norm is at most 113,500 LSB, and a rounded projection lengthens
  // it by a few LSB at most, so every working entry and projection lies within 18 bits
  // and the 20-bit saturation of the reference never acts.
  logic signed [17:0] column_re [COLUMNS];
  logic signed [17:0] column_im [COLUMNS];
  logic signed [17:0] written;

  assign written = product[31:14];

  always_ff @(posedge clk) begin
    for (int j = 0; j < COLUMNS; j++) begin
      if (load) begin
        column_re[j] <= load_re[18*j +: 18];
        column_im[j] <= load_im[18*j +: 18];
      end else if (write_valid && !write_extra && write_slot == INDEX'(j)) begin
        if (write_part) begin
          column_im[j] <= written;
        end else begin
          column_re[j] <= written;
        end
      end
    end
  end

  // SLOT 2 ENTRY
  // Only the last remaining column gets an entry in slot 2. The pivot entry there is
  // pivot_value, so its scaled value comes from a third, real accumulator.
  logic signed [17:0] extra_re;
  logic signed [17:0] extra_im;

  always_ff @(posedge clk) begin
    if (load) begin
      extra_re <= '0;
      extra_im <= '0;
    end else if (EXTRA && write_valid && write_extra) begin
      if (write_part) begin
        extra_im <= written;
      end else begin
        extra_re <= written;
      end
    end
  end

  // PIVOT ENTRY TIMES THE RECIPROCAL
  // The accumulators take one digit of the reciprocal per cycle, most significant first,
  // as the sum of its two bits' multiples of the pivot entry. The round-half-up constant
  // 2^18 enters as the low bit of the shifted accumulator at the third digit, since nine
  // more shifts by two bits follow it. The product stays within 2^33 in magnitude
  // because v*v*n <= 2^66 and every entry squared is at most n.
  logic signed [17:0] x1_q;             // first operand, the pivot entry during the digits
  logic signed [17:0] x2_q;
  logic signed [32:0] acc_re;           // the top two bits of a sum are read only as q
  logic signed [32:0] acc_im;
  logic signed [34:0] acc_re_next;
  logic signed [34:0] acc_im_next;
  logic signed [15:0] q_re_n;
  logic signed [15:0] q_im_n;
  logic signed [15:0] q_re_next;
  logic signed [15:0] q_im_next;
  logic signed [32:0] acc_extra;
  logic signed [34:0] acc_extra_next;
  logic signed [15:0] q_extra;

  // A q entry is at most 2^14 + 1/2 in magnitude, so the 16-bit saturation never acts.
  always_comb begin
    acc_re_next = {acc_re, 1'b0, horner_round} + (horner_digit[1] ? 35'(x1_q) <<< 1 : 35'sd0)
                + (horner_digit[0] ? 35'(x1_q) : 35'sd0);
    acc_im_next = {acc_im, 1'b0, horner_round} + (horner_digit[1] ? 35'(x2_q) <<< 1 : 35'sd0)
                + (horner_digit[0] ? 35'(x2_q) : 35'sd0);
    q_re_next = acc_re_next[34:19];
    q_im_next = acc_im_next[34:19];
    acc_extra_next = {acc_extra, 1'b0, horner_round} + (horner_digit[1] ? 35'(pivot_value) <<< 1 : 35'sd0)
                   + (horner_digit[0] ? 35'(pivot_value) : 35'sd0);
  end

  always_ff @(posedge clk) begin
    if (horner_load) begin
      acc_re <= '0;
      acc_im <= '0;
    end else begin
      acc_re <= acc_re_next[32:0];
      acc_im <= acc_im_next[32:0];
    end
    if (q_capture) begin
      q_re_n <= ~q_re_next;
      q_im_n <= ~q_im_next;
    end
    if (EXTRA) begin
      if (horner_load) begin
        acc_extra <= '0;
      end else begin
        acc_extra <= acc_extra_next[32:0];
      end
      if (q_capture) begin
        q_extra <= acc_extra_next[34:19];
      end
    end
  end

  assign q_word = ~{q_im_n, q_re_n};
  assign q_word_next = {q_im_next, q_re_next};

  // OPERANDS
  logic               use_extra;
  logic signed [15:0] q_re_now;
  logic signed [15:0] q_im_now;
  logic signed [17:0] selected_re;
  logic signed [17:0] selected_im;
  logic signed [17:0] x1;
  logic signed [17:0] y1;
  logic signed [17:0] x2;
  logic signed [17:0] y2;
  logic               base_valid;
  logic signed [17:0] base;
  logic signed [15:0] q_re_negated;
  logic signed [15:0] q_im_negated;
  logic signed [17:0] y1_q;
  logic signed [17:0] y2_q;
  logic               base_valid_q;
  logic signed [17:0] base_n;

  assign use_extra = EXTRA && issue_extra;
  assign selected_re = use_extra ? extra_re : column_re[issue_slot];
  assign selected_im = use_extra ? extra_im : column_im[issue_slot];
  assign q_re_now = use_extra ? q_extra : ~q_re_n;
  assign q_im_now = use_extra ? 16'sd0 : ~q_im_n;
  assign q_re_negated = -q_re_now;
  assign q_im_negated = -q_im_now;

  always_comb begin
    x1 = pivot_force ? pivot_value : selected_re;
    y1 = selected_re;
    x2 = pivot_force ? 18'sd0 : selected_im;
    y2 = selected_im;
    base_valid = 1'b0;
    base = selected_re;
    if (issue_project && !issue_part) begin
      y1 = 18'(q_re_now);
      y2 = 18'(q_im_now);
    end else if (issue_project) begin
      x1 = selected_im;
      y1 = 18'(q_re_now);
      x2 = selected_re;
      y2 = 18'(q_im_negated);
    end else if (issue_update && !issue_part) begin
      // a - rhu(p, 14) is formed as floor((a * 2^14 - p + 2^13 - 1) / 2^14)
      x1 = proj_first;
      y1 = 18'(q_re_negated);
      x2 = proj_second;
      y2 = 18'(q_im_now);
      base_valid = 1'b1;
    end else if (issue_update) begin
      x1 = proj_first;
      y1 = 18'(q_re_negated);
      x2 = proj_second;
      y2 = 18'(q_im_negated);
      base_valid = 1'b1;
      base = selected_im;
    end
  end

  // The operands load in every cycle, since only a tagged result is read. No column is
  // written from the compare to the last digit, and no issue runs while the issue slot
  // names the pivot, so x1_q and x2_q then hold the pivot entry for the digits.
  always_ff @(posedge clk) begin
    x1_q <= x1;
    y1_q <= y1;
    x2_q <= x2;
    y2_q <= y2;
    base_valid_q <= base_valid;
    base_n <= ~base;
  end

  // PRODUCTS
  qr_mac u_mac (
    .clk           (clk),
    .in_x1         (x1_q),
    .in_y1         (y1_q),
    .in_x2         (x2_q),
    .in_y2         (y2_q),
    .in_base_valid (base_valid_q),
    .in_base       (~base_n),
    .out_sum       (product)
  );

endmodule
