module tables_tb;

  localparam int SLOT_CYCLES = 4;
  localparam int READ_LATENCY = 3;
  localparam int SCHEDULE_DEPTH = 64;

  logic              clk = 1'b0;
  logic              rst_n_in = 1'b0;
  logic              scan_en = 1'b0;
  logic [2:0]        slot_phase = '0;
  logic              read_valid = 1'b0;
  logic              read_set = 1'b0;
  logic              read_parity = 1'b0;
  logic [7:0]        read_address = '0;
  logic [1:0]        reads_pending = '0;
  logic [1:0][127:0] read_data;
  logic              wr_valid = 1'b0;
  logic              wr_ready;
  logic [5:0]        wr_station = '0;
  logic [2:0]        wr_dir = '0;
  logic [127:0]      wr_data = '0;
  logic              detinv_idle = 1'b1;
  logic              hold;
  logic              matrix_event;
  logic              swap_request = 1'b0;
  logic              accept_set;
  logic              accept_loaded;
  logic              active_set;
  logic              swap_pending;
  logic              active_loaded;
  logic              clearing;
  logic [1:0]        set_loaded;

  jcu_tables #(.NUM_CMUL(4)) dut (.*);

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

  // reference memory
  // stored holds every word written to a set, and image the contents the set went live
  // with. reads of a set compare against its image, because a set is never written while
  // it is active or while reads of it are still to come.
  logic [127:0] stored [2][2][256];
  logic [127:0] image [2][2][256];
  logic [1:0]   loaded_model = '0;
  logic         active_model = 1'b0;

  // read schedule of accepted visibilities
  logic         scheduled [SCHEDULE_DEPTH];
  logic         scheduled_set [SCHEDULE_DEPTH];
  logic         scheduled_parity [SCHEDULE_DEPTH];
  logic [7:0]   scheduled_address [SCHEDULE_DEPTH];
  int           reads_to_come [2] = '{0, 0};
  longint       next_accept = 0;
  logic         accept_taken = 1'b0;
  logic         accept_taken_set;

  // reads in flight and the channel registers
  logic         due [READ_LATENCY + 1];
  logic         due_set [READ_LATENCY + 1];
  logic         due_parity [READ_LATENCY + 1];
  logic [7:0]   due_address [READ_LATENCY + 1];
  logic         due_tail [READ_LATENCY + 1];
  logic [127:0] due_word [READ_LATENCY + 1];
  logic [127:0] channel_word [2];
  logic         channel_known [2] = '{1'b0, 1'b0};

  // write source
  logic         word_open = 1'b0;
  logic         hold_previous = 1'b1;
  int           solution_words = 0;
  logic [8:0]   recent [2][16];
  int           recent_count [2] = '{0, 0};

  // control
  logic         in_reset = 1'b1;
  logic         reset_active = 1'b1;
  logic         traffic = 1'b0;
  logic         writes_enabled = 1'b0;
  logic         sweep_read = 1'b0;
  logic         sweep_set;
  logic [8:0]   sweep_index;
  logic         clearing_previous = 1'b1;
  logic         active_previous = 1'b0;
  longint       release_cycle = 64'h7fff_ffff_ffff_ffff;
  int           clear_cycles = 0;
  longint       pending_since = 0;
  logic         swap_expected = 1'b0;

  // coverage
  int reads = 0;
  int tail_reads = 0;
  int words = 0;
  int words_under_tail = 0;
  int tail_targets = 0;
  int swaps = 0;
  int repeat_requests = 0;
  int resets = 0;
  int words_since_reset = 0;
  int matrix_events = 0;

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void clear_model();
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 2; p++)
        for (int a = 0; a < 256; a++) begin
          stored[s][p][a] = '0;
          image[s][p][a] = '0;
        end
    for (int k = 0; k < SCHEDULE_DEPTH; k++)
      scheduled[k] = 1'b0;
    for (int k = 0; k <= READ_LATENCY; k++)
      due[k] = 1'b0;
    reads_to_come = '{0, 0};
    recent_count = '{0, 0};
    channel_known = '{1'b0, 1'b0};
    loaded_model = '0;
    active_model = 1'b0;
    active_previous = 1'b0;
    accept_taken = 1'b0;
    swap_expected = 1'b0;
    word_open = 1'b0;
    solution_words = 0;
    words_since_reset = 0;
    matrix_events = 0;
  endfunction

  // the last scheduled read of a set, from two cycles ahead on
  function automatic bit later_read(input logic set, output int slot);
    for (int k = SCHEDULE_DEPTH - 1; k > 1; k--) begin
      slot = int'((cycle + k) % SCHEDULE_DEPTH);
      if (scheduled[slot] && scheduled_set[slot] == set)
        return 1'b1;
    end
    slot = -1;
    return 1'b0;
  endfunction

  // observe the outputs after the last rising edge
  task automatic observe();
    int slot;
    logic set;
    logic [1:0] returned;
    string kind;

    slot = int'(cycle % (READ_LATENCY + 1));
    returned = '0;
    if (due[slot]) begin
      set = due_set[slot];
      kind = due_tail[slot] ? "old-set read after a swap" : "read";
      check(read_data[set] === due_word[slot],
            $sformatf("%s of set %0d parity %0d address %h returned %h, expected %h", kind, set,
                      due_parity[slot], due_address[slot], read_data[set], due_word[slot]));
      channel_word[set] = read_data[set];
      channel_known[set] = 1'b1;
      returned[set] = 1'b1;
      due[slot] = 1'b0;
    end

    // the channel register holds its word until the next read of its set returns
    for (int s = 0; s < 2; s++)
      if (channel_known[s] && !returned[s])
        check(read_data[s] === channel_word[s],
              $sformatf("read_data[%0d] changed to %h without a read, holding %h", s, read_data[s],
                        channel_word[s]));

    if (in_reset)
      return;

    if (matrix_event)
      matrix_events++;

    // set swap
    if (active_set !== active_previous) begin
      check(swap_expected, "sets changed without a pending request");
      check(cycle % SLOT_CYCLES == 0, "sets changed off the slot boundary");
      swap_expected = 1'b0;
      active_model = active_set;
      loaded_model[active_set] = 1'b1;
      for (int p = 0; p < 2; p++)
        for (int a = 0; a < 256; a++)
          image[active_set][p][a] = stored[active_set][p][a];
      swaps++;
    end
    active_previous = active_set;
    check(active_set === active_model, "active_set");
    check(set_loaded === loaded_model, $sformatf("set_loaded %b, expected %b", set_loaded, loaded_model));
    check(active_loaded === loaded_model[active_model], "active_loaded");
    check(swap_pending === swap_expected, "swap_pending");
    check(hold === (clearing | swap_expected), "hold");
    if (swap_expected)
      check(cycle - pending_since < 200, "swap did not complete");

    if (accept_taken) begin
      check(accept_taken_set === active_set, "visibility at the swap edge took the old set");
      accept_taken = 1'b0;
    end
  endtask

  // schedule the table reads of one visibility
  task automatic accept_visibility();
    int directions;
    logic [5:0] station_i;
    logic [5:0] station_j;
    longint when;

    directions = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 8) : 8;
    station_i = pick_station();
    station_j = ($urandom_range(0, 3) == 0) ? station_i : pick_station();
    accept_taken = 1'b1;
    accept_taken_set = accept_set;
    check(accept_loaded === (accept_set != active_model || loaded_model[active_model]), "accept_loaded");

    // inv(Ji,d) in the first cycle of the slot, inv(Jj,d) in the third cycle of the next
    for (int d = 0; d < directions; d++) begin
      when = cycle + 1 + SLOT_CYCLES * d;
      schedule_read(when, accept_set, station_i[0], {station_i[5:1], 3'(d)});
      schedule_read(when + SLOT_CYCLES + 2, accept_set, station_j[0], {station_j[5:1], 3'(d)});
    end
    next_accept = cycle + SLOT_CYCLES * directions;
  endtask

  task automatic schedule_read(input longint when, input logic set, input logic parity,
                               input logic [7:0] address);
    int slot;

    slot = int'(when % SCHEDULE_DEPTH);
    check(!scheduled[slot], "schedule collision in the testbench");
    scheduled[slot] = 1'b1;
    scheduled_set[slot] = set;
    scheduled_parity[slot] = parity;
    scheduled_address[slot] = address;
    reads_to_come[set]++;
  endtask

  // stations come mostly from a small pool so that writes meet reads
  function automatic logic [5:0] pick_station();
    return ($urandom_range(0, 3) == 0) ? 6'($urandom) : 6'($urandom_range(0, 5));
  endfunction

  task automatic issue_read(input logic set, input logic parity, input logic [7:0] address);
    int slot;

    read_valid = 1'b1;
    read_set = set;
    read_parity = parity;
    read_address = address;
    reads_pending[set] = 1'b1;
    slot = int'((cycle + READ_LATENCY) % (READ_LATENCY + 1));
    due[slot] = 1'b1;
    due_set[slot] = set;
    due_parity[slot] = parity;
    due_address[slot] = address;
    due_tail[slot] = set != active_model;
    due_word[slot] = image[set][parity][address];
    reads++;
    if (set != active_model)
      tail_reads++;
  endtask

  // drive the inputs for the next rising edge
  task automatic drive();
    int slot;
    int target;
    logic set;
    logic [8:0] word_index;
    logic [7:0] address;
    logic parity;

    slot_phase = 3'(cycle % SLOT_CYCLES);
    read_valid = 1'b0;
    read_set = 1'($urandom);
    read_parity = 1'($urandom);
    read_address = 8'($urandom);
    swap_request = 1'b0;

    if (!rst_n_in && !reset_active)
      release_cycle = cycle;
    if (rst_n_in && reset_active)
      release_cycle = 64'h7fff_ffff_ffff_ffff;
    rst_n_in = !reset_active;

    if (in_reset) begin
      reads_pending = 2'($urandom);
      wr_valid = 1'b0;
      detinv_idle = 1'b1;
      return;
    end

    // a visibility is accepted in the last cycle of a slot
    if (traffic && !clearing && cycle % SLOT_CYCLES == SLOT_CYCLES - 1 && cycle >= next_accept
        && $urandom_range(0, 3) != 0)
      accept_visibility();

    // reads still to come include this cycle's
    reads_pending[0] = reads_to_come[0] > 0;
    reads_pending[1] = reads_to_come[1] > 0;

    slot = int'(cycle % SCHEDULE_DEPTH);
    if (scheduled[slot]) begin
      issue_read(scheduled_set[slot], scheduled_parity[slot], scheduled_address[slot]);
      scheduled[slot] = 1'b0;
      reads_to_come[scheduled_set[slot]]--;
    end else if (sweep_read) begin
      issue_read(sweep_set, sweep_index[8], sweep_index[7:0]);
    end else if (!clearing && (clearing_previous || (traffic && $urandom_range(0, 2) == 0))) begin

      // extra read, of the active set or of the old set while its reads are still to come
      set = active_model;
      if (!swap_expected && later_read(!active_model, target) && $urandom_range(0, 1) == 0)
        set = !active_model;
      if (recent_count[set] > 0 && $urandom_range(0, 1) == 0)
        word_index = recent[set][$urandom_range(0, recent_count[set] - 1)];
      else
        word_index = 9'($urandom);
      issue_read(set, word_index[8], word_index[7:0]);
    end
    clearing_previous = clearing;

    // write source
    // a source that starts a word in the first cycle of hold still hands it over
    if (!word_open && writes_enabled && solution_words > 0 && (!hold || !hold_previous)
        && $urandom_range(0, 2) != 0) begin
      word_open = 1'b1;
      solution_words--;
      if (later_read(!active_model, target) && $urandom_range(0, 3) != 0) begin
        parity = scheduled_parity[target];
        address = scheduled_address[target];
        tail_targets++;
      end else begin
        {address[7:3], parity} = pick_station();
        address[2:0] = 3'($urandom);
      end
      wr_station = {address[7:3], parity};
      wr_dir = address[2:0];
      wr_data = random_word();
    end
    wr_valid = word_open;
    detinv_idle = !word_open;
    hold_previous = hold;

    if (wr_valid && wr_ready) begin
      set = !active_model;
      stored[set][wr_station[0]][{wr_station[5:1], wr_dir}] = wr_data;
      recent[set][recent_count[set] % 16] = {wr_station[0], wr_station[5:1], wr_dir};
      if (recent_count[set] < 16)
        recent_count[set]++;
      word_open = 1'b0;
      words++;
      words_since_reset++;
      if (reads_pending[set])
        words_under_tail++;
    end

    // a solution ends with a swap, and a second request while one is pending has no effect
    if (writes_enabled && solution_words == 0 && !word_open && !swap_expected && !clearing) begin
      swap_request = 1'b1;
      swap_expected = 1'b1;
      pending_since = cycle;
      solution_words = ($urandom_range(0, 4) == 0) ? 0 : $urandom_range(1, 24);
    end else if (swap_expected && $urandom_range(0, 15) == 0) begin
      swap_request = 1'b1;
      repeat_requests++;
    end
  endtask

  always @(negedge clk) begin
    if (cycle > release_cycle && clearing)
      clear_cycles++;
    observe();
    drive();
    cycle++;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // inputs change only at the falling edge, so the control flags below change at the rising edge
  task automatic apply_reset();
    @(posedge clk);
    reset_active = 1'b1;
    in_reset = 1'b1;
    traffic = 1'b0;
    writes_enabled = 1'b0;
    sweep_read = 1'b0;
    clear_model();
    clear_cycles = 0;
    resets++;
    wait_cycles(4);
    @(posedge clk);
    reset_active = 1'b0;
    wait_cycles(2);
    @(posedge clk);
    in_reset = 1'b0;
    do
      @(negedge clk);
    while (clearing);

    // the first cycle after the clear has a read of its own
    wait_cycles(READ_LATENCY + 2);
    check(clear_cycles == 256, $sformatf("table clear took %0d cycles", clear_cycles));
  endtask

  // read every word of one set, with its reads marked as still to come
  task automatic sweep(input logic set);
    @(posedge clk);
    sweep_set = set;
    sweep_index = '0;
    sweep_read = 1'b1;
    reads_to_come[set]++;
    for (int k = 0; k < 512; k++) begin
      @(negedge clk);
      @(posedge clk);
      sweep_index++;
    end
    sweep_read = 1'b0;
    reads_to_come[set]--;
    wait_cycles(READ_LATENCY + 1);
  endtask

  task automatic run_traffic(input int count);
    @(posedge clk);
    traffic = 1'b1;
    writes_enabled = 1'b1;
    solution_words = $urandom_range(1, 24);
    wait_cycles(count);

    // drain the source and the pending swap
    @(posedge clk);
    writes_enabled = 1'b0;
    wait_cycles(200);
    @(posedge clk);
    traffic = 1'b0;
    wait_cycles(80);
    check(matrix_events == words_since_reset,
          $sformatf("%0d matrix events for %0d words", matrix_events, words_since_reset));
  endtask

  initial begin
    int traffic_cycles;

    if (!$value$plusargs("cycles=%d", traffic_cycles))
      traffic_cycles = 20000;

    // reset from a random state, then check the clear in all four tables
    apply_reset();
    sweep(1'b0);
    sweep(1'b1);
    run_traffic(traffic_cycles);
    sweep(active_model);

    // reset in mid-traffic
    @(posedge clk);
    traffic = 1'b1;
    writes_enabled = 1'b1;
    solution_words = 8;
    wait_cycles($urandom_range(100, 400));
    apply_reset();
    sweep(1'b0);
    sweep(1'b1);
    run_traffic(traffic_cycles / 2);
    sweep(active_model);

    $display("coverage: %0d reads, %0d of the old set after a swap", reads, tail_reads);
    $display("coverage: %0d words, %0d taken while the shadow set had reads to come, %0d aimed at such a read",
             words, words_under_tail, tail_targets);
    $display("coverage: %0d swaps, %0d repeated requests, %0d resets", swaps, repeat_requests, resets);
    check(reads > 10000 && tail_reads > 500 && words > 2000 && words_under_tail > 200 && swaps > 100,
          "coverage below the plan");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #10_000_000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
