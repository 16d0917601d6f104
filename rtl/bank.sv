// Ping-pong banks of Q, R and reciprocal words, one matrix per address.
module bank #(
  parameter int LATE_READ = 6,      // words 5 and 6 follow words 0 to 3 by this many cycles
  parameter int EXPAND_READ = 11    // and word 4 by this many
) (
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

  // LATE READS
  // Words 5 and 6 (R rows 1 to 3 and the reciprocals) are read LATE_READ cycles after words 0 to 3,
  // and word 4 (diagonal, r12, r13) EXPAND_READ cycles after them, so that each read register holds
  // its words while the unit that needs them takes them. qr writes the bank that detection leaves
  // at a swap no earlier than its own latency after the swap, long after the last late read, and a
  // write would still win the address.
  // The delay line stores the complement in its odd stages, so a plain copy needs no inverter.
  localparam int LINE = LATE_READ > EXPAND_READ ? LATE_READ : EXPAND_READ;

  logic [1:0] line_enable  [LINE];
  logic [7:0] line_address [LINE];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < LINE; k++) begin
        line_enable[k] <= k % 2 == 1 ? 2'b11 : 2'b00;
      end
    end else begin
      line_enable[0] <= read_enable;
      for (int k = 1; k < LINE; k++) begin
        line_enable[k] <= ~line_enable[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    line_address[0] <= read_address;
    for (int k = 1; k < LINE; k++) begin
      line_address[k] <= ~line_address[k-1];
    end
  end

  logic [1:0] late_enable;
  logic [1:0] expand_enable;
  logic [7:0] late_address;
  logic [7:0] expand_address;

  assign late_enable = (LATE_READ - 1) % 2 == 1 ? ~line_enable[LATE_READ-1] : line_enable[LATE_READ-1];
  assign late_address = (LATE_READ - 1) % 2 == 1 ? ~line_address[LATE_READ-1] : line_address[LATE_READ-1];
  assign expand_enable = (EXPAND_READ - 1) % 2 == 1 ? ~line_enable[EXPAND_READ-1] : line_enable[EXPAND_READ-1];
  assign expand_address = (EXPAND_READ - 1) % 2 == 1 ? ~line_address[EXPAND_READ-1] : line_address[EXPAND_READ-1];

  // BANK SELECTS
  // Each select follows the bank of the last read of its words and holds between reads.
  logic read_from_b;
  logic late_from_b;
  logic expand_from_b;

  always_ff @(posedge clk) begin
    if (read_enable != 2'b00) begin
      read_from_b <= read_enable[1];
    end
    if (late_enable != 2'b00) begin
      late_from_b <= late_enable[1];
    end
    if (expand_enable != 2'b00) begin
      expand_from_b <= expand_enable[1];
    end
  end

  // WORDS
  logic a_read;
  logic b_read;
  logic a_write;
  logic b_write;
  logic [7:0] a_address;
  logic [7:0] b_address;
  logic [7:0] a_late_address;
  logic [7:0] b_late_address;
  logic [7:0] a_expand_address;
  logic [7:0] b_expand_address;

  assign a_read = read_enable[0];
  assign b_read = read_enable[1];
  assign a_write = write_enable && read_bank;
  assign b_write = write_enable && !read_bank;
  assign a_address = read_bank ? write_address : read_address;
  assign b_address = read_bank ? read_address : write_address;
  assign a_late_address = a_write ? write_address : late_address;
  assign b_late_address = b_write ? write_address : late_address;
  assign a_expand_address = a_write ? write_address : expand_address;
  assign b_expand_address = b_write ? write_address : expand_address;

  logic [127:0] a_data [7];
  logic [127:0] b_data [7];

  sram_256x128 u_ram_a0 (.clk(clk), .scan_en(scan_en), .ce(a_read | a_write), .we(a_write), .addr(a_address), .wdata(write_data[0*128 +: 128]), .rdata(a_data[0]));
  sram_256x128 u_ram_a1 (.clk(clk), .scan_en(scan_en), .ce(a_read | a_write), .we(a_write), .addr(a_address), .wdata(write_data[1*128 +: 128]), .rdata(a_data[1]));
  sram_256x128 u_ram_a2 (.clk(clk), .scan_en(scan_en), .ce(a_read | a_write), .we(a_write), .addr(a_address), .wdata(write_data[2*128 +: 128]), .rdata(a_data[2]));
  sram_256x128 u_ram_a3 (.clk(clk), .scan_en(scan_en), .ce(a_read | a_write), .we(a_write), .addr(a_address), .wdata(write_data[3*128 +: 128]), .rdata(a_data[3]));
  sram_256x128 u_ram_a4 (.clk(clk), .scan_en(scan_en), .ce(expand_enable[0] | a_write), .we(a_write), .addr(a_expand_address), .wdata(write_data[4*128 +: 128]), .rdata(a_data[4]));
  sram_256x128 u_ram_a5 (.clk(clk), .scan_en(scan_en), .ce(late_enable[0] | a_write), .we(a_write), .addr(a_late_address), .wdata(write_data[5*128 +: 128]), .rdata(a_data[5]));
  sram_256x128 u_ram_a6 (.clk(clk), .scan_en(scan_en), .ce(late_enable[0] | a_write), .we(a_write), .addr(a_late_address), .wdata(write_data[6*128 +: 128]), .rdata(a_data[6]));

  sram_256x128 u_ram_b0 (.clk(clk), .scan_en(scan_en), .ce(b_read | b_write), .we(b_write), .addr(b_address), .wdata(write_data[0*128 +: 128]), .rdata(b_data[0]));
  sram_256x128 u_ram_b1 (.clk(clk), .scan_en(scan_en), .ce(b_read | b_write), .we(b_write), .addr(b_address), .wdata(write_data[1*128 +: 128]), .rdata(b_data[1]));
  sram_256x128 u_ram_b2 (.clk(clk), .scan_en(scan_en), .ce(b_read | b_write), .we(b_write), .addr(b_address), .wdata(write_data[2*128 +: 128]), .rdata(b_data[2]));
  sram_256x128 u_ram_b3 (.clk(clk), .scan_en(scan_en), .ce(b_read | b_write), .we(b_write), .addr(b_address), .wdata(write_data[3*128 +: 128]), .rdata(b_data[3]));
  sram_256x128 u_ram_b4 (.clk(clk), .scan_en(scan_en), .ce(expand_enable[1] | b_write), .we(b_write), .addr(b_expand_address), .wdata(write_data[4*128 +: 128]), .rdata(b_data[4]));
  sram_256x128 u_ram_b5 (.clk(clk), .scan_en(scan_en), .ce(late_enable[1] | b_write), .we(b_write), .addr(b_late_address), .wdata(write_data[5*128 +: 128]), .rdata(b_data[5]));
  sram_256x128 u_ram_b6 (.clk(clk), .scan_en(scan_en), .ce(late_enable[1] | b_write), .we(b_write), .addr(b_late_address), .wdata(write_data[6*128 +: 128]), .rdata(b_data[6]));

  // READ REGISTERS
  // A macro's clock runs only in its access cycles, so its output holds from one read to the next,
  // and the bank that detection reads is never written. Each read register therefore copies the
  // selected macro in every cycle, which changes it only in the cycle after a read, and needs no
  // hold multiplexer. The bank left at a swap is written no earlier than qr's latency after it.
  // Words 4 to 6 are held as complements behind inverting selects. Word 4 goes only to expand's
  // input register, and words 5 and 6 to registers that hold complements.
  logic [127:0] q_words      [4];
  logic [127:0] word4_n;
  logic [127:0] late_words_n [2];

  for (genvar word = 0; word < 4; word++) begin : g_word
    always_ff @(posedge clk) begin
      q_words[word] <= read_from_b ? b_data[word] : a_data[word];
    end
  end

  always_ff @(posedge clk) begin
    word4_n <= ~(expand_from_b ? b_data[4] : a_data[4]);
  end

  for (genvar word = 0; word < 2; word++) begin : g_late_word
    always_ff @(posedge clk) begin
      late_words_n[word] <= ~(late_from_b ? b_data[5+word] : a_data[5+word]);
    end
  end

  assign read_data = {~late_words_n[1], ~late_words_n[0], ~word4_n, q_words[3], q_words[2], q_words[1], q_words[0]};

endmodule
