// Feeds channel matrices to qr and writes its words into the fill bank.
module qr_feed (
  input  logic         clk,
  input  logic         rst,
  input  logic         chunk_open,
  input  logic [8:0]   matrices_received,
  input  logic [8:0]   matrices_total,
  input  logic         sigma_ready,
  input  logic         fill_valid,        // the fill bank still holds a chunk awaiting the swap
  output logic         chunk_taken,
  input  logic [2:0]   buffer_writes,
  output logic [2:0]   buffer_read,
  output logic [7:0]   buffer_address,
  input  logic [383:0] buffer_data,
  output logic         qr_enable,
  output logic         qr_start,
  output logic [383:0] qr_matrix,
  input  logic         qr_done,
  output logic         bank_write,
  output logic [7:0]   bank_address
);

  // MATRIX FETCH
  // qr takes its input in the start cycle, so the next matrix is fetched while it runs.
  // A macro that ingest writes in a cycle is read in a later one, macro by macro.
  logic [8:0] matrix;               // matrix being fetched, or the next one
  logic [2:0] pending;
  logic [2:0] wanted;
  logic [2:0] arriving;
  logic       fetching;
  logic       fetched;
  logic       loaded;
  logic       busy;
  logic       fetch;

  assign fetching = pending != 3'd0 || arriving != 3'd0;
  assign fetched = fetching && pending == 3'd0;
  assign fetch = chunk_open && !fetching && !loaded && matrix != matrices_received;
  assign wanted = fetch ? 3'b111 : pending;
  assign buffer_read = wanted & ~buffer_writes;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 3'd0;
      arriving <= 3'd0;
    end else begin
      pending <= wanted & buffer_writes;
      arriving <= buffer_read;
    end
  end

  assign buffer_address = matrix[7:0];

  // The matrix is held in complement, which spares an inverter behind each flop.
  logic [383:0] matrix_n;

  for (genvar part = 0; part < 3; part++) begin : g_part
    always_ff @(posedge clk) begin
      if (arriving[part]) begin
        matrix_n[128*part +: 128] <= ~buffer_data[128*part +: 128];
      end
    end
  end

  assign qr_matrix = ~matrix_n;

  // QR HANDSHAKE
  // A start waits while the fill bank still holds the last chunk.
  assign qr_start = loaded && !busy && !fill_valid && sigma_ready;
  assign qr_enable = rst || busy || qr_start;
  assign bank_write = qr_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded <= 1'b0;
      busy <= 1'b0;
      matrix <= 9'd0;
    end else begin
      if (fetched) begin
        loaded <= 1'b1;
      end else if (qr_start) begin
        loaded <= 1'b0;
      end
      if (qr_start) begin
        busy <= 1'b1;
      end else if (qr_done) begin
        busy <= 1'b0;
      end
      if (fetched) begin
        matrix <= matrix + 1'b1;
      end else if (chunk_taken) begin
        matrix <= 9'd0;
      end
    end
  end

  logic [7:0] loaded_address;

  always_ff @(posedge clk) begin
    if (fetched) begin
      loaded_address <= matrix[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (qr_start) begin
      bank_address <= loaded_address;
    end
  end

  // CHUNK HANDOFF
  // The chunk leaves ingest once every matrix is written into the fill bank.
  assign chunk_taken = chunk_open && !fill_valid && !busy && !loaded && !fetching
      && matrix == matrices_total && matrices_received == matrices_total;

endmodule
