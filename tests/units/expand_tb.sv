// Testbench of expand against the reference vectors.
module expand_tb;

  localparam int LATENCY = 7;
  localparam int SPACING = 5;
  localparam int BUNDLE = 18 + 24 + 30 + 3 * 210 + 3 * 160 + 100 + 120 + 120 + 16 + 1;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         in_valid = 1'b0;
  logic [159:0] in_ytilde = '0;
  logic [255:0] in_r = '0;
  logic [77:0]  in_estimate = '0;
  logic         in_mod = 1'b0;
  logic         out_valid;
  logic         out_early;
  logic [17:0]  out_next_points2;
  logic [23:0]  out_next_points3;
  logic [29:0]  out_next_points4;
  logic [209:0] out_next_b14;
  logic [209:0] out_next_b24;
  logic [209:0] out_next_b34;
  logic [159:0] out_next_a13;
  logic [159:0] out_next_a23;
  logic [159:0] out_next_a33;
  logic [99:0]  out_next_e4sq;
  logic [119:0] out_next_p12;
  logic [119:0] out_next_p22;
  logic [17:0]  out_points2;
  logic [23:0]  out_points3;
  logic [29:0]  out_points4;
  logic [209:0] out_b14;
  logic [209:0] out_b24;
  logic [209:0] out_b34;
  logic [159:0] out_a13;
  logic [159:0] out_a23;
  logic [159:0] out_a33;
  logic [99:0]  out_e4sq;
  logic [119:0] out_p12;
  logic [119:0] out_p22;
  logic [15:0]  out_r11;
  logic         out_mod;

  expand dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .in_valid    (in_valid),
    .in_ytilde   (in_ytilde),
    .in_r        (in_r),
    .in_estimate (in_estimate),
    .in_mod      (in_mod),
    .out_valid   (out_valid),
    .out_early   (out_early),
    .out_next_points2 (out_next_points2),
    .out_next_points3 (out_next_points3),
    .out_next_points4 (out_next_points4),
    .out_next_b14 (out_next_b14),
    .out_next_b24 (out_next_b24),
    .out_next_b34 (out_next_b34),
    .out_next_a13 (out_next_a13),
    .out_next_a23 (out_next_a23),
    .out_next_a33 (out_next_a33),
    .out_next_e4sq (out_next_e4sq),
    .out_next_p12 (out_next_p12),
    .out_next_p22 (out_next_p22),
    .out_points2 (out_points2),
    .out_points3 (out_points3),
    .out_points4 (out_points4),
    .out_b14     (out_b14),
    .out_b24     (out_b24),
    .out_b34     (out_b34),
    .out_a13     (out_a13),
    .out_a23     (out_a23),
    .out_a33     (out_a33),
    .out_e4sq    (out_e4sq),
    .out_p12     (out_p12),
    .out_p22     (out_p22),
    .out_r11     (out_r11),
    .out_mod     (out_mod)
  );

  always #1 clk = ~clk;

  logic [BUNDLE-1:0] bundle;

  assign bundle = {out_points2, out_points3, out_points4, out_b14, out_b24, out_b34,
                   out_a13, out_a23, out_a33, out_e4sq, out_p12, out_p22, out_r11, out_mod};

  // The next bundle has every field but r11 and mod, and must show the bundle
  // in the cycle before out_valid.
  localparam int NEXT = BUNDLE - 17;

  logic [NEXT-1:0] next_bundle;

  assign next_bundle = {out_next_points2, out_next_points3, out_next_points4, out_next_b14, out_next_b24,
                        out_next_b34, out_next_a13, out_next_a23, out_next_a33, out_next_e4sq, out_next_p12,
                        out_next_p22};

  // VECTORS
  logic [159:0]      vector_ytilde[$];
  logic [255:0]      vector_r[$];
  logic [77:0]       vector_estimate[$];
  logic              vector_mod[$];
  logic [BUNDLE-1:0] expected[$];

  // CYCLE COUNT AND WATCHDOG
  int cycle = 0;
  int limit = 1000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > limit) begin
      $display("BENCH FAIL: watchdog at cycle %0d", cycle);
      $finish;
    end
  end

  // DRIVER
  int sent = 0;
  int total = 0;

  // verilator lint_off INITIALDLY
  initial begin
    string path;
    int    file;
    logic [159:0] ytilde;
    logic [255:0] r;
    logic [77:0]  estimate;
    logic         modulation;
    logic [17:0]  points2;
    logic [23:0]  points3;
    logic [29:0]  points4;
    logic [209:0] b14;
    logic [209:0] b24;
    logic [209:0] b34;
    logic [159:0] a13;
    logic [159:0] a23;
    logic [159:0] a33;
    logic [99:0]  e4sq;
    logic [119:0] p12;
    logic [119:0] p22;
    logic [15:0]  r11;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/units/detect/expand.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $finish;
    end
    while (file != 0 && $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n", ytilde, r, estimate,
                   modulation, points2, points3, points4, b14, b24, b34, a13, a23, a33, e4sq, p12, p22,
                   r11) == 17) begin
      vector_ytilde.push_back(ytilde);
      vector_r.push_back(r);
      vector_estimate.push_back(estimate);
      vector_mod.push_back(modulation);
      expected.push_back({points2, points3, points4, b14, b24, b34, a13, a23, a33, e4sq, p12, p22, r11,
                          modulation});
    end
    if (file != 0) begin
      $fclose(file);
    end
    total = vector_ytilde.size();
    if (file != 0 && total == 0) begin
      $display("BENCH FAIL: no vectors in %s", path);
      $finish;
    end
    if (dut.LATENCY != LATENCY) begin
      $display("BENCH FAIL: unit latency %0d, testbench expects %0d", dut.LATENCY, LATENCY);
      $finish;
    end
    limit = 12 * total + 1000;
    repeat (4) @(negedge clk);
    rst <= 1'b0;
    repeat (2) @(negedge clk);
    for (int n = 0; n < total; n++) begin
      in_valid <= 1'b1;
      in_ytilde <= vector_ytilde[n];
      in_r <= vector_r[n];
      in_estimate <= vector_estimate[n];
      in_mod <= vector_mod[n];
      @(negedge clk);
      // Inputs change right after the strobe to catch reads of stale ports. They change on
      // the falling edge, so they never race the registers behind the clock gates.
      in_valid <= 1'b0;
      in_ytilde <= {5{$urandom()}};
      in_r <= {8{$urandom()}};
      in_estimate <= 78'({3{$urandom()}});
      in_mod <= ~vector_mod[n];
      sent++;
      repeat (SPACING - 1 + (($urandom() % 2) == 0 ? 0 : $urandom_range(0, 4))) @(negedge clk);
    end
  end
  // verilator lint_on INITIALDLY

  // CHECKER
  function automatic string field_name(int bit_index);
    int edges[14] = '{1, 17, 137, 257, 357, 517, 677, 837, 1047, 1257, 1467, 1497, 1521, 1539};
    string names[14] = '{"mod", "r11", "p22", "p12", "e4sq", "a33", "a23", "a13", "b34", "b24", "b14",
                         "points4", "points3", "points2"};
    for (int n = 0; n < 14; n++) begin
      if (bit_index < edges[n]) begin
        return names[n];
      end
    end
    return "?";
  endfunction

  int checked = 0;
  int errors = 0;
  logic [BUNDLE-1:0]  shown = '0;
  logic               shown_valid = 1'b0;
  logic [LATENCY-1:0] valid_history = '0;
  logic [NEXT-1:0]    next_before = '0;

  always @(posedge clk) begin
    valid_history <= {valid_history[LATENCY-2:0], in_valid};
    next_before <= next_bundle;
    if (!rst && out_valid !== valid_history[LATENCY-1]) begin
      $display("out_valid %b at cycle %0d, expected %b", out_valid, cycle, valid_history[LATENCY-1]);
      errors++;
    end
    if (!rst && out_early !== valid_history[LATENCY-3]) begin
      $display("out_early %b at cycle %0d, expected %b", out_early, cycle, valid_history[LATENCY-3]);
      errors++;
    end
    if (out_valid) begin
      if (expected.size() == 0) begin
        $display("output with no vector pending at cycle %0d", cycle);
        errors++;
      end else begin
        if (next_before !== expected[0][BUNDLE-1:17]) begin
          if (errors < 10) begin
            for (int b = 0; b < NEXT; b++) begin
              if (next_before[b] !== expected[0][b+17]) begin
                $display("vector %0d: next %s differs from bit %0d of the bundle", checked, field_name(b + 17),
                         b + 17);
                break;
              end
            end
          end
          errors++;
        end
        if (bundle !== expected[0]) begin
          if (errors < 10) begin
            for (int b = 0; b < BUNDLE; b++) begin
              if (bundle[b] !== expected[0][b]) begin
                $display("vector %0d: %s differs from bit %0d of the bundle", checked, field_name(b), b);
                break;
              end
            end
          end
          errors++;
        end
        void'(expected.pop_front());
        checked++;
      end
      shown <= bundle;
      shown_valid <= 1'b1;
    end else if (shown_valid && bundle !== shown) begin
      $display("output moved between strobes at cycle %0d", cycle);
      errors++;
    end
  end

  initial begin
    wait (total > 0 && sent == total);
    repeat (LATENCY + 10) @(posedge clk);
    if (errors == 0 && checked == total) begin
      $display("expand: %0d vectors checked", checked);
      $display("BENCH PASS");
    end else begin
      $display("expand: %0d of %0d vectors checked, %0d errors", checked, total, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
