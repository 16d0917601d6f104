// Testbench of backsub against the reference vectors.
module backsub_tb;

  localparam int LATENCY = 10;
  localparam int SPACING = 5;
  localparam int HOLD = 5;         // cycles the inputs hold from in_valid

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         in_valid = 1'b0;
  logic [159:0] in_ytilde = '0;
  logic [255:0] in_r = '0;
  logic [95:0]  in_inv = '0;
  logic         in_mod = 1'b0;
  logic         out_valid;
  logic [77:0]  out_estimate;

  backsub dut (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_ytilde    (in_ytilde),
    .in_r         (in_r),
    .in_inv       (in_inv),
    .in_mod       (in_mod),
    .out_valid    (out_valid),
    .out_estimate (out_estimate)
  );

  always #1 clk = ~clk;

  // VECTORS
  logic [159:0] vector_ytilde[$];
  logic [255:0] vector_r[$];
  logic [95:0]  vector_inv[$];
  logic         vector_mod[$];
  logic [77:0]  expected[$];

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
    logic [95:0]  inv;
    logic         modulation;
    logic [77:0]  estimate;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/units/detect/backsub.hex";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $finish;
    end
    while (file != 0 && $fscanf(file, "%h %h %h %h %h\n", ytilde, r, inv, modulation, estimate) == 5) begin
      vector_ytilde.push_back(ytilde);
      vector_r.push_back(r);
      vector_inv.push_back(inv);
      vector_mod.push_back(modulation);
      expected.push_back(estimate);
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
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);
    for (int n = 0; n < total; n++) begin
      in_valid <= 1'b1;
      in_ytilde <= vector_ytilde[n];
      in_r <= vector_r[n];
      in_inv <= vector_inv[n];
      in_mod <= vector_mod[n];
      @(posedge clk);
      in_valid <= 1'b0;
      repeat (HOLD - 1) @(posedge clk);
      // Inputs change right after the hold to catch reads of stale ports.
      in_ytilde <= {5{$urandom()}};
      in_r <= {8{$urandom()}};
      in_inv <= {3{$urandom()}};
      in_mod <= ~vector_mod[n];
      sent++;
      repeat (SPACING - HOLD + (($urandom() % 2) == 0 ? 0 : $urandom_range(0, 4))) @(posedge clk);
    end
  end
  // verilator lint_on INITIALDLY

  // CHECKER
  int checked = 0;
  int errors = 0;
  logic [77:0]        shown = '0;
  logic               shown_valid = 1'b0;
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
        if (out_estimate !== expected[0]) begin
          if (errors < 10) begin
            $display("vector %0d: estimate %h expected %h", checked, out_estimate, expected[0]);
          end
          errors++;
        end
        void'(expected.pop_front());
        checked++;
      end
      shown <= out_estimate;
      shown_valid <= 1'b1;
    end else if (shown_valid && out_estimate !== shown) begin
      $display("output moved between strobes at cycle %0d", cycle);
      errors++;
    end
  end

  initial begin
    wait (total > 0 && sent == total);
    repeat (LATENCY + 10) @(posedge clk);
    if (errors == 0 && checked == total) begin
      $display("backsub: %0d vectors checked", checked);
      $display("BENCH PASS");
    end else begin
      $display("backsub: %0d of %0d vectors checked, %0d errors", checked, total, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
