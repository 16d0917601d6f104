`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD = 5.0;
  localparam int MAX_LENGTH = 8192;
  localparam int EXTRA = 64;                // bits checked beyond twice the longest chain

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [7:0] west_scan = '0;
  wire [7:0] east_scan;
  wire chan_tready;
  wire vec_tready;
  wire [23:0] dec_tdata;
  wire dec_tuser;
  wire dec_tlast;
  wire dec_tvalid;
  wire east_slot;
  wire east_stall;
  wire [5:0] east_chunk;

  mimodet dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .chan_tdata(192'd0),
    .chan_tuser(1'b0),
    .chan_tlast(1'b0),
    .chan_tvalid(1'b0),
    .chan_tready(chan_tready),
    .vec_tdata(96'd0),
    .vec_tlast(1'b0),
    .vec_tvalid(1'b0),
    .vec_tready(vec_tready),
    .dec_tdata(dec_tdata),
    .dec_tuser(dec_tuser),
    .dec_tlast(dec_tlast),
    .dec_tvalid(dec_tvalid),
    .dec_tready(1'b0),
    .west_slot(1'b0),
    .west_stall(1'b0),
    .west_chunk(6'd0),
    .west_scan(west_scan),
    .east_slot(east_slot),
    .east_stall(east_stall),
    .east_chunk(east_chunk),
    .east_scan(east_scan)
  );

  always #(PERIOD / 2) clk = !clk;

  // EXPECTED CHAINS
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int cycles;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "chain %0d: no +length%0d or +invert%0d given", chain, chain, chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d: length %0d out of range", chain, length[chain]);
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = 2 * longest + EXTRA;
  end

  // SHIFT
  // Each bit is driven after a falling edge and taken at the next rising edge. The lock-up latch
  // shows the last flop during the low phase, so east_scan is sampled a quarter period after the
  // falling edge, before the bit for the next edge is driven.
  logic sent [CHAINS][2 * MAX_LENGTH + EXTRA];
  logic seen [CHAINS][2 * MAX_LENGTH + EXTRA];
  logic [31:0] state [CHAINS];

  function automatic logic next_bit(int chain);
    state[chain] = state[chain] ^ (state[chain] << 13);
    state[chain] = state[chain] ^ (state[chain] >> 17);
    state[chain] = state[chain] ^ (state[chain] << 5);
    return state[chain][0];
  endfunction

  initial begin
    int errors;
    int unknown;
    int checked;
    int best;
    int best_match;
    int intact;

    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h9E3779B9 * (chain + 1);
    #0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = east_scan[chain];
        sent[chain][cycle] = next_bit(chain);
        west_scan[chain] = sent[chain][cycle];
      end
    end

    // COMPARE
    // A bit sent in cycle n leaves the chain of length L in cycle n + L.
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown = 0;
      checked = 0;
      intact = 0;
      for (int cycle = 0; cycle + length[chain] < cycles; cycle++) begin
        logic expected;
        logic actual;
        expected = sent[chain][cycle] ^ invert[chain];
        actual = seen[chain][cycle + length[chain]];
        checked++;
        if ($isunknown(actual)) unknown++;
        else if (actual === expected) intact++;
      end
      if (intact == checked) begin
        $display("chain %0d: %0d flops, %s, %0d bits arrived intact", chain, length[chain],
                 invert[chain] ? "inverting" : "not inverting", checked);
      end else begin
        errors++;
        // Find the length and inversion that the simulation shows, for the message.
        best = -1;
        best_match = 0;
        for (int delay = 1; delay < cycles - EXTRA; delay++) begin
          for (int flip = 0; flip < 2; flip++) begin
            int count;
            count = 0;
            for (int cycle = 0; cycle + delay < cycles; cycle++) begin
              if (seen[chain][cycle + delay] === (sent[chain][cycle] ^ flip[0])) count++;
            end
            if (count == cycles - delay && count > best_match) begin
              best = delay;
              best_match = count;
            end
          end
        end
        $error("chain %0d: %0d of %0d bits wrong and %0d unknown after %0d flops (%s); %s", chain,
               checked - intact - unknown, checked, unknown, length[chain],
               invert[chain] ? "inverting" : "not inverting",
               best < 0 ? "no length fits the output" : $sformatf("the output fits a length of %0d", best));
      end
    end

    if (errors == 0) $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    else $display("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
    $finish;
  end

endmodule
