// Ping-pong banks of Q, R and reciprocal words, one matrix per address.
module bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         read_bank,        // bank that detection reads, the other is written
  input  logic [1:0]   read_enable,      // bit 1 reads bank B
  input  logic [7:0]   read_address,
  input  logic         write_enable,
  input  logic [7:0]   write_address,
  input  logic [895:0] write_data,
  output logic [895:0] read_data
);

  // CAPTURE TIMING
  logic captured;
  logic captured_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      captured <= 1'b0;
    end else begin
      captured <= read_enable != 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    captured_bank <= read_enable[1];
  end

  // WORDS
  logic a_read;
  logic b_read;
  logic a_write;
  logic b_write;
  logic [7:0] a_address;
  logic [7:0] b_address;

  assign a_read = read_enable[0];
  assign b_read = read_enable[1];
  assign a_write = write_enable && read_bank;
  assign b_write = write_enable && !read_bank;
  assign a_address = read_bank ? write_address : read_address;
  assign b_address = read_bank ? read_address : write_address;

  logic [127:0] a_data [7];
  logic [127:0] b_data [7];

  sram_256x128 u_ram_a0 (.clk(clk), .scan_en(scan_en), .ce(a_read | a_write), .we(a_write), .addr(a_address), .wdata(write_data[0*128 +: 128]), .rdata(a_data[0]));
  sram_256x128 u_ram_a1 (.clk(clk), .scan_en(scan_en), .ce(a_read | a_write), .we(a_write), .addr(a_address), .wdata(write_data[1*128 +: 128]), .rdata(a_data[1]));
  sram_256x128 u_ram_a2 (.clk(clk), .scan_en(scan_en), .ce(a_read | a_write), .we(a_write), .addr(a_address), .wdata(write_data[2*128 +: 128]), .rdata(a_data[2]));
  sram_256x128 u_ram_a3 (.clk(clk), .scan_en(scan_en), .ce(a_read | a_write), .we(a_write), .addr(a_address), .wdata(write_data[3*128 +: 128]), .rdata(a_data[3]));
  sram_256x128 u_ram_a4 (.clk(clk), .scan_en(scan_en), .ce(a_read | a_write), .we(a_write), .addr(a_address), .wdata(write_data[4*128 +: 128]), .rdata(a_data[4]));
  sram_256x128 u_ram_a5 (.clk(clk), .scan_en(scan_en), .ce(a_read | a_write), .we(a_write), .addr(a_address), .wdata(write_data[5*128 +: 128]), .rdata(a_data[5]));
  sram_256x128 u_ram_a6 (.clk(clk), .scan_en(scan_en), .ce(a_read | a_write), .we(a_write), .addr(a_address), .wdata(write_data[6*128 +: 128]), .rdata(a_data[6]));

  sram_256x128 u_ram_b0 (.clk(clk), .scan_en(scan_en), .ce(b_read | b_write), .we(b_write), .addr(b_address), .wdata(write_data[0*128 +: 128]), .rdata(b_data[0]));
  sram_256x128 u_ram_b1 (.clk(clk), .scan_en(scan_en), .ce(b_read | b_write), .we(b_write), .addr(b_address), .wdata(write_data[1*128 +: 128]), .rdata(b_data[1]));
  sram_256x128 u_ram_b2 (.clk(clk), .scan_en(scan_en), .ce(b_read | b_write), .we(b_write), .addr(b_address), .wdata(write_data[2*128 +: 128]), .rdata(b_data[2]));
  sram_256x128 u_ram_b3 (.clk(clk), .scan_en(scan_en), .ce(b_read | b_write), .we(b_write), .addr(b_address), .wdata(write_data[3*128 +: 128]), .rdata(b_data[3]));
  sram_256x128 u_ram_b4 (.clk(clk), .scan_en(scan_en), .ce(b_read | b_write), .we(b_write), .addr(b_address), .wdata(write_data[4*128 +: 128]), .rdata(b_data[4]));
  sram_256x128 u_ram_b5 (.clk(clk), .scan_en(scan_en), .ce(b_read | b_write), .we(b_write), .addr(b_address), .wdata(write_data[5*128 +: 128]), .rdata(b_data[5]));
  sram_256x128 u_ram_b6 (.clk(clk), .scan_en(scan_en), .ce(b_read | b_write), .we(b_write), .addr(b_address), .wdata(write_data[6*128 +: 128]), .rdata(b_data[6]));

  // READ REGISTERS
  // The macro output is taken only in the cycle after a read, and held until the next one.
  for (genvar word = 0; word < 7; word++) begin : g_word
    always_ff @(posedge clk) begin
      if (captured) begin
        read_data[128*word +: 128] <= captured_bank ? b_data[word] : a_data[word];
      end
    end
  end

endmodule
