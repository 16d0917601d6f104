// Testbench of side_queue against a model of the unit beside it.
module side_queue_tb #(
  parameter int LATENCY = 10,
  parameter int HOLD = 6,
  parameter int SPACING = 6,
  parameter int OUT_HOLD = 1,
  parameter int SEED = 1
);

  localparam int WIDTH = 32;
  localparam int VECTORS = 20000;
  localparam int RESET_AT = VECTORS / 2;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             in_valid = 1'b0;
  logic [WIDTH-1:0] in_data = '0;
  logic [WIDTH-1:0] out_data;

  side_queue #(
    .WIDTH(WIDTH),
    .LATENCY(LATENCY),
    .HOLD(HOLD),
    .SPACING(SPACING),
    .OUT_HOLD(OUT_HOLD)
  ) dut (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_data(in_data),
    .out_data(out_data)
  );

  always #1 clk = ~clk;

  // DRIVER
  // in_data holds for HOLD cycles from in_valid and is random in every other cycle. Gaps are the
  // least spacing half of the time. A reset in mid-stream drops every vector in flight.
  int sent = 0;
  int dropped = 0;
  int seed = SEED;

  // verilator lint_off INITIALDLY
  initial begin
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);
    for (int n = 0; n < VECTORS; n++) begin
      int gap;
      in_valid <= 1'b1;
      in_data <= $urandom();
      @(posedge clk);
      in_valid <= 1'b0;
      gap = SPACING + (($urandom() % 2) == 0 ? 0 : $urandom_range(0, 3 * SPACING));
      for (int k = 1; k < gap; k++) begin
        if (k >= HOLD) begin
          in_data <= $urandom();
        end
        @(posedge clk);
      end
      sent++;
      if (n == RESET_AT) begin
        in_data <= $urandom();
        repeat ($urandom_range(0, LATENCY)) @(posedge clk);
        rst <= 1'b1;
        dropped = 1;
        repeat (2) @(posedge clk);
        rst <= 1'b0;
        repeat (2) @(posedge clk);
      end
    end
  end
  // verilator lint_on INITIALDLY

  // CHECKER
  // Every in_valid is copied into a delay line with its data, and out_data is compared in each of
  // the OUT_HOLD cycles from the strobe that the delay line gives.
  logic [WIDTH-1:0] data_line  [LATENCY + OUT_HOLD];
  logic             valid_line [LATENCY + OUT_HOLD];
  int checked = 0;
  int errors = 0;

  always @(posedge clk) begin
    for (int k = LATENCY + OUT_HOLD - 1; k > 0; k--) begin
      data_line[k] <= data_line[k-1];
      valid_line[k] <= valid_line[k-1];
    end
    data_line[0] <= in_data;
    valid_line[0] <= in_valid && !rst;
    if (rst) begin
      for (int k = 0; k < LATENCY + OUT_HOLD; k++) begin
        valid_line[k] <= 1'b0;
      end
    end else begin
      for (int k = LATENCY; k < LATENCY + OUT_HOLD; k++) begin
        if (valid_line[k - 1] === 1'b1) begin
          checked++;
          if (out_data !== data_line[k - 1]) begin
            if (errors < 10) begin
              $display("out_data %h expected %h, %0d cycles after out_valid", out_data, data_line[k - 1],
                       k - LATENCY);
            end
            errors++;
          end
        end
      end
    end
  end

  initial begin
    for (int k = 0; k < LATENCY + OUT_HOLD; k++) begin
      valid_line[k] = 1'b0;
    end
    wait (sent == VECTORS);
    repeat (LATENCY + OUT_HOLD + 4) @(posedge clk);
    if (errors == 0 && checked >= (VECTORS - 10) * OUT_HOLD && dropped == 1) begin
      $display("side_queue L%0d H%0d S%0d O%0d: %0d cycles checked", LATENCY, HOLD, SPACING, OUT_HOLD, checked);
      $display("BENCH PASS");
    end else begin
      $display("side_queue L%0d H%0d S%0d O%0d: %0d cycles checked, %0d errors", LATENCY, HOLD, SPACING, OUT_HOLD,
               checked, errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
