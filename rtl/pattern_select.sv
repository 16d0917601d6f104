// One bundle layer chosen each step for every lane that shares a step pattern.
module pattern_select #(
  parameter int WIDTH = 1,
  parameter int COUNT = 1,
  parameter int P = 6,
  parameter logic [COUNT*P-1:0] STEPS = '0    // bit n P + j: step j takes entry n
) (
  input  logic                   clk,
  input  logic [P-1:0]           in_ahead,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [COUNT*WIDTH-1:0] in_next,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [COUNT*WIDTH-1:0] in_entries,
  output logic [WIDTH-1:0]       out_word
);

  function automatic int first_entry();
    for (int n = 0; n < COUNT; n++) begin
      if (STEPS[n*P]) begin
        return n;
      end
    end
    return 0;
  endfunction

  localparam int FIRST = first_entry();

  // PICKS
  // Step 0 loads from the bundle that the bank takes in the same edge, every
  // later step from the bank. Between vectors no pick is set and the word
  // clears.
  logic             pick_next;
  logic [COUNT-1:0] pick;

  always_ff @(posedge clk) begin
    pick_next <= in_ahead[0];
  end

  for (genvar n = 0; n < COUNT; n++) begin : g_pick
    localparam logic [P-1:0] ENTRY_STEPS = STEPS[n*P +: P];
    if (ENTRY_STEPS[P-1:1] != '0) begin : g_used
      always_ff @(posedge clk) begin
        pick[n] <= |(in_ahead[P-1:1] & ENTRY_STEPS[P-1:1]);
      end
    end else begin : g_unused
      assign pick[n] = 1'b0;
    end
  end

  // WORD
  // The word is held as a complement, so the choice can end in AND-OR-invert
  // cells and the step-0 entry can be read from the slot's inverted output.
  logic [WIDTH-1:0] chosen;
  logic [WIDTH-1:0] word_n;

  always_comb begin
    chosen = pick_next ? in_next[WIDTH*FIRST +: WIDTH] : '0;
    for (int n = 0; n < COUNT; n++) begin
      if (pick[n]) begin
        chosen |= in_entries[WIDTH*n +: WIDTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    word_n <= ~chosen;
  end

  assign out_word = ~word_n;

endmodule
