// Radix-4 digit recurrence for the reciprocal square root of a column norm.
module qr_rsqrt (
  input  logic        clk,
  input  logic        load,
  input  logic [33:0] load_norm,
  input  logic        load_clamp,     // load_norm <= 2^18
  output logic [1:0]  digit,
  output logic [23:0] value
);

  // STATE
  // With 4^i the weight of the next digit, the remainder (2^66 - v*v*n) / 16^i is kept
  // divided by 16 and the partial product v*n / 4^i divided by 4, since their low bits
  // are zero. v*n is at most 2^33 sqrt(n), below 2^50 for a norm below 2^34, and a
  // remainder stays below 8 v*n / 4^i + 16 n, below 2^54. Both bounds hold only while
  // the clamp is off, and a clamped recurrence takes digit 3 whatever its remainder.
  logic [49:0] remainder;
  logic [47:0] partial;
  logic [33:0] norm;
  logic        clamp;

  // CANDIDATE DIGITS
  // Only the sign and the low 50 bits of a trial are read: a trial that is kept is below 2^50.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [54:0] trial1;
  logic signed [54:0] trial2;
  logic signed [54:0] trial3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]         choice;
  logic [49:0]        remainder_after;
  logic [47:0]        partial_after;

  always_comb begin
    trial1 = $signed({1'b0, remainder, 4'b0}) - $signed({4'b0, partial, 3'b0}) - $signed({21'b0, norm});
    trial2 = $signed({1'b0, remainder, 4'b0}) - $signed({3'b0, partial, 4'b0}) - $signed({19'b0, norm, 2'b0});
    trial3 = $signed({1'b0, remainder, 4'b0}) - $signed({3'b0, partial, 4'b0}) - $signed({4'b0, partial, 3'b0})
           - $signed({18'b0, norm, 3'b0}) - $signed({21'b0, norm});

    if (clamp || !trial3[54]) begin
      choice = 2'd3;
    end else if (!trial2[54]) begin
      choice = 2'd2;
    end else if (!trial1[54]) begin
      choice = 2'd1;
    end else begin
      choice = 2'd0;
    end

    case (choice)
      2'd3: begin
        remainder_after = trial3[49:0];
        partial_after = {partial[45:0], 2'b0} + {13'b0, norm, 1'b0} + {14'b0, norm};
      end
      2'd2: begin
        remainder_after = trial2[49:0];
        partial_after = {partial[45:0], 2'b0} + {13'b0, norm, 1'b0};
      end
      2'd1: begin
        remainder_after = trial1[49:0];
        partial_after = {partial[45:0], 2'b0} + {14'b0, norm};
      end
      default: begin
        remainder_after = {remainder[45:0], 4'b0};
        partial_after = {partial[45:0], 2'b0};
      end
    endcase
  end

  // ITERATION
  // The recurrence runs on after the last digit. Its reader takes the value in the
  // cycle after that digit and ignores every later one.
  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= 50'd1 << 18;
      partial <= '0;
      norm <= load_norm;
      clamp <= load_clamp;
      value <= '0;
    end else begin
      remainder <= remainder_after;
      partial <= partial_after;
      value <= {value[21:0], choice};
    end
    digit <= choice;
  end

endmodule
