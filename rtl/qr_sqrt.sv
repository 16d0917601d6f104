// Radix-4 digit recurrence for the diagonal of R, the square root of a column norm.
module qr_sqrt (
  input  logic        clk,
  input  logic        load,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [33:0] norm,           // held from the load to the last digit; its low six bits drop out of norm / 64
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [13:0] value
);

  // STATE
  // A norm below 2^34 gives a root below 2^14, so the clamp at 2^15 - 1 never acts.
  logic [2:0]  count;               // digits taken since the load
  logic [15:0] remainder;

  // CANDIDATE DIGITS
  // A remainder stays below 2^15, so only the sign and the low 16 bits of a trial are read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [20:0] trial1;
  logic signed [20:0] trial2;
  logic signed [20:0] trial3;
  logic [19:0]        shifted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]         group;        // the next four bits of norm / 64
  logic [1:0]         choice;
  logic [15:0]        remainder_after;

  always_comb begin
    case (count)
      3'd0: group = norm[33:30];
      3'd1: group = norm[29:26];
      3'd2: group = norm[25:22];
      3'd3: group = norm[21:18];
      3'd4: group = norm[17:14];
      3'd5: group = norm[13:10];
      default: group = norm[9:6];
    endcase
    shifted = {remainder, group};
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
  // The recurrence runs on after the seventh digit. Its reader takes the root in the
  // cycle after that digit and ignores every later one.
  always_ff @(posedge clk) begin
    if (load) begin
      count <= '0;
      remainder <= '0;
      value <= '0;
    end else begin
      count <= count + 3'd1;
      remainder <= remainder_after;
      value <= {value[11:0], choice};
    end
  end

endmodule
