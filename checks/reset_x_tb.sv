`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_EDGES = 6;
  localparam int IDLE_CYCLES = 40;
  localparam int CHUNK_CYCLES = 20000;      // watchdog for the chunk run
  localparam int MAX_ERRORS = 20;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [191:0] chan_tdata = '0;
  logic chan_tuser = 1'b0;
  logic chan_tlast = 1'b0;
  logic chan_tvalid = 1'b0;
  wire chan_tready;
  logic [95:0] vec_tdata = '0;
  logic vec_tlast = 1'b0;
  logic vec_tvalid = 1'b0;
  wire vec_tready;
  wire [23:0] dec_tdata;
  wire dec_tuser;
  wire dec_tlast;
  wire dec_tvalid;
  logic dec_tready = 1'b1;
  logic west_slot = 1'b0;
  logic west_stall = 1'b0;
  logic [5:0] west_chunk = '0;
  logic [7:0] west_scan = '0;
  wire east_slot;
  wire east_stall;
  wire [5:0] east_chunk;
  wire [7:0] east_scan;

  mimodet dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .chan_tdata(chan_tdata),
    .chan_tuser(chan_tuser),
    .chan_tlast(chan_tlast),
    .chan_tvalid(chan_tvalid),
    .chan_tready(chan_tready),
    .vec_tdata(vec_tdata),
    .vec_tlast(vec_tlast),
    .vec_tvalid(vec_tvalid),
    .vec_tready(vec_tready),
    .dec_tdata(dec_tdata),
    .dec_tuser(dec_tuser),
    .dec_tlast(dec_tlast),
    .dec_tvalid(dec_tvalid),
    .dec_tready(dec_tready),
    .west_slot(west_slot),
    .west_stall(west_stall),
    .west_chunk(west_chunk),
    .west_scan(west_scan),
    .east_slot(east_slot),
    .east_stall(east_stall),
    .east_chunk(east_chunk),
    .east_scan(east_scan)
  );

  real period_ns = 0.7407;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2) clk = !clk;
  end

`ifdef NETLIST
  task automatic check_control(output int unknown, input bit show);
    unknown = 0;
  endtask
  task automatic unknown_gated();
  endtask
  localparam int CONTROL_REGISTERS = 0;
  localparam int GATED_REGISTERS = 0;
`else
`include "reset_state.svh"
`endif

  // STREAMS
  logic [193:0] channel_beats [64];
  logic [96:0] vector_beats [1024];
  logic [25:0] decision_beats [1024];
  int channel_count;
  int vector_count;
  int decision_count;
  int chunk_index;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= MAX_ERRORS) $error("%s", message);
  endtask

  // PORT CHECKS
  task automatic check_ports(string phase);
    if ($isunknown({chan_tready, vec_tready, dec_tvalid}))
      fail($sformatf("%s: chan_tready %b, vec_tready %b, dec_tvalid %b", phase, chan_tready, vec_tready, dec_tvalid));
    if ($isunknown({east_slot, east_stall, east_chunk}))
      fail($sformatf("%s: east_slot %b, east_stall %b, east_chunk %b", phase, east_slot, east_stall, east_chunk));
    if (dec_tvalid === 1'b1 && $isunknown({dec_tdata, dec_tuser, dec_tlast}))
      fail($sformatf("%s: dec_tvalid with dec_tdata %h, dec_tuser %b, dec_tlast %b", phase, dec_tdata, dec_tuser, dec_tlast));
  endtask

  task automatic check_state(string phase);
    int unknown;
    check_control(unknown, 1'b0);
    if (unknown != 0) begin
      fail($sformatf("%s: %0d of %0d control registers unknown", phase, unknown, CONTROL_REGISTERS));
      if (errors <= MAX_ERRORS) check_control(unknown, 1'b1);
    end
`ifndef NETLIST
    if ($isunknown({dut.port_rst, dut.rst})) fail($sformatf("%s: reset unknown", phase));
`endif
  endtask

  // RESET
  // rst_n falls and rises after a falling edge. The internal reset is active in the cycles after
  // edge 2 of the low phase, and the port flops are low from edge 3 on.
  task automatic apply_reset(string phase);
    @(negedge clk);
    rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= RESET_EDGES; edge_count++) begin
      @(negedge clk);
      if (edge_count >= 3 && {chan_tready, vec_tready, dec_tvalid} !== 3'b000)
        fail($sformatf("%s: after reset edge %0d chan_tready %b, vec_tready %b, dec_tvalid %b", phase,
                       edge_count, chan_tready, vec_tready, dec_tvalid));
    end
    rst_n = 1'b1;
    // edges R and R + 1 still reset
    repeat (2) @(negedge clk);
    check_ports($sformatf("%s, first cycle after reset", phase));
    check_state($sformatf("%s, first cycle after reset", phase));
    if (dec_tvalid !== 1'b0) fail($sformatf("%s: dec_tvalid %b in the first cycle after reset", phase, dec_tvalid));
  endtask

  initial begin
    int channel_next;
    int vector_next;
    int decision_next;
    bit channel_taken;
    bit vector_taken;
    int cycle;
    int unknown;

    if (!$value$plusargs("channel_beats=%d", channel_count) || !$value$plusargs("vector_beats=%d", vector_count) ||
        !$value$plusargs("decision_beats=%d", decision_count) || !$value$plusargs("chunk_index=%d", chunk_index))
      $fatal(1, "stream sizes not given");
    $readmemh("chan.hex", channel_beats);
    $readmemh("vec.hex", vector_beats);
    $readmemh("dec.hex", decision_beats);
    if ($isunknown(channel_beats[channel_count - 1]) || $isunknown(vector_beats[vector_count - 1]) ||
        $isunknown(decision_beats[decision_count - 1]))
      $fatal(1, "stream files shorter than given");
    west_chunk = 6'(chunk_index);

    // POWER-ON RESET FROM ALL X
    apply_reset("power-on reset");

    // RESET WITH QR AND LANES IDLE
    // Once idle, their clock gates must be closed. Their reset registers are then made unknown,
    // as after a fault or a stale state, and only the reset can clear them through the closed gates.
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      check_ports("idle");
      check_state("idle");
    end
`ifndef NETLIST
    if (dut.qr_enable !== 1'b0 || dut.lane_enable !== '0)
      fail($sformatf("idle: clock gates not closed (qr_enable %b, lane_enable %b)", dut.qr_enable, dut.lane_enable));
`endif
    unknown_gated();
    check_control(unknown, 1'b0);
    if (unknown != GATED_REGISTERS)
      fail($sformatf("idle: %0d registers unknown after making the %0d gated ones unknown", unknown, GATED_REGISTERS));
    apply_reset("reset with gates closed");

    // ONE SHORT CHUNK
    channel_next = 0;
    vector_next = 0;
    decision_next = 0;
    channel_taken = 1'b0;
    vector_taken = 1'b0;
    for (cycle = 0; cycle < CHUNK_CYCLES && decision_next < decision_count; cycle++) begin
      @(negedge clk);
      check_ports($sformatf("chunk cycle %0d", cycle));
      check_state($sformatf("chunk cycle %0d", cycle));

      // beats that transferred at the last edge
      if (channel_taken) channel_next++;
      if (vector_taken) vector_next++;

      if (dec_tvalid === 1'b1) begin
        if ({dec_tlast, dec_tuser, dec_tdata} !== decision_beats[decision_next])
          fail($sformatf("decision %0d: tlast %b tuser %b tdata %h, expected %h", decision_next, dec_tlast,
                         dec_tuser, dec_tdata, decision_beats[decision_next]));
        decision_next++;
      end

      chan_tvalid = channel_next < channel_count;
      {chan_tlast, chan_tuser, chan_tdata} = chan_tvalid ? channel_beats[channel_next] : '0;
      vec_tvalid = vector_next < vector_count;
      {vec_tlast, vec_tdata} = vec_tvalid ? vector_beats[vector_next] : '0;
      channel_taken = chan_tvalid && chan_tready === 1'b1;
      vector_taken = vec_tvalid && vec_tready === 1'b1;
    end
    if (decision_next < decision_count)
      fail($sformatf("chunk: %0d of %0d expected beats after %0d cycles", decision_next, decision_count, cycle));
    repeat (20) begin
      @(negedge clk);
      if (dec_tvalid !== 1'b0) fail("chunk: a beat beyond the expected stream");
    end

    if (errors == 0 && CONTROL_REGISTERS == 0)
      $display("RESET X PASS: ports known after both resets, %0d beats as expected", decision_count);
    else if (errors == 0)
      $display("RESET X PASS: %0d control registers (%0d gated) known after both resets, %0d beats as expected",
               CONTROL_REGISTERS, GATED_REGISTERS, decision_count);
    else
      $display("RESET X FAIL: %0d errors", errors);
    $finish;
  end

endmodule
