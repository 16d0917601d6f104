// Two-stage sum of two 18x18 products and an addend.
module qr_mac (
  input  logic               clk,
  input  logic signed [17:0] in_x1,
  input  logic signed [17:0] in_y1,
  input  logic signed [17:0] in_x2,
  input  logic signed [17:0] in_y2,
  input  logic               in_base_valid,
  input  logic signed [17:0] in_base,        // adds base * 2^14 + 2^13 - 1
  output logic signed [34:0] out_sum
);

  // STAGE 1
  // Each y operand is split into a signed upper and an unsigned lower half, and the four
  // partial products are summed only in stage 2. A sum of two product trees here missed
  // the clock at the SS corner.
  logic signed [9:0]  low1;
  logic signed [9:0]  low2;
  logic signed [26:0] low1_q;
  logic signed [26:0] low2_q;
  logic signed [26:0] high1_q;
  logic signed [26:0] high2_q;
  logic               base_valid_q;
  logic signed [17:0] base_q;

  assign low1 = $signed({1'b0, in_y1[8:0]});
  assign low2 = $signed({1'b0, in_y2[8:0]});

  always_ff @(posedge clk) begin
    low1_q <= 27'(in_x1) * 27'(low1);
    low2_q <= 27'(in_x2) * 27'(low2);
    high1_q <= 27'(in_x1) * 27'($signed(in_y1[17:9]));
    high2_q <= 27'(in_x2) * 27'($signed(in_y2[17:9]));
    base_valid_q <= in_base_valid;
    base_q <= in_base;
  end

  // STAGE 2
  // Every sum that is read fits in 35 bits: a norm is below 2^34 and the other results
  // below 2^32 in magnitude.
  logic signed [31:0] addend;

  assign addend = base_valid_q ? $signed({base_q, 14'h1FFF}) : 32'sd0;

  always_ff @(posedge clk) begin
    out_sum <= 35'($signed({high1_q, 9'b0})) + 35'($signed({high2_q, 9'b0})) + 35'(low1_q) + 35'(low2_q)
             + 35'(addend);
  end

endmodule
