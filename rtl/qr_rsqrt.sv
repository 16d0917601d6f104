// Radix-4 digit recurrence for the reciprocal square root of a column norm.
module qr_rsqrt (
  input  logic        clk,
  input  logic        load,
  input  logic [42:0] load_norm,
  input  logic        load_clamp,     // load_norm <= 2^18
  output logic [1:0]  digit,
  output logic [23:0] value
);

  // STATE
  // The remainder is kept as (2^66 - v*v*n) / 16^i and the partial product as v*n / 4^i,
  // where 4^i is the weight of the next digit, so every register keeps its own LSB.
  logic [57:0] remainder;
  logic [55:0] partial;
  logic [42:0] norm;
  logic        clamp;

  // CANDIDATE DIGITS
  // Only the sign and the low 54 bits of a trial are read: a trial that is kept is below 2^54.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [60:0] trial1;
  logic signed [60:0] trial2;
  logic signed [60:0] trial3;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]         choice;
  logic [53:0]        remainder_after;
  logic [53:0]        partial_after;

  always_comb begin
    trial1 = $signed({3'b0, remainder}) - $signed({4'b0, partial, 1'b0}) - $signed({18'b0, norm});
    trial2 = $signed({3'b0, remainder}) - $signed({3'b0, partial, 2'b0}) - $signed({16'b0, norm, 2'b0});
    trial3 = $signed({3'b0, remainder}) - $signed({3'b0, partial, 2'b0}) - $signed({4'b0, partial, 1'b0})
           - $signed({15'b0, norm, 3'b0}) - $signed({18'b0, norm});

    if (clamp || !trial3[60]) begin
      choice = 2'd3;
    end else if (!trial2[60]) begin
      choice = 2'd2;
    end else if (!trial1[60]) begin
      choice = 2'd1;
    end else begin
      choice = 2'd0;
    end

    case (choice)
      2'd3: begin
        remainder_after = trial3[53:0];
        partial_after = partial[53:0] + {10'b0, norm, 1'b0} + {11'b0, norm};
      end
      2'd2: begin
        remainder_after = trial2[53:0];
        partial_after = partial[53:0] + {10'b0, norm, 1'b0};
      end
      2'd1: begin
        remainder_after = trial1[53:0];
        partial_after = partial[53:0] + {11'b0, norm};
      end
      default: begin
        remainder_after = remainder[53:0];
        partial_after = partial[53:0];
      end
    endcase
  end

  // ITERATION
  // The recurrence runs on after the last digit. Its reader takes the value in the
  // cycle after that digit and ignores every later one.
  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= 58'd1 << 22;
      partial <= '0;
      norm <= load_norm;
      clamp <= load_clamp;
      value <= '0;
    end else begin
      remainder <= {remainder_after, 4'b0};
      partial <= {partial_after, 2'b0};
      value <= {value[21:0], choice};
    end
    digit <= choice;
  end

endmodule
