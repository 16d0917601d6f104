// The COUNT constellation points nearest to an estimate, nearest first.
module nearest_points #(
  parameter int COUNT = 5
) (
  input  logic               clk,
  input  logic [25:0]        in_estimate,  // re [12:0], im [25:13]
  input  logic               in_mod,
  output logic [5:0]         out_nearest,  // point 0, in the cycle of the estimate
  output logic [5:0]         out_second,   // point 1, one cycle after the estimate
  output logic [6*COUNT-1:0] out_points    // re index [6n+2:6n], im index [6n+5:6n+3]
);

  // A new estimate can enter every cycle. Every output is combinational.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 2;
  /* verilator lint_on UNUSEDPARAM */
  localparam int KEY = 17;

  // WINDOW
  // Only points of per-dimension ranks i and j with i * j <= COUNT can be
  // among the COUNT nearest; entries are numbered row by row.
  function automatic int window_size(int count);
    int size;
    size = 0;
    for (int i = 1; i <= count; i++) begin
      for (int j = 1; j <= count; j++) begin
        if (i * j <= count) begin
          size++;
        end
      end
    end
    return size;
  endfunction

  function automatic int window_rank(int count, int entry, bit column);
    int number;
    int rank;
    number = 0;
    rank = 0;
    for (int i = 1; i <= count; i++) begin
      for (int j = 1; j <= count; j++) begin
        if (i * j <= count) begin
          if (number == entry) begin
            rank = column ? j : i;
          end
          number++;
        end
      end
    end
    return rank;
  endfunction

  function automatic int window_entry(int count, int row, int column);
    int number;
    int entry;
    number = 0;
    entry = 0;
    for (int i = 1; i <= count; i++) begin
      for (int j = 1; j <= count; j++) begin
        if (i * j <= count) begin
          if (i == row && j == column) begin
            entry = number;
          end
          number++;
        end
      end
    end
    return entry;
  endfunction

  localparam int WINDOW = window_size(COUNT);

  // Entry e precedes entry f by its ranks alone, with no compare.
  function automatic bit dominates(int e, int f);
    return window_rank(COUNT, e, 1'b0) <= window_rank(COUNT, f, 1'b0)
           && window_rank(COUNT, e, 1'b1) <= window_rank(COUNT, f, 1'b1);
  endfunction

  // Bit WINDOW f + e is set if entry e precedes entry f by rank.
  function automatic logic [WINDOW*WINDOW-1:0] dominance();
    logic [WINDOW*WINDOW-1:0] table_bits;
    for (int f = 0; f < WINDOW; f++) begin
      for (int e = 0; e < WINDOW; e++) begin
        table_bits[WINDOW*f+e] = dominates(e, f);
      end
    end
    return table_bits;
  endfunction

  // Byte WINDOW f + e, e < f, numbers the pairs that need a compare. The top
  // byte holds their count.
  function automatic logic [8*WINDOW*WINDOW+7:0] pair_numbers();
    logic [8*WINDOW*WINDOW+7:0] table_bytes;
    int                         number;
    table_bytes = '0;
    number = 0;
    for (int f = 0; f < WINDOW; f++) begin
      for (int e = 0; e < f; e++) begin
        if (!dominates(e, f) && !dominates(f, e)) begin
          table_bytes[8*(WINDOW*f+e) +: 8] = 8'(number);
          number++;
        end
      end
    end
    table_bytes[8*WINDOW*WINDOW +: 8] = 8'(number);
    return table_bytes;
  endfunction

  localparam logic [WINDOW*WINDOW-1:0] BY_RANK = dominance();
  localparam logic [8*WINDOW*WINDOW+7:0] PAIR = pair_numbers();
  localparam int PAIRS = int'(PAIR[8*WINDOW*WINDOW +: 8]);
  localparam int RIGHT = window_entry(COUNT, 1, 2);
  localparam int BELOW = window_entry(COUNT, 2, 1);

  // STAGE 1: LEVEL ORDER PER DIMENSION
  logic [3*COUNT-1:0]   order_re;
  logic [3*COUNT-1:0]   order_im;
  logic [KEY*COUNT-1:0] key_re;
  logic [KEY*COUNT-1:0] key_im;

  level_order #(.RANKS(COUNT)) u_order_re (
    .in_estimate (in_estimate[12:0]),
    .in_mod      (in_mod),
    .out_index   (order_re),
    .out_key     (key_re)
  );

  level_order #(.RANKS(COUNT)) u_order_im (
    .in_estimate (in_estimate[25:13]),
    .in_mod      (in_mod),
    .out_index   (order_im),
    .out_key     (key_im)
  );

  logic [3*COUNT-1:0]   first_index_re;
  logic [3*COUNT-1:0]   first_index_im;
  logic [KEY*COUNT-1:0] first_key_re;
  logic [KEY*COUNT-1:0] first_key_im;
  logic                 first_mod;

  always_ff @(posedge clk) begin
    first_index_re <= order_re;
    first_index_im <= order_im;
    first_key_re <= key_re;
    first_key_im <= key_im;
    first_mod <= in_mod;
  end

  assign out_nearest = {order_im[2:0], order_re[2:0]};

  // STAGE 2: PAIRWISE ORDER OF THE WINDOW
  // Sort key: distance key sum, then re index, then im index. An entry that
  // is no further in either rank precedes without a compare. Rank 5 does not
  // exist in 16-QAM, so such entries go last.
  logic signed [KEY+6:0] sort_key[WINDOW];
  logic [WINDOW-1:0]     entry_valid;
  logic [WINDOW-1:0]     order[WINDOW];  // order[f][e]: entry e precedes entry f

  always_comb begin
    for (int e = 0; e < WINDOW; e++) begin
      int row;
      int column;
      row = window_rank(COUNT, e, 1'b0) - 1;
      column = window_rank(COUNT, e, 1'b1) - 1;
      sort_key[e] = {(KEY+1)'(signed'(first_key_re[KEY*row +: KEY]))
                       + (KEY+1)'(signed'(first_key_im[KEY*column +: KEY])),
                     first_index_re[3*row +: 3], first_index_im[3*column +: 3]};
      entry_valid[e] = first_mod || (row < 4 && column < 4);
    end
    for (int f = 0; f < WINDOW; f++) begin
      for (int e = 0; e < WINDOW; e++) begin
        if (e == f) begin
          order[f][e] = 1'b0;
        end else if (BY_RANK[WINDOW*f+e]) begin
          order[f][e] = 1'b1;
        end else if (BY_RANK[WINDOW*e+f]) begin
          order[f][e] = 1'b0;
        end else begin
          order[f][e] = entry_valid[e] && (!entry_valid[f] || sort_key[e] < sort_key[f]);
        end
      end
    end
  end

  // POINT 1
  // Every other entry follows (1, 2) or (2, 1), so point 1 is one of the two.
  assign out_second = order[BELOW][RIGHT] ? {first_index_im[5:3], first_index_re[2:0]}
                                          : {first_index_im[2:0], first_index_re[5:3]};

  // Only the order of pairs that needed a compare is registered, once per
  // pair. Keys of valid entries differ in their index fields, so order[e][f]
  // is the complement of order[f][e]. Two invalid entries then order one way,
  // which leaves both at a rank of at least 8.
  logic [PAIRS-1:0]   second_decided;
  logic [WINDOW-1:0]  second_order[WINDOW];
  logic [3*COUNT-1:0] second_index_re;
  logic [3*COUNT-1:0] second_index_im;

  always_ff @(posedge clk) begin
    for (int f = 0; f < WINDOW; f++) begin
      for (int e = 0; e < f; e++) begin
        if (!BY_RANK[WINDOW*f+e] && !BY_RANK[WINDOW*e+f]) begin
          second_decided[PAIR[8*(WINDOW*f+e) +: 8]] <= order[f][e];
        end
      end
    end
    second_index_re <= first_index_re;
    second_index_im <= first_index_im;
  end

  always_comb begin
    for (int f = 0; f < WINDOW; f++) begin
      for (int e = 0; e < WINDOW; e++) begin
        if (e == f) begin
          second_order[f][e] = 1'b0;
        end else if (BY_RANK[WINDOW*f+e]) begin
          second_order[f][e] = 1'b1;
        end else if (BY_RANK[WINDOW*e+f]) begin
          second_order[f][e] = 1'b0;
        end else if (e < f) begin
          second_order[f][e] = second_decided[PAIR[8*(WINDOW*f+e) +: 8]];
        end else begin
          second_order[f][e] = !second_decided[PAIR[8*(WINDOW*e+f) +: 8]];
        end
      end
    end
  end

  // STAGE 3: RANK AND SELECT
  always_comb begin
    out_points = '0;
    for (int f = 0; f < WINDOW; f++) begin
      logic [3:0] rank;
      int         row;
      int         column;
      rank = '0;
      for (int e = 0; e < WINDOW; e++) begin
        rank = rank + 4'(second_order[f][e]);
      end
      row = window_rank(COUNT, f, 1'b0) - 1;
      column = window_rank(COUNT, f, 1'b1) - 1;
      for (int n = 0; n < COUNT; n++) begin
        if (rank == 4'(n)) begin
          out_points[6*n +: 6] = out_points[6*n +: 6]
                               | {second_index_im[3*column +: 3], second_index_re[3*row +: 3]};
        end
      end
    end
  end

endmodule
