// Hard decisions in antenna order and the chunk status beats.
module decout #(
  parameter int DEPTH = 16,
  parameter int COUNT_WIDTH = $clog2(DEPTH + 2)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   in_valid,
  input  logic [23:0]            in_levels,
  input  logic [7:0]             in_perm,
  input  logic                   in_mod,
  input  logic                   in_last,
  input  logic                   status_valid,
  input  logic [23:0]            status_data,
  output logic [23:0]            dec_tdata,
  output logic                   dec_tuser,
  output logic                   dec_tlast,
  output logic                   dec_tvalid,
  input  logic                   dec_tready,
  output logic [COUNT_WIDTH-1:0] free_entries
);

  /* verilator lint_off UNUSEDPARAM */
  localparam int LATENCY = 1;
  /* verilator lint_on UNUSEDPARAM */

  // ANTENNA ORDER
  // Levels arrive as (L + 7) / 2, and 16-QAM decisions count from level -3.
  logic [5:0]  symbol [4];
  logic [23:0] decision;

  for (genvar k = 0; k < 4; k++) begin : g_layer
    logic [2:0] re_index;
    logic [2:0] im_index;
    assign re_index = in_mod ? in_levels[6*k +: 3] : in_levels[6*k +: 3] - 3'd2;
    assign im_index = in_mod ? in_levels[6*k+3 +: 3] : in_levels[6*k+3 +: 3] - 3'd2;
    assign symbol[k] = {re_index, im_index};
  end

  always_comb begin
    decision = '0;
    for (int antenna = 0; antenna < 4; antenna++) begin
      for (int k = 0; k < 4; k++) begin
        if (in_perm[2*k +: 2] == 2'(antenna)) begin
          decision[6*antenna +: 6] = decision[6*antenna +: 6] | symbol[k];
        end
      end
    end
  end

  // STATUS REGISTER
  // The status request may come before its chunk ends, so it waits here for in_last and a free entry.
  logic        status_pending;
  logic        status_armed;          // chunk end seen
  logic [23:0] status_held;
  logic        have_status;
  logic        ended;
  logic [23:0] status_word;
  logic        queue_ready;
  logic        push_status;

  assign have_status = status_pending || status_valid;
  assign ended = status_armed || in_last;
  assign status_word = status_pending ? status_held : status_data;
  assign push_status = have_status && ended && !in_valid && queue_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      status_pending <= 1'b0;
      status_armed <= 1'b0;
    end else if (push_status) begin
      status_pending <= 1'b0;
      status_armed <= 1'b0;
    end else begin
      status_pending <= have_status;
      status_armed <= ended;
    end
  end

  always_ff @(posedge clk) begin
    if (!status_pending) begin
      status_held <= status_data;
    end
  end

  // OUTPUT QUEUE
  logic        push;
  logic [24:0] push_word;
  logic [24:0] head;

  assign push = in_valid || push_status;
  assign push_word = in_valid ? {1'b0, decision} : {1'b1, status_word};

  output_queue #(
    .WIDTH(25),
    .DEPTH(DEPTH)
  ) u_queue (
    .clk(clk),
    .rst(rst),
    .in_valid(push),
    .in_data(push_word),
    .in_ready(queue_ready),
    .out_valid(dec_tvalid),
    .out_data(head),
    .out_ready(dec_tready)
  );

  assign dec_tdata = head[23:0];
  assign dec_tuser = head[24];
  assign dec_tlast = head[24];

  // CREDIT
  // A status request takes its entry on arrival, while it may still wait in the status register.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_entries <= COUNT_WIDTH'(DEPTH + 1);
    end else begin
      free_entries <= free_entries - COUNT_WIDTH'(in_valid) - COUNT_WIDTH'(status_valid) + COUNT_WIDTH'(dec_tvalid && dec_tready);
    end
  end

endmodule
