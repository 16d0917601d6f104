// Radix-4 digit recurrence for the diagonal of R, the square root of a column norm.
module qr_sqrt (
  input  logic        clk,
  input  logic        load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [42:0] load_norm,      // the low six bits drop out of norm / 64
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [14:0] value
);

  localparam int ITERATIONS = 8;

  // STATE
  logic [31:0] radicand;            // norm / 64, consumed four bits at a time
  logic [16:0] remainder;
  logic [15:0] root;
  logic        saturate;            // norm / 64 >= 2^30
  logic [3:0]  remaining;

  // CANDIDATE DIGITS
  // A remainder stays below 2^17, so only the sign and the low 17 bits of a trial are read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [21:0] trial1;
  logic signed [21:0] trial2;
  logic signed [21:0] trial3;
  logic [20:0]        shifted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]         choice;
  logic [16:0]        remainder_after;

  always_comb begin
    shifted = {remainder, radicand[31:28]};
    trial1 = $signed({1'b0, shifted}) - $signed({3'b0, root, 3'b0}) - 22'sd1;
    trial2 = $signed({1'b0, shifted}) - $signed({2'b0, root, 4'b0}) - 22'sd4;
    trial3 = $signed({1'b0, shifted}) - $signed({2'b0, root, 4'b0}) - $signed({3'b0, root, 3'b0}) - 22'sd9;

    if (!trial3[21]) begin
      choice = 2'd3;
      remainder_after = trial3[16:0];
    end else if (!trial2[21]) begin
      choice = 2'd2;
      remainder_after = trial2[16:0];
    end else if (!trial1[21]) begin
      choice = 2'd1;
      remainder_after = trial1[16:0];
    end else begin
      choice = 2'd0;
      remainder_after = shifted[16:0];
    end
  end

  // ITERATION
  always_ff @(posedge clk) begin
    if (load) begin
      radicand <= load_norm[37:6];
      saturate <= load_norm[42:36] != 7'd0;
      remainder <= '0;
      root <= '0;
      remaining <= 4'(ITERATIONS);
    end else if (remaining != 4'd0) begin
      radicand <= {radicand[27:0], 4'b0};
      remainder <= remainder_after;
      root <= {root[13:0], choice};
      remaining <= remaining - 4'd1;
    end
  end

  assign value = saturate ? 15'h7FFF : root[14:0];

endmodule
