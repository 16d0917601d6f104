// In-order queue that carries side data past a fixed-latency unit.
module side_queue #(
  parameter int WIDTH = 8,
  parameter int LATENCY = 4,    // the unit's in_valid to out_valid
  parameter int HOLD = 5        // cycles in_data stays stable after in_valid
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // The entry is loaded one cycle before the unit's out_valid, so out_data is a register that changes
  // in the out_valid cycle and holds until the next one, as the unit's own outputs do.
  logic load;

  // LOAD TIMING
  if (LATENCY == 1) begin : g_direct
    assign load = in_valid;
  end else if (LATENCY == 2) begin : g_register
    always_ff @(posedge clk) begin
      if (rst) begin
        load <= 1'b0;
      end else begin
        load <= in_valid;
      end
    end
  end else begin : g_delay
    logic [LATENCY-2:0] pending;
    always_ff @(posedge clk) begin
      if (rst) begin
        pending <= '0;
      end else begin
        pending <= {pending[LATENCY-3:0], in_valid};
      end
    end
    assign load = pending[LATENCY-2];
  end

  // STORAGE
  // in_data is still stable at the load when the unit is no slower than HOLD, so no entry is kept.
  if (LATENCY <= HOLD) begin : g_no_storage
    always_ff @(posedge clk) begin
      if (load) begin
        out_data <= in_data;
      end
    end
  end else begin : g_storage
    localparam int DEPTH = (LATENCY - 2) / HOLD + 1;
    localparam int POINTER_WIDTH = DEPTH > 1 ? $clog2(DEPTH) : 1;
    localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(DEPTH - 1);

    logic [WIDTH-1:0]         entry [DEPTH];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_pointer <= '0;
        read_pointer <= '0;
      end else begin
        if (in_valid) begin
          write_pointer <= write_pointer == LAST_SLOT ? '0 : write_pointer + 1'b1;
        end
        if (load) begin
          read_pointer <= read_pointer == LAST_SLOT ? '0 : read_pointer + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid) begin
        entry[write_pointer] <= in_data;
      end
    end

    // The depth need not be a power of two, so the head is picked without reading past the last entry.
    logic [WIDTH-1:0] head;

    always_comb begin
      head = entry[0];
      for (int k = 1; k < DEPTH; k++) begin
        if (read_pointer == POINTER_WIDTH'(k)) begin
          head = entry[k];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        out_data <= head;
      end
    end
  end

endmodule
