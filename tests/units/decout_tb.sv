module decout_tb #(
  parameter int DEPTH = 16,
  parameter int SEED = 1,
  parameter int DELAY = 37,        // issue to winner, as in the detection pipeline
  parameter int SPACING = 5        // fewest cycles between two issues
);

  localparam int CAPACITY = DEPTH + 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 2);
  localparam int MAX_CASES = 8192;
  localparam int RING = 64;
  localparam int WATCHDOG_CYCLES = 400000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // DECISION CASES
  // Each line holds the expected word, mod, perm and the layer levels, from the model.
  logic [56:0] cases [MAX_CASES];
  logic [31:0] count_word [1];
  int          total;
  string       folder;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "/var/cache/mimodet-build/units/lanes";
    end
    count_word[0] = '0;
    $readmemh({folder, "/decout_count.hex"}, count_word);
    total = int'(count_word[0]);
    if (total == 0 || total > MAX_CASES) begin
      $display("decout_tb: no usable cases in %s", folder);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh({folder, "/decout_cases.hex"}, cases, 0, total - 1);
  end

  // DUT
  logic                   in_valid = 1'b0;
  logic [23:0]            in_levels = '0;
  logic [7:0]             in_perm = '0;
  logic                   in_mod = 1'b0;
  logic                   in_last = 1'b0;
  logic                   status_valid = 1'b0;
  logic [23:0]            status_data = '0;
  logic [23:0]            dec_tdata;
  logic                   dec_tuser;
  logic                   dec_tlast;
  logic                   dec_tvalid;
  logic                   dec_tready = 1'b0;
  logic [COUNT_WIDTH-1:0] free_entries;

  decout #(
    .DEPTH(DEPTH)
  ) u_decout (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_levels(in_levels),
    .in_perm(in_perm),
    .in_mod(in_mod),
    .in_last(in_last),
    .status_valid(status_valid),
    .status_data(status_data),
    .dec_tdata(dec_tdata),
    .dec_tuser(dec_tuser),
    .dec_tlast(dec_tlast),
    .dec_tvalid(dec_tvalid),
    .dec_tready(dec_tready),
    .free_entries(free_entries)
  );

  // RESET
  // The reset is driven like a register output, and once more in the middle of the run.
  int  cycle = 0;
  int  reset_at = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 3 || (reset_at > 0 && cycle == reset_at + 4)) begin
      rst <= 1'b0;
    end else if (reset_at > 0 && cycle == reset_at) begin
      rst <= 1'b1;
    end
  end

  // ISSUE AND WINNER STREAM
  // Items travel DELAY cycles from issue to decout. An item is a decision, a decision that ends its chunk,
  // or a chunk end without a decision. By chunk mode the status request comes with the last decision (0),
  // with the first decision (1), or with a separate chunk end after the decisions (2, also empty chunks).
  // Like the issue logic, the bench counts every decision and status request from issue to arrival, and
  // issues only while free_entries exceeds that count plus one.
  typedef struct {
    bit          present;
    bit          decision;
    int          number;
    bit          last;
    bit          status;
    logic [23:0] word;
  } item_t;

  item_t       ring [RING];
  logic [24:0] expected [$];
  int          next_case = 0;
  int          in_flight = 0;
  int          wait_cycles = 0;
  int          chunk_left = 0;
  int          chunk_mode = 0;
  bit          chunk_open = 1'b0;
  bit          chunk_first = 1'b0;
  logic [23:0] chunk_status = '0;
  int          chunks = 0;
  int          ready_percent = 100;
  int          errors = 0;
  int          decisions_out = 0;
  int          statuses_out = 0;
  int          throttled = 0;
  bit          rst_prev = 1'b1;
  bit          hold_prev = 1'b0;
  logic [25:0] beat_prev = '0;
  bit          expect_next = 1'b0;
  int          status_owed = 0;
  int          least_free = CAPACITY;
  bit          done = 1'b0;

  function automatic void clear_ring();
    for (int slot = 0; slot < RING; slot++) begin
      ring[slot].present = 1'b0;
    end
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("decout_tb: cycle %0d: %s", cycle, text);
    end
  endfunction

  initial begin
    void'($urandom(SEED));
    clear_ring();
  end

  always @(negedge clk) begin
    automatic item_t arriving;

    // Reset and credit checks
    if (rst_prev && dec_tvalid) begin
      fail("dec_tvalid high after a reset edge");
    end
    if (rst_prev && free_entries != COUNT_WIDTH'(CAPACITY)) begin
      fail("credit not restored by reset");
    end
    if (!rst_prev && !dec_tvalid && free_entries != COUNT_WIDTH'(CAPACITY - status_owed)) begin
      fail($sformatf("empty queue reports %0d free entries", free_entries));
    end
    if (expect_next && !rst_prev && (!dec_tvalid || expected.size() == 0 || {dec_tuser, dec_tdata} != expected[0])) begin
      fail("decision did not reach dec_tdata in one cycle");
    end
    expect_next = 1'b0;
    if (!rst && int'(free_entries) < least_free) begin
      least_free = int'(free_entries);
    end

    // Output handshake
    if (cycle % 150 == 0) begin
      case ($urandom_range(0, 5))
        0: ready_percent = 0;
        1: ready_percent = 10;
        2: ready_percent = 50;
        3: ready_percent = 90;
        default: ready_percent = 100;
      endcase
    end
    if (hold_prev && !rst_prev && (!dec_tvalid || {dec_tlast, dec_tuser, dec_tdata} != beat_prev)) begin
      fail("beat changed before it was accepted");
    end
    dec_tready = !rst && (done || $urandom_range(1, 100) <= ready_percent);
    if (dec_tvalid && dec_tready) begin
      if (dec_tuser != dec_tlast) begin
        fail("dec_tuser and dec_tlast differ");
      end
      if (expected.size() == 0) begin
        fail($sformatf("extra beat %07h", {dec_tuser, dec_tdata}));
      end else begin
        automatic logic [24:0] want = expected.pop_front();
        if ({dec_tuser, dec_tdata} != want) begin
          fail($sformatf("beat %07h, expected %07h", {dec_tuser, dec_tdata}, want));
        end
      end
      if (dec_tuser) begin
        statuses_out++;
        status_owed--;
      end else begin
        decisions_out++;
      end
    end
    hold_prev = dec_tvalid && !dec_tready;
    beat_prev = {dec_tlast, dec_tuser, dec_tdata};

    // Winners due in this cycle
    arriving = ring[cycle % RING];
    ring[cycle % RING].present = 1'b0;
    in_valid = 1'b0;
    in_last = 1'b0;
    status_valid = 1'b0;
    in_levels = 24'($urandom());
    in_perm = 8'($urandom());
    in_mod = 1'($urandom());
    status_data = 24'($urandom());
    if (rst || rst_prev) begin
      arriving.present = 1'b0;
      clear_ring();
      expected.delete();
      in_flight = 0;
      chunk_open = 1'b0;
      chunk_left = 0;
      hold_prev = 1'b0;
      status_owed = 0;
    end
    if (arriving.present) begin
      if (arriving.decision) begin
        if (free_entries == '0) begin
          fail("decision arrived with no free entry");
        end
        if (!dec_tvalid && expected.size() == 0) begin
          expect_next = 1'b1;
        end
        in_valid = 1'b1;
        in_levels = cases[arriving.number][23:0];
        in_perm = cases[arriving.number][31:24];
        in_mod = cases[arriving.number][32];
        expected.push_back({1'b0, cases[arriving.number][56:33]});
      end
      in_last = arriving.last;
      if (arriving.status) begin
        status_valid = 1'b1;
        status_data = arriving.word;
        status_owed++;
      end
      if (arriving.last) begin
        expected.push_back({1'b1, arriving.word});
      end
    end

    // Issue
    if (wait_cycles > 0) begin
      wait_cycles--;
    end else if (!rst && !rst_prev && (next_case < total || chunk_open)) begin
      if (int'(free_entries) > in_flight + 1) begin
        automatic item_t issued = '{default: 0};
        issued.present = 1'b1;
        if (!chunk_open) begin
          chunk_open = 1'b1;
          chunk_first = 1'b1;
          chunks++;
          chunk_status = 24'($urandom());
          chunk_left = $urandom_range(0, 9) == 0 ? 0 : $urandom_range(1, $urandom_range(0, 3) == 0 ? 40 : 6);
          if (chunk_left > total - next_case) begin
            chunk_left = total - next_case;
          end
          chunk_mode = chunk_left == 0 ? 2 : $urandom_range(0, 2);
        end
        issued.word = chunk_status;
        if (chunk_left > 0) begin
          automatic bit end_here;
          chunk_left--;
          end_here = chunk_left == 0 && chunk_mode != 2;
          issued.decision = 1'b1;
          issued.number = next_case;
          issued.last = end_here;
          issued.status = chunk_mode == 0 ? end_here : (chunk_mode == 1 && chunk_first);
          next_case++;
          chunk_open = !end_here;
        end else begin
          issued.last = 1'b1;
          issued.status = 1'b1;
          chunk_open = 1'b0;
        end
        chunk_first = 1'b0;
        ring[(cycle + DELAY) % RING] = issued;
        in_flight += int'(issued.decision) + int'(issued.status);
        wait_cycles = SPACING - 1 + ($urandom_range(0, 3) == 0 ? $urandom_range(1, 6) : 0);
      end else begin
        throttled++;
      end
    end

    // An arriving item leaves the count only when its entries show in free_entries.
    if (arriving.present) begin
      in_flight -= int'(arriving.decision) + int'(arriving.status);
    end

    if (reset_at < 0 && next_case > total / 2) begin
      reset_at = cycle + 2;
    end
    if (next_case >= total && !chunk_open && in_flight == 0 && !done) begin
      done = 1'b1;
    end
    rst_prev = rst;
  end

  // END OF TEST
  initial begin
    wait (done);
    repeat (CAPACITY + 5) @(posedge clk);
    $display("decout_tb: DEPTH=%0d, %0d chunks, %0d decisions and %0d status beats out, reset in cycle %0d",
             DEPTH, chunks, decisions_out, statuses_out, reset_at);
    $display("decout_tb: %0d issue cycles held by credit, fewest free entries %0d, %0d errors",
             throttled, least_free, errors);
    if (errors == 0 && expected.size() == 0 && decisions_out > total / 3 && statuses_out > 0 && reset_at > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("decout_tb: watchdog expired after %0d cycles", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
