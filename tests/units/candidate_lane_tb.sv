module candidate_lane_tb #(
  parameter int LANES = 10,
  parameter int SEED = 1
);

  localparam int P = 60 / LANES;
  localparam int DEPTH = 4;
  localparam int BUNDLE_BITS = 1539;
  localparam int MAX_VECTORS = 16384;
  localparam int WATCHDOG_CYCLES = 2000000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // VECTORS
  logic [BUNDLE_BITS-1:0] bundles [MAX_VECTORS];
  logic [43:0]            results [MAX_VECTORS*60];
  logic [31:0]            count_word [1];
  int                     vectors;
  string                  folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "/var/cache/mimodet-build/units/lanes";
    end
    count_word[0] = '0;
    $readmemh({folder, "/lane_count.hex"}, count_word);
    vectors = int'(count_word[0]);
    if (vectors == 0 || vectors > MAX_VECTORS) begin
      $display("candidate_lane_tb: no usable vectors in %s", folder);
      $display("BENCH FAIL");
      $finish;
    end
    if (g_lane[0].u_lane.LATENCY != DEPTH) begin
      $display("candidate_lane_tb: lane depth %0d, testbench expects %0d", g_lane[0].u_lane.LATENCY, DEPTH);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({folder, "/lane_bundles.hex"}, bundles, 0, vectors - 1);
    $readmemh({folder, "/lane_expected.hex"}, results, 0, vectors * 60 - 1);
  end

  // BUNDLE
  // bundle is the bank's output and next_bundle its input in the cycle before
  // a start. Both carry a scrambled bundle whenever the lanes must not read
  // them.
  logic                   in_start = 1'b0;
  logic                   in_early = 1'b0;
  logic [BUNDLE_BITS-1:0] bundle = '0;
  logic [BUNDLE_BITS-1:0] next_bundle = '0;

  logic [LANES*6-1:0]  point2;
  logic [LANES*6-1:0]  point3;
  logic [LANES*6-1:0]  point4;
  logic [LANES*42-1:0] b14;
  logic [LANES*42-1:0] b24;
  logic [LANES*42-1:0] b34;
  logic [LANES*40-1:0] a13;
  logic [LANES*40-1:0] a23;
  logic [LANES*40-1:0] a33;
  logic [LANES*20-1:0] e4sq;
  logic [LANES*40-1:0] p12;
  logic [LANES*40-1:0] p22;

  lane_select #(
    .LANES(LANES)
  ) u_select (
    .clk(clk),
    .rst(rst),
    .in_early(in_early),
    .in_next_points2(next_bundle[17:0]),
    .in_next_points3(next_bundle[41:18]),
    .in_next_points4(next_bundle[71:42]),
    .in_next_b14(next_bundle[281:72]),
    .in_next_b24(next_bundle[491:282]),
    .in_next_b34(next_bundle[701:492]),
    .in_next_a13(next_bundle[861:702]),
    .in_next_a23(next_bundle[1021:862]),
    .in_next_a33(next_bundle[1181:1022]),
    .in_next_e4sq(next_bundle[1281:1182]),
    .in_next_p12(next_bundle[1401:1282]),
    .in_next_p22(next_bundle[1521:1402]),
    .in_points2(bundle[17:0]),
    .in_points3(bundle[41:18]),
    .in_points4(bundle[71:42]),
    .in_b14(bundle[281:72]),
    .in_b24(bundle[491:282]),
    .in_b34(bundle[701:492]),
    .in_a13(bundle[861:702]),
    .in_a23(bundle[1021:862]),
    .in_a33(bundle[1181:1022]),
    .in_e4sq(bundle[1281:1182]),
    .in_p12(bundle[1401:1282]),
    .in_p22(bundle[1521:1402]),
    .out_point2(point2),
    .out_point3(point3),
    .out_point4(point4),
    .out_b14(b14),
    .out_b24(b24),
    .out_b34(b34),
    .out_a13(a13),
    .out_a23(a23),
    .out_a33(a33),
    .out_e4sq(e4sq),
    .out_p12(p12),
    .out_p22(p22)
  );

  logic [LANES-1:0]    out_valid;
  logic [19:0]         out_distance [LANES];
  logic [5:0]          out_index [LANES];
  logic [23:0]         out_levels [LANES];

  for (genvar n = 0; n < LANES; n++) begin : g_lane
    candidate_lane #(
      .LANES(LANES),
      .LANE(n)
    ) u_lane (
      .clk(clk),
      .rst(rst),
      .in_start(in_start),
      .in_point2(point2[6*n +: 6]),
      .in_point3(point3[6*n +: 6]),
      .in_point4(point4[6*n +: 6]),
      .in_b14(b14[42*n +: 42]),
      .in_b24(b24[42*n +: 42]),
      .in_b34(b34[42*n +: 42]),
      .in_a13(a13[40*n +: 40]),
      .in_a23(a23[40*n +: 40]),
      .in_a33(a33[40*n +: 40]),
      .in_e4sq(e4sq[20*n +: 20]),
      .in_p12(p12[40*n +: 40]),
      .in_p22(p22[40*n +: 40]),
      .in_r11(bundle[1537:1522]),
      .in_mod(bundle[1538]),
      .out_valid(out_valid[n]),
      .out_distance(out_distance[n]),
      .out_index(out_index[n]),
      .out_levels(out_levels[n])
    );
  end

  // SCHEDULE
  // Vectors start P cycles apart or up to four more. Every RESET_SPACING
  // vectors one start is cut by a reset of one to three cycles at a random
  // step, after the previous vector has left the lanes, and the vector then
  // starts again two to five cycles after the reset.
  localparam int FIRST_START = 8;
  localparam int RESET_SPACING = 487;

  int  start_vector [int];     // cycle of a start, vector
  bit  cut_start [int];        // start that a reset cuts
  bit  reset_cycle [int];
  int  last_cycle = 0;
  int  resets = 0;

  function automatic logic [BUNDLE_BITS-1:0] scramble();
    logic [BUNDLE_BITS-1:0] value;
    for (int word = 0; word < (BUNDLE_BITS + 31) / 32; word++) begin
      for (int b = 0; b < 32; b++) begin
        if (word * 32 + b < BUNDLE_BITS) begin
          value[word*32+b] = $urandom_range(0, 1) == 1;
        end
      end
    end
    return value;
  endfunction

  initial begin
    int t;
    void'($urandom(SEED));
    wait (vectors > 0);
    t = FIRST_START;
    for (int v = 0; v < vectors; v++) begin
      if (v % RESET_SPACING == RESET_SPACING / 2) begin
        automatic int cut = t + DEPTH + 2;
        automatic int reset_start = cut + $urandom_range(0, P + DEPTH - 1);
        automatic int reset_length = $urandom_range(1, 3);
        start_vector[cut] = v;
        cut_start[cut] = 1'b1;
        for (int k = 0; k < reset_length; k++) begin
          reset_cycle[reset_start + k] = 1'b1;
        end
        resets++;
        t = reset_start + reset_length + $urandom_range(2, 5);
      end
      start_vector[t] = v;
      t += P;
      if ($urandom_range(0, 3) == 0) begin
        t += $urandom_range(1, 4);
      end
    end
    last_cycle = t + DEPTH + 12;
  end

  // STIMULUS
  // Each edge sets the inputs of the cycle that it begins.
  int cycle = 0;
  int held_until = -1;
  int issued = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    automatic int c = cycle + 1;
    if (c >= FIRST_START - 4) begin
      rst <= reset_cycle.exists(c);
      in_start <= start_vector.exists(c);
      in_early <= start_vector.exists(c + 2);
      if (start_vector.exists(c + 1)) begin
        next_bundle <= bundles[start_vector[c + 1]];
      end else begin
        next_bundle <= scramble();
      end
      if (start_vector.exists(c)) begin
        bundle <= bundles[start_vector[c]];
        held_until = c + P - 1;
        issued <= start_vector[c] + 1;
      end else if (c > held_until) begin
        bundle <= scramble();
      end
    end
  end

  // SCOREBOARD
  // Results are filed by the cycle in which they are due, in a ring longer than any vector. A
  // reset drops every result not yet due, and results of a cut start are counted apart.
  localparam int RING = 64;

  int pending [LANES][RING];
  bit pending_cut [LANES][RING];
  int checked = 0;
  int checked_cut = 0;
  int errors = 0;
  int saturated = 0;
  bit reset_seen = 1'b1;

  initial begin
    for (int n = 0; n < LANES; n++) begin
      for (int slot = 0; slot < RING; slot++) begin
        pending[n][slot] = -1;
        pending_cut[n][slot] = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (in_start) begin
      for (int n = 0; n < LANES; n++) begin
        for (int j = 0; j < P; j++) begin
          pending[n][(cycle + j + DEPTH) % RING] = (issued - 1) * 60 + n * P + j;
          pending_cut[n][(cycle + j + DEPTH) % RING] = cut_start.exists(cycle);
        end
      end
    end
    for (int n = 0; n < LANES; n++) begin
      automatic int entry = pending[n][cycle % RING];
      pending[n][cycle % RING] = -1;
      if (reset_seen && out_valid[n]) begin
        errors++;
        $display("candidate_lane_tb: lane %0d valid after a reset edge", n);
      end
      if (out_valid[n] && entry < 0) begin
        errors++;
        if (errors <= 20) begin
          $display("candidate_lane_tb: lane %0d unexpected result in cycle %0d", n, cycle);
        end
      end else if (!out_valid[n] && entry >= 0) begin
        errors++;
        if (errors <= 20) begin
          $display("candidate_lane_tb: lane %0d missed a result in cycle %0d", n, cycle);
        end
      end else if (out_valid[n]) begin
        automatic logic [43:0] want = results[entry];
        if (pending_cut[n][cycle % RING]) begin
          checked_cut++;
        end else begin
          checked++;
        end
        if (want[19:0] == 20'hfffff) begin
          saturated++;
        end
        if (out_distance[n] != want[19:0] || out_levels[n] != want[43:20] || out_index[n] != 6'(entry % 60)) begin
          errors++;
          if (errors <= 20) begin
            $display("candidate_lane_tb: vector %0d candidate %0d lane %0d got %05h %06h %0d want %05h %06h %0d",
                     entry / 60, entry % 60, n, out_distance[n], out_levels[n], out_index[n],
                     want[19:0], want[43:20], entry % 60);
          end
        end
      end
    end
    reset_seen = rst;
    if (rst) begin
      for (int n = 0; n < LANES; n++) begin
        for (int slot = 0; slot < RING; slot++) begin
          pending[n][slot] = -1;
        end
      end
    end
  end

  // END OF TEST
  initial begin
    wait (last_cycle > 0 && cycle == last_cycle);
    $display("candidate_lane_tb: LANES=%0d, %0d vectors, %0d candidates checked, %0d saturated, %0d errors",
             LANES, vectors, checked, saturated, errors);
    $display("candidate_lane_tb: %0d resets, %0d results of cut starts checked", resets, checked_cut);
    if (errors == 0 && checked == vectors * 60 && resets > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("candidate_lane_tb: watchdog expired after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
