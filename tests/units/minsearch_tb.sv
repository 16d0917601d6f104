module minsearch_tb #(
  parameter int LANES = 10,
  parameter int SEED = 1,
  parameter int VECTORS = 3000
);

  localparam int P = 60 / LANES;
  localparam int LATENCY = 3;
  localparam int WATCHDOG_CYCLES = VECTORS * (P + 8) + 1000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  logic [LANES-1:0]    in_valid = '0;
  logic [LANES*20-1:0] in_distance = '0;
  logic [LANES*6-1:0]  in_index = '0;
  logic [LANES*24-1:0] in_levels = '0;
  logic                out_valid;
  logic [19:0]         out_distance;
  logic [5:0]          out_index;
  logic [23:0]         out_levels;

  minsearch #(
    .LANES(LANES)
  ) u_minsearch (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_distance(in_distance),
    .in_index(in_index),
    .in_levels(in_levels),
    .out_valid(out_valid),
    .out_distance(out_distance),
    .out_index(out_index),
    .out_levels(out_levels)
  );

  // CANDIDATE SETS
  // Most sets draw from a few distances, so that equal distances in one cycle and across cycles are common.
  logic [19:0] distance [60];
  logic [23:0] levels [60];

  function automatic logic [19:0] draw(input int kind);
    case (kind)
      0: return 20'd777;
      1: return 20'($urandom_range(0, 3));
      2: return 20'hfffff - 20'($urandom_range(0, 1));
      3: return 20'($urandom_range(0, 20'hfffff));
      default: return 20'($urandom_range(100, 104));
    endcase
  endfunction

  int ties = 0;

  task automatic fill(output logic [19:0] best_distance, output int best_index);
    automatic int kind = $urandom_range(0, 4);
    for (int c = 0; c < 60; c++) begin
      distance[c] = draw(kind);
      levels[c] = 24'($urandom());
    end
    if (kind == 3 && $urandom_range(0, 1) == 1) begin
      automatic logic [19:0] low = 20'($urandom_range(0, 1000));
      repeat ($urandom_range(2, 6)) begin
        distance[$urandom_range(0, 59)] = low;
      end
    end
    best_distance = distance[0];
    best_index = 0;
    for (int c = 1; c < 60; c++) begin
      if (distance[c] < best_distance) begin
        best_distance = distance[c];
        best_index = c;
      end
    end
    for (int c = best_index + 1; c < 60; c++) begin
      if (distance[c] == best_distance) begin
        ties++;
        break;
      end
    end
  endtask

  // STIMULUS
  int          cycle = 0;
  bit          driving_done = 1'b0;
  logic [19:0] want_distance [$];
  int          want_index [$];
  logic [23:0] want_levels [$];
  int          want_cycle [$];

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    void'($urandom(SEED));
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    for (int v = 0; v < VECTORS; v++) begin
      automatic logic [19:0] best_distance;
      automatic int best_index;
      fill(best_distance, best_index);
      for (int j = 0; j < P; j++) begin
        for (int n = 0; n < LANES; n++) begin
          in_valid[n] <= 1'b1;
          in_distance[20*n +: 20] <= distance[n*P+j];
          in_index[6*n +: 6] <= 6'(n * P + j);
          in_levels[24*n +: 24] <= levels[n*P+j];
        end
        if (j == P - 1) begin
          want_distance.push_back(best_distance);
          want_index.push_back(best_index);
          want_levels.push_back(levels[best_index]);
        end
        @(posedge clk);
      end
      if ($urandom_range(0, 2) == 0) begin
        repeat ($urandom_range(1, 5)) begin
          in_valid <= '0;
          in_distance <= {LANES{20'($urandom())}};
          in_index <= {LANES{6'($urandom())}};
          @(posedge clk);
        end
      end
    end
    in_valid <= '0;
    repeat (10) @(posedge clk);
    driving_done = 1'b1;
  end

  // SCOREBOARD
  int          errors = 0;
  int          checked = 0;
  logic [49:0] held = '0;
  bit          seen = 1'b0;

  // The result is due LATENCY cycles after the cycle that shows the last lane results of a vector.
  always @(posedge clk) begin
    if (in_valid[0] && in_index[5:0] == 6'(P - 1)) begin
      want_cycle.push_back(cycle + LATENCY);
    end
    if (rst && out_valid) begin
      errors++;
      $display("minsearch_tb: out_valid during reset");
    end
    if (seen && !out_valid && {out_distance, out_index, out_levels} != held) begin
      errors++;
      $display("minsearch_tb: result changed between out_valid pulses in cycle %0d", cycle);
    end
    if (out_valid) begin
      if (want_cycle.size() == 0) begin
        errors++;
        $display("minsearch_tb: unexpected result in cycle %0d", cycle);
      end else begin
        automatic int due = want_cycle.pop_front();
        automatic logic [19:0] wd = want_distance.pop_front();
        automatic int wi = want_index.pop_front();
        automatic logic [23:0] wl = want_levels.pop_front();
        checked++;
        if (due != cycle || out_distance != wd || out_index != 6'(wi) || out_levels != wl) begin
          errors++;
          if (errors <= 20) begin
            $display("minsearch_tb: cycle %0d (due %0d) got %05h %0d %06h want %05h %0d %06h",
                     cycle, due, out_distance, out_index, out_levels, wd, wi, wl);
          end
        end
      end
      held <= {out_distance, out_index, out_levels};
      seen <= 1'b1;
    end else if (want_cycle.size() != 0 && want_cycle[0] < cycle) begin
      errors++;
      $display("minsearch_tb: result due in cycle %0d missing", want_cycle[0]);
      void'(want_cycle.pop_front());
      void'(want_distance.pop_front());
      void'(want_index.pop_front());
      void'(want_levels.pop_front());
    end
  end

  // END OF TEST
  initial begin
    wait (driving_done);
    $display("minsearch_tb: LANES=%0d, %0d vectors checked, %0d with tied minima, %0d errors",
             LANES, checked, ties, errors);
    if (errors == 0 && checked == VECTORS && want_cycle.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("minsearch_tb: watchdog expired after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
