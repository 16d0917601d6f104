// Unit testbench for qr against vectors from the reference model.
`timescale 1ns / 1ps

module qr_tb;

  localparam string DEFAULT_VECTORS = "/var/cache/mimodet-build/units/qr/qr_vectors.txt";
  localparam int WATCHDOG = 200;

  logic         clk;
  logic         rst;
  logic         in_start;
  logic [383:0] in_matrix;
  logic [11:0]  in_sigma;
  logic         out_done;
  logic [895:0] out_words;

  qr u_dut (
    .clk       (clk),
    .rst       (rst),
    .in_start  (in_start),
    .in_matrix (in_matrix),
    .in_sigma  (in_sigma),
    .out_done  (out_done),
    .out_words (out_words)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // CHECKS
  int errors = 0;
  int matrices = 0;

  task automatic compare(input logic [895:0] expected, input string when);
    for (int w = 0; w < 7; w++) begin
      if (out_words[128*w +: 128] !== expected[128*w +: 128]) begin
        errors++;
        if (errors <= 20) begin
          $display("matrix %0d word %0d %s: got %032h expected %032h", matrices, w, when,
                   out_words[128*w +: 128], expected[128*w +: 128]);
        end
      end
    end
  endtask

  function automatic logic [383:0] noise384();
    logic [383:0] value;
    for (int i = 0; i < 12; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  // STIMULUS
  // Inputs change and outputs are sampled on the falling edge.
  initial begin
    string        path;
    int           handle;
    int           fields;
    int           cycles;
    int           gap;
    logic [383:0] matrix;
    logic [11:0]  sigma;
    logic [895:0] expected;
    logic [895:0] previous;
    logic         have_previous;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = DEFAULT_VECTORS;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("cannot open %s", path);
      $display("BENCH FAIL");
      $stop;
    end

    rst = 1'b1;
    in_start = 1'b0;
    in_matrix = '0;
    in_sigma = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    have_previous = 1'b0;

    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%h %h %h\n", matrix, sigma, expected);
      if (fields != 3) begin
        break;
      end

      // the previous result must still be held when the next start arrives
      if (have_previous) begin
        compare(previous, "before the next start");
      end

      // every 37th matrix is first cut off by a reset at a random cycle and then started again
      if (matrices % 37 == 5) begin
        in_start = 1'b1;
        in_matrix = matrix;
        in_sigma = sigma;
        @(negedge clk);
        in_start = 1'b0;
        repeat ($urandom() % u_dut.LATENCY) begin
          in_matrix = noise384();
          in_sigma = 12'($urandom());
          @(negedge clk);
        end
        rst = 1'b1;
        @(negedge clk);
        rst = 1'b0;
        if (out_done) begin
          errors++;
          $display("matrix %0d: out_done right after a reset", matrices);
        end
        repeat ($urandom() % 3) @(negedge clk);
        have_previous = 1'b0;
      end

      in_start = 1'b1;
      in_matrix = matrix;
      in_sigma = sigma;
      @(negedge clk);
      in_start = 1'b0;
      cycles = 1;
      while (!out_done && cycles <= WATCHDOG) begin
        in_matrix = noise384();
        in_sigma = 12'($urandom());
        @(negedge clk);
        cycles++;
      end
      if (!out_done) begin
        $display("matrix %0d: no out_done within %0d cycles", matrices, WATCHDOG);
        $display("BENCH FAIL");
        $stop;
      end
      if (cycles != u_dut.LATENCY) begin
        errors++;
        $display("matrix %0d: out_done after %0d cycles, LATENCY is %0d", matrices, cycles, u_dut.LATENCY);
      end
      compare(expected, "at out_done");
      previous = expected;
      have_previous = 1'b1;
      matrices++;

      // back to back for most matrices, short gaps for the rest
      gap = ($urandom() % 4 == 0) ? int'($urandom() % 5) : 0;
      @(negedge clk);
      if (out_done) begin
        errors++;
        $display("matrix %0d: out_done longer than one cycle", matrices - 1);
      end
      repeat (gap) @(negedge clk);
    end
    $fclose(handle);

    $display("%0d matrices, %0d mismatches", matrices, errors);
    if (errors == 0 && matrices > 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $stop;
    end
  end

  // WATCHDOG
  initial begin
    #10000000;
    $display("watchdog: simulation did not finish");
    $display("BENCH FAIL");
    $stop;
  end

endmodule
