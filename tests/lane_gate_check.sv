// Lane clock gate rule, bound into mimodet for the testbench's RTL runs.
module lane_gate_check
  import mimodet_pkg::*;
#(
  parameter int LANES = 10
) (
  input logic             clk,
  input logic             rst,
  input logic             lanes_start,
  input logic [LANES-1:0] lane_enable
);

  localparam int P = CANDIDATES / LANES;
  localparam int OPEN_CYCLES = P + LANE_DEPTH;   // start cycle through the last result
  localparam int REPORT_LIMIT = 10;

  bit armed;                       // rst seen high once
  int open_left;                   // cycles of the window after this one
  int cycles_checked;
  int closed_cycles;
  int error_count;
  logic expected;

  initial begin
    armed = 1'b0;
    open_left = 0;
    cycles_checked = 0;
    closed_cycles = 0;
    error_count = 0;
  end

  // Signals are read at the edge before it updates them, as in the testbench's engine.
  always @(posedge clk) begin
    if (rst === 1'b1)
      armed = 1'b1;
    if (armed) begin
      expected = rst === 1'b1 || lanes_start === 1'b1 || open_left > 0;
      cycles_checked++;
      if (!expected)
        closed_cycles++;
      if (lane_enable !== {LANES{expected}}) begin
        error_count++;
        if (error_count <= REPORT_LIMIT)
          $error("lane gate enables %b where the gating rule gives %b (rst %b, lanes_start %b, %0d cycles left)",
                 lane_enable, {LANES{expected}}, rst, lanes_start, open_left);
      end

      if (rst === 1'b1)
        open_left = 0;
      else if (lanes_start === 1'b1)
        open_left = OPEN_CYCLES - 1;
      else if (open_left > 0)
        open_left--;
    end
  end

  // A run in which no gate had to close has not exercised the rule.
  final begin
    $display("lane gates: %0d cycles checked, closed in %0d, %0d mismatches",
             cycles_checked, closed_cycles, error_count);
    if (closed_cycles == 0)
      $error("lane gates: no cycle in which the gating rule closes the gates");
  end

endmodule

bind mimodet lane_gate_check #(.LANES(LANES)) u_lane_gate_check (
  .clk(clk),
  .rst(rst),
  .lanes_start(lanes_start),
  .lane_enable(lane_enable)
);
