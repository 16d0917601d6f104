// Channel buffer of three SRAMs holding one matrix per address.
module chanbuf (
  input  logic         clk,
  input  logic         scan_en,
  input  logic [2:0]   write_enable,
  input  logic [7:0]   write_address,
  input  logic [383:0] write_data,
  input  logic [2:0]   read_enable,
  input  logic [7:0]   read_address,
  output logic [383:0] read_data
);

  // MACRO 0
  sram_256x128 u_ram_0 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(write_enable[0] | read_enable[0]),
    .we(write_enable[0]),
    .addr(write_enable[0] ? write_address : read_address),
    .wdata(write_data[127:0]),
    .rdata(read_data[127:0])
  );

  // MACRO 1
  sram_256x128 u_ram_1 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(write_enable[1] | read_enable[1]),
    .we(write_enable[1]),
    .addr(write_enable[1] ? write_address : read_address),
    .wdata(write_data[255:128]),
    .rdata(read_data[255:128])
  );

  // MACRO 2
  sram_256x128 u_ram_2 (
    .clk(clk),
    .scan_en(scan_en),
    .ce(write_enable[2] | read_enable[2]),
    .we(write_enable[2]),
    .addr(write_enable[2] ? write_address : read_address),
    .wdata(write_data[383:256]),
    .rdata(read_data[383:256])
  );

endmodule
