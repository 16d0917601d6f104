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
  logic                   in_start = 1'b0;
  logic [BUNDLE_BITS-1:0] bundle = '0;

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
      .in_r11(bundle[1537:1522]),
      .in_mod(bundle[1538]),
      .out_valid(out_valid[n]),
      .out_distance(out_distance[n]),
      .out_index(out_index[n]),
      .out_levels(out_levels[n])
    );
  end

  // STIMULUS
  // Gaps between vectors carry a scrambled bundle, which the lanes must not read.
  int  cycle = 0;
  bit  driving_done = 1'b0;
  int  issued = 0;

  always @(posedge clk) cycle <= cycle + 1;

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
    void'($urandom(SEED));
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    for (int v = 0; v < vectors; v++) begin
      in_start <= 1'b1;
      bundle <= bundles[v];
      issued <= v + 1;
      @(posedge clk);
      in_start <= 1'b0;
      repeat (P - 1) @(posedge clk);
      if ($urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(1, 4)) begin
          bundle <= scramble();
          @(posedge clk);
        end
      end
    end
    repeat (12) @(posedge clk);
    driving_done = 1'b1;
  end

  // SCOREBOARD
  // Results are filed by the cycle in which they are due, in a ring longer than any vector.
  localparam int RING = 64;

  int pending [LANES][RING];
  int checked = 0;
  int errors = 0;
  int saturated = 0;

  initial begin
    for (int n = 0; n < LANES; n++) begin
      for (int slot = 0; slot < RING; slot++) begin
        pending[n][slot] = -1;
      end
    end
  end

  always @(posedge clk) begin
    if (in_start) begin
      for (int n = 0; n < LANES; n++) begin
        for (int j = 0; j < P; j++) begin
          pending[n][(cycle + j + DEPTH) % RING] = (issued - 1) * 60 + n * P + j;
        end
      end
    end
    for (int n = 0; n < LANES; n++) begin
      automatic int entry = pending[n][cycle % RING];
      pending[n][cycle % RING] = -1;
      if (rst && out_valid[n]) begin
        errors++;
        $display("candidate_lane_tb: lane %0d valid during reset", n);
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
        checked++;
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
  end

  // END OF TEST
  initial begin
    wait (driving_done);
    $display("candidate_lane_tb: LANES=%0d, %0d vectors, %0d candidates checked, %0d saturated, %0d errors",
             LANES, vectors, checked, saturated, errors);
    if (errors == 0 && checked == vectors * 60) begin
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
