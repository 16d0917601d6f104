// Channel stream intake: configuration beats, matrix writes to the channel buffer and the chunk record.
module ingest (
  input  logic         clk,
  input  logic         port_rst,
  input  logic         rst,
  input  logic [191:0] chan_tdata,
  input  logic         chan_tuser,
  input  logic         chan_tlast,
  input  logic         chan_tvalid,
  output logic         chan_tready,
  input  logic         stall,
  input  logic [5:0]   chain_chunk,      // registered west_chunk
  output logic [2:0]   write_enable,
  output logic [7:0]   write_address,
  output logic [383:0] write_data,
  output logic         chunk_open,
  output logic [8:0]   matrices_received,
  output logic [8:0]   matrices_total,
  output logic [9:0]   chunk_length,
  output logic [10:0]  chunk_status,     // status beat bits 10:0
  output logic [11:0]  sigma,
  output logic         sigma_ready,
  input  logic         chunk_taken
);

  import mimodet_pkg::*;

  // INPUT REGISTER
  logic         beat_valid;
  logic [191:0] beat_data;
  logic         beat_user;
  logic         beat_last;
  logic [5:0]   beat_chunk;
  logic         accept;
  logic         consume;

  assign accept = chan_tvalid && chan_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else if (accept) begin
      beat_valid <= 1'b1;
    end else if (consume) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= chan_tdata;
      beat_user <= chan_tuser;
      beat_last <= chan_tlast;
      beat_chunk <= chain_chunk;
    end
  end

  // BEAT DECODE
  // A configuration beat that finds the last chunk complete but not yet taken by qr waits here,
  // because it may apply only to later matrices.
  logic [9:0] due;                 // matrix beats still expected
  logic       second_half;
  logic       expecting;
  logic       config_beat;
  logic       matrix_beat;
  logic       opens;
  logic       dropped;
  logic       kept;
  logic       stray;

  assign expecting = chunk_open && due != 10'd0;
  assign config_beat = beat_valid && beat_user;
  assign matrix_beat = beat_valid && !beat_user;
  assign opens = config_beat && !chunk_open;
  assign dropped = config_beat && expecting;
  assign kept = matrix_beat && expecting;
  assign stray = matrix_beat && !expecting;
  assign consume = matrix_beat || opens || dropped;

  always_ff @(posedge clk) begin
    if (port_rst) begin
      chan_tready <= 1'b0;
    end else begin
      chan_tready <= !stall && !(accept && chan_tuser) && !(config_beat && !consume);
    end
  end

  // CONFIGURATION
  logic [9:0] requested;
  logic [9:0] clamped;
  logic       too_long;
  logic [8:0] pairs;
  logic [9:0] beats;

  assign requested = beat_data[41:32];
  assign too_long = requested > 10'(MAX_CHUNK);
  assign clamped = too_long ? 10'(MAX_CHUNK) : requested;
  assign pairs = too_long ? 9'(MAX_CHUNK / 2) : 9'((requested + 10'd1) >> 1);
  assign beats = {pairs, 1'b0};

  // CHUNK RECORD
  logic orphans;                   // stray matrix beats since the last chunk opened
  logic matrix_done;

  assign matrix_done = kept && second_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      chunk_open <= 1'b0;
      orphans <= 1'b0;
      due <= 10'd0;
      second_half <= 1'b0;
      matrices_received <= 9'd0;
    end else begin
      if (opens) begin
        chunk_open <= 1'b1;
        due <= beats;
        second_half <= 1'b0;
        matrices_received <= 9'd0;
      end else if (chunk_taken) begin
        chunk_open <= 1'b0;
      end
      if (kept) begin
        due <= due - 1'b1;
        second_half <= !second_half;
      end
      if (matrix_done) begin
        matrices_received <= matrices_received + 1'b1;
      end
      if (opens) begin
        orphans <= 1'b0;
      end else if (stray) begin
        orphans <= 1'b1;
      end
    end
  end

  // CHUNK STATUS
  // chan_tlast must be set on the chunk's last matrix beat, or on its configuration beat when L is 0.
  always_ff @(posedge clk) begin
    if (opens) begin
      matrices_total <= pairs;
      chunk_length <= clamped;
      chunk_status[5:0] <= beat_chunk;
      chunk_status[STATUS_MODULATION] <= beat_data[24];
      chunk_status[STATUS_LEN_CLAMPED] <= too_long;
      chunk_status[STATUS_CFG_DROPPED] <= 1'b0;
      chunk_status[STATUS_ORPHAN_BEATS] <= orphans;
      chunk_status[STATUS_CHAN_TLAST] <= beat_last != (requested == 10'd0);
    end else begin
      if (dropped) begin
        chunk_status[STATUS_CFG_DROPPED] <= 1'b1;
      end
      if ((dropped && beat_last) || (kept && beat_last != (due == 10'd1))) begin
        chunk_status[STATUS_CHAN_TLAST] <= 1'b1;
      end
    end
  end

  // CHANNEL BUFFER WRITES
  // The first beat's upper 64 bits are held, so every macro is written once per matrix.
  logic [63:0] held_half_n;        // complement of a plain copy, so neither side needs an inverter

  always_ff @(posedge clk) begin
    if (kept && !second_half) begin
      held_half_n <= ~beat_data[191:128];
    end
  end

  assign write_enable[0] = kept && !second_half;
  assign write_enable[1] = matrix_done;
  assign write_enable[2] = matrix_done;
  assign write_address = matrices_received[7:0];
  assign write_data[127:0] = beat_data[127:0];
  assign write_data[255:128] = {beat_data[63:0], ~held_half_n};
  assign write_data[383:256] = beat_data[191:64];

  // NOISE STANDARD DEVIATION
  // Integer square root of the 24-bit noise variance, one result bit per cycle.
  logic [23:0] radicand;
  logic [13:0] remainder;
  logic [3:0]  steps;
  logic [15:0] widened;
  logic [15:0] trial;
  logic        fits;

  assign widened = {remainder, radicand[23:22]};
  assign trial = {2'b00, sigma, 2'b01};
  assign fits = widened >= trial;

  always_ff @(posedge clk) begin
    if (rst) begin
      steps <= 4'd0;
      sigma_ready <= 1'b0;
    end else if (opens) begin
      steps <= 4'd12;
      sigma_ready <= 1'b0;
    end else if (steps != 4'd0) begin
      steps <= steps - 1'b1;
      sigma_ready <= steps == 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (opens) begin
      radicand <= beat_data[23:0];
      remainder <= 14'd0;
      sigma <= 12'd0;
    end else if (steps != 4'd0) begin
      radicand <= {radicand[21:0], 2'b00};
      remainder <= fits ? 14'(widened - trial) : 14'(widened);
      sigma <= {sigma[10:0], fits};
    end
  end

endmodule
