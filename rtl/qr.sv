// Sorted MMSE QR of the noise-extended channel by modified Gram-Schmidt.
module qr (
  input  logic         clk,
  input  logic         rst,
  input  logic         in_start,
  input  logic [383:0] in_matrix,
  input  logic [11:0]  in_sigma,
  output logic         out_done,
  output logic [895:0] out_words
);

  // SCHEDULE
  // Each layer starts with a pivot compare (COMPARE_k), followed by twelve digit cycles.
  // The scaled pivot column enters the q registers in the cycle after the last digit
  // (PIVOT_k), and the first projection issues in the next (ISSUE_k).
  localparam int COMPARE_0 = 9;
  localparam int COMPARE_1 = 43;
  localparam int COMPARE_2 = 74;
  localparam int COMPARE_3 = 104;
  localparam int DIGITS = 12;
  localparam int PIVOT_0 = COMPARE_0 + DIGITS + 1;
  localparam int PIVOT_1 = COMPARE_1 + DIGITS + 1;
  localparam int PIVOT_2 = COMPARE_2 + DIGITS + 1;
  localparam int PIVOT_3 = COMPARE_3 + DIGITS + 1;
  localparam int ISSUE_0 = PIVOT_0 + 1;
  localparam int ISSUE_1 = PIVOT_1 + 1;
  localparam int ISSUE_2 = PIVOT_2 + 1;
  localparam int LATENCY = PIVOT_3 + 1;

  // SEQUENCE
  logic [6:0] cycle;
  logic       busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      cycle <= '0;
      out_done <= 1'b0;
    end else begin
      out_done <= busy && cycle == 7'(LATENCY - 1);
      if (in_start) begin
        busy <= 1'b1;
        cycle <= 7'd1;
      end else if (busy) begin
        cycle <= cycle + 7'd1;
        if (cycle == 7'(LATENCY - 1)) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // NOISE ROWS
  // Units 0 to 3 hold the receive rows. A noise row stays zero for every column but its
  // own until that column is a pivot, so units 4 and 5 hold the noise rows of the first
  // and second pivot (slots 0 and 1), and unit 5 also keeps the single entry of slot 2
  // that is ever read. A remaining column's own noise row adds sigma_square * 256 to its norm.
  localparam int ROWS = 6;

  logic [11:0]        sigma;
  logic [23:0]        sigma_square;
  logic signed [17:0] sigma_scaled;

  always_ff @(posedge clk) begin
    if (in_start) begin
      sigma <= in_sigma;
    end
    sigma_square <= sigma * sigma;
  end

  assign sigma_scaled = {2'b0, sigma, 4'b0};

  function automatic logic at(input logic [6:0] now, input int first);
    return int'(now) == first;
  endfunction

  function automatic logic between(input logic [6:0] now, input int first, input int last);
    return int'(now) >= first && int'(now) <= last;
  endfunction

  // ISSUE PROGRAM
  // A result is ready for the issue four cycles after its own. Three, two and one columns
  // remain after the pivots of layers 1, 2 and 3. In layer 3 the extra issues run on the
  // last unit alone: the slot 2 entry is updated, then its square is added to the norm.
  // The program is decoded a cycle ahead and registered, which keeps the decode off the
  // operand paths of the rows.
  logic [6:0] ahead;
  logic       ahead_busy;
  logic       next_norm;
  logic       next_project;
  logic       next_update;
  logic       next_part;
  logic       next_first;
  logic       next_direct;
  logic       next_extra;
  logic [1:0] next_position;
  logic [4:0] offset;
  logic       issue_norm;
  logic       issue_project;
  logic       issue_update;
  logic       issue_part;
  logic       issue_first;
  logic       issue_extra;
  logic [1:0] issue_position;

  assign ahead = in_start ? 7'd1 : cycle + 7'd1;
  assign ahead_busy = in_start || busy;

  // EVENTS
  // The events are decoded a cycle ahead and registered as well.
  logic       compare_now_ahead;
  logic [1:0] compare_layer_ahead;
  logic       horner_load_ahead;
  logic       horner_round_ahead;
  logic       q_capture_ahead;
  logic       root_capture_ahead;
  logic       word_capture_ahead;
  logic [1:0] word_layer_ahead;
  logic       compare_now;
  logic [1:0] compare_layer;
  logic       horner_load;
  logic       horner_round;
  logic       q_capture;
  logic       root_capture;
  logic       word_capture;
  logic [1:0] word_layer;

  always_comb begin
    compare_now_ahead = ahead_busy && (at(ahead, COMPARE_0) || at(ahead, COMPARE_1) || at(ahead, COMPARE_2)
                                       || at(ahead, COMPARE_3));
    compare_layer_ahead = at(ahead, COMPARE_3) ? 2'd3 : at(ahead, COMPARE_2) ? 2'd2 : at(ahead, COMPARE_1) ? 2'd1 : 2'd0;
    horner_load_ahead = ahead_busy && (at(ahead, COMPARE_0 + 1) || at(ahead, COMPARE_1 + 1)
                                       || at(ahead, COMPARE_2 + 1) || at(ahead, COMPARE_3 + 1));
    horner_round_ahead = ahead_busy && (at(ahead, COMPARE_0 + 4) || at(ahead, COMPARE_1 + 4)
                                        || at(ahead, COMPARE_2 + 4) || at(ahead, COMPARE_3 + 4));
    q_capture_ahead = ahead_busy && (at(ahead, PIVOT_0) || at(ahead, PIVOT_1) || at(ahead, PIVOT_2)
                                     || at(ahead, PIVOT_3));
    root_capture_ahead = ahead_busy && (at(ahead, COMPARE_0 + 8) || at(ahead, COMPARE_1 + 8)
                                        || at(ahead, COMPARE_2 + 8) || at(ahead, COMPARE_3 + 8));
    word_capture_ahead = ahead_busy && (at(ahead, PIVOT_0) || at(ahead, PIVOT_1) || at(ahead, PIVOT_2));
    word_layer_ahead = at(ahead, PIVOT_2) ? 2'd2 : at(ahead, PIVOT_1) ? 2'd1 : 2'd0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_now <= 1'b0;
      horner_load <= 1'b0;
      horner_round <= 1'b0;
      q_capture <= 1'b0;
      root_capture <= 1'b0;
      word_capture <= 1'b0;
    end else begin
      compare_now <= compare_now_ahead;
      horner_load <= horner_load_ahead;
      horner_round <= horner_round_ahead;
      q_capture <= q_capture_ahead;
      root_capture <= root_capture_ahead;
      word_capture <= word_capture_ahead;
    end
    compare_layer <= compare_layer_ahead;
    word_layer <= word_layer_ahead;
  end

  always_comb begin
    next_norm = 1'b0;
    next_project = 1'b0;
    next_update = 1'b0;
    next_part = 1'b0;
    next_direct = 1'b0;
    next_extra = 1'b0;
    next_position = 2'd0;
    offset = '0;
    if (ahead_busy && between(ahead, 1, 4)) begin
      next_norm = 1'b1;
      next_direct = 1'b1;
    end else if (ahead_busy && between(ahead, ISSUE_0, COMPARE_1 - 1)) begin
      offset = 5'(ahead - 7'(ISSUE_0));
      case (offset)
        5'd0, 5'd1, 5'd2, 5'd3, 5'd4, 5'd5: begin
          next_project = 1'b1;
          next_part = offset[0];
          next_position = 2'(offset[4:1]);
        end
        5'd6, 5'd7, 5'd8, 5'd9, 5'd10, 5'd11: begin
          next_update = 1'b1;
          next_part = offset[0];
          next_position = 2'(offset[4:1] - 4'd3);
        end
        5'd12: begin
          next_norm = 1'b1;
          next_position = 2'd0;
        end
        5'd13: begin
          next_norm = 1'b1;
          next_position = 2'd1;
        end
        5'd15: begin
          next_norm = 1'b1;
          next_position = 2'd2;
        end
        default: ;
      endcase
    end else if (ahead_busy && between(ahead, ISSUE_1, COMPARE_2 - 1)) begin
      offset = 5'(ahead - 7'(ISSUE_1));
      case (offset)
        5'd0, 5'd1, 5'd2, 5'd3: begin
          next_project = 1'b1;
          next_part = offset[0];
          next_position = 2'(offset[4:1]);
        end
        5'd5, 5'd6, 5'd7, 5'd8: begin
          next_update = 1'b1;
          next_part = !offset[0];
          next_position = offset < 5'd7 ? 2'd0 : 2'd1;
        end
        5'd10: begin
          next_norm = 1'b1;
          next_position = 2'd0;
        end
        5'd12: begin
          next_norm = 1'b1;
          next_position = 2'd1;
        end
        default: ;
      endcase
    end else if (ahead_busy && between(ahead, ISSUE_2, COMPARE_3 - 1)) begin
      offset = 5'(ahead - 7'(ISSUE_2));
      case (offset)
        5'd0, 5'd1: begin
          next_project = 1'b1;
          next_part = offset[0];
        end
        5'd5, 5'd6: begin
          next_update = 1'b1;
          next_part = !offset[0];
        end
        5'd7, 5'd8: begin
          next_update = 1'b1;
          next_part = !offset[0];
          next_extra = 1'b1;
        end
        5'd10: next_norm = 1'b1;
        5'd12: begin
          next_norm = 1'b1;
          next_extra = 1'b1;
        end
        default: ;
      endcase
    end
    next_first = next_norm && !next_extra && (next_direct ? ahead == 7'd1 : next_position == 2'd0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_norm <= 1'b0;
      issue_project <= 1'b0;
      issue_update <= 1'b0;
    end else begin
      issue_norm <= next_norm;
      issue_project <= next_project;
      issue_update <= next_update;
    end
    issue_part <= next_part;
    issue_first <= next_first;
    issue_extra <= next_extra;
    issue_position <= next_position;
  end

  // PIVOT ORDER
  logic [3:0]  remaining;               // columns not yet pivots, by original index
  logic [1:0]  position_slot [4];       // remaining columns in ascending order
  logic [1:0]  pivot_slot;
  logic [1:0]  layer;
  logic [1:0]  perm [4];
  logic [1:0]  issue_slot;

  // NORMS AND COMPARE
  // The norms of a layer arrive in ascending original order, so the running largest one
  // is replaced only by a strictly larger one: equal norms go to the lower original column.
  // A norm is compared in the cycle after its row sum, since both in one cycle would be
  // too long a path. The slot 2 square of the last column is added to the largest norm
  // itself, which by then is that column's.
  logic [33:0] latest;                  // below 2^34
  logic        fold_valid;
  logic        fold_first;
  logic [1:0]  fold_slot;
  logic [33:0] winner_norm;
  logic [1:0]  winner_slot;
  logic        winner_clamp;
  logic [3:0]  remaining_next;
  logic [1:0]  position_next [4];
  int          placed;

  always_comb begin
    winner_clamp = winner_norm <= 34'd262144;
    remaining_next = remaining & ~(4'd1 << winner_slot);

    position_next = '{default: 2'd0};
    placed = 0;
    for (int j = 0; j < 4; j++) begin
      if (remaining_next[j] && placed < 3) begin
        position_next[placed] = 2'(j);
        placed++;
      end
    end
  end

  // From the compare to the last digit no issue runs, and the slot selects the pivot
  // column for the rows' Horner steps.
  logic [1:0]  slot_ahead;

  always_comb begin
    if (next_direct) begin
      slot_ahead = 2'(ahead - 7'd1);
    end else if (next_norm || next_project || next_update) begin
      slot_ahead = position_slot[next_position];
    end else if (compare_now) begin
      slot_ahead = winner_slot;
    end else begin
      slot_ahead = pivot_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (in_start) begin
      remaining <= 4'b1111;
      perm <= '{default: 2'd0};
    end else if (compare_now) begin
      remaining <= remaining_next;
      pivot_slot <= winner_slot;
      layer <= compare_layer;
      perm[compare_layer] <= winner_slot;
      position_slot <= position_next;
    end
  end

  // DIAGONAL AND RECIPROCAL
  logic [1:0]  digit;
  logic [23:0] reciprocal;
  logic [13:0] diagonal;
  // Registers with the suffix _n hold a complement, which spares the inverter behind
  // the flop's only output where the value is read as it is.
  logic [23:0] inverse [4];
  logic [13:0] diag_n [4];

  qr_rsqrt u_rsqrt (
    .clk        (clk),
    .load       (compare_now),
    .load_norm  (winner_norm),
    .load_clamp (winner_clamp),
    .digit      (digit),
    .value      (reciprocal)
  );

  qr_sqrt u_sqrt (
    .clk   (clk),
    .load  (compare_now),
    .norm  (winner_norm),
    .value (diagonal)
  );

  always_ff @(posedge clk) begin
    if (q_capture) begin
      inverse[layer] <= reciprocal;
    end
    if (root_capture) begin
      diag_n[layer] <= ~diagonal;
    end
  end

  // NOISE ENTRIES
  // A noise unit holds only the columns left after its own pivot: three for the first
  // pivot and two for the second, indexed by their order among those columns. Before a
  // unit's pivot is known every entry it holds is zero, so any index reads and writes
  // zero. The first norms and a cleared order keep the index known in simulation.
  function automatic logic [1:0] first_index(input logic [1:0] slot);
    return slot >= perm[0] && slot != 2'd0 ? slot - 2'd1 : slot;
  endfunction

  function automatic logic second_index(input logic [1:0] slot);
    return 1'(slot - 2'(perm[0] < slot) - 2'(perm[1] < slot));
  endfunction

  logic       write_valid;
  logic       write_part;
  logic       write_extra;
  logic [1:0] write_slot;
  logic [1:0] row_issue [ROWS];
  logic [1:0] row_write [ROWS];
  logic [1:0] first_by_position [3];
  logic       second_by_position [3];
  logic [1:0] first_issue;
  logic       second_issue;

  // The indices are formed ahead of the program's select, which is the late input.
  always_comb begin
    for (int p = 0; p < 3; p++) begin
      first_by_position[p] = first_index(position_slot[p]);
      second_by_position[p] = second_index(position_slot[p]);
    end
  end

  always_ff @(posedge clk) begin
    issue_slot <= slot_ahead;
    if (next_direct) begin
      first_issue <= 2'd0;
      second_issue <= 1'b0;
    end else if (next_norm || next_project || next_update) begin
      first_issue <= first_by_position[next_position];
      second_issue <= second_by_position[next_position];
    end else if (compare_now) begin
      first_issue <= first_index(winner_slot);
      second_issue <= second_index(winner_slot);
    end else begin
      first_issue <= first_index(pivot_slot);
      second_issue <= second_index(pivot_slot);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row_issue[i] = issue_slot;
      row_write[i] = write_slot;
    end
    row_issue[ROWS-2] = first_issue;
    row_issue[ROWS-1] = {1'b0, second_issue};
    row_write[ROWS-2] = first_index(write_slot);
    row_write[ROWS-1] = {1'b0, second_index(write_slot)};
  end

  // ROWS
  logic [71:0]        load_re [ROWS];
  logic [71:0]        load_im [ROWS];
  logic signed [34:0] product [ROWS];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]        q_word [ROWS];   // the noise slots hold no part of Q1
  logic [31:0]        q_word_next [ROWS];
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] proj_re [3];     // by position among the remaining columns
  logic signed [17:0] proj_im [3];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        load_re[i][18*j +: 18] = {{2{in_matrix[24*(4*i+j)+11]}}, in_matrix[24*(4*i+j) +: 12], 4'b0};
        load_im[i][18*j +: 18] = {{2{in_matrix[24*(4*i+j)+23]}}, in_matrix[24*(4*i+j)+12 +: 12], 4'b0};
      end
    end
    for (int i = 4; i < ROWS; i++) begin
      load_re[i] = '0;
      load_im[i] = '0;
    end
  end

  for (genvar i = 0; i < ROWS; i++) begin : g_row
    localparam int COLUMNS = i < 4 ? 4 : 7 - i;
    localparam int INDEX = $clog2(COLUMNS);

    qr_row #(
      .EXTRA   (i == ROWS - 1),
      .COLUMNS (COLUMNS)
    ) u_row (
      .clk            (clk),
      .load           (in_start),
      .load_re        (load_re[i][18*COLUMNS-1:0]),
      .load_im        (load_im[i][18*COLUMNS-1:0]),
      .horner_load    (horner_load),
      .pivot_force    (i >= 4 && int'(layer) == i - 4 && !(issue_norm || issue_project || issue_update)),
      .pivot_value    (sigma_scaled),
      .horner_round   (horner_round),
      .horner_digit   (digit),
      .q_capture      (q_capture),
      .issue_project  (issue_project),
      .issue_update   (issue_update),
      .issue_part     (issue_part),
      .issue_slot     (row_issue[i][INDEX-1:0]),
      .issue_extra    (issue_extra),
      .proj_first     (issue_part ? proj_im[issue_position] : proj_re[issue_position]),
      .proj_second    (issue_part ? proj_re[issue_position] : proj_im[issue_position]),
      .write_valid    (write_valid),
      .write_part     (write_part),
      .write_slot     (row_write[i][INDEX-1:0]),
      .write_extra    (write_extra),
      .product        (product[i]),
      .q_word         (q_word[i]),
      .q_word_next    (q_word_next[i])
    );
  end

  // RESULT TAGS
  // The tag of an issue reaches stage 3 together with its product.
  logic [2:0] tag_norm;
  logic [2:0] tag_project;
  logic [2:0] tag_update;
  logic [2:0] tag_part;
  logic [2:0] tag_extra;
  logic [2:0] tag_first;
  logic [1:0] tag_slot [3];
  logic [1:0] tag_position [3];
  logic       store_valid;
  logic       store_part;
  logic [1:0] store_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_norm <= '0;
      tag_project <= '0;
      tag_update <= '0;
      store_valid <= 1'b0;
    end else begin
      tag_norm <= {tag_norm[1:0], issue_norm};
      tag_project <= {tag_project[1:0], issue_project};
      tag_update <= {tag_update[1:0], issue_update};
      store_valid <= tag_project[2];
    end
    tag_part <= {tag_part[1:0], issue_part};
    tag_extra <= {tag_extra[1:0], issue_extra};
    tag_first <= {tag_first[1:0], issue_first};
    tag_slot[0] <= issue_slot;
    tag_slot[1] <= tag_slot[0];
    tag_slot[2] <= tag_slot[1];
    tag_position[0] <= issue_position;
    tag_position[1] <= tag_position[0];
    tag_position[2] <= tag_position[1];
    store_part <= tag_part[2];
    store_position <= tag_position[2];
  end

  assign write_valid = tag_update[2];
  assign write_part = tag_part[2];
  assign write_extra = tag_extra[2];
  assign write_slot = tag_slot[2];

  // ROW SUM
  logic signed [34:0] row_sum;

  always_comb begin
    row_sum = tag_project[2] ? 35'sd8192 : tag_norm[2] ? 35'(sigma_square) <<< 8 : 35'sd0;
    for (int i = 0; i < ROWS; i++) begin
      row_sum = row_sum + product[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= tag_norm[2] && !tag_extra[2];
    end
    latest <= row_sum[33:0];
    fold_first <= tag_first[2];
    fold_slot <= tag_slot[2];
  end

  always_ff @(posedge clk) begin
    if (fold_valid && (fold_first || latest > winner_norm)) begin
      winner_norm <= latest;
      winner_slot <= fold_slot;
    end else if (tag_norm[2] && tag_extra[2]) begin
      // slot 2 square from the last unit alone
      winner_norm <= winner_norm + 34'(product[ROWS-1]);
    end
  end

  always_ff @(posedge clk) begin
    if (tag_project[2]) begin
      if (tag_part[2]) begin
        proj_im[tag_position[2]] <= row_sum[31:14];
      end else begin
        proj_re[tag_position[2]] <= row_sum[31:14];
      end
    end
  end

  // R ENTRIES
  // Layer k keeps its 3 - k entries by position among the remaining columns, so
  // entry[k][m] is found again from the pivot order once every pivot is known.
  logic [15:0]        stored_re [6];
  logic [15:0]        stored_im [6];
  logic signed [17:0] stored_projection;
  logic [2:0]         store_index;

  assign stored_projection = store_part ? proj_im[store_position] : proj_re[store_position];
  assign store_index = layer == 2'd0 ? 3'(store_position) : layer == 2'd1 ? 3'd3 + 3'(store_position) : 3'd5;

  always_ff @(posedge clk) begin
    if (store_valid) begin
      if (store_part) begin
        stored_im[store_index] <= 16'((19'(stored_projection) + 19'sd4) >>> 3);
      end else begin
        stored_re[store_index] <= 16'((19'(stored_projection) + 19'sd4) >>> 3);
      end
    end
  end

  // OUTPUT WORDS
  logic [127:0] q_words_n [3];

  always_ff @(posedge clk) begin
    if (word_capture) begin
      q_words_n[word_layer] <= ~{q_word_next[3], q_word_next[2], q_word_next[1], q_word_next[0]};
    end
  end

  function automatic logic [31:0] entry(input logic [2:0] index, input logic [1:0] here,
                                        input logic [1:0] other0, input logic [1:0] other1,
                                        input logic [15:0] entries_re [6], input logic [15:0] entries_im [6]);
    logic [2:0] position;
    position = index + 3'(other0 < here) + 3'(other1 < here);
    return {entries_im[position], entries_re[position]};
  endfunction

  logic [31:0] entry01;
  logic [31:0] entry02;
  logic [31:0] entry03;
  logic [31:0] entry12;
  logic [31:0] entry13;
  logic [31:0] entry23;

  // The position is the count of other columns left at that layer with a lower original
  // index. Layer 2 has one other column, so the column itself fills the second place.
  assign entry01 = entry(3'd0, perm[1], perm[2], perm[3], stored_re, stored_im);
  assign entry02 = entry(3'd0, perm[2], perm[1], perm[3], stored_re, stored_im);
  assign entry03 = entry(3'd0, perm[3], perm[1], perm[2], stored_re, stored_im);
  assign entry12 = entry(3'd3, perm[2], perm[3], perm[2], stored_re, stored_im);
  assign entry13 = entry(3'd3, perm[3], perm[2], perm[3], stored_re, stored_im);
  assign entry23 = {stored_im[5], stored_re[5]};

  assign out_words[127:0] = ~q_words_n[0];
  assign out_words[255:128] = ~q_words_n[1];
  assign out_words[383:256] = ~q_words_n[2];
  assign out_words[511:384] = {q_word[3], q_word[2], q_word[1], q_word[0]};
  assign out_words[639:512] = {entry02, entry01, 2'b0, ~diag_n[3], 2'b0, ~diag_n[2], 2'b0, ~diag_n[1], 2'b0, ~diag_n[0]};
  assign out_words[767:640] = {entry23, entry13, entry12, entry03};
  assign out_words[895:768] = {24'd0, perm[3], perm[2], perm[1], perm[0],
                               inverse[3], inverse[2], inverse[1], inverse[0]};

endmodule
