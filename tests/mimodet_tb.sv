`timescale 1ns/1ps

module mimodet_tb;

  parameter int LANES = 10;

  localparam int CHANNEL_DEPTH = 2048;
  localparam int VECTOR_DEPTH = 16384;
  localparam int DECISION_DEPTH = 16384;
  localparam int CASE_DEPTH = 128;
  localparam int SEGMENT_WORDS = 6;
  localparam logic [31:0] MAGIC = 32'h4D494D4F;
  localparam int MAX_SEGMENTS = 8;
  localparam int QUIET_LIMIT = 40000;         // a full chunk in qr with the FIFO full moves nothing
  localparam int TAIL_CYCLES = 400;           // extra beats are watched for this long at the end
  localparam int PROBE_IDLE = 300;            // idle cycles ahead of the latency probe
  localparam int STALL_DRAIN = 100;           // decisions in flight when a stall starts are out by then
  // In an idle pipeline the FIFO read cycle starts two edges after the vector transfers on vec_,
  // and the edge after the output register loads is the first to see dec_tvalid.
  localparam int READ_OFFSET = 3;

  // PORTS
  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [191:0] chan_tdata;
  logic chan_tuser;
  logic chan_tlast;
  logic chan_tvalid;
  wire chan_tready;
  logic [95:0] vec_tdata;
  logic vec_tlast;
  logic vec_tvalid;
  wire vec_tready;
  wire [23:0] dec_tdata;
  wire dec_tuser;
  wire dec_tlast;
  wire dec_tvalid;
  logic dec_tready;
  logic west_slot;
  logic west_stall;
  logic [5:0] west_chunk;
  logic [7:0] west_scan;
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

  // CASE DATA
  logic [199:0] channel_beats [CHANNEL_DEPTH];   // chunk index, tlast, tuser, tdata
  logic [99:0] vector_beats [VECTOR_DEPTH];      // tlast, tdata
  logic [27:0] decision_beats [DECISION_DEPTH];  // tlast, tuser, tdata
  logic [31:0] case_words [CASE_DEPTH];

  string test_name;
  int unsigned seed;
  int segment_count;
  int channel_total;
  int vector_total;
  int decision_total;
  int channel_first [MAX_SEGMENTS];
  int vector_first [MAX_SEGMENTS];
  int decision_first [MAX_SEGMENTS];
  logic [31:0] reset_word [MAX_SEGMENTS];
  int probe_vector [MAX_SEGMENTS];
  int probe_decision [MAX_SEGMENTS];

  // POLICY
  int channel_gap_percent;
  int vector_gap_percent;
  int vector_pace;                 // least cycles between vector beats
  int ready_percent;
  int stall_start_per_mille;
  int stall_length_max;
  bit chain_random;
  bit check_stall_issue;
  bit backpressure_burst;
  bit vectors_late;                // vectors wait until the channel stream is held

  // CLOCK
  real period_ns;
  real high_ns;
  real low_ns;
  logic clock_running;

  initial begin
    clk = 1'b0;
    clock_running = 1'b0;
    period_ns = 0.7407;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    low_ns = $itor($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - high_ns;
    clock_running = 1'b1;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // RANDOM
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  // ERRORS
  int cycle;
  int error_count;
  int max_errors;
  bit finished;

  task automatic report_error(string message);
    error_count++;
    $display("mismatch at cycle %0d: %s", cycle, message);
  endtask

  // BENCH STATE
  logic [2:0] reset_sync;          // model of the reset synchroniser
  logic [1:0] reset_sampled;       // rst_n low at the last two edges
  bit reset_applies;
  bit reset_near;
  bit armed;                       // reset has acted once
  int cycles_out_of_reset;
  int segment;
  int channel_next;
  int channel_end;
  int vector_next;
  int vector_end;
  int decision_next;
  int decision_end;
  int channel_count;
  int vector_count;
  int decision_count;
  int quiet_cycles;
  int limit_cycles;
  bit segment_done;
  bit running;
  bit force_valid;
  bit reload;
  bit hold_decisions;
  bit channel_dummy;
  bit vector_dummy;
  bit chunk_pinned;
  int vector_wait;
  int ready_low_cycles;
  bit burst_done;
  int stall_left;
  int stall_run;
  int channel_due;                 // matrix beats due in the open chunk
  bit channel_may_wait;
  int decisions_in_segment;
  int vector_refused;
  int channel_refused;
  int chunks_opened;
  bit last_channel_opened;
  bit trace;
  bit east_stall_seen;
  logic last_slot;
  logic last_stall;
  logic [5:0] last_chunk;
  logic last_decision_pending;
  logic [25:0] last_decision;
  int first_channel_after_reset;
  int first_vector_after_reset;
  int reset_release_cycle;

  // workload figures
  int probe_state;                 // 0 idle, 1 waiting, 2 accepted, 3 measured
  int probe_accept_cycle;
  int probe_valid_cycle;
  int idle_before_probe;
  int first_decision_cycle;
  int last_decision_cycle;
  int decisions_measured;
  int previous_decision_cycle;
  realtime first_decision_time;
  realtime last_decision_time;
  int interval_histogram [64];

  // ENGINE
  // Inputs are driven with nonblocking assignments on the rising edge and outputs are
  // read before the edge updates them, so a transfer is seen exactly where the DUT sees it.
  always @(posedge clk) begin
    logic [199:0] channel_beat;
    logic [99:0] vector_beat;
    logic [25:0] observed;
    logic [25:0] expected;
    bit channel_fire;
    bit vector_fire;
    bit decision_fire;
    bit present;
    bit next_valid;

    cycle++;
    reset_sampled = {reset_sampled[0], !rst_n};
    if (test_mode) begin
      // the synchroniser is bypassed, so only cycles with rst_n low throughout count
      reset_applies = reset_sampled == 2'b11;
      reset_near = reset_sampled != 2'b00;
    end else begin
      reset_applies = reset_sync[2];
      reset_near = reset_sync[2];
    end
    reset_sync = {reset_sync[1:0], !rst_n};
    if (reset_applies) begin
      armed = 1'b1;
      cycles_out_of_reset = 0;
      channel_due = 0;
      channel_may_wait = 1'b0;
    end else begin
      cycles_out_of_reset++;
    end

    channel_fire = armed && chan_tvalid && chan_tready === 1'b1;
    vector_fire = armed && vec_tvalid && vec_tready === 1'b1;
    decision_fire = armed && dec_tvalid === 1'b1 && dec_tready;

    // RESET
    if (reset_applies) begin
      if (chan_tready !== 1'b0 || vec_tready !== 1'b0 || dec_tvalid !== 1'b0)
        report_error($sformatf("reset applies but chan_tready %b vec_tready %b dec_tvalid %b",
                               chan_tready, vec_tready, dec_tvalid));
    end else if (armed) begin
      if ($isunknown({chan_tready, vec_tready, dec_tvalid, east_stall}))
        report_error("unknown handshake output after reset");
    end

    // READY
    if (armed && east_stall_seen && (chan_tready !== 1'b0 || vec_tready !== 1'b0))
      report_error("chan_tready or vec_tready high while east_stall is high");
    if (armed && !reset_near && east_stall === 1'b0 && !east_stall_seen) begin
      if (!channel_may_wait && chan_tready !== 1'b1)
        report_error("chan_tready low outside reset, stall and the wait after an opening configuration beat");
      // A read may hold a vector in the write stage for a cycle, but far from full the FIFO must
      // take vectors again right after.
      if (vector_count - decisions_in_segment < 200 && vec_tready !== 1'b1)
        vector_refused++;
      else
        vector_refused = 0;
      if (vector_refused > 2)
        report_error($sformatf("vec_tready low for %0d cycles with %0d vectors outstanding",
                               vector_refused, vector_count - decisions_in_segment));
    end else begin
      vector_refused = 0;
    end
    if (channel_fire) begin
      last_channel_opened = chan_tuser && channel_due == 0;
      if (chan_tuser) channel_may_wait = 1'b1;
      if (chan_tuser && channel_due == 0) begin
        channel_due = chan_tdata[41:32] > 10'd512 ? 512 : 2 * ((int'(chan_tdata[41:32]) + 1) / 2);
        channel_may_wait = 1'b1;
        chunks_opened++;
      end else begin
        if (!chan_tuser && channel_due > 0)
          channel_due--;
        if (!chan_tuser) channel_may_wait = 1'b0;
      end
    end

    if (armed && !reset_applies && cycles_out_of_reset == 1)
      reset_release_cycle = cycle;
    if (channel_fire && first_channel_after_reset < 0)
      first_channel_after_reset = cycle - reset_release_cycle;
    if (vector_fire && first_vector_after_reset < 0)
      first_vector_after_reset = cycle - reset_release_cycle;

    if (trace && channel_fire)
      $display("cycle %0d: chan_ beat %0d tuser %b tlast %b", cycle, channel_next, chan_tuser, chan_tlast);
    if (trace && vector_fire)
      $display("cycle %0d: vec_ beat %0d", cycle, vector_next);
    if (trace && decision_fire)
      $display("cycle %0d: dec_ beat %0d", cycle, decision_next);

    // DECISIONS
    observed = {dec_tlast, dec_tuser, dec_tdata};
    if (armed && !reset_applies && last_decision_pending) begin
      if (dec_tvalid !== 1'b1 || observed !== last_decision)
        report_error($sformatf("dec_ beat %h changed to %h (tvalid %b) before it was taken",
                               last_decision, observed, dec_tvalid));
    end
    last_decision_pending = armed && dec_tvalid === 1'b1 && !dec_tready;
    last_decision = observed;

    if (probe_state == 2 && dec_tvalid === 1'b1) begin
      probe_valid_cycle = cycle;
      probe_state = 3;
    end

    // A transfer at the edge that switches streams belongs to the stream before the reset,
    // and the reset check above has already failed it.
    if (decision_fire && !reload) begin
      if (decision_next >= decision_end) begin
        report_error($sformatf("extra dec_ beat %h after %0d expected beats of segment %0d",
                               observed, decision_end - decision_first[segment], segment));
      end else begin
        expected = decision_beats[decision_next][25:0];
        if (observed !== expected)
          report_error($sformatf("dec_ beat %0d of segment %0d: expected tlast %b tuser %b tdata %h, got %b %b %h",
                                 decision_next - decision_first[segment], segment,
                                 expected[25], expected[24], expected[23:0],
                                 observed[25], observed[24], observed[23:0]));
        if (!expected[24])
          decisions_in_segment++;
        if (!expected[24] && decision_next < probe_decision[segment]) begin
          if (decisions_measured == 0) begin
            first_decision_cycle = cycle;
            first_decision_time = $realtime;
          end
          else if (cycle - previous_decision_cycle < 64)
            interval_histogram[cycle - previous_decision_cycle]++;
          previous_decision_cycle = cycle;
          last_decision_cycle = cycle;
          last_decision_time = $realtime;
          decisions_measured++;
        end
        decision_next++;
      end
      decision_count++;
    end

    east_stall_seen = east_stall === 1'b1;
    // CHAIN
    // the chain registers take no reset, so they are checked through every reset
    if (armed) begin
      if (east_slot !== last_slot || east_stall !== last_stall || east_chunk !== last_chunk + 6'd1)
        report_error($sformatf("east_slot %b east_stall %b east_chunk %0d, expected %b %b %0d",
                               east_slot, east_stall, east_chunk, last_slot, last_stall, last_chunk + 6'd1));
    end
    last_slot = west_slot;
    last_stall = west_stall;
    last_chunk = west_chunk;

    if (west_stall)
      stall_run++;
    else
      stall_run = 0;
    if (check_stall_issue && stall_run > STALL_DRAIN && decision_fire)
      report_error($sformatf("dec_ beat after %0d stalled cycles", stall_run));

    // CHANNEL DRIVER
    if (channel_fire && !reload) begin
      if (!channel_dummy) begin
        if (chan_tuser)
          chunk_pinned = 1'b0;
        channel_next++;
        channel_count++;
      end
    end
    present = 1'b0;
    channel_beat = channel_beats[channel_next];
    if (reload) begin
      channel_dummy = 1'b0;
      if (channel_next < channel_end) begin
        west_chunk <= channel_beat[199:194];
        chunk_pinned = channel_beat[192];
        present = 1'b1;
      end
    end else if (!chan_tvalid || channel_fire) begin
      if (channel_next < channel_end && (force_valid || !chance(channel_gap_percent))) begin
        if (!channel_beat[192] || west_chunk == channel_beat[199:194]) begin
          present = 1'b1;
          chunk_pinned = channel_beat[192];
        end else begin
          // the chunk index must sit in the chain register before the configuration beat
          west_chunk <= channel_beat[199:194];
          chunk_pinned = 1'b1;
        end
      end
    end else begin
      present = !channel_dummy;
    end
    if (present) begin
      channel_dummy = 1'b0;
      chan_tvalid <= 1'b1;
      chan_tdata <= channel_beat[191:0];
      chan_tuser <= channel_beat[192];
      chan_tlast <= channel_beat[193];
    end else if (force_valid) begin
      // stray matrix beat, so a transfer before the reset acts opens nothing
      if (!channel_dummy || channel_fire) begin
        channel_dummy = 1'b1;
        chan_tvalid <= 1'b1;
        chan_tdata <= {6{random_word()}};
        chan_tuser <= 1'b0;
        chan_tlast <= 1'b0;
      end
    end else begin
      channel_dummy = 1'b0;
      chan_tvalid <= 1'b0;
      chan_tdata <= {6{random_word()}};
      chan_tuser <= random_word() % 2 == 0;
      chan_tlast <= random_word() % 2 == 0;
    end

    // Without vectors the block takes three chunks with matrices and the configuration beat
    // of a fourth, then holds the channel stream until the first chunk's vectors arrive.
    if (vectors_late && running) begin
      if (chan_tvalid && chan_tready === 1'b0)
        channel_refused++;
      else
        channel_refused = 0;
      if (channel_refused > 6000 || channel_next >= channel_end) begin
        vectors_late = 1'b0;
        $display("cycle %0d: vectors start after %0d chunks opened and %0d channel beats", cycle,
                 chunks_opened, channel_count);
        if (chunks_opened != 4 || !last_channel_opened)
          report_error($sformatf("channel stream held after %0d chunks opened, expected the fourth configuration beat",
                                 chunks_opened));
      end
    end

    // VECTOR DRIVER
    if (vector_fire && !reload) begin
      if (!vector_dummy) begin
        if (probe_state == 1 && vector_next == probe_vector[segment]) begin
          probe_state = 2;
          probe_accept_cycle = cycle;
        end
        vector_next++;
        vector_count++;
      end
      vector_wait = vector_pace - 1;
    end else if (vector_wait > 0 && !vec_tvalid) begin
      vector_wait--;
    end
    present = 1'b0;
    vector_beat = vector_beats[vector_next];
    next_valid = vector_next < vector_end && !vectors_late;
    if (probe_state <= 1 && probe_vector[segment] >= 0 && vector_next == probe_vector[segment]) begin
      // hold the probe until the pipeline has drained and idled
      probe_state = 1;
      if (decision_next < probe_decision[segment] || dec_tvalid === 1'b1)
        idle_before_probe = 0;
      else
        idle_before_probe++;
      next_valid = next_valid && idle_before_probe >= PROBE_IDLE;
    end
    if (probe_state == 2 || (probe_state == 3 && decision_next <= probe_decision[segment]))
      next_valid = 1'b0;
    if (reload) begin
      vector_dummy = 1'b0;
      present = vector_next < vector_end;
    end else if (!vec_tvalid || vector_fire) begin
      present = next_valid && (force_valid || (vector_wait == 0 && !chance(vector_gap_percent)));
    end else begin
      present = !vector_dummy;
    end
    if (present) begin
      vector_dummy = 1'b0;
      vec_tvalid <= 1'b1;
      vec_tdata <= vector_beat[95:0];
      vec_tlast <= vector_beat[96];
    end else if (force_valid) begin
      if (!vector_dummy || vector_fire) begin
        vector_dummy = 1'b1;
        vec_tvalid <= 1'b1;
        vec_tdata <= {3{random_word()}};
        vec_tlast <= 1'b0;
      end
    end else begin
      vector_dummy = 1'b0;
      vec_tvalid <= 1'b0;
      vec_tdata <= {3{random_word()}};
      vec_tlast <= random_word() % 2 == 0;
    end
    reload = 1'b0;

    // SINK
    if (hold_decisions) begin
      dec_tready <= 1'b0;
    end else if (backpressure_burst && !burst_done && decision_count >= 40) begin
      dec_tready <= 1'b0;
      ready_low_cycles++;
      if (ready_low_cycles >= 100) begin
        burst_done = 1'b1;
        ready_percent = 50;
      end
    end else begin
      dec_tready <= chance(ready_percent);
    end

    // STALL AND CHAIN INPUTS
    if (stall_left > 0) begin
      stall_left--;
      west_stall <= 1'b1;
    end else if (stall_start_per_mille > 0 && random_word() % 1000 < stall_start_per_mille) begin
      stall_left = 1 + random_word() % stall_length_max;
      west_stall <= 1'b1;
    end else begin
      west_stall <= 1'b0;
    end
    if (chain_random) begin
      west_slot <= random_word() % 2 == 0;
      west_scan <= 8'(random_word());
      if (!chunk_pinned)
        west_chunk <= 6'(random_word());
    end

    // PROGRESS
    if (channel_fire || vector_fire || decision_fire)
      quiet_cycles = 0;
    else
      quiet_cycles++;
    if (armed && quiet_cycles > QUIET_LIMIT) begin
      report_error($sformatf("no transfer for %0d cycles (segment %0d: channel %0d/%0d, vectors %0d/%0d, decisions %0d/%0d)",
                             quiet_cycles, segment, channel_next - channel_first[segment],
                             channel_end - channel_first[segment], vector_next - vector_first[segment],
                             vector_end - vector_first[segment], decision_next - decision_first[segment],
                             decision_end - decision_first[segment]));
      quiet_cycles = 0;
      error_count = max_errors;
    end
    if (cycle > limit_cycles && !finished) begin
      report_error($sformatf("watchdog: %0d cycles", cycle));
      error_count = max_errors;
    end
    segment_done = channel_next >= channel_end && vector_next >= vector_end && decision_next >= decision_end;
  end

  // SEQUENCE
  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(period_ns / 4.0);
    end
  endtask

  // $finish takes effect at the end of the time step, so the caller must not go on
  task automatic fail_now(string message);
    $display("%s", message);
    $display("BENCH FAIL");
    $finish;
    forever
      #1;
  endtask

  task automatic load_case();
    string folder;
    int word;
    folder = {"tests/cases/", test_name, "/"};
    for (int i = 0; i < CASE_DEPTH; i++)
      case_words[i] = '0;
    $readmemh({folder, "case.hex"}, case_words);
    if (case_words[0] !== MAGIC)
      fail_now({"cannot read ", folder, "case.hex"});
    segment_count = case_words[1];
    if (segment_count < 1 || segment_count > MAX_SEGMENTS)
      fail_now("bad segment count");
    word = 2;
    for (int s = 0; s < segment_count; s++) begin
      channel_first[s] = (s == 0) ? 0 : channel_first[s - 1] + case_words[word - SEGMENT_WORDS];
      vector_first[s] = (s == 0) ? 0 : vector_first[s - 1] + case_words[word - SEGMENT_WORDS + 1];
      decision_first[s] = (s == 0) ? 0 : decision_first[s - 1] + case_words[word - SEGMENT_WORDS + 2];
      reset_word[s] = case_words[word + 3];
      probe_vector[s] = case_words[word + 4] == 0 ? -1 : vector_first[s] + case_words[word + 4] - 1;
      probe_decision[s] = case_words[word + 5] == 0 ? -1 : decision_first[s] + case_words[word + 5] - 1;
      word += SEGMENT_WORDS;
    end
    channel_total = case_words[word];
    vector_total = case_words[word + 1];
    decision_total = case_words[word + 2];
    if (channel_total + 1 > CHANNEL_DEPTH || vector_total + 1 > VECTOR_DEPTH || decision_total + 1 > DECISION_DEPTH)
      fail_now("case too large for the bench");

    // each file ends in a line of ones, so a short or stale file shows
    for (int i = 0; i < CHANNEL_DEPTH; i++)
      channel_beats[i] = '0;
    for (int i = 0; i < VECTOR_DEPTH; i++)
      vector_beats[i] = '0;
    for (int i = 0; i < DECISION_DEPTH; i++)
      decision_beats[i] = '0;
    $readmemh({folder, "chan.hex"}, channel_beats);
    $readmemh({folder, "vec.hex"}, vector_beats);
    $readmemh({folder, "dec.hex"}, decision_beats);
    if (channel_beats[channel_total] !== '1 || vector_beats[vector_total] !== '1
        || decision_beats[decision_total] !== '1)
      fail_now({"case files in ", folder, " do not match case.hex"});
    $display("case %s: %0d segments, %0d channel beats, %0d vectors, %0d decision beats",
             test_name, segment_count, channel_total, vector_total, decision_total);
  endtask

  task automatic start_segment(int s);
    segment = s;
    channel_next = channel_first[s];
    vector_next = vector_first[s];
    decision_next = decision_first[s];
    channel_end = channel_first[s] + case_words[2 + SEGMENT_WORDS * s];
    vector_end = vector_first[s] + case_words[3 + SEGMENT_WORDS * s];
    decision_end = decision_first[s] + case_words[4 + SEGMENT_WORDS * s];
    channel_count = 0;
    vector_count = 0;
    decision_count = 0;
    decisions_in_segment = 0;
    probe_state = 0;
    segment_done = 1'b0;
    running = 1'b1;
  endtask

  task automatic wait_trigger(logic [31:0] trigger);
    int count;
    count = int'(trigger[25:0]);
    forever begin
      if (error_count >= max_errors)
        return;
      case (trigger[31:28])
        4'd1: if (channel_count >= count) return;
        4'd2: if (vector_count >= count) return;
        4'd3: if (decision_count >= count) return;
        default: return;
      endcase
      step();
    end
  endtask

  // reset phases within the cycle, in percent of the period after the rising edge
  int assert_phase [5] = '{5, 30, 50, 70, 95};
  int release_phase [5] = '{60, 15, 85, 40, 25};

  task automatic reset_in_traffic(int s);
    real phase;
    int low_cycles;
    force_valid = 1'b1;
    hold_decisions = reset_word[s][27];
    test_mode = reset_word[s][26];
    step(1 + s % 3);

    // assert at a phase of the cycle
    @(posedge clk);
    phase = period_ns * assert_phase[s % 5] / 100.0;
    #(phase) rst_n = 1'b0;
    $display("cycle %0d: rst_n falls %0d%% into the cycle, test_mode %b, segment %0d: channel %0d, vectors %0d, decisions %0d",
             cycle, assert_phase[s % 5], test_mode, s, channel_count, vector_count, decision_count);

    // switch to the next stream once the registered reset holds every port
    while (!reset_applies)
      step();
    start_segment(s + 1);
    hold_decisions = 1'b0;
    reload = 1'b1;
    low_cycles = 3 + s % 4;
    step(low_cycles - 2);
    @(posedge clk);
    phase = period_ns * release_phase[s % 5] / 100.0;
    #(phase) rst_n = 1'b1;
    first_channel_after_reset = -1;
    first_vector_after_reset = -1;
    while (first_channel_after_reset < 0 || first_vector_after_reset < 0) begin
      if (error_count >= max_errors)
        return;
      step();
    end
    force_valid = 1'b0;
    $display("cycle %0d: first transfers %0d (chan_) and %0d (vec_) cycles after the first cycle out of reset",
             cycle, first_channel_after_reset, first_vector_after_reset);
    step(3);
    test_mode = 1'b0;
  endtask

  initial begin
    // idle inputs
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    chan_tvalid = 1'b0;
    chan_tdata = '0;
    chan_tuser = 1'b0;
    chan_tlast = 1'b0;
    vec_tvalid = 1'b0;
    vec_tdata = '0;
    vec_tlast = 1'b0;
    dec_tready = 1'b0;
    west_slot = 1'b0;
    west_stall = 1'b0;
    west_chunk = '0;
    west_scan = '0;

    cycle = 0;
    reset_sync = 3'b000;
    reset_sampled = 2'b00;
    reset_applies = 1'b0;
    reset_near = 1'b0;
    armed = 1'b0;
    cycles_out_of_reset = 0;
    error_count = 0;
    finished = 1'b0;
    quiet_cycles = 0;
    limit_cycles = 1000000;
    force_valid = 1'b0;
    reload = 1'b0;
    hold_decisions = 1'b0;
    channel_dummy = 1'b0;
    vector_dummy = 1'b0;
    chunk_pinned = 1'b0;
    vector_wait = 0;
    ready_low_cycles = 0;
    burst_done = 1'b0;
    stall_left = 0;
    stall_run = 0;
    channel_due = 0;
    channel_may_wait = 1'b0;
    decisions_in_segment = 0;
    vector_refused = 0;
    channel_refused = 0;
    chunks_opened = 0;
    last_channel_opened = 1'b0;
    trace = $test$plusargs("trace");
    max_errors = 10;
    void'($value$plusargs("max_errors=%d", max_errors));
    last_slot = 1'b0;
    last_stall = 1'b0;
    last_chunk = '0;
    last_decision_pending = 1'b0;
    last_decision = '0;
    first_channel_after_reset = 0;
    first_vector_after_reset = 0;
    reset_release_cycle = 0;
    probe_state = 0;
    probe_accept_cycle = 0;
    probe_valid_cycle = 0;
    idle_before_probe = 0;
    first_decision_cycle = 0;
    last_decision_cycle = 0;
    decisions_measured = 0;
    previous_decision_cycle = 0;
    first_decision_time = 0;
    last_decision_time = 0;
    for (int i = 0; i < 64; i++)
      interval_histogram[i] = 0;
    segment = 0;
    channel_next = 0;
    channel_end = 0;
    vector_next = 0;
    vector_end = 0;
    decision_next = 0;
    decision_end = 0;
    channel_count = 0;
    vector_count = 0;
    decision_count = 0;
    segment_done = 1'b0;
    running = 1'b0;

    // TEST SELECTION
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0)
      random_state = 32'h1;

    channel_gap_percent = 0;
    vector_gap_percent = 0;
    vector_pace = 1;
    ready_percent = 100;
    stall_start_per_mille = 0;
    stall_length_max = 1;
    chain_random = 1'b0;
    check_stall_issue = 1'b0;
    backpressure_burst = 1'b0;
    vectors_late = 1'b0;
    case (test_name)
      "workload", "short_chunks", "ties", "saturation", "config_errors": ;
      "modulation": vectors_late = 1'b1;
      "stalls": begin
        channel_gap_percent = 30;
        vector_gap_percent = 30;
        stall_start_per_mille = 4;
        stall_length_max = 40;
        backpressure_burst = 1'b1;
      end
      "reset": vector_pace = 8;
      "channel_halves": begin
        channel_gap_percent = 50;
        vector_gap_percent = 10;
        ready_percent = 80;
      end
      "chain": begin
        chain_random = 1'b1;
        check_stall_issue = 1'b1;
        stall_start_per_mille = 3;
        stall_length_max = 250;
      end
      default: fail_now({"unknown test ", test_name});
    endcase
    load_case();
    limit_cycles = 20000 + 150 * channel_total + 40 * vector_total;

    // POWER-ON RESET
    wait (clock_running);
    repeat (4) @(posedge clk);
    #(period_ns / 2.0) rst_n = 1'b1;
    step(6);
    dec_tready = 1'b1;
    start_segment(0);

    // SEGMENTS
    for (int s = 0; s < segment_count && error_count < max_errors; s++) begin
      if (reset_word[s] != 0) begin
        hold_decisions = reset_word[s][27];
        wait_trigger(reset_word[s]);
        if (error_count < max_errors)
          reset_in_traffic(s);
      end else begin
        while (!segment_done && error_count < max_errors)
          step();
      end
    end

    // no beat may follow the last one
    finished = 1'b1;
    for (int i = 0; i < TAIL_CYCLES && error_count < max_errors; i++)
      step();

    // FIGURES
    if (probe_vector[segment_count - 1] >= 0 && probe_state == 3 && decisions_measured > 1) begin
      int mode;
      int cycles_per_kvector;
      mode = 1;
      for (int i = 1; i < 64; i++)
        if (interval_histogram[i] > interval_histogram[mode])
          mode = i;
      cycles_per_kvector = ((last_decision_cycle - first_decision_cycle) * 1000 + (decisions_measured - 1) / 2)
                           / (decisions_measured - 1);
      $display("decisions measured %0d over %0d cycles, most frequent interval %0d cycles",
               decisions_measured, last_decision_cycle - first_decision_cycle, mode);
      if (mode * LANES != 60)
        report_error($sformatf("decision interval %0d cycles does not match %0d lanes", mode, LANES));
      // Latency runs from the cycle in which the probe transfers on vec_ to the first cycle
      // with dec_tvalid high, less the fixed cycles ahead of the FIFO read.
      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE cycles_per_kvector %0d", cycles_per_kvector);
      $display("FIGURE latency_cycles %0d", probe_valid_cycle - probe_accept_cycle - READ_OFFSET);

      // window of sustained detection, for the power run
      $display("FIGURE steady_start_ns %0d", longint'(first_decision_time));
      $display("FIGURE steady_end_ns %0d", longint'(last_decision_time));
    end

    if (probe_vector[segment_count - 1] >= 0 && probe_state != 3)
      report_error("latency probe did not complete");
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

endmodule
