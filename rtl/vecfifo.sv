// Received-vector FIFO on one SRAM with a two-entry write stage.
module vecfifo (
  input  logic        clk,
  input  logic        port_rst,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        stall,
  input  logic [95:0] vec_tdata,
  input  logic        vec_tlast,
  input  logic        vec_tvalid,
  output logic        vec_tready,
  input  logic        read_enable,
  output logic        available,
  output logic        read_tlast,       // from the macro, in the cycle after a read
  output logic [95:0] read_data         // registered, two cycles after a read
);

  // WRITE STAGE
  // The SRAM has one port and reads win, so a beat waits here for a cycle without a read.
  logic [96:0] slot_n [2];         // complement, read through one inverter after the select
  logic        slot_write;
  logic        slot_read;
  logic [1:0]  staged;
  logic        accept;
  logic        drain;

  assign accept = vec_tvalid && vec_tready;
  assign drain = staged != 2'd0 && !read_enable;

  always_ff @(posedge clk) begin
    if (accept) begin
      slot_n[slot_write] <= ~{vec_tlast, vec_tdata};
    end
  end

  // POINTERS AND COUNTS
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] stored;
  logic [1:0] staged_next;
  logic [8:0] stored_next;
  logic [8:0] total_next;

  assign staged_next = staged + 2'(accept) - 2'(drain);
  assign stored_next = stored + 9'(drain) - 9'(read_enable);
  assign total_next = stored_next + 9'(staged_next);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_write <= 1'b0;
      slot_read <= 1'b0;
      staged <= 2'd0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored <= 9'd0;
    end else begin
      if (accept) begin
        slot_write <= !slot_write;
      end
      if (drain) begin
        slot_read <= !slot_read;
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 1'b1;
      end
      staged <= staged_next;
      stored <= stored_next;
    end
  end

  assign available = stored != 9'd0;

  // READY
  // The port flop takes the earlier reset, so it is already low in the first cycle of rst.
  always_ff @(posedge clk) begin
    if (port_rst) begin
      vec_tready <= 1'b0;
    end else begin
      vec_tready <= !stall && staged_next != 2'd2 && total_next != 9'd256;
    end
  end

  // MACRO
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] macro_data;         // bits 127:97 are written as zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic         captured;

  sram_256x128 u_ram (
    .clk(clk),
    .scan_en(scan_en),
    .ce(read_enable | drain),
    .we(!read_enable),
    .addr(read_enable ? read_pointer : write_pointer),
    .wdata({31'd0, ~slot_n[slot_read]}),
    .rdata(macro_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      captured <= 1'b0;
    end else begin
      captured <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (captured) begin
      read_data <= macro_data[95:0];
    end
  end

  assign read_tlast = macro_data[96];

endmodule
