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
  // Each y operand is split into a signed upper and an unsigned lower half. The lower
  // products of both terms are summed here, as are the upper ones: two 18x9 products
  // settle about as early as a step of the reciprocal recurrence, where two full
  // products would not.
  logic signed [9:0]  low1;
  logic signed [9:0]  low2;
  logic signed [27:0] low_q;
  logic signed [27:0] high_q;
  logic               base_valid_q;
  logic signed [17:0] base_q;

  assign low1 = $signed({1'b0, in_y1[8:0]});
  assign low2 = $signed({1'b0, in_y2[8:0]});

  always_ff @(posedge clk) begin
    low_q <= 28'(in_x1) * 28'(low1) + 28'(in_x2) * 28'(low2);
    high_q <= 28'(in_x1) * 28'($signed(in_y1[17:9])) + 28'(in_x2) * 28'($signed(in_y2[17:9]));
    base_valid_q <= in_base_valid;
    base_q <= in_base;
  end

  // STAGE 2
  // Every sum that is read fits in 35 bits: a norm is below 2^34 and the other results
  // below 2^32 in magnitude.
  logic signed [31:0] addend;

  assign addend = base_valid_q ? $signed({base_q, 14'h1FFF}) : 32'sd0;

  always_ff @(posedge clk) begin
    out_sum <= 35'($signed({high_q, 9'b0})) + 35'(low_q) + 35'(addend);
  end

endmodule
