// Two-stage sum of two 20x20 products and an addend.
module qr_mac (
  input  logic               clk,
  input  logic signed [19:0] in_x1,
  input  logic signed [19:0] in_y1,
  input  logic signed [19:0] in_x2,
  input  logic signed [19:0] in_y2,
  input  logic               in_base_valid,
  input  logic signed [19:0] in_base,        // adds base * 2^14 + 2^13 - 1
  output logic signed [41:0] out_sum
);

  // STAGE 1
  // Each y operand is split into a signed upper and an unsigned lower half, and the four
  // partial products are summed only in stage 2. A sum of two product trees here missed
  // the clock at the SS corner.
  logic signed [10:0] low1;
  logic signed [10:0] low2;
  logic signed [29:0] low1_q;
  logic signed [29:0] low2_q;
  logic signed [29:0] high1_q;
  logic signed [29:0] high2_q;
  logic               base_valid_q;
  logic signed [19:0] base_q;

  assign low1 = $signed({1'b0, in_y1[9:0]});
  assign low2 = $signed({1'b0, in_y2[9:0]});

  always_ff @(posedge clk) begin
    low1_q <= 30'(in_x1) * 30'(low1);
    low2_q <= 30'(in_x2) * 30'(low2);
    high1_q <= 30'(in_x1) * 30'($signed(in_y1[19:10]));
    high2_q <= 30'(in_x2) * 30'($signed(in_y2[19:10]));
    base_valid_q <= in_base_valid;
    base_q <= in_base;
  end

  // STAGE 2
  logic signed [33:0] addend;

  assign addend = base_valid_q ? $signed({base_q, 14'h1FFF}) : 34'sd0;

  always_ff @(posedge clk) begin
    out_sum <= 42'($signed({high1_q, 10'b0})) + 42'($signed({high2_q, 10'b0})) + 42'(low1_q) + 42'(low2_q)
             + 42'(addend);
  end

endmodule
