module sequencer_tb #(
  parameter int NUM_CMUL = 4
);

  localparam int SLOT_CYCLES = (16 + NUM_CMUL - 1) / NUM_CMUL;

  typedef struct packed {
    logic       a;
    logic       c;
    logic       set;
    logic       loaded;
    logic       parity;
    logic [7:0] address;
    logic [2:0] dir;
    logic       last;
  } request_t;

  typedef struct {
    longint first_slot;
    int     directions;
    logic   set;
    logic   loaded;
  } visibility_t;

  logic       clk = 1'b0;
  logic       rst_n_in = 1'b0;
  logic [2:0] slot_phase = '0;
  logic       accept = 1'b0;
  logic [2:0] accept_ndir_m1 = '0;
  logic       accept_set = 1'b0;
  logic       accept_loaded = 1'b0;
  logic [5:0] sta_i = '0;
  logic [5:0] sta_j = '0;
  logic       busy;
  logic       issue_a;
  logic       issue_c;
  logic       issue_set;
  logic       issue_loaded;
  logic       issue_parity;
  logic [7:0] issue_address;
  logic [2:0] issue_dir;
  logic       issue_last;
  logic       read_valid;
  logic [1:0] reads_pending;

  jcu_sequencer dut (.*);

  always #0.5 clk = ~clk;

  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  // expected requests keyed by the cycle that carries them
  request_t    requests[longint];
  visibility_t in_flight[$];

  bit     running = 1'b0;
  bit     accepting = 1'b0;
  bit     checking = 1'b0;
  int     phase = 0;
  longint free_from = 0;
  logic [5:0] next_sta_i;
  logic [5:0] next_sta_j;

  // coverage
  int a_reads = 0;
  int c_reads = 0;
  int unloaded_requests = 0;
  int pending_checks = 0;
  int idle_checks = 0;

  always @(posedge clk) begin
    request_t request;
    request_t expected;
    visibility_t visibility;
    longint seen;
    bit must_pend;
    bit may_pend;
    int directions;
    logic [5:0] station_i;
    logic [5:0] station_j;

    cycle++;

    // requests of the previous cycle
    if (checking) begin
      seen = cycle - 1;
      expected = requests.exists(seen) ? requests[seen] : '0;
      requests.delete(seen);
      check(issue_a === expected.a && issue_c === expected.c,
            $sformatf("request A %b C %b, expected A %b C %b", issue_a, issue_c, expected.a,
                      expected.c));
      if (expected.a | expected.c) begin
        check(issue_set === expected.set && issue_parity === expected.parity
              && issue_address === expected.address,
              $sformatf("%s request to set %b parity %b address %h, expected %b %b %h",
                        expected.a ? "A" : "C", issue_set, issue_parity, issue_address,
                        expected.set, expected.parity, expected.address));
        check(issue_loaded === expected.loaded,
              $sformatf("%s request of a visibility whose set was %sloaded carries loaded %b",
                        expected.a ? "A" : "C", expected.loaded ? "" : "not ", issue_loaded));
        if (!expected.loaded)
          unloaded_requests++;
      end
      if (expected.a)
        check(issue_dir === expected.dir && issue_last === expected.last,
              $sformatf("A request direction %0d last %b, expected %0d %b", issue_dir, issue_last,
                        expected.dir, expected.last));
      check(read_valid === ((expected.a | expected.c) & expected.loaded),
            $sformatf("read_valid %b for A %b C %b loaded %b", read_valid, expected.a, expected.c,
                      expected.loaded));
      if (read_valid && expected.a)
        a_reads++;
      if (read_valid && expected.c)
        c_reads++;

      // reads_pending is high while a read of a loaded set is still to come, and low once no
      // loaded visibility of that set is within a slot of its last read
      while (in_flight.size() > 0
             && in_flight[0].first_slot + (in_flight[0].directions + 2) * SLOT_CYCLES <= seen)
        void'(in_flight.pop_front());
      for (int s = 0; s < 2; s++) begin
        must_pend = 1'b0;
        may_pend = 1'b0;
        foreach (in_flight[k]) begin
          visibility = in_flight[k];
          if (visibility.loaded && visibility.set == s[0] && visibility.first_slot <= seen) begin
            may_pend = 1'b1;
            if (seen <= visibility.first_slot + visibility.directions * SLOT_CYCLES + 2)
              must_pend = 1'b1;
          end
        end
        if (must_pend) begin
          check(reads_pending[s] === 1'b1,
                $sformatf("reads_pending[%0d] low with reads to come", s));
          pending_checks++;
        end
        if (!may_pend) begin
          check(reads_pending[s] === 1'b0,
                $sformatf("reads_pending[%0d] high with no read of loaded set %0d to come", s, s));
          idle_checks++;
        end
      end
    end

    // the input stage registers the stations at the acceptance edge
    if (accept) begin
      sta_i <= next_sta_i;
      sta_j <= next_sta_j;
    end

    // slot grid, as the input stage runs it
    if (running) begin
      phase = (phase == SLOT_CYCLES - 1) ? 0 : phase + 1;
      slot_phase <= 3'(phase);
    end

    // acceptance in the last cycle of a slot, once the previous visibility has its slots
    accept <= 1'b0;
    accept_ndir_m1 <= 3'($urandom);
    accept_set <= 1'($urandom);
    accept_loaded <= 1'($urandom);
    if (accepting && phase == SLOT_CYCLES - 1 && cycle + 1 >= free_from
        && $urandom_range(0, 3) != 0) begin
      directions = $urandom_range(1, 8);
      visibility.first_slot = cycle + 1;
      visibility.directions = directions;
      visibility.set = 1'($urandom);
      visibility.loaded = $urandom_range(0, 2) != 0;
      station_i = 6'($urandom);
      station_j = 6'($urandom);
      in_flight.push_back(visibility);
      free_from = cycle + 1 + directions * SLOT_CYCLES;

      accept <= 1'b1;
      accept_ndir_m1 <= 3'(directions - 1);
      accept_set <= visibility.set;
      accept_loaded <= visibility.loaded;
      next_sta_i = station_i;
      next_sta_j = station_j;

      // inv(Ji,d) in the first cycle of slot d, inv(Jj,d) in the third cycle of slot d + 1
      for (int d = 0; d < directions; d++) begin
        request = '0;
        request.a = 1'b1;
        request.set = visibility.set;
        request.loaded = visibility.loaded;
        request.parity = station_i[0];
        request.address = {station_i[5:1], 3'(d)};
        request.dir = 3'(d);
        request.last = (d == directions - 1);
        requests[visibility.first_slot + d * SLOT_CYCLES] = request;
        request.a = 1'b0;
        request.c = 1'b1;
        request.parity = station_j[0];
        request.address = {station_j[5:1], 3'(d)};
        requests[visibility.first_slot + (d + 1) * SLOT_CYCLES + 2] = request;
      end
    end
  end

  initial begin
    repeat (6) @(posedge clk);
    rst_n_in <= 1'b1;
    repeat (3) @(posedge clk);
    phase = SLOT_CYCLES - 1;
    running = 1'b1;
    accepting = 1'b1;
    @(posedge clk);
    checking = 1'b1;

    repeat (20000) @(posedge clk);
    accepting = 1'b0;
    wait (in_flight.size() == 0);
    repeat (2 * SLOT_CYCLES) @(posedge clk);

    check(requests.size() == 0, "requests still expected at the end");
    $display("coverage: %0d A reads, %0d C reads, %0d requests of unloaded sets",
             a_reads, c_reads, unloaded_requests);
    $display("coverage: %0d cycles with reads to come, %0d cycles with none", pending_checks,
             idle_checks);
    check(a_reads > 1000 && c_reads > 1000 && unloaded_requests > 1000 && idle_checks > 1000,
          "coverage below the plan");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #1_000_000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
