// Chain registers, chunk sequencing, bank swap and detection issue.
module ctrl #(
  parameter int LANES = 10,
  parameter int COUNT_WIDTH = 5
) (
  input  logic                   clk,
  input  logic                   port_rst,
  output logic                   rst,

  // CHAIN
  input  logic                   west_slot,
  input  logic                   west_stall,
  input  logic [5:0]             west_chunk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]             west_scan,        // joined to the chains when they are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   east_slot,
  output logic                   east_stall,
  output logic [5:0]             east_chunk,
  output logic [7:0]             east_scan,
  output logic                   stall,
  output logic [5:0]             chain_chunk,

  // FILL SIDE
  input  logic                   chunk_taken,
  input  logic [9:0]             chunk_length,
  input  logic [10:0]            chunk_status,
  output logic                   fill_valid,

  // DETECTION SIDE
  output logic                   read_bank,
  output logic                   issue,
  output logic [1:0]             bank_read,        // issue split by bank, bit 1 for bank B
  output logic [7:0]             read_address,
  input  logic                   fifo_available,
  input  logic                   fifo_tlast,
  output logic                   launch_valid,
  output logic                   launch_mod,
  output logic                   launch_last,
  output logic [11:0]            launch_status,
  input  logic                   lanes_start,
  output logic [LANES-1:0]       lane_enable,

  // DECISIONS
  input  logic                   winner_valid,
  input  logic                   winner_last,
  input  logic [11:0]            winner_status,
  input  logic [COUNT_WIDTH-1:0] free_entries,
  output logic                   decision_last,
  output logic                   status_valid,
  output logic [23:0]            status_data
);

  import mimodet_pkg::*;

  localparam int P = CANDIDATES / LANES;

  // RESET STAGE
  // The port flops reset from port_rst, one cycle ahead of rst, so every tready and dec_tvalid
  // is already low in the first cycle in which rst is high.
  always_ff @(posedge clk) begin
    rst <= port_rst;
  end

  // CHAIN REGISTERS
  // The increment sits before the register, so every east output leaves straight from a flop.
  always_ff @(posedge clk) begin
    east_slot <= west_slot;
    east_stall <= west_stall;
    east_chunk <= west_chunk + 6'd1;
    chain_chunk <= west_chunk;
  end

  assign stall = east_stall;

  // LOCK-UP LATCHES
  // D is tied low here and rewired to each chain's last flop when the chains are stitched.
  DLLx1_ASAP7_75t_L u_lockup_0 (.CLK(clk), .D(1'b0), .Q(east_scan[0]));
  DLLx1_ASAP7_75t_L u_lockup_1 (.CLK(clk), .D(1'b0), .Q(east_scan[1]));
  DLLx1_ASAP7_75t_L u_lockup_2 (.CLK(clk), .D(1'b0), .Q(east_scan[2]));
  DLLx1_ASAP7_75t_L u_lockup_3 (.CLK(clk), .D(1'b0), .Q(east_scan[3]));
  DLLx1_ASAP7_75t_L u_lockup_4 (.CLK(clk), .D(1'b0), .Q(east_scan[4]));
  DLLx1_ASAP7_75t_L u_lockup_5 (.CLK(clk), .D(1'b0), .Q(east_scan[5]));
  DLLx1_ASAP7_75t_L u_lockup_6 (.CLK(clk), .D(1'b0), .Q(east_scan[6]));
  DLLx1_ASAP7_75t_L u_lockup_7 (.CLK(clk), .D(1'b0), .Q(east_scan[7]));

  // FILL BANK RECORD
  logic [9:0]  fill_length;
  logic [10:0] fill_status;

  always_ff @(posedge clk) begin
    if (chunk_taken) begin
      fill_length <= chunk_length;
      fill_status <= chunk_status;
    end
  end

  // BANK SWAP
  // The banks swap when qr has filled one chunk and detection has read every vector of the other.
  logic        active;             // detection chunk not yet finished
  logic        swap;
  logic        empty;              // chunk without subcarriers
  logic [10:0] status;

  assign swap = fill_valid && !active && !issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid <= 1'b0;
      read_bank <= 1'b0;
    end else begin
      if (chunk_taken) begin
        fill_valid <= 1'b1;
      end else if (swap) begin
        fill_valid <= 1'b0;
      end
      if (swap) begin
        read_bank <= !read_bank;
      end
    end
  end

  logic [9:0] last_subcarrier;

  always_ff @(posedge clk) begin
    if (swap) begin
      empty <= fill_length == 10'd0;
      last_subcarrier <= fill_length - 10'd1;
      status <= fill_status;
    end
  end

  // ISSUE
  // One vector every P cycles while the FIFO holds one, the output queue has room for it and the
  // chunk's status beat, and no stall is seen. The decision is registered, so the reads start from flops.
  logic [COUNT_WIDTH-1:0] in_flight;  // decision and status beats issued but not yet queued
  logic [3:0]             gap;
  logic [9:0]             subcarrier;
  logic [3:0]             symbol;
  logic                   credit;
  logic                   decide;
  logic                   final_vector;
  logic                   close_empty;

  assign credit = free_entries >= in_flight + COUNT_WIDTH'(2);
  assign decide = active && !empty && fifo_available && credit && !stall && gap == 4'd0;
  assign final_vector = symbol == 4'(SYMBOLS_PER_SLOT - 1) && subcarrier == last_subcarrier;
  assign close_empty = active && empty && in_flight == '0 && free_entries != '0 && !stall;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      issue <= 1'b0;
      bank_read <= 2'b00;
      gap <= 4'd0;
      subcarrier <= 10'd0;
      symbol <= 4'd0;
    end else begin
      issue <= decide;
      bank_read <= {decide && read_bank, decide && !read_bank};
      if (swap) begin
        active <= 1'b1;
        subcarrier <= 10'd0;
        symbol <= 4'd0;
      end else if (decide) begin
        active <= !final_vector;
        if (subcarrier == last_subcarrier) begin
          subcarrier <= 10'd0;
          symbol <= symbol + 1'b1;
        end else begin
          subcarrier <= subcarrier + 1'b1;
        end
      end else if (close_empty) begin
        active <= 1'b0;
      end
      if (decide) begin
        gap <= 4'(P - 1);
      end else if (gap != 4'd0) begin
        gap <= gap - 1'b1;
      end
    end
  end

  // ISSUE RECORD
  logic        issue_first;
  logic        issue_last;
  logic [10:0] issue_status;

  always_ff @(posedge clk) begin
    if (decide) begin
      read_address <= subcarrier[8:1];
      issue_first <= subcarrier == 10'd0 && symbol == 4'd0;
      issue_last <= final_vector;
      issue_status <= status;
    end
  end

  // LAUNCH
  // The tlast bit comes straight from the FIFO macro, one cycle before the vector reaches rotate.
  logic read_done;
  logic tlast_seen;                 // misplaced vec_tlast so far in this chunk
  logic tlast_next;

  assign tlast_next = (issue_first ? 1'b0 : tlast_seen) | (fifo_tlast != issue_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
      launch_valid <= 1'b0;
    end else begin
      read_done <= issue;
      launch_valid <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      tlast_seen <= tlast_next;
      launch_mod <= issue_status[STATUS_MODULATION];
      launch_last <= issue_last;
      launch_status <= {tlast_next, issue_status};
    end
  end

  // CREDIT
  // A chunk's status beat enters the output queue in the cycle after its last decision.
  logic status_follows;
  logic [1:0] queued;

  assign queued = 2'(winner_valid) + 2'(status_follows);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= '0;
      status_follows <= 1'b0;
    end else begin
      in_flight <= in_flight + COUNT_WIDTH'(decide) + COUNT_WIDTH'(decide && final_vector) - COUNT_WIDTH'(queued);
      status_follows <= winner_valid && winner_last;
    end
  end

  // STATUS
  // A chunk without subcarriers sends its status beat alone once the pipeline is empty.
  logic empty_status;

  always_ff @(posedge clk) begin
    if (rst) begin
      empty_status <= 1'b0;
    end else begin
      empty_status <= close_empty;
    end
  end

  assign decision_last = (winner_valid && winner_last) || empty_status;
  assign status_valid = decision_last;
  assign status_data = empty_status ? {13'd0, status} : {12'd0, winner_status};

  // LANE CLOCKS
  // Each lane runs from its start through the last result of its five-deep pipeline.
  logic [4:0] lane_count;
  logic [4:0] lane_count_next;

  assign lane_count_next = lanes_start ? 5'(P + LANE_DEPTH - 1) : lane_count - 5'(lane_count != 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_count <= 5'd0;
    end else begin
      lane_count <= lane_count_next;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic running;
    always_ff @(posedge clk) begin
      if (rst) begin
        running <= 1'b0;
      end else begin
        running <= lane_count_next != 5'd0;
      end
    end
    assign lane_enable[lane] = rst || lanes_start || running;
  end

endmodule
