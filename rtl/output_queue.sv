// First-in first-out queue whose head sits in the output register.
module output_queue #(
  parameter int WIDTH = 25,
  parameter int DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(DEPTH - 1);

  logic [WIDTH-1:0]         storage_n [DEPTH];  // complement, inverted once at the shared input
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   stored;

  // HANDSHAKE
  logic accept;
  logic pop;
  logic load;
  logic from_storage;
  logic bypass;
  logic write;

  assign in_ready = !(out_valid && stored == COUNT_WIDTH'(DEPTH));
  assign accept = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign load = !out_valid || pop;
  assign from_storage = load && stored != '0;
  assign bypass = load && stored == '0 && accept;
  assign write = accept && !bypass;

  // STORAGE
  always_ff @(posedge clk) begin
    if (write) begin
      storage_n[write_pointer] <= ~in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer == LAST_SLOT ? '0 : write_pointer + 1'b1;
      end
      if (from_storage) begin
        read_pointer <= read_pointer == LAST_SLOT ? '0 : read_pointer + 1'b1;
      end
      stored <= stored + COUNT_WIDTH'(write) - COUNT_WIDTH'(from_storage);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (load) begin
      out_valid <= from_storage || bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data <= from_storage ? ~storage_n[read_pointer] : in_data;
    end
  end

endmodule
