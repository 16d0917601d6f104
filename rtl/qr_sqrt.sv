// Radix-4 digit recurrence for the diagonal of R, the square root of a column norm.
module qr_sqrt (
  input  logic        clk,
  input  logic        load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0] load_norm,      // the low six bits drop out of norm / 64
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [13:0] value
);

  localparam int ITERATIONS = 7;

  // STATE
  // A norm below 2^34 gives a root below 2^14, so the clamp at 2^15 - 1 never acts.
  logic [27:0] radicand;            // norm / 64, consumed four bits at a time
  logic [15:0] remainder;
  logic [2:0]  remaining;

  // CANDIDATE DIGITS
  // A remainder stays below 2^15, so only the sign and the low 16 bits of a trial are read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [20:0] trial1;
  logic signed [20:0] trial2;
  logic signed [20:0] trial3;
  logic [19:0]        shifted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]         choice;
  logic [15:0]        remainder_after;

  always_comb begin
    shifted = {remainder, radicand[27:24]};
    trial1 = $signed({1'b0, shifted}) - $signed({4'b0, value, 3'b0}) - 21'sd1;
    trial2 = $signed({1'b0, shifted}) - $signed({3'b0, value, 4'b0}) - 21'sd4;
    trial3 = $signed({1'b0, shifted}) - $signed({3'b0, value, 4'b0}) - $signed({4'b0, value, 3'b0}) - 21'sd9;

    if (!trial3[20]) begin
      choice = 2'd3;
      remainder_after = trial3[15:0];
    end else if (!trial2[20]) begin
      choice = 2'd2;
      remainder_after = trial2[15:0];
    end else if (!trial1[20]) begin
      choice = 2'd1;
      remainder_after = trial1[15:0];
    end else begin
      choice = 2'd0;
      remainder_after = shifted[15:0];
    end
  end

  // ITERATION
  always_ff @(posedge clk) begin
    if (load) begin
      radicand <= load_norm[33:6];
      remainder <= '0;
      value <= '0;
      remaining <= 3'(ITERATIONS);
    end else if (remaining != 3'd0) begin
      radicand <= {radicand[23:0], 4'b0};
      remainder <= remainder_after;
      value <= {value[11:0], choice};
      remaining <= remaining - 3'd1;
    end
  end

endmodule
