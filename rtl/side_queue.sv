// In-order queue that carries side data past a fixed-latency unit.
module side_queue #(
  parameter int WIDTH = 8,
  parameter int LATENCY = 4,    // the unit's in_valid to out_valid
  parameter int HOLD = 5,       // cycles in_data stays stable from in_valid
  parameter int SPACING = 5,    // fewest cycles between two in_valid
  parameter int OUT_HOLD = 1    // cycles out_data must stay stable from out_valid
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // An entry is written in the last cycle in which in_data is stable, and out_data is read from it
  // without a further register. An entry lives SPACING cycles per entry of depth after its write,
  // and the depth is the least that covers the unit's latency and the output hold.
  localparam int WRITE_DELAY = (LATENCY < HOLD ? LATENCY : HOLD) - 1;
  localparam int LIFETIME = LATENCY + OUT_HOLD - 1 - WRITE_DELAY;
  localparam int DEPTH = (LIFETIME + SPACING - 1) / SPACING;
  localparam int RELEASE_DELAY = LATENCY + OUT_HOLD - 1;

  // WRITE TIMING
  logic write;

  if (WRITE_DELAY == 0) begin : g_write_direct
    assign write = in_valid;
  end else begin : g_write_delay
    logic [WRITE_DELAY-1:0] pending;
    always_ff @(posedge clk) begin
      if (rst) begin
        pending <= '0;
      end else begin
        pending <= (pending << 1) | WRITE_DELAY'(in_valid);
      end
    end
    assign write = pending[WRITE_DELAY-1];
  end

  // STORAGE
  // The entries hold the complement. The queues take held complements and feed plain copies, and
  // a register that holds its value costs no inverter when it keeps its source's polarity.
  if (DEPTH == 1) begin : g_single
    logic [WIDTH-1:0] entry_n;

    always_ff @(posedge clk) begin
      if (write) begin
        entry_n <= ~in_data;
      end
    end

    assign out_data = ~entry_n;
  end else begin : g_ring
    localparam int POINTER_WIDTH = $clog2(DEPTH);
    localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(DEPTH - 1);

    logic [WIDTH-1:0]         entry_n [DEPTH];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [RELEASE_DELAY-1:0] waiting;
    logic                     release_head;

    // The head is released after its last cycle of output hold.
    always_ff @(posedge clk) begin
      if (rst) begin
        waiting <= '0;
      end else begin
        waiting <= (waiting << 1) | RELEASE_DELAY'(in_valid);
      end
    end

    assign release_head = waiting[RELEASE_DELAY-1];

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (write) begin
          write_pointer <= write_pointer == LAST_SLOT ? '0 : write_pointer + 1'b1;
        end
        if (release_head) begin
          read_pointer <= read_pointer == LAST_SLOT ? '0 : read_pointer + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        entry_n[write_pointer] <= ~in_data;
      end
    end

    // The depth need not be a power of two, so the head is picked without reading past the last entry.
    always_comb begin
      out_data = ~entry_n[0];
      for (int k = 1; k < DEPTH; k++) begin
        if (read_pointer == POINTER_WIDTH'(k)) begin
          out_data = ~entry_n[k];
        end
      end
    end
  end

endmodule
