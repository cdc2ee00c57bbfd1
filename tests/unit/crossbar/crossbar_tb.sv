module crossbar_tb #(
  parameter int NUM_CMUL = 4
);

  localparam int SLOT_CYCLES = (16 + NUM_CMUL - 1) / NUM_CMUL;

  // a request in cycle c reaches the channel register at edge c + 3 and the
  // crossbar register at edge c + 4, which the bench sees at edge c + 5
  localparam int CHANNEL_EDGE = 3;
  localparam int SEEN_EDGE = 5;

  typedef struct packed {
    logic         a;
    logic         c;
    logic         set;
    logic         loaded;
    logic         parity;
    logic [7:0]   address;
    logic [2:0]   dir;
    logic         last;
  } request_t;

  typedef struct packed {
    longint       at;
    logic         set;
    logic [127:0] word;
  } channel_write_t;

  typedef struct packed {
    logic [127:0] vis;
    logic [127:0] inv;
    logic         zero;
    logic [27:0]  tag;
  } operand_t;

  logic              clk = 1'b0;
  logic              rst_n_in = 1'b0;
  logic              scan_en = 1'b0;
  logic              issue_a = 1'b0;
  logic              issue_c = 1'b0;
  logic              issue_set = 1'b0;
  logic              issue_loaded = 1'b0;
  logic [2:0]        issue_dir = '0;
  logic              issue_last = 1'b0;
  logic [1:0][127:0] read_data;
  logic [127:0]      vis;
  logic [5:0]        sta_i;
  logic [5:0]        sta_j;
  logic [11:0]       chan;
  logic              av_valid;
  logic [127:0]      av_vis;
  logic [127:0]      av_inv;
  logic              av_zero;
  logic [27:0]       av_tag;
  logic              cb_valid;
  logic [127:0]      cb_inv;
  logic              cb_zero;

  jcu_crossbar #(
    .NUM_CMUL(NUM_CMUL)
  ) dut (.*);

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

  // table contents, one word in eight all zero
  logic [127:0] table_word [2][2][256];

  function automatic logic [127:0] random_word();
    if ($urandom_range(0, 7) == 0)
      return 128'd0;
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // schedules keyed by the edge at which they act
  request_t     requests[longint];
  channel_write_t channel_writes[$];
  operand_t     expected_a[longint];
  operand_t     expected_c[longint];

  // visibility source, on the slot grid
  int           phase = 0;
  int           slot = 0;
  int           directions = 0;
  int           idle_slots = 0;
  logic         vis_set;
  logic         vis_loaded;
  logic [127:0] vis_value;
  logic [5:0]   vis_sta_i;
  logic [5:0]   vis_sta_j;
  logic [11:0]  vis_chan;
  request_t     c_requests[longint];
  bit           running = 1'b0;
  bit           checking = 1'b0;

  // coverage
  int a_operands = 0;
  int c_operands = 0;
  int zeroed_c = 0;
  int unloaded_c = 0;
  int idle_cycles = 0;

  operand_t last_a;
  operand_t last_c;

  always @(posedge clk) begin
    request_t request;
    operand_t operand;
    logic [127:0] word;

    cycle++;

    // outputs of the previous cycle
    if (checking) begin
      if (expected_a.exists(cycle)) begin
        operand = expected_a[cycle];
        check(av_valid === 1'b1, "av_valid low for an A request");
        check(av_vis === operand.vis && av_tag === operand.tag,
              $sformatf("A bundle visibility or tag %h %h, expected %h %h",
                        av_vis[31:0], av_tag, operand.vis[31:0], operand.tag));
        check(av_inv === operand.inv && av_zero === operand.zero,
              $sformatf("A operand %h zero %b, expected %h zero %b",
                        av_inv, av_zero, operand.inv, operand.zero));
        expected_a.delete(cycle);
        a_operands++;
      end else begin
        check(av_valid === 1'b0, "av_valid high without an A request");
        check(av_vis === last_a.vis && av_tag === last_a.tag && av_inv === last_a.inv
              && av_zero === last_a.zero, "A bundle changed without an A request");
      end

      if (expected_c.exists(cycle)) begin
        operand = expected_c[cycle];
        check(cb_valid === 1'b1, "cb_valid low for a C request");
        check(cb_inv === operand.inv && cb_zero === operand.zero,
              $sformatf("C operand %h zero %b, expected %h zero %b",
                        cb_inv, cb_zero, operand.inv, operand.zero));
        expected_c.delete(cycle);
        c_operands++;
      end else begin
        check(cb_valid === 1'b0, "cb_valid high without a C request");
        check(cb_inv === last_c.inv && cb_zero === last_c.zero,
              $sformatf("C operand changed without a C request, %h to %h", last_c.inv, cb_inv));
        idle_cycles++;
      end
    end
    last_a = '{vis: av_vis, inv: av_inv, zero: av_zero, tag: av_tag};
    last_c = '{vis: '0, inv: cb_inv, zero: cb_zero, tag: '0};

    // read channels, each holding its word until the next read of its set
    while (channel_writes.size() > 0 && channel_writes[0].at == cycle) begin
      read_data[channel_writes[0].set] <= channel_writes[0].word;
      void'(channel_writes.pop_front());
    end

    // slot grid, with a new visibility at the start of a slot
    if (running) begin
      phase = (phase == SLOT_CYCLES - 1) ? 0 : phase + 1;
      if (phase == 0) begin
        slot++;
        if (slot >= directions + idle_slots) begin
          slot = 0;
          directions = $urandom_range(1, 8);
          idle_slots = ($urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : 0;
          vis_set = 1'($urandom);
          vis_loaded = $urandom_range(0, 3) != 0;
          vis_value = {$urandom, $urandom, $urandom, $urandom};
          vis_sta_i = 6'($urandom);
          vis_sta_j = 6'($urandom);
          vis_chan = 12'($urandom);
          vis <= vis_value;
          sta_i <= vis_sta_i;
          sta_j <= vis_sta_j;
          chan <= vis_chan;
        end
      end
    end

    // requests as the sequencer issues them
    request = '0;
    if (running && phase == 0 && slot < directions) begin
      request.a = 1'b1;
      request.set = vis_set;
      request.loaded = vis_loaded;
      request.parity = vis_sta_i[0];
      request.address = {vis_sta_i[5:1], 3'(slot)};
      request.dir = 3'(slot);
      request.last = (slot == directions - 1);
      c_requests[cycle + SLOT_CYCLES + 2] = '{a: 1'b0, c: 1'b1, set: vis_set, loaded: vis_loaded,
                                              parity: vis_sta_j[0],
                                              address: {vis_sta_j[5:1], 3'(slot)},
                                              dir: 3'($urandom), last: 1'($urandom)};
    end else if (c_requests.exists(cycle)) begin
      request = c_requests[cycle];
    end
    c_requests.delete(cycle);

    issue_a <= request.a;
    issue_c <= request.c;
    issue_set <= (request.a | request.c) ? request.set : 1'($urandom);
    issue_loaded <= (request.a | request.c) ? request.loaded : 1'($urandom);
    issue_dir <= request.a ? request.dir : 3'($urandom);
    issue_last <= request.a ? request.last : 1'($urandom);

    // tables answer loaded requests only
    if ((request.a | request.c) && request.loaded) begin
      word = table_word[request.set][request.parity][request.address];
      channel_writes.push_back('{at: cycle + CHANNEL_EDGE, set: request.set, word: word});
    end else begin
      word = 128'd0;
    end

    operand.vis = vis_value;
    operand.tag = {vis_sta_i, vis_sta_j, vis_chan, request.dir, request.last};
    operand.inv = request.loaded ? word : 128'd0;
    operand.zero = ~request.loaded | (word == 128'd0);
    if (request.a)
      expected_a[cycle + SEEN_EDGE] = operand;
    if (request.c) begin
      expected_c[cycle + SEEN_EDGE] = operand;
      if (operand.zero)
        zeroed_c++;
      if (!request.loaded)
        unloaded_c++;
    end
  end

  initial begin
    for (int s = 0; s < 2; s++)
      for (int p = 0; p < 2; p++)
        for (int a = 0; a < 256; a++)
          table_word[s][p][a] = random_word();
    read_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    vis = '0;
    sta_i = '0;
    sta_j = '0;
    chan = '0;

    repeat (6) @(posedge clk);
    rst_n_in <= 1'b1;
    repeat (4) @(posedge clk);
    checking = 1'b1;
    repeat (3) @(posedge clk);

    phase = SLOT_CYCLES - 1;
    running = 1'b1;

    repeat (20000) @(posedge clk);
    running = 1'b0;
    repeat (3 * SLOT_CYCLES + SEEN_EDGE + 2) @(posedge clk);

    check(expected_a.size() == 0 && expected_c.size() == 0, "operands still expected at the end");
    $display("coverage: %0d A operands, %0d C operands, %0d C zeroed, %0d C of unloaded sets",
             a_operands, c_operands, zeroed_c, unloaded_c);
    $display("coverage: %0d cycles without a C operand", idle_cycles);
    check(a_operands > 1000 && c_operands > 1000 && zeroed_c > 100 && unloaded_c > 100,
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
