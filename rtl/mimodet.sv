// 4x4 64-QAM MIMO symbol detector.
module mimodet
  import mimodet_pkg::*;
#(
  parameter int LANES = 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [191:0] chan_tdata,
  input  logic         chan_tuser,
  input  logic         chan_tlast,
  input  logic         chan_tvalid,
  output logic         chan_tready,
  input  logic [95:0]  vec_tdata,
  input  logic         vec_tlast,
  input  logic         vec_tvalid,
  output logic         vec_tready,
  output logic [23:0]  dec_tdata,
  output logic         dec_tuser,
  output logic         dec_tlast,
  output logic         dec_tvalid,
  input  logic         dec_tready,
  input  logic         west_slot,
  input  logic         west_stall,
  input  logic [5:0]   west_chunk,
  input  logic [7:0]   west_scan,
  output logic         east_slot,
  output logic         east_stall,
  output logic [5:0]   east_chunk,
  output logic [7:0]   east_scan
);

  localparam int P = CANDIDATES / LANES;
  localparam int COUNT_WIDTH = $clog2(OUTPUT_QUEUE_DEPTH + 2);
  localparam int RESULT_LATENCY = EXPAND_LATENCY + P - 1 + LANE_DEPTH + MINSEARCH_LATENCY;

  // RESET AND CONTROL
  logic                   port_rst;
  logic                   rst;
  logic                   stall;
  logic [5:0]             chain_chunk;
  logic                   fill_valid;
  logic                   read_bank;
  logic                   issue;
  logic [1:0]             bank_read;
  logic [7:0]             read_address;
  logic                   launch_valid;
  logic                   launch_mod;
  logic                   launch_last;
  logic [11:0]            launch_status;
  logic [LANES-1:0]       lane_enable;
  logic                   decision_last;
  logic                   status_valid;
  logic [23:0]            status_data;
  logic [COUNT_WIDTH-1:0] free_entries;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst(port_rst)
  );

  // CHANNEL INTAKE
  logic [2:0]   buffer_writes;
  logic [7:0]   buffer_write_address;
  logic [383:0] buffer_write_data;
  logic [2:0]   buffer_read;
  logic [7:0]   buffer_read_address;
  logic [383:0] buffer_data;
  logic         chunk_open;
  logic [8:0]   matrices_received;
  logic [8:0]   matrices_total;
  logic [9:0]   chunk_length;
  logic [10:0]  chunk_status;
  logic [11:0]  sigma;
  logic         sigma_ready;
  logic         chunk_taken;

  ingest u_ingest (
    .clk(clk),
    .port_rst(port_rst),
    .rst(rst),
    .chan_tdata(chan_tdata),
    .chan_tuser(chan_tuser),
    .chan_tlast(chan_tlast),
    .chan_tvalid(chan_tvalid),
    .chan_tready(chan_tready),
    .stall(stall),
    .chain_chunk(chain_chunk),
    .write_enable(buffer_writes),
    .write_address(buffer_write_address),
    .write_data(buffer_write_data),
    .chunk_open(chunk_open),
    .matrices_received(matrices_received),
    .matrices_total(matrices_total),
    .chunk_length(chunk_length),
    .chunk_status(chunk_status),
    .sigma(sigma),
    .sigma_ready(sigma_ready),
    .chunk_taken(chunk_taken)
  );

  chanbuf u_chanbuf (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(buffer_writes),
    .write_address(buffer_write_address),
    .write_data(buffer_write_data),
    .read_enable(buffer_read),
    .read_address(buffer_read_address),
    .read_data(buffer_data)
  );

  // QR
  logic         qr_enable;
  logic         qr_clk;
  logic         qr_start;
  logic [383:0] qr_matrix;
  logic         qr_done;
  logic [895:0] qr_words;
  logic         bank_write;
  logic [7:0]   bank_write_address;

  qr_feed u_qr_feed (
    .clk(clk),
    .rst(rst),
    .chunk_open(chunk_open),
    .matrices_received(matrices_received),
    .matrices_total(matrices_total),
    .sigma_ready(sigma_ready),
    .fill_valid(fill_valid),
    .chunk_taken(chunk_taken),
    .buffer_writes(buffer_writes),
    .buffer_read(buffer_read),
    .buffer_address(buffer_read_address),
    .buffer_data(buffer_data),
    .qr_enable(qr_enable),
    .qr_start(qr_start),
    .qr_matrix(qr_matrix),
    .qr_done(qr_done),
    .bank_write(bank_write),
    .bank_address(bank_write_address)
  );

  clock_gate u_qr_gate (
    .clk(clk),
    .enable(qr_enable),
    .test_enable(scan_en),
    .gated_clk(qr_clk)
  );

  qr u_qr (
    .clk(qr_clk),
    .rst(rst),
    .in_start(qr_start),
    .in_matrix(qr_matrix),
    .in_sigma(sigma),
    .out_done(qr_done),
    .out_words(qr_words)
  );

  // BANKS AND VECTOR FIFO
  /* verilator lint_off UNUSEDSIGNAL */
  logic [895:0] bank_data;          // bits 895:872 are zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic         fifo_available;
  logic         fifo_tlast;
  logic [95:0]  fifo_data;

  // Word 4 is read so that its read register holds it through backsub's out_valid cycle, the only
  // one in which expand takes it.
  localparam int EXPAND_READ = ROTATE_LATENCY + BACKSUB_LATENCY + 1 - P;

  bank #(
    .LATE_READ(ROTATE_LATENCY),
    .EXPAND_READ(EXPAND_READ > 1 ? EXPAND_READ : 1)
  ) u_bank (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .read_bank(read_bank),
    .read_enable(bank_read),
    .read_address(read_address),
    .write_enable(bank_write),
    .write_address(bank_write_address),
    .write_data(qr_words),
    .read_data(bank_data)
  );

  vecfifo u_vecfifo (
    .clk(clk),
    .port_rst(port_rst),
    .rst(rst),
    .scan_en(scan_en),
    .stall(stall),
    .vec_tdata(vec_tdata),
    .vec_tlast(vec_tlast),
    .vec_tvalid(vec_tvalid),
    .vec_tready(vec_tready),
    .read_enable(issue),
    .available(fifo_available),
    .read_tlast(fifo_tlast),
    .read_data(fifo_data)
  );

  // ROTATE
  logic         rotate_valid;
  logic [159:0] ytilde;
  logic [255:0] rotate_r;
  logic [95:0]  rotate_inv;
  logic [7:0]   rotate_perm;
  logic         rotate_mod;
  logic [13:0]  rotate_marks;

  rotate u_rotate (
    .clk(clk),
    .rst(rst),
    .in_valid(launch_valid),
    .in_y(fifo_data),
    .in_q(bank_data[511:0]),
    .out_valid(rotate_valid),
    .out_ytilde(ytilde)
  );

  // The launch record holds for P cycles. The side queue's output holds as long, as do the bank's
  // late words, because u_backsub_side writes in the last of those cycles.
  side_queue #(
    .WIDTH(14),
    .LATENCY(ROTATE_LATENCY),
    .HOLD(P),
    .SPACING(P),
    .OUT_HOLD(P)
  ) u_rotate_side (
    .clk(clk),
    .rst(rst),
    .in_valid(launch_valid),
    .in_data({launch_status, launch_last, launch_mod}),
    .out_data(rotate_marks)
  );

  // The bank reads words 5 and 6 as rotate finishes, so they arrive with its result. backsub uses no
  // part of word 4.
  assign rotate_r = bank_data[767:512];
  assign rotate_inv = bank_data[863:768];
  assign rotate_perm = bank_data[871:864];
  assign rotate_mod = rotate_marks[0];

  // BACK-SUBSTITUTION
  logic         backsub_valid;
  logic [77:0]  estimate;
  logic [309:0] backsub_side;
  logic [159:0] expand_ytilde;
  logic [255:0] expand_r;
  logic [21:0]  result_marks;

  backsub u_backsub (
    .clk(clk),
    .rst(rst),
    .in_valid(rotate_valid),
    .in_ytilde(ytilde),
    .in_r(rotate_r),
    .in_inv(rotate_inv),
    .in_mod(rotate_mod),
    .out_valid(backsub_valid),
    .out_estimate(estimate)
  );

  // The output holds for two cycles, so u_result_side can write in the second and needs one entry
  // fewer.
  side_queue #(
    .WIDTH(310),
    .LATENCY(BACKSUB_LATENCY),
    .HOLD(P),
    .SPACING(P),
    .OUT_HOLD(2)
  ) u_backsub_side (
    .clk(clk),
    .rst(rst),
    .in_valid(rotate_valid),
    .in_data({rotate_marks, rotate_perm, rotate_r[255:128], ytilde}),
    .out_data(backsub_side)
  );

  assign expand_ytilde = backsub_side[159:0];
  assign expand_r = {backsub_side[287:160], bank_data[639:512]};
  assign result_marks = backsub_side[309:288];

  // EXPANSION
  logic         lanes_start;
  logic         lanes_early;
  logic [17:0]  points2;
  logic [23:0]  points3;
  logic [29:0]  points4;
  logic [209:0] b14;
  logic [209:0] b24;
  logic [209:0] b34;
  logic [159:0] a13;
  logic [159:0] a23;
  logic [159:0] a33;
  logic [99:0]  e4sq;
  logic [119:0] p12;
  logic [119:0] p22;
  logic [17:0]  next_points2;
  logic [23:0]  next_points3;
  logic [29:0]  next_points4;
  logic [209:0] next_b14;
  logic [209:0] next_b24;
  logic [209:0] next_b34;
  logic [159:0] next_a13;
  logic [159:0] next_a23;
  logic [159:0] next_a33;
  logic [99:0]  next_e4sq;
  logic [119:0] next_p12;
  logic [119:0] next_p22;
  logic [15:0]  r11;
  logic         expand_mod;

  expand u_expand (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(backsub_valid),
    .in_ytilde(expand_ytilde),
    .in_r(expand_r),
    .in_estimate(estimate),
    .in_mod(result_marks[8]),
    .out_valid(lanes_start),
    .out_early(lanes_early),
    .out_next_points2(next_points2),
    .out_next_points3(next_points3),
    .out_next_points4(next_points4),
    .out_next_b14(next_b14),
    .out_next_b24(next_b24),
    .out_next_b34(next_b34),
    .out_next_a13(next_a13),
    .out_next_a23(next_a23),
    .out_next_a33(next_a33),
    .out_next_e4sq(next_e4sq),
    .out_next_p12(next_p12),
    .out_next_p22(next_p22),
    .out_points2(points2),
    .out_points3(points3),
    .out_points4(points4),
    .out_b14(b14),
    .out_b24(b24),
    .out_b34(b34),
    .out_a13(a13),
    .out_a23(a23),
    .out_a33(a33),
    .out_e4sq(e4sq),
    .out_p12(p12),
    .out_p22(p22),
    .out_r11(r11),
    .out_mod(expand_mod)
  );

  // LANE WORDS
  logic [LANES*6-1:0]  lane_point2;
  logic [LANES*6-1:0]  lane_point3;
  logic [LANES*6-1:0]  lane_point4;
  logic [LANES*42-1:0] lane_b14;
  logic [LANES*42-1:0] lane_b24;
  logic [LANES*42-1:0] lane_b34;
  logic [LANES*40-1:0] lane_a13;
  logic [LANES*40-1:0] lane_a23;
  logic [LANES*40-1:0] lane_a33;
  logic [LANES*20-1:0] lane_e4sq;
  logic [LANES*40-1:0] lane_p12;
  logic [LANES*40-1:0] lane_p22;

  lane_select #(
    .LANES(LANES)
  ) u_select (
    .clk(clk),
    .rst(rst),
    .in_early(lanes_early),
    .in_next_points2(next_points2),
    .in_next_points3(next_points3),
    .in_next_points4(next_points4),
    .in_next_b14(next_b14),
    .in_next_b24(next_b24),
    .in_next_b34(next_b34),
    .in_next_a13(next_a13),
    .in_next_a23(next_a23),
    .in_next_a33(next_a33),
    .in_next_e4sq(next_e4sq),
    .in_next_p12(next_p12),
    .in_next_p22(next_p22),
    .in_points2(points2),
    .in_points3(points3),
    .in_points4(points4),
    .in_b14(b14),
    .in_b24(b24),
    .in_b34(b34),
    .in_a13(a13),
    .in_a23(a23),
    .in_a33(a33),
    .in_e4sq(e4sq),
    .in_p12(p12),
    .in_p22(p22),
    .out_point2(lane_point2),
    .out_point3(lane_point3),
    .out_point4(lane_point4),
    .out_b14(lane_b14),
    .out_b24(lane_b24),
    .out_b34(lane_b34),
    .out_a13(lane_a13),
    .out_a23(lane_a23),
    .out_a33(lane_a33),
    .out_e4sq(lane_e4sq),
    .out_p12(lane_p12),
    .out_p22(lane_p22)
  );

  // LANES
  logic [LANES-1:0]    lane_valid;
  logic [LANES*20-1:0] lane_distance;
  logic [LANES*6-1:0]  lane_index;
  logic [LANES*24-1:0] lane_levels;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic lane_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(lane_enable[i]),
      .test_enable(scan_en),
      .gated_clk(lane_clk)
    );

    candidate_lane #(
      .LANES(LANES),
      .LANE(i)
    ) u_lane (
      .clk(lane_clk),
      .rst(rst),
      .in_start(lanes_start),
      .in_point2(lane_point2[6*i +: 6]),
      .in_point3(lane_point3[6*i +: 6]),
      .in_point4(lane_point4[6*i +: 6]),
      .in_b14(lane_b14[42*i +: 42]),
      .in_b24(lane_b24[42*i +: 42]),
      .in_b34(lane_b34[42*i +: 42]),
      .in_a13(lane_a13[40*i +: 40]),
      .in_a23(lane_a23[40*i +: 40]),
      .in_a33(lane_a33[40*i +: 40]),
      .in_e4sq(lane_e4sq[20*i +: 20]),
      .in_p12(lane_p12[40*i +: 40]),
      .in_p22(lane_p22[40*i +: 40]),
      .in_r11(r11),
      .in_mod(expand_mod),
      .out_valid(lane_valid[i]),
      .out_distance(lane_distance[20*i +: 20]),
      .out_index(lane_index[6*i +: 6]),
      .out_levels(lane_levels[24*i +: 24])
    );
  end

  // MINIMUM AND DECISIONS
  logic        winner_valid;
  logic [23:0] winner_levels;
  logic [21:0] winner_marks;

  // The decision needs only the winning levels.
  /* verilator lint_off PINCONNECTEMPTY */
  minsearch #(
    .LANES(LANES)
  ) u_minsearch (
    .clk(clk),
    .rst(rst),
    .in_valid(lane_valid),
    .in_distance(lane_distance),
    .in_index(lane_index),
    .in_levels(lane_levels),
    .out_valid(winner_valid),
    .out_distance(),
    .out_index(),
    .out_levels(winner_levels)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  side_queue #(
    .WIDTH(22),
    .LATENCY(RESULT_LATENCY),
    .HOLD(2),
    .SPACING(P)
  ) u_result_side (
    .clk(clk),
    .rst(rst),
    .in_valid(backsub_valid),
    .in_data(result_marks),
    .out_data(winner_marks)
  );

  // The output queue resets from port_rst with the port flops, so dec_tvalid is low in every cycle of rst.
  decout #(
    .DEPTH(OUTPUT_QUEUE_DEPTH),
    .COUNT_WIDTH(COUNT_WIDTH)
  ) u_decout (
    .clk(clk),
    .rst(port_rst),
    .in_valid(winner_valid),
    .in_levels(winner_levels),
    .in_perm(winner_marks[7:0]),
    .in_mod(winner_marks[8]),
    .in_last(decision_last),
    .status_valid(status_valid),
    .status_data(status_data),
    .dec_tdata(dec_tdata),
    .dec_tuser(dec_tuser),
    .dec_tlast(dec_tlast),
    .dec_tvalid(dec_tvalid),
    .dec_tready(dec_tready),
    .free_entries(free_entries)
  );

  // CONTROL
  ctrl #(
    .LANES(LANES),
    .COUNT_WIDTH(COUNT_WIDTH)
  ) u_ctrl (
    .clk(clk),
    .port_rst(port_rst),
    .rst(rst),
    .west_slot(west_slot),
    .west_stall(west_stall),
    .west_chunk(west_chunk),
    .west_scan(west_scan),
    .east_slot(east_slot),
    .east_stall(east_stall),
    .east_chunk(east_chunk),
    .east_scan(east_scan),
    .stall(stall),
    .chain_chunk(chain_chunk),
    .chunk_taken(chunk_taken),
    .chunk_length(chunk_length),
    .chunk_status(chunk_status),
    .fill_valid(fill_valid),
    .read_bank(read_bank),
    .issue(issue),
    .bank_read(bank_read),
    .read_address(read_address),
    .fifo_available(fifo_available),
    .fifo_tlast(fifo_tlast),
    .launch_valid(launch_valid),
    .launch_mod(launch_mod),
    .launch_last(launch_last),
    .launch_status(launch_status),
    .lanes_start(lanes_start),
    .lane_enable(lane_enable),
    .winner_valid(winner_valid),
    .winner_last(winner_marks[9]),
    .winner_status(winner_marks[21:10]),
    .free_entries(free_entries),
    .decision_last(decision_last),
    .status_valid(status_valid),
    .status_data(status_data)
  );

endmodule
