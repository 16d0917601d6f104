// Testbench of rotate against the reference vectors.
module rotate_tb;

  localparam int LATENCY = 6;
  localparam int SPACING = 5;
  localparam int HOLD = 4;         // cycles the inputs hold from in_valid

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         in_valid = 1'b0;
  logic [95:0]  in_y = '0;
  logic [511:0] in_q = '0;
  logic         out_valid;
  logic [159:0] out_ytilde;

  rotate dut (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (in_valid),
    .in_y       (in_y),
    .in_q       (in_q),
    .out_valid  (out_valid),
    .out_ytilde (out_ytilde)
  );

  always #1 clk = ~clk;

  // VECTORS
  logic [95:0]  vector_y[$];
  logic [511:0] vector_q[$];
  logic [159:0] expected[$];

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
    logic [95:0]  y;
    logic [511:0] q;
    logic [159:0] ytilde;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/units/detect/rotate.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $finish;
    end
    while (file != 0 && $fscanf(file, "%h %h %h\n", y, q, ytilde) == 3) begin
      vector_y.push_back(y);
      vector_q.push_back(q);
      expected.push_back(ytilde);
    end
    if (file != 0) begin
      $fclose(file);
    end
    if (file != 0 && vector_y.size() == 0) begin
      $display("BENCH FAIL: no vectors in %s", path);
      $finish;
    end
    total = vector_y.size();
    if (dut.LATENCY != LATENCY) begin
      $display("BENCH FAIL: unit latency %0d, testbench expects %0d", dut.LATENCY, LATENCY);
      $finish;
    end
    limit = 12 * total + 1000;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);
    for (int n = 0; n < total; n++) begin
      in_valid <= 1'b1;
      in_y <= vector_y[n];
      in_q <= vector_q[n];
      @(posedge clk);
      // The inputs change right after their hold, to catch reads of stale ports.
      in_valid <= 1'b0;
      repeat (HOLD - 1) @(posedge clk);
      in_y <= {$urandom(), $urandom(), $urandom()};
      in_q <= {16{$urandom()}};
      sent++;
      repeat (SPACING - HOLD + (($urandom() % 2) == 0 ? 0 : $urandom_range(0, 4))) @(posedge clk);
    end
  end
  // verilator lint_on INITIALDLY

  // CHECKER
  int checked = 0;
  int errors = 0;
  logic [159:0] shown = '0;
  logic         shown_valid = 1'b0;

  logic [LATENCY-1:0] valid_history = '0;

  always @(posedge clk) begin
    valid_history <= {valid_history[LATENCY-2:0], in_valid};
    // The first edge of reset is where the valid flops first take a value, so four-state
    // simulation checks from the cycle after it.
    if (cycle > 0 && out_valid !== valid_history[LATENCY-1]) begin
      $display("out_valid %b at cycle %0d, expected %b", out_valid, cycle, valid_history[LATENCY-1]);
      errors++;
    end
    if (out_valid) begin
      if (expected.size() == 0) begin
        $display("output with no vector pending at cycle %0d", cycle);
        errors++;
      end else begin
        if (out_ytilde !== expected[0]) begin
          if (errors < 10) begin
            $display("vector %0d: ytilde %h expected %h", checked, out_ytilde, expected[0]);
          end
          errors++;
        end
        void'(expected.pop_front());
        checked++;
      end
      shown <= out_ytilde;
      shown_valid <= 1'b1;
    end else if (shown_valid && out_ytilde !== shown) begin
      $display("output moved between strobes at cycle %0d", cycle);
      errors++;
    end
  end

  initial begin
    wait (total > 0 && sent == total);
    repeat (LATENCY + 10) @(posedge clk);
    if (errors == 0 && checked == total) begin
      $display("rotate: %0d vectors checked", checked);
      $display("BENCH PASS");
    end else begin
      $display("rotate: %0d of %0d vectors checked, %0d errors", checked, total, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
