module jcu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import jcu_model_pkg::*;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_SWAP = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h10;
  localparam logic [7:0] ADDR_FLAGS = 8'h14;
  localparam logic [7:0] ADDR_SINGULAR_COUNT = 8'h18;
  localparam logic [7:0] ADDR_FRAMING_COUNT = 8'h1C;
  localparam logic [7:0] ADDR_SATURATED_COUNT = 8'h20;
  localparam logic [7:0] ADDR_VISIBILITY_COUNT = 8'h24;
  localparam logic [7:0] ADDR_MATRIX_COUNT = 8'h28;

  localparam logic [31:0] ID_VALUE = 32'h4A43_5501;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0010_0000;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int LATENCY = 18;
  localparam int SLOT = 4;
  localparam int BUFFER_DEPTH = 16;
  localparam int RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int CLEAR_CYCLES = 256;
  localparam int JONES_SETTLE = 200;
  localparam int BARRIER_SLACK = 1;
  localparam int SWAP_SETTLE = 4;

  localparam int COUNT_SINGULAR = 0;
  localparam int COUNT_FRAMING = 1;
  localparam int COUNT_SATURATED = 2;
  localparam int COUNT_VISIBILITY = 3;
  localparam int COUNT_MATRIX = 4;
  localparam int FLAG_SINGULAR = 5;
  localparam int FLAG_FRAMING = 6;
  localparam int FLAG_SATURATED = 7;
  localparam int FLAG_ZEROED = 8;
  localparam int TRACKERS = 9;

  localparam int RULE_OKAY = 0;
  localparam int RULE_SLVERR = 1;
  localparam int RULE_EITHER = 2;

  localparam int KIND_EXACT = 0;
  localparam int KIND_RANGE = 1;
  localparam int KIND_FLAGS = 2;
  localparam int KIND_STATUS = 3;
  localparam int KIND_ANY = 4;

  localparam int FRAME_FIRST = 0;
  localparam int FRAME_SECOND = 1;
  localparam int FRAME_DROP = 2;

  // ports

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  logic         vis_valid = 1'b0;
  logic         vis_ready;
  logic [127:0] vis_data = '0;
  logic [5:0]   vis_sta_i = '0;
  logic [5:0]   vis_sta_j = '0;
  logic [11:0]  vis_chan = '0;

  logic         cor_valid;
  logic         cor_ready = 1'b0;
  logic [127:0] cor_data;
  logic [5:0]   cor_sta_i;
  logic [5:0]   cor_sta_j;
  logic [11:0]  cor_chan;
  logic [2:0]   cor_dir;
  logic         cor_last;
  logic [1:0]   cor_flags;

  logic         jm_valid = 1'b0;
  logic         jm_ready;
  logic [63:0]  jm_data = '0;
  logic         jm_last = 1'b0;
  logic [5:0]   jm_station = '0;
  logic [2:0]   jm_dir = '0;

  logic         s_axi_aclk = 1'b0;
  logic         s_axi_aresetn = 1'b1;
  logic [7:0]   s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [7:0]   s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;

  jcu dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .vis_valid(vis_valid),
    .vis_ready(vis_ready),
    .vis_data(vis_data),
    .vis_sta_i(vis_sta_i),
    .vis_sta_j(vis_sta_j),
    .vis_chan(vis_chan),
    .cor_valid(cor_valid),
    .cor_ready(cor_ready),
    .cor_data(cor_data),
    .cor_sta_i(cor_sta_i),
    .cor_sta_j(cor_sta_j),
    .cor_chan(cor_chan),
    .cor_dir(cor_dir),
    .cor_last(cor_last),
    .cor_flags(cor_flags),
    .jm_valid(jm_valid),
    .jm_ready(jm_ready),
    .jm_data(jm_data),
    .jm_last(jm_last),
    .jm_station(jm_station),
    .jm_dir(jm_dir),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready)
  );

  // run options

  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 1.0;
  longint watchdog_cycles = 120000;

  // clocks

  bit clocks_held = 1'b0;
  bit clocks_stopped = 1'b0;
  longint edge_count = 0;

  // clk_axi rises with every second rising edge of clk, from the same process so the edges coincide
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    #(period_ns / 2.0);
    forever begin
      if (clocks_held) begin
        clocks_stopped = 1'b1;
        wait (!clocks_held);
        clocks_stopped = 1'b0;
      end
      clk = 1'b1;
      s_axi_aclk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b1;
      s_axi_aclk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // failure and random numbers

  task automatic fail(input string reason);
    $display("BENCH FAIL %s: %s (edge %0d, %0.3f ns)", test_name, reason, edge_count, $realtime);
    $finish;
  endtask

  // stream 4 fills idle inputs, so the stimulus of streams 0 to 3 does not depend on it
  localparam int IDLE_STREAM = 4;

  longint unsigned random_state [5];

  function automatic int unsigned random32(input int stream);
    longint unsigned x;
    x = random_state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    random_state[stream] = x;
    return x[63:32];
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    return low + int'(random32(stream) % (high - low + 1));
  endfunction

  // matrix words

  function automatic logic [31:0] element(input int real_part, input int imaginary_part);
    logic [15:0] re;
    logic [15:0] im;
    re = real_part[15:0];
    im = imaginary_part[15:0];
    return {im, re};
  endfunction

  function automatic logic [127:0] matrix(input logic [31:0] e00, input logic [31:0] e01,
                                          input logic [31:0] e10, input logic [31:0] e11);
    return {e11, e10, e01, e00};
  endfunction

  function automatic int signed_part(input int stream, input int low, input int high);
    int magnitude;
    magnitude = random_range(stream, low, high);
    return random_range(stream, 0, 1) ? -magnitude : magnitude;
  endfunction

  // diagonal dominant, so the inverse stays mostly inside Q3.13
  function automatic logic [127:0] random_jones();
    return matrix(element(signed_part(0, 4096, 8192), signed_part(0, 0, 4096)),
                  element(signed_part(0, 0, 1536), signed_part(0, 0, 1536)),
                  element(signed_part(0, 0, 1536), signed_part(0, 0, 1536)),
                  element(signed_part(0, 4096, 8192), signed_part(0, 0, 4096)));
  endfunction

  function automatic logic [127:0] random_visibility(input int limit);
    logic [127:0] word;
    for (int k = 0; k < 8; k++)
      word[16*k +: 16] = 16'(signed_part(0, 0, limit));
    return word;
  endfunction

  function automatic logic [127:0] full_scale_visibility();
    logic [127:0] word;
    for (int k = 0; k < 8; k++)
      word[16*k +: 16] = 16'(random32(0));
    return word;
  endfunction

  // stimulus queues

  typedef struct packed {
    logic [127:0] data;
    logic [5:0]   station_i;
    logic [5:0]   station_j;
    logic [11:0]  channel;
  } vis_item_t;

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [5:0]  station;
    logic [2:0]  direction;
  } jones_beat_t;

  vis_item_t vis_items [$];
  jones_beat_t jones_beats [$];
  int vis_gap_percent = 0;
  int jones_gap_percent = 0;
  int cor_ready_percent = 100;

  always @(posedge clk) begin
    if (vis_valid && vis_ready)
      void'(vis_items.pop_front());
    if (!vis_valid || vis_ready) begin
      if (vis_items.size() > 0 && random_range(1, 0, 99) >= vis_gap_percent) begin
        vis_valid <= 1'b1;
        vis_data <= vis_items[0].data;
        vis_sta_i <= vis_items[0].station_i;
        vis_sta_j <= vis_items[0].station_j;
        vis_chan <= vis_items[0].channel;
      end else begin
        vis_valid <= 1'b0;
        vis_data <= {random32(IDLE_STREAM), random32(IDLE_STREAM), random32(IDLE_STREAM), random32(IDLE_STREAM)};
        vis_sta_i <= 6'(random32(IDLE_STREAM));
        vis_sta_j <= 6'(random32(IDLE_STREAM));
        vis_chan <= 12'(random32(IDLE_STREAM));
      end
    end
  end

  always @(posedge clk) begin
    if (jm_valid && jm_ready)
      void'(jones_beats.pop_front());
    if (!jm_valid || jm_ready) begin
      if (jones_beats.size() > 0 && random_range(3, 0, 99) >= jones_gap_percent) begin
        jm_valid <= 1'b1;
        jm_data <= jones_beats[0].data;
        jm_last <= jones_beats[0].last;
        jm_station <= jones_beats[0].station;
        jm_dir <= jones_beats[0].direction;
      end else begin
        jm_valid <= 1'b0;
        jm_data <= {random32(IDLE_STREAM), random32(IDLE_STREAM)};
        jm_last <= 1'(random32(IDLE_STREAM));
        jm_station <= 6'(random32(IDLE_STREAM));
        jm_dir <= 3'(random32(IDLE_STREAM));
      end
    end
  end

  always @(posedge clk)
    cor_ready <= random_range(2, 0, 99) < cor_ready_percent;

  // compute domain state of the bench

  bit checks_on = 1'b0;
  bit axi_checks_on = 1'b0;
  bit scan_session = 1'b0;
  bit scan_compute_flushed = 1'b0;
  bit scan_axi_flushed = 1'b0;

  bit rst_low = 1'b0;
  longint reset_start = -1000;
  longint reset_release = -1000;
  bit axi_rst_low = 1'b0;
  longint axi_reset_start = -1000;
  longint axi_reset_release = -1000;

  int ndir_m1 = 7;
  int ndir_m1_previous = 7;
  longint ndir_change_edge = -1000;
  bit ndir_uncertain = 1'b0;
  int ndir_m1_other = 7;
  logic [31:0] threshold = THRESHOLD_RESET;
  bit threshold_uncertain = 1'b0;
  logic [31:0] threshold_other = THRESHOLD_RESET;

  int active_set = 0;
  bit swap_pending = 1'b0;
  longint swap_request_edge = -1000;
  longint requests_while_pending [$];
  longint last_change_edge = -1000;
  int swap_count = 0;
  longint history_edge [$];
  bit history_change [$];

  logic [127:0] table_image [2][64][8];

  int frame_state = FRAME_FIRST;
  longint first_beat_expected = 0;
  bit barrier_closed = 1'b0;
  longint barrier_fall_lag = 0;
  longint barrier_rise_lag = 0;
  logic [63:0] first_data = '0;
  logic [5:0] first_station = '0;
  logic [2:0] first_direction = '0;
  int matrices_written = 0;
  longint last_second_beat_edge = -1000;
  int framing_errors = 0;
  longint framing_edges [$];

  int grid_phase = -1;
  int reset_phase = -1;
  longint last_accept_edge = -1000;
  int last_accept_dirs = 1;
  longint vis_ready_rise_offset = -1;
  longint jm_ready_rise_offset = -1;
  bit jm_ready_rise_pending = 1'b0;
  bit swap_during_clear = 1'b0;

  // expected outputs

  typedef struct {
    longint       accept_edge;
    logic [127:0] vis;
    logic [5:0]   station_i;
    logic [5:0]   station_j;
    logic [11:0]  channel;
    int           dirs;
    int           dirs_other;
    int           next_dir;
    logic [127:0] data [8];
    logic [1:0]   flags [8];
  } expect_t;

  expect_t expected [$];
  expect_t accepted [$];

  logic [127:0] hand_value [int];
  logic [1:0] hand_flags [int];
  int hand_checked = 0;

  bit latency_check = 1'b0;
  longint latency_max = -1;
  bit full_rate_check = 1'b0;
  bit record_outputs = 1'b0;
  longint output_edges [$];
  bit rate_on = 1'b0;
  int rate_count = 0;
  realtime rate_first = 0.0;
  realtime rate_last = 0.0;
  int outputs_seen = 0;
  int saturated_seen = 0;
  int zeroed_seen = 0;
  int visibilities_accepted = 0;
  int outstanding_log [8];
  int outstanding_peak = 0;

  bit hold_pending = 1'b0;
  logic [127:0] hold_data;
  logic [29:0] hold_tags;

  // alignments of colliding requests that a run has reached, as edge differences
  bit alignments [string];

  function automatic void note_alignment(input string name, input longint difference);
    alignments[$sformatf("%s %0d", name, difference)] = 1'b1;
  endfunction

  task automatic require_alignment(input string name, input int difference);
    string reached;
    reached = "";
    if (!alignments.exists($sformatf("%s %0d", name, difference))) begin
      foreach (alignments[key])
        if (key.substr(0, name.len() - 1) == name)
          reached = {reached, " ", key.substr(name.len() + 1, key.len() - 1)};
      fail($sformatf("stimulus never reached %s at %0d edges, only at%s", name, difference, reached));
    end
  endtask

  // event trackers: each event lands in its counter or flag at some edge in [low, high]

  typedef struct packed {
    int     kind;
    longint low;
    longint high;
  } event_t;

  event_t events [$];
  longint tracker_settled [TRACKERS];
  longint tracker_ambiguous [TRACKERS];
  longint tracker_clear_edge [TRACKERS];

  function automatic void tracker_add(input int k, input longint low, input longint high);
    event_t item;
    item.kind = k;
    item.low = low;
    item.high = high;
    events.push_back(item);
  endfunction

  function automatic void tracker_reset(input int k, input longint at);
    for (int n = events.size() - 1; n >= 0; n--)
      if (events[n].kind == k)
        events.delete(n);
    tracker_settled[k] = 0;
    tracker_ambiguous[k] = 0;
    tracker_clear_edge[k] = at;
  endfunction

  function automatic void tracker_clear(input int k, input longint at);
    for (int n = events.size() - 1; n >= 0; n--)
      if (events[n].kind == k && events[n].high < at)
        events.delete(n);
    tracker_settled[k] = 0;
    tracker_ambiguous[k] = 0;
    tracker_clear_edge[k] = at;
  endfunction

  function automatic void tracker_age(input longint now);
    int k;
    for (int n = events.size() - 1; n >= 0; n--) begin
      if (events[n].high < now) begin
        k = events[n].kind;
        if (events[n].low >= tracker_clear_edge[k])
          tracker_settled[k]++;
        else if (events[n].high >= tracker_clear_edge[k])
          tracker_ambiguous[k]++;
        events.delete(n);
      end
    end
  endfunction

  function automatic void tracker_range(input int k, input longint at, output longint low,
                                        output longint high);
    low = tracker_settled[k];
    high = tracker_settled[k] + tracker_ambiguous[k];
    for (int n = 0; n < events.size(); n++) begin
      if (events[n].kind != k)
        continue;
      if (events[n].low >= tracker_clear_edge[k] && events[n].high <= at)
        low++;
      if (events[n].high >= tracker_clear_edge[k] && events[n].low <= at)
        high++;
    end
  endfunction

  // clip matrix events at a swap, which drains the write path first
  function automatic void tracker_clip(input int k, input longint at);
    for (int n = 0; n < events.size(); n++)
      if (events[n].kind == k && events[n].low <= at && events[n].high > at + 3)
        events[n].high = at + 3;
  endfunction

  // AXI4-Lite state of the bench

  bit aw_held = 1'b0;
  bit w_held = 1'b0;
  logic [7:0] held_addr;
  logic [31:0] held_data;
  logic [3:0] held_strb;

  bit write_active = 1'b0;
  longint write_hold_edge = -1000;
  logic [7:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strb;
  bit write_effect_done = 1'b0;
  int write_rule = RULE_OKAY;
  bit write_resolve = 1'b0;
  longint last_write_effect_edge = -1000;

  logic [95:0] status_reads [$];
  bit slave_free [3];
  bit rvalid_waiting = 1'b0;
  logic [31:0] waiting_rdata;
  logic [1:0] waiting_rresp;
  bit bvalid_waiting = 1'b0;
  logic [1:0] waiting_bresp;
  bit read_active = 1'b0;
  longint read_accept_edge = -1000;
  logic [7:0] read_addr;
  bit read_evaluated = 1'b0;
  int read_rule = RULE_OKAY;
  int read_kind = KIND_ANY;
  logic [31:0] read_value;
  logic [31:0] read_value_other;
  bit read_has_other = 1'b0;
  longint read_low;
  longint read_high;
  logic [3:0] read_flags_must;
  logic [3:0] read_flags_may;

  // compute reset: the port is registered and distributed, so logic is reset from edge start + 2
  function automatic bit compute_in_reset(input longint at);
    if (reset_start < 0 || at < reset_start + 2)
      return 1'b0;
    return rst_low || at <= reset_release + 1;
  endfunction

  function automatic bit outputs_held_low(input longint at);
    if (reset_start < 0 || at < reset_start + 3)
      return 1'b0;
    return rst_low || at <= reset_release + 2;
  endfunction

  function automatic bit near_compute_reset(input longint at);
    if (reset_start < 0)
      return 1'b0;
    return (at >= reset_start && at <= reset_start + 4) ||
           (!rst_low && at >= reset_release - 1 && at <= reset_release + 5);
  endfunction

  function automatic bit register_writable(input logic [7:0] address);
    case (address[7:2])
      6'h01, 6'h02, 6'h04, 6'h05, 6'h06, 6'h07, 6'h08, 6'h09, 6'h0A: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit register_mapped(input logic [7:0] address);
    return address[7:2] <= 6'h0A;
  endfunction

  function automatic logic [31:0] merge_bytes(input logic [31:0] old_value, input logic [31:0] new_value,
                                              input logic [3:0] strobes);
    logic [31:0] merged;
    for (int b = 0; b < 4; b++)
      merged[8*b +: 8] = strobes[b] ? new_value[8*b +: 8] : old_value[8*b +: 8];
    return merged;
  endfunction

  // status register from the swap history since the last compute reset
  function automatic void status_at(input longint at, output logic [31:0] must, output logic [31:0] may);
    int set;
    bit loaded [2];
    bit pending;
    set = 0;
    loaded[0] = 1'b0;
    loaded[1] = 1'b0;
    pending = 1'b0;
    for (int n = 0; n < history_edge.size(); n++) begin
      if (history_edge[n] > at)
        break;
      if (history_change[n]) begin
        set = 1 - set;
        loaded[set] = 1'b1;
        pending = 1'b0;
      end else begin
        pending = 1'b1;
      end
    end
    must = '0;
    must[0] = set[0];
    must[1] = pending;
    must[2] = loaded[set];
    must[4] = loaded[0];
    must[5] = loaded[1];
    may = must;
    if (at < reset_release + CLEAR_CYCLES - 6)
      must[3] = 1'b1;
    if (at <= reset_release + CLEAR_CYCLES + 12)
      may[3] = 1'b1;
  endfunction

  function automatic void set_at(input longint at, output int set, output bit loaded);
    bit loaded_sets [2];
    set = 0;
    loaded_sets[0] = 1'b0;
    loaded_sets[1] = 1'b0;
    for (int n = 0; n < history_edge.size(); n++) begin
      if (history_edge[n] > at)
        break;
      if (history_change[n]) begin
        set = 1 - set;
        loaded_sets[set] = 1'b1;
      end
    end
    loaded = loaded_sets[set];
  endfunction

  // model reset

  task automatic flush_compute(input longint now);
    expected.delete();
    accepted.delete();
    status_reads.delete();
    hold_pending = 1'b0;
    frame_state = FRAME_FIRST;
    first_beat_expected = 0;
    active_set = 0;
    swap_pending = 1'b0;
    requests_while_pending.delete();
    history_edge.delete();
    history_change.delete();
    for (int s = 0; s < 2; s++)
      for (int station = 0; station < 64; station++)
        for (int d = 0; d < 8; d++)
          table_image[s][station][d] = '0;
    ndir_m1 = 7;
    ndir_m1_previous = 7;
    ndir_uncertain = 1'b0;
    threshold = THRESHOLD_RESET;
    threshold_uncertain = 1'b0;
    for (int k = 0; k < TRACKERS; k++)
      tracker_reset(k, now);
    grid_phase = -1;
    last_accept_edge = -1000;
    jm_ready_rise_pending = 1'b1;
    swap_during_clear = 1'b0;
    if (write_active && write_resolve)
      write_resolve = 1'b0;
    checks_on = 1'b1;
    if (scan_session && !scan_en)
      scan_compute_flushed = 1'b1;
  endtask

  task automatic flush_axi();
    rvalid_waiting = 1'b0;
    bvalid_waiting = 1'b0;
    for (int k = 0; k < 3; k++)
      slave_free[k] = 1'b0;
    aw_held = 1'b0;
    w_held = 1'b0;
    write_active = 1'b0;
    write_resolve = 1'b0;
    read_active = 1'b0;
    axi_checks_on = 1'b1;
    if (scan_session && !scan_en)
      scan_axi_flushed = 1'b1;
  endtask

  // monitor steps

  task automatic track_resets(input longint now);
    if (!rst_n) begin
      if (!rst_low) begin
        rst_low = 1'b1;
        reset_start = now;
      end
    end else if (rst_low) begin
      rst_low = 1'b0;
      reset_release = now;
    end
    if (s_axi_aclk) begin
      if (!s_axi_aresetn) begin
        if (!axi_rst_low) begin
          axi_rst_low = 1'b1;
          axi_reset_start = now;
        end
      end else if (axi_rst_low) begin
        axi_rst_low = 1'b0;
        axi_reset_release = now;
      end
    end
  endtask

  task automatic check_port_levels(input longint now);
    if ($isunknown({vis_ready, cor_valid, jm_ready}))
      fail("unknown level on a control output");
    if (cor_valid && $isunknown({cor_data, cor_sta_i, cor_sta_j, cor_chan, cor_dir, cor_last, cor_flags}))
      fail("unknown level on the corrected stream while cor_valid");
    if (outputs_held_low(now) && (vis_ready || jm_ready || cor_valid))
      fail($sformatf("port active while the compute domain is in reset (vis_ready %b jm_ready %b cor_valid %b)",
                     vis_ready, jm_ready, cor_valid));
  endtask

  task automatic open_swap(input longint at);
    swap_pending = 1'b1;
    barrier_closed = 1'b0;
    swap_request_edge = at;
    history_edge.push_back(at);
    history_change.push_back(1'b0);
    if (jm_ready_rise_pending)
      swap_during_clear = 1'b1;
  endtask

  // a request taken while a swap is pending has no effect, unless it is taken at the edge where the
  // sets change or later, which the bench learns only a few edges after that edge
  task automatic commit_swap(input longint change_edge);
    longint next_request;
    if (change_edge < swap_request_edge + 1)
      fail("sets changed before the swap request reached the registers");
    active_set = 1 - active_set;
    swap_pending = 1'b0;
    swap_count++;
    last_change_edge = change_edge;
    history_edge.push_back(change_edge);
    history_change.push_back(1'b1);
    tracker_clip(COUNT_MATRIX, change_edge);
    tracker_clip(COUNT_SINGULAR, change_edge);
    tracker_clip(FLAG_SINGULAR, change_edge);
    next_request = -1;
    foreach (requests_while_pending[n]) begin
      if (requests_while_pending[n] >= change_edge - 2)
        note_alignment("SWAP request against the change", requests_while_pending[n] - change_edge);
      if (next_request < 0 && requests_while_pending[n] >= change_edge)
        next_request = requests_while_pending[n];
    end
    requests_while_pending.delete();
    if (next_request >= 0)
      open_swap(next_request);
  endtask

  // jm_ready must fall once the request is visible and no matrix is open, and it rises again at
  // most SWAP_SETTLE - 1 edges after the slot boundary where the sets change
  task automatic track_swap(input longint now);
    longint since;
    longint change;
    if (!swap_pending || now < swap_request_edge + 2)
      return;
    if (frame_state != FRAME_FIRST) begin
      barrier_closed = 1'b0;
      return;
    end
    since = first_beat_expected > swap_request_edge + 2 ? first_beat_expected : swap_request_edge + 2;
    if (!jm_ready) begin
      if (!barrier_closed && now - since > barrier_fall_lag)
        barrier_fall_lag = now - since;
      barrier_closed = 1'b1;
    end else if (barrier_closed) begin
      change = now - 1;
      if (grid_phase >= 0)
        while (change % SLOT != grid_phase)
          change--;
      if (now - 1 - change > barrier_rise_lag)
        barrier_rise_lag = now - 1 - change;
      commit_swap(change);
    end else if (now >= since + BARRIER_SLACK) begin
      fail("jm_ready did not fall for the swap barrier");
    end
  endtask

  task automatic track_clear(input longint now);
    if (!jm_ready_rise_pending || rst_low || reset_release < 0 || now <= reset_release)
      return;
    if (jm_ready) begin
      jm_ready_rise_pending = 1'b0;
      jm_ready_rise_offset = now - reset_release;
      if (!swap_during_clear && jm_ready_rise_offset != CLEAR_CYCLES + 3)
        fail($sformatf("jm_ready rose %0d cycles after the compute reset", jm_ready_rise_offset));
    end else if (now > reset_release + CLEAR_CYCLES + 3 && !swap_during_clear && !swap_pending) begin
      fail("jm_ready did not rise after the table clear");
    end
  endtask

  task automatic register_output_events(input expect_t entry, input int first_dir, input int last_dir);
    longint landing;
    for (int d = first_dir; d < last_dir; d++) begin
      landing = entry.accept_edge + LATENCY + 1 + SLOT * d;
      if (entry.flags[d][0]) begin
        tracker_add(COUNT_SATURATED, landing, landing);
        tracker_add(FLAG_SATURATED, landing, landing);
      end
      if (entry.flags[d][1])
        tracker_add(FLAG_ZEROED, landing, landing);
    end
  endtask

  // the set of a visibility is settled once any swap at its acceptance edge has been seen
  task automatic finalize_visibility(input longint now);
    correct_result_t result;
    logic [127:0] inverse_i;
    logic [127:0] inverse_j;
    expect_t fresh;
    int set;
    bit loaded;
    bit zeroed;
    int most;
    int fewest;
    if (accepted.size() == 0 || now < accepted[0].accept_edge + SWAP_SETTLE)
      return;
    fresh = accepted.pop_front();
    set_at(fresh.accept_edge, set, loaded);
    most = fresh.dirs_other > fresh.dirs ? fresh.dirs_other : fresh.dirs;
    fewest = (fresh.dirs_other != 0 && fresh.dirs_other < fresh.dirs) ? fresh.dirs_other : fresh.dirs;
    for (int d = 0; d < most; d++) begin
      inverse_i = loaded ? table_image[set][fresh.station_i][d] : '0;
      inverse_j = loaded ? table_image[set][fresh.station_j][d] : '0;
      result = model_correct(fresh.vis, inverse_i, inverse_j);
      zeroed = inverse_i == '0 || inverse_j == '0;
      if (result.zeroed != zeroed)
        fail("reference model and bench disagree on a zeroed inverse");
      if (zeroed && result.data != '0)
        fail("reference model gives data for a zeroed inverse");
      fresh.data[d] = result.data;
      fresh.flags[d] = {zeroed, result.saturated};
    end
    register_output_events(fresh, 0, fewest);
    expected.push_back(fresh);
  endtask

  // outputs held to the latency, by the conditions that must not move it
  int latency_outputs = 0;
  int latency_same_parity = 0;
  int latency_other_parity = 0;
  int latency_across_swap = 0;
  int latency_during_writes = 0;

  function automatic void count_latency_case(input longint accept_edge, input logic [5:0] station_i,
                                             input logic [5:0] station_j);
    bit near_swap;
    near_swap = 1'b0;
    foreach (history_edge[n])
      if (history_change[n] && history_edge[n] > accept_edge && history_edge[n] <= accept_edge + 8 * SLOT)
        near_swap = 1'b1;
    latency_outputs++;
    if (station_i[0] == station_j[0])
      latency_same_parity++;
    else
      latency_other_parity++;
    if (near_swap)
      latency_across_swap++;
    if (last_second_beat_edge >= accept_edge - 16 * SLOT)
      latency_during_writes++;
  endfunction

  task automatic check_output(input longint now);
    int d;
    int fewest;
    int most;
    bit last;
    longint latency;
    int key;
    if (hold_pending) begin
      if (!cor_valid || cor_data !== hold_data ||
          {cor_sta_i, cor_sta_j, cor_chan, cor_dir, cor_last, cor_flags} !== hold_tags)
        fail("corrected output changed while cor_ready was low");
    end
    hold_pending = cor_valid && !cor_ready;
    hold_data = cor_data;
    hold_tags = {cor_sta_i, cor_sta_j, cor_chan, cor_dir, cor_last, cor_flags};
    if (!(cor_valid && cor_ready))
      return;
    if (expected.size() == 0)
      fail($sformatf("corrected matrix (chan %0d dir %0d) with no visibility outstanding", cor_chan, cor_dir));
    d = expected[0].next_dir;
    if (expected[0].dirs_other != 0) begin
      fewest = expected[0].dirs_other < expected[0].dirs ? expected[0].dirs_other : expected[0].dirs;
      most = expected[0].dirs_other > expected[0].dirs ? expected[0].dirs_other : expected[0].dirs;
      if (d == fewest - 1) begin
        expected[0].dirs = cor_last ? fewest : most;
        expected[0].dirs_other = 0;
        if (!cor_last)
          register_output_events(expected[0], fewest, most);
      end
    end
    last = d == expected[0].dirs - 1;
    if (cor_dir != 3'(d))
      fail($sformatf("cor_dir %0d, expected %0d (chan %0d)", cor_dir, d, expected[0].channel));
    if (cor_sta_i != expected[0].station_i || cor_sta_j != expected[0].station_j ||
        cor_chan != expected[0].channel)
      fail($sformatf("tags %0d/%0d/%0d, expected %0d/%0d/%0d (dir %0d)", cor_sta_i, cor_sta_j, cor_chan,
                     expected[0].station_i, expected[0].station_j, expected[0].channel, d));
    if (cor_last != last)
      fail($sformatf("cor_last %b on dir %0d of %0d (chan %0d)", cor_last, d, expected[0].dirs,
                     expected[0].channel));
    if (cor_data !== expected[0].data[d])
      fail($sformatf("cor_data %h, expected %h (stations %0d/%0d chan %0d dir %0d)", cor_data,
                     expected[0].data[d], cor_sta_i, cor_sta_j, cor_chan, d));
    if (cor_flags !== expected[0].flags[d])
      fail($sformatf("cor_flags %b, expected %b (stations %0d/%0d chan %0d dir %0d)", cor_flags,
                     expected[0].flags[d], cor_sta_i, cor_sta_j, cor_chan, d));
    key = {cor_chan, cor_dir};
    if (hand_value.exists(key)) begin
      if (cor_data !== hand_value[key] || cor_flags !== hand_flags[key])
        fail($sformatf("hand-worked case chan %0d dir %0d gave %h flags %b, expected %h flags %b", cor_chan,
                       cor_dir, cor_data, cor_flags, hand_value[key], hand_flags[key]));
      hand_checked++;
    end
    latency = now - 1 - expected[0].accept_edge - SLOT * d;
    if (latency_check && latency != LATENCY)
      fail($sformatf("latency %0d cycles on chan %0d dir %0d", latency, cor_chan, d));
    if (latency_check)
      count_latency_case(expected[0].accept_edge, expected[0].station_i, expected[0].station_j);
    if (latency_check && d == 0 && latency > latency_max)
      latency_max = latency;
    if (record_outputs)
      output_edges.push_back(now);
    if (rate_on) begin
      if (rate_count == 0)
        rate_first = $realtime;
      rate_last = $realtime;
      rate_count++;
    end
    outputs_seen++;
    if (cor_flags[0])
      saturated_seen++;
    if (cor_flags[1])
      zeroed_seen++;
    expected[0].next_dir++;
    if (expected[0].next_dir == expected[0].dirs)
      void'(expected.pop_front());
  endtask

  function automatic int outstanding_outputs();
    int total;
    total = 0;
    for (int n = 0; n < expected.size(); n++) begin
      if (expected[n].dirs_other != 0 && expected[n].dirs_other < expected[n].dirs)
        total += expected[n].dirs_other - expected[n].next_dir;
      else
        total += expected[n].dirs - expected[n].next_dir;
    end
    for (int n = 0; n < accepted.size(); n++)
      total += accepted[n].dirs_other != 0 && accepted[n].dirs_other < accepted[n].dirs ? accepted[n].dirs_other
                                                                                      : accepted[n].dirs;
    return total;
  endfunction

  task automatic accept_visibility(input longint now);
    expect_t entry;
    int dirs;
    int other;
    int fewest;
    if (!(vis_valid && vis_ready))
      return;
    // the count is sampled where vis_ready rises, so a write acting at that edge belongs to the next one
    dirs = ndir_change_edge == now - 1 ? ndir_m1_previous + 1 : ndir_m1 + 1;
    other = 0;
    if (ndir_uncertain)
      other = ndir_m1_other + 1;
    if (ndir_change_edge >= now - 2 && ndir_change_edge <= now)
      note_alignment("CONTROL write against acceptance", ndir_change_edge - now);
    if (other == dirs)
      other = 0;
    fewest = (other != 0 && other < dirs) ? other : dirs;
    if (now < last_accept_edge + SLOT * last_accept_dirs)
      fail($sformatf("visibility accepted %0d cycles after one of %0d directions", now - last_accept_edge,
                     last_accept_dirs));
    if (outstanding_outputs() + fewest > BUFFER_DEPTH)
      fail($sformatf("visibility accepted with %0d outputs outstanding", outstanding_outputs()));
    entry.accept_edge = now;
    entry.vis = vis_data;
    entry.station_i = vis_sta_i;
    entry.station_j = vis_sta_j;
    entry.channel = vis_chan;
    entry.dirs = dirs;
    entry.dirs_other = other;
    entry.next_dir = 0;
    accepted.push_back(entry);
    last_accept_edge = now;
    last_accept_dirs = fewest;
    visibilities_accepted++;
    tracker_add(COUNT_VISIBILITY, now + 1, now + 1);
  endtask

  task automatic check_vis_ready(input longint now);
    longint offset;
    int room;
    if (full_rate_check && vis_valid && !vis_ready && now == last_accept_edge + SLOT * last_accept_dirs)
      fail("vis_ready missed the slot after the previous visibility at full rate");

    // a slot boundary with room in the buffer four edges ago must offer vis_ready
    room = BUFFER_DEPTH - outstanding_log[(now - SLOT) % 8];
    outstanding_log[now % 8] = outstanding_outputs();
    if (vis_valid && !vis_ready && grid_phase >= 0 && now % SLOT == grid_phase && !ndir_uncertain &&
        now >= last_accept_edge + SLOT * last_accept_dirs && now > ndir_change_edge + 8 &&
        now > reset_release + 16 && room >= ndir_m1 + 1)
      fail($sformatf("vis_ready low with %0d free entries for %0d directions", room, ndir_m1 + 1));
    if (outstanding_log[now % 8] > outstanding_peak)
      outstanding_peak = outstanding_log[now % 8];
    if (!vis_ready)
      return;
    if (grid_phase < 0) begin
      grid_phase = int'(now % SLOT);
      offset = now - reset_release;
      vis_ready_rise_offset = offset;
      if (offset > 16)
        fail($sformatf("vis_ready first rose %0d cycles after the compute reset", offset));
      if (reset_phase < 0)
        reset_phase = int'(offset % SLOT);
      else if (int'(offset % SLOT) != reset_phase)
        fail("slot grid phase differs from the previous compute reset");
    end else if (int'(now % SLOT) != grid_phase) begin
      fail("vis_ready off the slot grid");
    end
    if (now > last_accept_edge && now < last_accept_edge + SLOT * last_accept_dirs)
      fail("vis_ready high inside the slots of the previous visibility");
  endtask

  task automatic accept_jones(input longint now);
    inverse_result_t result;
    logic [127:0] jones;
    int shadow;
    if (!(jm_valid && jm_ready))
      return;
    case (frame_state)
      FRAME_FIRST: begin
        if (jm_last) begin
          framing_errors++;
          framing_edges.push_back(now);
          tracker_add(COUNT_FRAMING, now + 1, now + 1);
          tracker_add(FLAG_FRAMING, now + 1, now + 1);
        end else begin
          first_data = jm_data;
          first_station = jm_station;
          first_direction = jm_dir;
          frame_state = FRAME_SECOND;
        end
      end
      FRAME_SECOND: begin
        if (jm_last) begin
          jones = {jm_data, first_data};
          result = model_inverse(jones, threshold);
          if (threshold_uncertain && model_inverse(jones, threshold_other) != result)
            fail("bench cannot tell which threshold a matrix used");
          shadow = 1 - active_set;
          table_image[shadow][first_station][first_direction] = result.inverse;
          matrices_written++;
          last_second_beat_edge = now;
          tracker_add(COUNT_MATRIX, now + 1, now + JONES_SETTLE);
          if (result.singular) begin
            tracker_add(COUNT_SINGULAR, now + 1, now + JONES_SETTLE);
            tracker_add(FLAG_SINGULAR, now + 1, now + JONES_SETTLE);
          end
          frame_state = FRAME_FIRST;
          first_beat_expected = now + 1;
        end else begin
          framing_errors++;
          framing_edges.push_back(now);
          tracker_add(COUNT_FRAMING, now + 1, now + 1);
          tracker_add(FLAG_FRAMING, now + 1, now + 1);
          frame_state = FRAME_DROP;
        end
      end
      default: begin
        if (jm_last) begin
          frame_state = FRAME_FIRST;
          first_beat_expected = now + 1;
        end
      end
    endcase
  endtask

  task automatic check_read_response(input longint now);
    logic [31:0] must;
    logic [31:0] may;
    if (read_rule == RULE_OKAY && s_axi_rresp != RESP_OKAY)
      fail($sformatf("read of %h answered %b, expected OKAY", read_addr, s_axi_rresp));
    if (read_rule == RULE_SLVERR && s_axi_rresp != RESP_SLVERR)
      fail($sformatf("read of %h answered %b, expected SLVERR", read_addr, s_axi_rresp));
    if (s_axi_rresp != RESP_OKAY && s_axi_rresp != RESP_SLVERR)
      fail($sformatf("read of %h answered %b", read_addr, s_axi_rresp));
    if (s_axi_rresp == RESP_SLVERR) begin
      if (s_axi_rdata != '0)
        fail($sformatf("SLVERR read of %h returned data %h", read_addr, s_axi_rdata));
      return;
    end
    case (read_kind)
      KIND_EXACT: begin
        if (s_axi_rdata != read_value && !(read_has_other && s_axi_rdata == read_value_other))
          fail($sformatf("read of %h returned %h, expected %h", read_addr, s_axi_rdata, read_value));
        if (read_has_other && read_addr[7:2] == ADDR_CONTROL[7:2] && ndir_uncertain) begin
          ndir_m1 = int'(s_axi_rdata[2:0]);
          ndir_uncertain = 1'b0;
        end
        if (read_has_other && read_addr[7:2] == ADDR_THRESHOLD[7:2] && threshold_uncertain) begin
          threshold = s_axi_rdata;
          threshold_uncertain = 1'b0;
        end
      end
      KIND_RANGE: begin
        if (longint'(s_axi_rdata) < read_low || longint'(s_axi_rdata) > read_high)
          fail($sformatf("read of %h returned %0d, expected %0d to %0d", read_addr, s_axi_rdata, read_low,
                         read_high));
      end
      KIND_FLAGS: begin
        if ((s_axi_rdata[3:0] & read_flags_must) != read_flags_must || (s_axi_rdata[3:0] & ~read_flags_may) != '0 ||
            s_axi_rdata[31:4] != '0)
          fail($sformatf("FLAGS read %h, bits %b must be set and only %b may be", s_axi_rdata, read_flags_must,
                         read_flags_may));
      end
      KIND_STATUS: begin
        status_reads.push_back({read_accept_edge + 1, 32'(s_axi_rdata)});
      end
      default: begin
      end
    endcase
  endtask

  // STATUS is judged once a swap near its sampling edge can have been seen
  task automatic check_status_reads(input longint now);
    logic [31:0] must;
    logic [31:0] may;
    logic [31:0] value;
    while (status_reads.size() > 0 && now >= longint'(status_reads[0][95:32]) + SWAP_SETTLE) begin
      value = status_reads[0][31:0];
      status_at(longint'(status_reads[0][95:32]), must, may);
      void'(status_reads.pop_front());
      if ((value & must) != must || (value & ~may) != '0)
        fail($sformatf("STATUS read %h, expected %h (bits %h may be set)", value, must, may));
    end
  endtask

  task automatic watch_axi(input longint now);
    bit in_reset;
    in_reset = axi_reset_start >= 0 && now >= axi_reset_start + 6 && (axi_rst_low || now <= axi_reset_release + 4);
    if (in_reset) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail("AXI4-Lite port active while the slave is in reset");
      return;
    end
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("unknown level on an AXI4-Lite control output");
    if (reset_start >= 0 && now >= reset_start + 4 && (rst_low || now <= reset_release + 4) &&
        (s_axi_awready || s_axi_wready || s_axi_arready))
      fail("AXI4-Lite slave ready while the compute domain is in reset");
    if ((aw_held || write_active) && s_axi_awready)
      fail("awready high while the slave holds a write");
    if ((w_held || write_active) && s_axi_wready)
      fail("wready high while the slave holds a write");
    if (read_active && s_axi_arready)
      fail("arready high while a read is in progress");
    if (now > axi_reset_release + 8 && !axi_rst_low && !rst_low && now > reset_release + 12) begin
      if (slave_free[0] && !s_axi_awready)
        fail("awready low with no write held");
      if (slave_free[1] && !s_axi_wready)
        fail("wready low with no write held");
      if (slave_free[2] && !s_axi_arready)
        fail("arready low with no read in progress");
    end
    if (rvalid_waiting && (!s_axi_rvalid || s_axi_rdata != waiting_rdata || s_axi_rresp != waiting_rresp))
      fail("read response changed before rready");
    if (bvalid_waiting && (!s_axi_bvalid || s_axi_bresp != waiting_bresp))
      fail("write response changed before bready");
    rvalid_waiting = s_axi_rvalid && !s_axi_rready;
    waiting_rdata = s_axi_rdata;
    waiting_rresp = s_axi_rresp;
    bvalid_waiting = s_axi_bvalid && !s_axi_bready;
    waiting_bresp = s_axi_bresp;

    // write response
    if (write_active) begin
      if (s_axi_bvalid) begin
        if (now < write_hold_edge + 6)
          fail("bvalid before the compute domain performed the write");
        if (write_rule == RULE_OKAY && s_axi_bresp != RESP_OKAY)
          fail($sformatf("write to %h answered %b, expected OKAY", write_addr, s_axi_bresp));
        if (write_rule == RULE_SLVERR && s_axi_bresp != RESP_SLVERR)
          fail($sformatf("write to %h answered %b, expected SLVERR", write_addr, s_axi_bresp));
        if (s_axi_bresp != RESP_OKAY && s_axi_bresp != RESP_SLVERR)
          fail($sformatf("write to %h answered %b", write_addr, s_axi_bresp));
        if (s_axi_bready) begin
          if (write_resolve) begin
            if (s_axi_bresp == RESP_SLVERR) begin
              if (write_addr[7:2] == ADDR_CONTROL[7:2])
                ndir_m1 = ndir_m1_other;
              if (write_addr[7:2] == ADDR_THRESHOLD[7:2])
                threshold = threshold_other;
            end
            ndir_uncertain = 1'b0;
            threshold_uncertain = 1'b0;
            write_resolve = 1'b0;
          end
          write_active = 1'b0;
        end
      end else if (now >= write_hold_edge + 6) begin
        fail($sformatf("bvalid missing or dropped for the write to %h", write_addr));
      end
    end else if (s_axi_bvalid) begin
      fail("bvalid with no write outstanding");
    end

    // read response
    if (read_active) begin
      if (s_axi_rvalid) begin
        if (now < read_accept_edge + 4)
          fail("rvalid before the register value was sampled");
        if (!read_evaluated)
          fail("read answered before the compute edge that follows");
        check_read_response(now);
        if (s_axi_rready)
          read_active = 1'b0;
      end else if (now >= read_accept_edge + 4) begin
        fail($sformatf("rvalid missing or dropped for the read of %h", read_addr));
      end
    end else if (s_axi_rvalid) begin
      fail("rvalid with no read outstanding");
    end

    // requests
    if (s_axi_awvalid && s_axi_awready) begin
      aw_held = 1'b1;
      held_addr = s_axi_awaddr;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_held = 1'b1;
      held_data = s_axi_wdata;
      held_strb = s_axi_wstrb;
    end
    if (aw_held && w_held && !write_active) begin
      aw_held = 1'b0;
      w_held = 1'b0;
      write_active = 1'b1;
      write_hold_edge = now;
      write_addr = held_addr;
      write_data = held_data;
      write_strb = held_strb;
      write_effect_done = 1'b0;
      write_resolve = 1'b0;
      write_rule = RULE_OKAY;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      read_active = 1'b1;
      read_accept_edge = now;
      read_addr = s_axi_araddr;
      read_evaluated = 1'b0;
    end
    slave_free[0] = !aw_held && !write_active && !(reset_start >= 0 && now >= reset_start - 2 && rst_low);
    slave_free[1] = !w_held && !write_active && !(reset_start >= 0 && now >= reset_start - 2 && rst_low);
    slave_free[2] = !read_active && !(reset_start >= 0 && now >= reset_start - 2 && rst_low);
  endtask

  // a write is performed at the clk_axi edge after the slave holds it and acts at the clk edge after that
  task automatic apply_write(input longint now);
    bit axi_uncertain;
    bit slverr_certain;
    bit zone;
    bit uncertain;
    logic [31:0] merged;
    if (!write_active || write_effect_done || now != write_hold_edge + 3)
      return;
    write_effect_done = 1'b1;
    last_write_effect_edge = now;
    axi_uncertain = axi_reset_start >= write_hold_edge - 2 && axi_reset_start <= write_hold_edge + 2;
    slverr_certain = reset_start >= 0 && now >= reset_start + 5 && (rst_low || now <= reset_release + 1);
    zone = near_compute_reset(now) && !slverr_certain;
    if (!register_writable(write_addr))
      write_rule = RULE_SLVERR;
    else if (slverr_certain)
      write_rule = RULE_SLVERR;
    else if (zone)
      write_rule = RULE_EITHER;
    else
      write_rule = RULE_OKAY;
    if (!register_writable(write_addr) || compute_in_reset(now))
      return;
    uncertain = axi_uncertain || zone;
    case (write_addr[7:2])
      ADDR_CONTROL[7:2]: begin
        if (write_strb[0]) begin
          ndir_m1_other = ndir_m1;
          ndir_m1_previous = ndir_m1;
          ndir_m1 = int'(write_data[2:0]);
          ndir_change_edge = now;
          if (now == last_accept_edge)
            note_alignment("CONTROL write against acceptance", 0);
          if (uncertain && ndir_m1_other != ndir_m1) begin
            ndir_uncertain = 1'b1;
            write_resolve = !axi_uncertain;
          end
        end
      end
      ADDR_THRESHOLD[7:2]: begin
        merged = merge_bytes(threshold, write_data, write_strb);
        threshold_other = threshold;
        threshold = merged;
        if (uncertain && threshold_other != threshold) begin
          threshold_uncertain = 1'b1;
          write_resolve = !axi_uncertain;
        end
      end
      ADDR_SWAP[7:2]: begin
        if (write_strb[0] && write_data[0]) begin
          if (swap_pending) begin
            requests_while_pending.push_back(now);
          end else begin
            if (now <= last_change_edge + 2)
              note_alignment("SWAP request against the change", now - last_change_edge);
            open_swap(now);
          end
        end
      end
      ADDR_FLAGS[7:2]: begin
        if (write_strb[0]) begin
          if (write_data[0])
            tracker_clear(FLAG_SINGULAR, now);
          if (write_data[1])
            tracker_clear(FLAG_FRAMING, now);
          if (write_data[2])
            tracker_clear(FLAG_SATURATED, now);
          if (write_data[3])
            tracker_clear(FLAG_ZEROED, now);
        end
      end
      default: begin
        if (write_strb != '0)
          tracker_clear(int'(write_addr[7:2]) - 6, now);
      end
    endcase
  endtask

  // a read returns the registers as they stand after the clk edge that follows its acceptance
  task automatic evaluate_read(input longint now);
    longint low;
    longint high;
    logic [3:0] must;
    logic [3:0] may;
    if (!read_active || read_evaluated || now != read_accept_edge + 1)
      return;
    read_evaluated = 1'b1;
    read_kind = KIND_EXACT;
    read_has_other = 1'b0;
    if (!register_mapped(read_addr)) begin
      read_rule = RULE_SLVERR;
      read_value = '0;
      return;
    end
    if (reset_start >= 0 && now >= reset_start + 5 && (rst_low || now <= reset_release - 1)) begin
      read_rule = RULE_SLVERR;
      read_value = '0;
      return;
    end
    if (near_compute_reset(now)) begin
      read_rule = RULE_EITHER;
      read_kind = KIND_ANY;
      return;
    end
    read_rule = RULE_OKAY;
    case (read_addr[7:2])
      6'h00: read_value = ID_VALUE;
      6'h01: begin
        read_value = 32'(ndir_m1);
        read_value_other = 32'(ndir_m1_other);
        read_has_other = ndir_uncertain;
      end
      6'h02: read_value = '0;
      6'h03: read_kind = KIND_STATUS;
      6'h04: begin
        read_value = threshold;
        read_value_other = threshold_other;
        read_has_other = threshold_uncertain;
      end
      6'h05: begin
        read_kind = KIND_FLAGS;
        for (int b = 0; b < 4; b++) begin
          tracker_range(FLAG_SINGULAR + b, now, low, high);
          must[b] = low > 0;
          may[b] = high > 0;
        end
        read_flags_must = must;
        read_flags_may = may;
      end
      default: begin
        read_kind = KIND_RANGE;
        if (read_addr[7:2] == ADDR_VISIBILITY_COUNT[7:2] && now <= last_accept_edge + 3)
          note_alignment("VISIBILITY_COUNT read against an acceptance", now - last_accept_edge - 1);
        tracker_range(int'(read_addr[7:2]) - 6, now, low, high);
        read_low = low;
        read_high = high;
      end
    endcase
  endtask

  always @(posedge clk) begin
    longint now;
    now = edge_count;
    track_resets(now);
    if (scan_en && !scan_session) begin
      scan_session = 1'b1;
      scan_compute_flushed = 1'b0;
      scan_axi_flushed = 1'b0;
    end
    if (checks_on && !scan_session) begin
      check_port_levels(now);
      track_swap(now);
      track_clear(now);
      finalize_visibility(now);
      check_output(now);
      accept_visibility(now);
      check_vis_ready(now);
      accept_jones(now);
      if (s_axi_aclk && axi_checks_on)
        watch_axi(now);
      apply_write(now);
      evaluate_read(now);
      check_status_reads(now);
      tracker_age(now);
    end
    if (rst_low && now == reset_start + 2)
      flush_compute(now);
    if (axi_rst_low && now == axi_reset_start + 4)
      flush_axi();
    if (scan_session && scan_compute_flushed && scan_axi_flushed)
      scan_session = 1'b0;
  end

  // AXI4-Lite master

  bit axi_write_abandoned = 1'b0;
  int bready_percent = 75;
  int rready_percent = 75;

  // address and data are held only while their valid is high, and are noise otherwise
  task automatic drive_write_request(input logic [7:0] address, input logic [31:0] data,
                                     input logic [3:0] strobes);
    s_axi_awaddr = s_axi_awvalid ? address : 8'(random32(IDLE_STREAM));
    s_axi_wdata = s_axi_wvalid ? data : random32(IDLE_STREAM);
    s_axi_wstrb = s_axi_wvalid ? strobes : 4'(random32(IDLE_STREAM));
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           output logic [1:0] response, input int address_delay = 0, input int data_delay = 0);
    bit address_done;
    bit data_done;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    response = 2'b11;
    axi_write_abandoned = 1'b0;
    after_edge();
    s_axi_awvalid = address_delay == 0;
    s_axi_wvalid = data_delay == 0;
    drive_write_request(address, data, strobes);
    s_axi_bready = random_range(3, 0, 99) < bready_percent;
    forever begin
      @(posedge s_axi_aclk);
      if (!s_axi_aresetn) begin
        axi_write_abandoned = 1'b1;
        break;
      end
      if (s_axi_awvalid && s_axi_awready)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)
        data_done = 1'b1;
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        break;
      end
      if (address_delay > 0)
        address_delay--;
      if (data_delay > 0)
        data_delay--;
      after_edge();
      s_axi_awvalid = !address_done && address_delay == 0;
      s_axi_wvalid = !data_done && data_delay == 0;
      drive_write_request(address, data, strobes);
      s_axi_bready = random_range(3, 0, 99) < bready_percent;
      waited++;
      if (waited > 600)
        fail($sformatf("no response to the write of %h", address));
    end
    after_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    drive_write_request(address, data, strobes);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done;
    int waited;
    address_done = 1'b0;
    waited = 0;
    data = '0;
    response = 2'b11;
    after_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = random_range(3, 0, 99) < rready_percent;
    forever begin
      @(posedge s_axi_aclk);
      if (!s_axi_aresetn)
        break;
      if (s_axi_arvalid && s_axi_arready)
        address_done = 1'b1;
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        break;
      end
      after_edge();
      s_axi_arvalid = !address_done;
      s_axi_araddr = address_done ? 8'(random32(IDLE_STREAM)) : address;
      s_axi_rready = random_range(3, 0, 99) < rready_percent;
      waited++;
      if (waited > 600)
        fail($sformatf("no response to the read of %h", address));
    end
    after_edge();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 8'(random32(IDLE_STREAM));
    s_axi_rready = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data,
                                input logic [1:0] expected_response = RESP_OKAY);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    if (response != expected_response)
      fail($sformatf("write of %h to %h answered %b", data, address, response));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response != RESP_OKAY)
      fail($sformatf("read of %h answered %b", address, response));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] data;
    read_register(address, data);
    if (data != value)
      fail($sformatf("register %h reads %h, expected %h", address, data, value));
  endtask

  // sequences

  // ports driven from tasks change a quarter period after the edge, because Verilator can commit a
  // task's nonblocking write before the monitors have sampled that edge
  task automatic after_edge();
    #(period_ns / 4.0);
  endtask

  task automatic wait_clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until_edge(input longint target);
    while (edge_count < target)
      @(posedge clk);
  endtask

  task automatic pulse_reset(input bit compute, input bit axi, input int compute_cycles = RESET_CYCLES,
                             input int axi_cycles = AXI_RESET_CYCLES);
    @(posedge s_axi_aclk);
    after_edge();
    if (compute)
      rst_n = 1'b0;
    if (axi)
      s_axi_aresetn = 1'b0;
    fork
      begin
        if (compute) begin
          repeat (compute_cycles) @(posedge clk);
          after_edge();
          rst_n = 1'b1;
        end
      end
      begin
        if (axi) begin
          repeat (axi_cycles) @(posedge s_axi_aclk);
          after_edge();
          s_axi_aresetn = 1'b1;
        end
      end
    join
  endtask

  task automatic push_matrix(input int station, input int direction, input logic [127:0] jones);
    jones_beat_t beat;
    beat.data = jones[63:0];
    beat.last = 1'b0;
    beat.station = 6'(station);
    beat.direction = 3'(direction);
    jones_beats.push_back(beat);
    beat.data = jones[127:64];
    beat.last = 1'b1;
    beat.station = 6'(random32(3));
    beat.direction = 3'(random32(3));
    jones_beats.push_back(beat);
  endtask

  task automatic push_beat(input logic [63:0] data, input bit last, input int station, input int direction);
    jones_beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.station = 6'(station);
    beat.direction = 3'(direction);
    jones_beats.push_back(beat);
  endtask

  task automatic wait_jones_sent(input int limit = 60000);
    int waited;
    waited = 0;
    while (jones_beats.size() > 0 || jm_valid) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail("Jones stream stalled");
    end
  endtask

  task automatic load_solution(input int stations [$], input int dirs);
    for (int n = 0; n < stations.size(); n++)
      for (int d = 0; d < dirs; d++)
        push_matrix(stations[n], d, random_jones());
  endtask

  task automatic settle_jones();
    wait_jones_sent();
    wait_clocks(JONES_SETTLE + 8);
  endtask

  task automatic swap_sets(input int limit = 4000);
    int swaps;
    int waited;
    swaps = swap_count;
    write_register(ADDR_SWAP, 32'h1);
    waited = 0;
    while (swap_count == swaps) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail("set swap did not complete");
    end
  endtask

  task automatic push_visibility(input int station_i, input int station_j, input int channel,
                                 input logic [127:0] data);
    vis_item_t item;
    item.data = data;
    item.station_i = 6'(station_i);
    item.station_j = 6'(station_j);
    item.channel = 12'(channel);
    vis_items.push_back(item);
  endtask

  function automatic int pick(input int stations [$]);
    return stations[random_range(0, 0, stations.size() - 1)];
  endfunction

  task automatic push_traffic(input int stations [$], input int count, input int limit);
    int i;
    int j;
    for (int n = 0; n < count; n++) begin
      i = pick(stations);
      j = random_range(0, 0, 7) == 0 ? i : pick(stations);
      push_visibility(i, j, random_range(0, 0, 4095), random_visibility(limit));
    end
  endtask

  task automatic wait_drained(input int limit = 100000);
    int waited;
    waited = 0;
    while (vis_items.size() > 0 || vis_valid || accepted.size() > 0 || expected.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("outputs stalled with %0d visibilities outstanding", expected.size()));
    end
  endtask

  task automatic set_dirs(input int dirs);
    write_register(ADDR_CONTROL, 32'(dirs - 1));
    wait_clocks(4);
  endtask

  // every register read back at a quiet moment, checked by the monitor
  task automatic read_all_registers();
    logic [31:0] data;
    logic [1:0] response;
    for (int a = 0; a <= 'h28; a += 4) begin
      axi_read(8'(a), data, response);
      if (response != RESP_OKAY)
        fail($sformatf("read of %h answered %b", a, response));
    end
  endtask

  task automatic expect_counters(input int singular, input int framing, input int saturated,
                                 input int visibility, input int matrices);
    expect_register(ADDR_SINGULAR_COUNT, 32'(singular));
    expect_register(ADDR_FRAMING_COUNT, 32'(framing));
    expect_register(ADDR_SATURATED_COUNT, 32'(saturated));
    expect_register(ADDR_VISIBILITY_COUNT, 32'(visibility));
    expect_register(ADDR_MATRIX_COUNT, 32'(matrices));
  endtask

  // at power-up the resets act together, or each alone in either order
  task automatic start_run();
    string order;
    if (!$value$plusargs("first_reset=%s", order))
      order = "both";
    wait_clocks(2);
    case (order)
      "both": pulse_reset(1'b1, 1'b1);
      "axi": begin
        pulse_reset(1'b0, 1'b1);
        wait_clocks(6);
        pulse_reset(1'b1, 1'b0);
      end
      "compute": begin
        pulse_reset(1'b1, 1'b0);
        wait_clocks(6);
        pulse_reset(1'b0, 1'b1);
      end
      default: fail($sformatf("unknown first_reset %s", order));
    endcase
    wait_clocks(4);
  endtask

  task automatic finish_run();
    wait_drained();
    wait_clocks(40);
    if (hand_value.size() > 0 && hand_checked < hand_value.size())
      fail($sformatf("only %0d of %0d hand-worked outputs seen", hand_checked, hand_value.size()));
    $display("outputs %0d, saturated %0d, zeroed %0d, visibilities %0d, matrices %0d, framing errors %0d, swaps %0d",
             outputs_seen, saturated_seen, zeroed_seen, visibilities_accepted, matrices_written, framing_errors,
             swap_count);
    $display("largest count of outputs outstanding %0d", outstanding_peak);
    if (alignments.size() > 0) begin
      string reached [string];
      string name;
      int split;
      foreach (alignments[key]) begin
        split = key.len() - 1;
        while (key[split] != " ")
          split--;
        name = key.substr(0, split - 1);
        reached[name] = {reached.exists(name) ? reached[name] : "", " ", key.substr(split + 1, key.len() - 1)};
      end
      foreach (reached[name])
        $display("%s reached at edge differences%s", name, reached[name]);
    end
    if (swap_count > 0)
      $display("jm_ready fell up to %0d cycles late for a swap and rose up to %0d cycles after the change",
               barrier_fall_lag, barrier_rise_lag);
    if (latency_outputs > 0)
      $display("latency %0d + 4d on %0d outputs: %0d of same-parity pairs, %0d of different-parity pairs, %0d accepted within 8 slots before a swap, %0d while matrices were written",
               LATENCY, latency_outputs, latency_same_parity, latency_other_parity, latency_across_swap,
               latency_during_writes);
    $display("BENCH PASS");
    $finish;
  endtask

  // runs

  int spread_stations [$] = '{0, 1, 2, 3, 12, 13, 30, 31, 46, 47, 62, 63};

  task automatic run_workload();
    int stations [$];
    real elapsed_ns;
    stations = spread_stations;
    latency_check = 1'b1;
    load_solution(stations, 8);
    settle_jones();
    swap_sets();

    // steady traffic with two swaps under way
    full_rate_check = 1'b1;
    rate_on = 1'b1;
    push_traffic(stations, 320, 'h1800);
    wait_clocks(2000);
    load_solution(stations, 8);
    wait_jones_sent();
    swap_sets();
    wait_clocks(1500);
    load_solution(stations, 8);
    wait_jones_sent();
    swap_sets();
    wait_drained();
    rate_on = 1'b0;
    full_rate_check = 1'b0;

    elapsed_ns = rate_last - rate_first;
    if (rate_count < 2 || elapsed_ns <= 0.0)
      fail("no output rate measured");
    if (latency_same_parity == 0 || latency_other_parity == 0 || latency_across_swap == 0 || latency_during_writes == 0)
      fail("latency not held across both parities, swaps and table writes");
    $display("FIGURE matrix_rate_msps %0.1f", real'(rate_count - 1) * 1000.0 / elapsed_ns);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE workload_start_ns %0.1f", rate_first);
    $display("FIGURE workload_end_ns %0.1f", rate_last);
    if (rate_count - 1 != $rtoi(elapsed_ns / (SLOT * period_ns) + 0.5))
      fail("outputs did not follow one every slot");
    wait_clocks(JONES_SETTLE);
    read_all_registers();
    expect_counters(0, 0, saturated_seen, visibilities_accepted, matrices_written);
  endtask

  task automatic run_dircount();
    int stations [$];
    int count;
    int value;
    int same_before;
    int other_before;
    stations = '{4, 5, 6, 7, 20, 21, 58, 59};
    latency_check = 1'b1;
    load_solution(stations, 8);
    settle_jones();
    swap_sets();
    for (int dirs = 1; dirs <= 8; dirs++) begin
      set_dirs(dirs);
      count = (48 + dirs - 1) / dirs + 2;
      output_edges.delete();
      record_outputs = 1'b1;
      full_rate_check = 1'b1;
      same_before = latency_same_parity;
      other_before = latency_other_parity;
      push_visibility(4, 6, 4000 + dirs, random_visibility('h2000));
      push_visibility(5, 20, 4010 + dirs, random_visibility('h2000));
      push_traffic(stations, count - 2, 'h2000);
      wait_drained();
      full_rate_check = 1'b0;
      record_outputs = 1'b0;
      if (latency_same_parity == same_before || latency_other_parity == other_before)
        fail($sformatf("latency not held for pairs of both parities at %0d directions", dirs));
      if (output_edges.size() != count * dirs)
        fail($sformatf("%0d outputs for %0d visibilities of %0d directions", output_edges.size(), count, dirs));
      for (int n = 1; n < output_edges.size(); n++)
        if (output_edges[n] - output_edges[n - 1] != SLOT)
          fail($sformatf("outputs %0d cycles apart at %0d directions", output_edges[n] - output_edges[n - 1],
                         dirs));
      $display("directions %0d: %0d outputs, latency %0d, one every %0d cycles", dirs, output_edges.size(),
               latency_max, SLOT);
    end

    // direction count changed mid-visibility
    push_traffic(stations, 60, 'h2000);
    for (int n = 0; n < 16; n++) begin
      wait_clocks(random_range(0, 4, 40));
      do
        value = random_range(0, 0, 7);
      while (value == ndir_m1);
      write_register(ADDR_CONTROL, 32'(value));
    end
    wait_drained();
    expect_register(ADDR_VISIBILITY_COUNT, 32'(visibilities_accepted));
  endtask

  task automatic hand_case(input int channel, input int direction, input logic [127:0] value,
                           input logic [1:0] flags);
    hand_value[{12'(channel), 3'(direction)}] = value;
    hand_flags[{12'(channel), 3'(direction)}] = flags;
  endtask

  task automatic run_arith();
    logic [127:0] identity;
    logic [127:0] shear;
    logic [127:0] skew;
    logic [127:0] half;
    logic [127:0] skew_vis;
    logic [127:0] skew_out;
    logic [127:0] negative;
    logic [127:0] clamped;
    logic [1:0] response;
    int stations [$];
    longint second_beat;

    // Jones matrices with det = 1, whose inverses come out exact
    identity = matrix(element(8192, 0), element(0, 0), element(0, 0), element(8192, 0));
    shear = matrix(element(8192, 0), element(-4096, 0), element(0, 0), element(8192, 0));
    skew = matrix(element(8192, 4096), element(0, 4096), element(0, -4096), element(8192, -4096));

    push_matrix(0, 0, identity);
    push_matrix(1, 0, shear);
    push_matrix(2, 0, skew);
    push_matrix(62, 7, identity);
    push_matrix(63, 7, skew);

    // saturating, near-singular, singular and extreme inverses
    push_matrix(4, 0, matrix(element(2048, 0), element(0, 0), element(0, 0), element(2048, 0)));
    push_matrix(5, 0, matrix(element(1024, 0), element(0, 0), element(0, 0), element(1024, 0)));
    push_matrix(5, 1, matrix(element(1023, 0), element(0, 0), element(0, 0), element(1023, 0)));
    push_matrix(5, 2, matrix(element(1025, 0), element(0, 0), element(0, 0), element(1025, 0)));
    push_matrix(5, 3, matrix(element(0, 1023), element(0, 0), element(0, 0), element(1023, 0)));
    push_matrix(6, 0, matrix(element(8192, 0), element(8192, 0), element(8192, 0), element(8192, 128)));
    push_matrix(6, 1, matrix(element(8192, 0), element(8192, 0), element(8192, 0), element(8192, 127)));
    push_matrix(7, 0, '0);
    push_matrix(7, 1, matrix(element(8192, 0), element(16384, 0), element(4096, 0), element(8192, 0)));
    push_matrix(8, 0, matrix(element(-32768, 0), element(0, 0), element(0, 0), element(-32768, 0)));
    push_matrix(8, 1, {8{16'h8000}});
    push_matrix(8, 2, matrix(element(-32768, -32768), element(0, 0), element(0, 0), element(-32768, -32768)));
    push_matrix(9, 0, matrix(element(32767, 32767), element(-32768, 1), element(5, -32768), element(32767, -32767)));
    push_matrix(63, 6, matrix(element(-32768, 0), element(32767, 0), element(0, 0), element(1, 0)));
    push_matrix(3, 0, matrix(element(16384, 0), element(0, 0), element(0, 0), element(4096, 0)));
    push_matrix(14, 0, matrix(element(4096, 0), element(0, 0), element(0, 0), element(16384, 0)));
    stations = '{10, 11, 12, 13, 62, 63};
    for (int n = 0; n < stations.size(); n++)
      for (int d = 0; d < 6; d++)
        push_matrix(stations[n], d, random_jones());
    settle_jones();
    swap_sets();

    // conjugate transpose worked by hand: V = 0.5 I against a sheared inverse, and a complex skewed one
    half = matrix(element(16384, 0), element(0, 0), element(0, 0), element(16384, 0));
    skew_vis = matrix(element(8192, 0), element(0, 4096), element(-4096, 0), element(0, 8192));
    skew_out = matrix(element(6144, 4096), element(2048, 0), element(-8192, -2048), element(4096, 10240));
    negative = {8{16'h8000}};
    clamped = {8{16'h8001}};
    hand_case(1, 0, matrix(element(16384, 0), element(0, 0), element(8192, 0), element(16384, 0)), 2'b00);
    hand_case(2, 0, skew_out, 2'b00);
    hand_case(3, 7, skew_out, 2'b00);
    hand_case(4, 0, clamped, 2'b01);
    hand_case(5, 0, skew_out, 2'b00);

    // A = diag(0.5, 2) and C = diag(2, 0.5) give O[m][n] = A[m][m] V[m][n] C[n][n]. T00 is
    // 0.5 + 1.5i LSB of Q1.15 and needs the fraction bits of Q5.17, because a T narrowed to Q5.15
    // makes O00 0 + 4i instead of 1 + 3i.
    hand_case(7, 0, matrix(element(1, 3), element(1, -1), element(4000, 0), element(-7, 5)), 2'b00);
    latency_check = 1'b1;
    set_dirs(1);
    push_visibility(0, 1, 1, half);
    push_visibility(0, 2, 2, skew_vis);
    push_visibility(0, 0, 4, negative);
    push_visibility(2, 0, 6, skew_vis);
    push_visibility(3, 14, 7, matrix(element(1, 3), element(5, -3), element(1000, 0), element(-7, 5)));
    wait_drained();
    set_dirs(8);
    push_visibility(62, 63, 3, skew_vis);
    push_visibility(0, 2, 5, skew_vis);
    wait_drained();

    // pairs of both parities and i = j, against the model
    set_dirs(4);
    for (int n = 0; n < 24; n++) begin
      push_visibility(pick('{4, 5, 6, 7, 8, 9}), pick('{0, 2, 4, 5, 6, 7, 8, 9}), 100 + n, full_scale_visibility());
      push_visibility(pick('{10, 12, 62}), pick('{10, 12, 62}), 200 + n, random_visibility('h7FFF));
      push_visibility(pick('{11, 13, 63}), pick('{11, 13, 63}), 300 + n, random_visibility('h4000));
      push_visibility(pick('{10, 12, 62}), pick('{11, 13, 63}), 400 + n, random_visibility('h2000));
      push_visibility(pick('{11, 13, 63}), pick('{10, 12, 62}), 500 + n, negative);
    end
    push_visibility(63, 63, 600, negative);
    push_visibility(0, 63, 601, {8{16'h7FFF}});
    push_visibility(63, 0, 602, '0);
    wait_drained();
    set_dirs(8);
    for (int n = 0; n < 16; n++)
      push_visibility(pick('{62, 63, 10, 11}), pick('{62, 63, 10, 11}), 700 + n, full_scale_visibility());
    push_visibility(63, 63, 720, negative);
    wait_drained();

    // threshold raised, then changed while a matrix is being inverted
    write_register(ADDR_THRESHOLD, 32'h4000_0000);
    wait_clocks(4);
    push_matrix(20, 0, matrix(element(5000, 0), element(0, 0), element(0, 0), element(5000, 0)));
    push_matrix(20, 1, matrix(element(6000, 0), element(0, 0), element(0, 0), element(6000, 0)));
    push_matrix(20, 2, matrix(element(5792, 0), element(0, 0), element(0, 0), element(5792, 0)));
    push_matrix(20, 3, matrix(element(5793, 0), element(0, 0), element(0, 0), element(5793, 0)));
    wait_jones_sent();
    wait_clocks(JONES_SETTLE);
    push_matrix(21, 0, matrix(element(1023, 0), element(0, 0), element(0, 0), element(1023, 0)));
    wait_jones_sent();
    second_beat = edge_count;
    axi_write(ADDR_THRESHOLD, 32'h0000_0001, 4'hF, response);
    if (response != RESP_OKAY || last_write_effect_edge > second_beat + 24)
      fail("threshold write did not land while the matrix was being inverted");
    settle_jones();
    swap_sets();
    latency_check = 1'b1;
    for (int n = 0; n < 4; n++) begin
      push_visibility(20, 20, 800 + n, random_visibility('h2000));
      push_visibility(20, 21, 810 + n, random_visibility('h2000));
    end
    wait_drained();
    write_register(ADDR_THRESHOLD, THRESHOLD_RESET);
    wait_clocks(JONES_SETTLE);
    read_all_registers();
    expect_register(ADDR_MATRIX_COUNT, 32'(matrices_written));
    expect_register(ADDR_VISIBILITY_COUNT, 32'(visibilities_accepted));
    expect_register(ADDR_SATURATED_COUNT, 32'(saturated_seen));

    // counters cleared from nonzero values, one byte strobe each
    for (int a = ADDR_SINGULAR_COUNT; a <= ADDR_MATRIX_COUNT; a += 4)
      axi_write(8'(a), random32(3), 4'(1 << random_range(3, 0, 3)), response);
    expect_counters(0, 0, 0, 0, 0);
  endtask

  // a swap with traffic running, in one of several Jones stream conditions
  task automatic swap_in_traffic(input int stations [$], input int dirs, input int variant);
    case (variant)
      0: begin
        load_solution(stations, dirs);
        wait_jones_sent();
        swap_sets();
      end
      1: begin
        fork
          swap_sets();
          begin
            wait_clocks(random_range(0, 0, 6));
            load_solution(stations, dirs);
          end
        join
        wait_jones_sent();
      end
      2: begin
        load_solution(stations, dirs);
        wait_clocks(random_range(0, 40, 120));
        swap_sets();
        wait_jones_sent();
      end
      default: begin
        push_matrix(pick(stations), random_range(0, 0, 7), random_jones());
        push_beat(random32(0), 1'b0, pick(stations), 1);
        push_beat(random32(0), 1'b0, pick(stations), 2);
        wait_jones_sent();
        push_beat(random32(0), 1'b0, pick(stations), 3);
        fork
          swap_sets();
          begin
            wait_clocks(random_range(0, 10, 30));
            push_beat(random32(0), 1'b1, 0, 0);
            load_solution(stations, 2);
          end
        join
        wait_jones_sent();
      end
    endcase
  endtask

  task automatic run_swap();
    int stations [$];
    logic [31:0] status;
    int swaps;
    int accepted_before;
    int across_before;
    stations = '{2, 3, 16, 17, 40, 41, 60, 61};
    latency_check = 1'b1;

    // swap with no visibility traffic, STATUS polled
    load_solution(stations, 8);
    settle_jones();
    write_register(ADDR_SWAP, 32'h1);
    do
      read_register(ADDR_STATUS, status);
    while (status[1]);
    if (status[0] != 1'b1 || status[2] != 1'b1 || status[5] != 1'b1 || swap_count != 1)
      fail($sformatf("STATUS %h after the first swap", status));

    // at every direction count, swaps in mid-traffic
    for (int dirs = 1; dirs <= 8; dirs++) begin
      set_dirs(dirs);
      latency_check = 1'b1;
      across_before = latency_across_swap;
      push_traffic(stations, 600 / dirs + 20, 'h2000);
      wait_clocks(random_range(0, 20, 80));
      swap_in_traffic(stations, dirs, dirs % 4);

      // latency holds only while cor_ready stays high, so its check ends with the back-pressure
      wait_clocks(60);
      if (latency_across_swap == across_before)
        fail($sformatf("latency not held across a swap at %0d directions", dirs));
      if (dirs % 3 == 2) begin
        latency_check = 1'b0;
        cor_ready_percent = 60;
      end
      swap_in_traffic(stations, dirs, (dirs + 1) % 4);
      wait_drained();
      cor_ready_percent = 100;
    end

    // the next solution streamed right behind a swap, while old reads are still due
    set_dirs(8);
    latency_check = 1'b1;
    load_solution(stations, 8);
    wait_jones_sent();
    push_traffic(stations, 30, 'h2000);
    wait_clocks(60);
    fork
      swap_sets();
      begin
        wait_clocks(2);
        load_solution(stations, 8);
      end
    join
    wait_jones_sent();
    wait_drained();

    // words of the old set overwritten right after the change, while its last reads are still due
    for (int trial = 0; trial < 2; trial++) begin
      load_solution('{40, 41}, 8);
      settle_jones();
      for (int n = 0; n < 30; n++)
        push_visibility(40, 40, n, random_visibility('h2000));
      wait_clocks(40 + 4 * trial);
      swap_sets();
      push_matrix(40, 7, random_jones());
      push_matrix(40, 6, random_jones());
      wait_drained();
    end

    // the next solution's first matrix waits at the barrier, with the sets changing in every slot of
    // an 8-direction visibility, so its write meets the last reads of the old set as early as it can
    for (int trial = 0; trial < 32; trial++) begin
      for (int n = 0; n < 6; n++)
        push_visibility(40, pick('{40, 41}), 900 + n, random_visibility('h2000));
      accepted_before = visibilities_accepted;
      while (visibilities_accepted == accepted_before)
        @(posedge clk);
      wait_clocks(trial);
      fork
        swap_sets();
        begin
          while (!swap_pending || jm_ready)
            @(posedge clk);
          push_matrix(40 + trial / 2 % 2, 7, random_jones());
        end
      join
      wait_jones_sent();
      wait_clocks(40);
    end
    wait_drained();

    // swap requested while a matrix is partly received
    settle_jones();
    push_beat(random_jones(), 1'b0, 17, 5);
    wait_jones_sent();
    swaps = swap_count;
    write_register(ADDR_SWAP, 32'h1);
    wait_clocks(40);
    write_register(ADDR_SWAP, 32'h1);
    wait_clocks(40);
    read_register(ADDR_STATUS, status);
    if (swap_count != swaps || !status[1] || !jm_ready)
      fail("swap went ahead of a partly received matrix");
    push_beat(64'h1000_0000_0000_0000, 1'b1, 0, 0);
    wait_jones_sent();
    while (swap_count == swaps)
      @(posedge clk);
    push_traffic('{17, 16}, 12, 'h2000);
    wait_drained();
    wait_clocks(100);
    if (swap_count != swaps + 1)
      fail("a second swap request while one was pending was not ignored");

    // swap requested during the table clear
    pulse_reset(1'b1, 1'b0);
    wait_clocks(20);
    swaps = swap_count;
    write_register(ADDR_SWAP, 32'h1);
    push_traffic(stations, 10, 'h2000);
    wait_clocks(100);
    read_register(ADDR_STATUS, status);
    if (status != 32'h0000_000A)
      fail($sformatf("STATUS %h during the table clear with a swap pending", status));
    while (swap_count == swaps)
      @(posedge clk);
    load_solution(stations, 2);
    push_traffic(stations, 10, 'h2000);
    wait_jones_sent();
    swap_sets();
    push_traffic(stations, 20, 'h2000);
    wait_drained();
    wait_clocks(JONES_SETTLE);
    read_all_registers();
  endtask

  task automatic run_backpressure();
    int stations [$];
    int phase_dirs [6] = '{8, 3, 4, 1, 6, 2};
    stations = '{8, 9, 24, 25, 36, 37, 50, 51};
    load_solution(stations, 8);
    settle_jones();
    swap_sets();
    for (int phase = 0; phase < 6; phase++) begin
      set_dirs(phase_dirs[phase]);
      vis_gap_percent = random_range(0, 0, 40);
      cor_ready_percent = random_range(0, 20, 90);
      push_traffic(stations, 60, 'h2000);
      wait_clocks(random_range(0, 50, 200));
      cor_ready_percent = 0;
      wait_clocks(random_range(0, 40, 200));
      cor_ready_percent = random_range(0, 30, 100);
      load_solution(stations, 4);
      wait_jones_sent();
      swap_sets();
      if (phase % 2 == 1) begin
        write_register(ADDR_CONTROL, 32'(random_range(0, 0, 7)));
        wait_clocks(random_range(0, 0, 20));
        write_register(ADDR_CONTROL, 32'(random_range(0, 0, 7)));
      end
      wait_drained();
    end
    vis_gap_percent = 0;
    cor_ready_percent = 100;
    wait_clocks(JONES_SETTLE);
    read_all_registers();
    expect_register(ADDR_VISIBILITY_COUNT, 32'(visibilities_accepted));
    expect_register(ADDR_SATURATED_COUNT, 32'(saturated_seen));
    if (outstanding_peak != BUFFER_DEPTH)
      fail($sformatf("output buffer filled to %0d entries, not %0d", outstanding_peak, BUFFER_DEPTH));
  endtask

  // counter clear and W1C swept across a burst of framing errors on consecutive edges
  task automatic clear_against_events(input bit flags);
    string name;
    int value;
    int count;
    logic [31:0] data;
    logic [1:0] response;
    longint clear_edge;
    name = flags ? "FLAGS clear against a framing error" : "FRAMING_COUNT clear against a framing error";
    for (int trial = 0; trial < 12; trial++) begin
      framing_edges.delete();
      @(posedge s_axi_aclk);
      fork
        begin
          wait_clocks(trial);
          after_edge();
          for (int n = 0; n < 4; n++)
            push_beat(random32(3), 1'b1, 0, 0);
        end
        begin
          wait_clocks(6);
          if (flags)
            axi_write(ADDR_FLAGS, 32'h2, 4'h1, response);
          else
            axi_write(ADDR_FRAMING_COUNT, 32'h0, 4'h1, response);
        end
      join
      clear_edge = last_write_effect_edge;
      wait_jones_sent();
      wait_clocks(8);
      read_register(flags ? ADDR_FLAGS : ADDR_FRAMING_COUNT, data);
      value = flags ? int'(data[1]) : int'(data);

      // each error is counted at the edge after its beat
      count = 0;
      foreach (framing_edges[n])
        if (framing_edges[n] + 1 >= clear_edge)
          count++;
      if (flags)
        count = count > 0;
      if (framing_edges.size() != 4 || value != count)
        fail($sformatf("%s reads %0d after a clear at edge %0d among errors at edges %0d to %0d, expected %0d",
                       flags ? "FLAGS.FRAMING" : "FRAMING_COUNT", value, clear_edge, framing_edges[0],
                       framing_edges[framing_edges.size() - 1], count));
      note_alignment({name, ", first"}, clear_edge - framing_edges[0] - 1);
      note_alignment({name, ", last"}, clear_edge - framing_edges[3] - 1);
    end
    require_alignment({name, ", first"}, 0);
    require_alignment({name, ", last"}, 0);
    require_alignment({name, ", last"}, 1);
  endtask

  // VISIBILITY_COUNT clear, or the W1C of FLAGS.ZEROED, swept across the event of one visibility
  task automatic clear_against_visibility(input bit flags);
    string name;
    int value;
    int expected_value;
    int accepted_before;
    logic [31:0] data;
    logic [1:0] response;
    longint clear_edge;
    longint landing;
    name = flags ? "FLAGS.ZEROED clear against an output" : "VISIBILITY_COUNT clear against an acceptance";
    set_dirs(1);
    for (int trial = 0; trial < 12; trial++) begin
      accepted_before = visibilities_accepted;
      @(posedge s_axi_aclk);
      fork
        begin
          wait_clocks(trial);
          after_edge();
          push_visibility(random_range(0, 0, 63), random_range(0, 0, 63), trial, random_visibility('h2000));
        end
        begin
          wait_clocks(flags ? 24 : 4);
          if (flags)
            axi_write(ADDR_FLAGS, 32'h8, 4'h1, response);
          else
            axi_write(ADDR_VISIBILITY_COUNT, 32'h0, 4'h1, response);
        end
      join
      clear_edge = last_write_effect_edge;
      wait_drained();
      wait_clocks(6);
      if (visibilities_accepted != accepted_before + 1)
        fail("visibility of a clear sweep not accepted");
      read_register(flags ? ADDR_FLAGS : ADDR_VISIBILITY_COUNT, data);
      value = flags ? int'(data[3]) : int'(data);
      landing = last_accept_edge + (flags ? LATENCY + 1 : 1);
      expected_value = landing >= clear_edge;
      if (value != expected_value)
        fail($sformatf("%s reads %0d after a clear at edge %0d with its event at edge %0d",
                       flags ? "FLAGS.ZEROED" : "VISIBILITY_COUNT", value, clear_edge, landing));
      note_alignment(name, clear_edge - landing);
    end
    require_alignment(name, 0);
  endtask

  // CONTROL writes and VISIBILITY_COUNT reads swept across the acceptances of a stream
  task automatic control_against_acceptance();
    logic [31:0] data;
    logic [1:0] response;
    push_traffic('{0, 1, 2, 3}, 48, 'h2000);
    for (int trial = 0; trial < 16; trial++) begin
      wait_clocks(1 + trial % 3);
      axi_write(ADDR_CONTROL, 32'(trial % 2), 4'h1, response);
      axi_read(ADDR_VISIBILITY_COUNT, data, response);
    end
    wait_drained();
  endtask

  // a second SWAP request swept across the change of a swap that waits for one matrix to drain
  task automatic swap_against_change();
    logic [31:0] status;
    logic [1:0] response;
    bready_percent = 100;
    for (int trial = 0; trial < 16; trial++) begin
      @(posedge s_axi_aclk);
      fork
        begin
          wait_clocks(trial % 2);
          after_edge();
          push_matrix(46 + trial % 2, trial % 8, random_jones());
        end
        begin
          axi_write(ADDR_SWAP, 32'h1, 4'h1, response);
          wait_clocks(2 * (10 + trial / 2));
          axi_write(ADDR_SWAP, 32'h1, 4'h1, response);
        end
      join
      do
        read_register(ADDR_STATUS, status);
      while (status[1]);
      wait_clocks(8);
    end
    bready_percent = 75;
  endtask

  // THRESHOLD writes swept across the second beat of a matrix that only the new value makes singular
  task automatic threshold_against_beat(input int station);
    logic [127:0] jones;
    logic [1:0] response;
    logic [31:0] raised;
    jones = matrix(element(4096, 0), element(0, 0), element(0, 0), element(4096, 0));
    raised = 32'h2000_0000;
    if (model_inverse(jones, THRESHOLD_RESET).singular || !model_inverse(jones, raised).singular)
      fail("threshold sweep matrix does not tell the two thresholds apart");
    for (int trial = 0; trial < 8; trial++) begin
      write_register(ADDR_THRESHOLD, THRESHOLD_RESET);
      wait_clocks(40);
      @(posedge s_axi_aclk);
      fork
        begin
          wait_clocks(trial);
          after_edge();
          push_matrix(station, trial, jones);
        end
        axi_write(ADDR_THRESHOLD, raised, 4'hF, response);
      join
      wait_jones_sent();
      note_alignment("THRESHOLD write against the second beat", last_write_effect_edge - last_second_beat_edge);
    end
    write_register(ADDR_THRESHOLD, THRESHOLD_RESET);
    require_alignment("THRESHOLD write against the second beat", -1);
    require_alignment("THRESHOLD write against the second beat", 0);
    require_alignment("THRESHOLD write against the second beat", 1);

    // the inverses, or their absence, reach the outputs after a swap
    settle_jones();
    swap_sets();
    set_dirs(8);
    push_visibility(station, station, 4000, random_visibility('h2000));
    wait_drained();
  endtask

  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] other;
    logic [1:0] response;
    logic [1:0] other_response;

    // reset values, read during the table clear
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CONTROL, 32'h7);
    expect_register(ADDR_STATUS, 32'h8);
    expect_register(ADDR_THRESHOLD, THRESHOLD_RESET);
    expect_register(ADDR_FLAGS, 32'h0);
    expect_counters(0, 0, 0, 0, 0);
    read_all_registers();
    expect_register(8'h05, 32'h7);
    expect_register(8'h03, ID_VALUE);
    expect_register(8'h12, THRESHOLD_RESET);

    // unmapped and read-only addresses
    for (int n = 0; n < 6; n++) begin
      axi_read(8'(n == 5 ? 8'hFF : 'h2C + 4 * random_range(0, 0, 52)), data, response);
      if (response != RESP_SLVERR || data != '0)
        fail("read of an unmapped address not answered with SLVERR");
    end
    axi_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF, response);
    if (response != RESP_SLVERR) fail("write of ID not answered with SLVERR");
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, response);
    if (response != RESP_SLVERR) fail("write of STATUS not answered with SLVERR");
    axi_write(8'h2C, 32'hFFFF_FFFF, 4'hF, response);
    if (response != RESP_SLVERR) fail("write of 0x2C not answered with SLVERR");
    axi_write(8'hFE, 32'h1, 4'hF, response);
    if (response != RESP_SLVERR) fail("write of 0xFC not answered with SLVERR");
    expect_register(ADDR_ID, ID_VALUE);

    // byte strobes and reserved bits
    write_register(ADDR_CONTROL, 32'hFFFF_FFF2);
    expect_register(ADDR_CONTROL, 32'h2);
    axi_write(ADDR_CONTROL, 32'h5, 4'hE, response);
    expect_register(ADDR_CONTROL, 32'h2);
    axi_write(ADDR_CONTROL, 32'h5, 4'h1, response, 3, 0);
    expect_register(ADDR_CONTROL, 32'h5);
    axi_write(ADDR_THRESHOLD, 32'hAABB_CCDD, 4'h5, response, 0, 3);
    expect_register(ADDR_THRESHOLD, 32'h00BB_00DD);
    axi_write(ADDR_THRESHOLD, 32'h1122_3344, 4'hA, response, 2, 5);
    expect_register(ADDR_THRESHOLD, 32'h11BB_33DD);
    axi_write(ADDR_THRESHOLD, 32'h0, 4'h0, response);
    expect_register(ADDR_THRESHOLD, 32'h11BB_33DD);
    write_register(ADDR_THRESHOLD, THRESHOLD_RESET);
    expect_register(ADDR_SWAP, 32'h0);
    axi_write(ADDR_SWAP, 32'h1, 4'h0, response);
    axi_write(ADDR_SWAP, 32'hFFFF_FFFE, 4'hF, response);
    wait_clocks(300);
    expect_register(ADDR_STATUS, 32'h0);

    // read and write of one register at the same edge, and a read at the edge that performs the write
    @(posedge s_axi_aclk);
    fork
      axi_write(ADDR_CONTROL, 32'h3, 4'h1, response);
      axi_read(ADDR_CONTROL, data, other_response);
    join
    if (data != 32'h5)
      fail($sformatf("read with a write at the same edge returned %h", data));
    @(posedge s_axi_aclk);
    fork
      axi_write(ADDR_CONTROL, 32'h6, 4'h1, response);
      begin
        @(posedge s_axi_aclk);
        axi_read(ADDR_CONTROL, data, other_response);
      end
    join
    if (data != 32'h6)
      fail($sformatf("read at the edge that performs the write returned %h", data));
    @(posedge s_axi_aclk);
    fork
      begin
        @(posedge s_axi_aclk);
        axi_write(ADDR_CONTROL, 32'h1, 4'h1, response);
      end
      axi_read(ADDR_CONTROL, data, other_response);
    join
    if (data != 32'h6)
      fail($sformatf("read ahead of a write returned %h", data));

    // flags and counters: clears against events on every edge
    bready_percent = 100;
    rready_percent = 100;
    clear_against_events(1'b0);
    clear_against_events(1'b1);
    bready_percent = 30;
    rready_percent = 30;
    for (int n = 0; n < 5; n++)
      push_beat(random32(3), 1'b1, 0, 0);
    wait_jones_sent();
    wait_clocks(20);
    read_register(ADDR_FLAGS, data);
    if (data != 32'h2)
      fail($sformatf("FLAGS %h after framing errors", data));
    axi_write(ADDR_FLAGS, 32'h2, 4'h0, response);
    axi_write(ADDR_FLAGS, 32'hD, 4'h1, response);
    expect_register(ADDR_FLAGS, 32'h2);
    axi_write(ADDR_FRAMING_COUNT, 32'h0, 4'h0, response);
    read_register(ADDR_FRAMING_COUNT, other);
    if (other == 0)
      fail("counter cleared by a write with no strobe");
    axi_write(ADDR_FLAGS, 32'h2, 4'h1, response);
    expect_register(ADDR_FLAGS, 32'h0);
    axi_write(ADDR_FRAMING_COUNT, 32'hFFFF, 4'h4, response);
    expect_register(ADDR_FRAMING_COUNT, 32'h0);
    for (int a = 'h18; a <= 'h28; a += 4) begin
      axi_write(8'(a), 32'h0, 4'h8, response);
      if (response != RESP_OKAY)
        fail("counter clear not answered with OKAY");
    end

    // both channels with random order and back-pressure
    for (int n = 0; n < 40; n++) begin
      fork
        axi_write(pick('{'h04, 'h10, 'h14, 'h1C, 'h30}), random32(3), 4'(random32(3)), response,
                  random_range(3, 0, 3), random_range(3, 0, 3));
        axi_read(8'(random_range(3, 0, 63) * 4), data, other_response);
      join
    end
    bready_percent = 75;
    rready_percent = 75;
    read_all_registers();

    // a write and a read of other registers accepted at the same edge
    write_register(ADDR_CONTROL, 32'h3);
    @(posedge s_axi_aclk);
    fork
      axi_write(ADDR_THRESHOLD, 32'h0123_4567, 4'hF, response);
      axi_read(ADDR_CONTROL, data, other_response);
    join
    if (data != 32'h3)
      fail($sformatf("CONTROL read beside a THRESHOLD write returned %h", data));
    @(posedge s_axi_aclk);
    fork
      axi_write(ADDR_CONTROL, 32'h5, 4'h1, response);
      axi_read(ADDR_THRESHOLD, data, other_response);
    join
    if (data != 32'h0123_4567)
      fail($sformatf("THRESHOLD read beside a CONTROL write returned %h", data));
    @(posedge s_axi_aclk);
    fork
      axi_write(ADDR_FRAMING_COUNT, 32'h0, 4'hF, response);
      axi_read(ADDR_FLAGS, data, other_response);
    join
    expect_register(ADDR_CONTROL, 32'h5);

    // requests that meet in one cycle, at both alignments of the slot grid to clk_axi
    clear_against_visibility(1'b0);
    clear_against_visibility(1'b1);
    threshold_against_beat(44);
    for (int alignment = 0; alignment < 2; alignment++) begin
      control_against_acceptance();
      swap_against_change();
      if (alignment == 0) begin
        // one cycle beyond the minimum moves the grid by one clk edge against clk_axi
        pulse_reset(1'b1, 1'b0, RESET_CYCLES + 1);
        wait_clocks(CLEAR_CYCLES + 16);
      end
    end
    require_alignment("CONTROL write against acceptance", -2);
    require_alignment("CONTROL write against acceptance", -1);
    require_alignment("CONTROL write against acceptance", 0);
    require_alignment("SWAP request against the change", -1);
    require_alignment("SWAP request against the change", 0);
    require_alignment("SWAP request against the change", 1);
    require_alignment("VISIBILITY_COUNT read against an acceptance", -1);
    require_alignment("VISIBILITY_COUNT read against an acceptance", 0);
    read_all_registers();
  endtask

  task automatic run_framing();
    int stations [$];
    logic [127:0] kept;
    logic [31:0] flags;
    stations = '{14, 15, 32, 33};
    load_solution(stations, 8);

    // a first beat with jm_last, then a good matrix
    push_beat(random32(3), 1'b1, 14, 0);
    push_matrix(14, 0, random_jones());

    // a second beat without jm_last drops up to the next jm_last
    kept = random_jones();
    push_matrix(15, 1, kept);
    push_beat(random_jones(), 1'b0, 15, 1);
    push_beat(random_jones(), 1'b0, 15, 1);
    push_beat(random_jones(), 1'b0, 15, 1);
    push_beat(random_jones(), 1'b0, 32, 2);
    push_beat(random_jones(), 1'b1, 32, 2);
    push_matrix(32, 2, random_jones());
    push_beat(random_jones(), 1'b0, 15, 1);
    push_beat(random_jones(), 1'b0, 15, 1);
    push_beat(random_jones(), 1'b1, 15, 1);
    for (int n = 0; n < 6; n++)
      push_beat(random_jones(), 1'b1, 33, 3);
    push_matrix(33, 3, random_jones());
    settle_jones();
    if (table_image[1][15][1] != model_inverse(kept, THRESHOLD_RESET).inverse)
      fail("bench lost the matrix ahead of a framing error");
    swap_sets();
    latency_check = 1'b1;
    push_traffic(stations, 40, 'h2000);
    wait_drained();

    // errors mixed into a full-rate stream
    for (int n = 0; n < 60; n++) begin
      case (random_range(0, 0, 5))
        0: push_beat(random_jones(), 1'b1, pick(stations), random_range(0, 0, 7));
        1: begin
          push_beat(random_jones(), 1'b0, pick(stations), random_range(0, 0, 7));
          push_beat(random_jones(), 1'b0, pick(stations), random_range(0, 0, 7));
          repeat (random_range(0, 0, 3))
            push_beat(random_jones(), 1'b0, pick(stations), random_range(0, 0, 7));
          push_beat(random_jones(), 1'b1, pick(stations), random_range(0, 0, 7));
        end
        default: push_matrix(pick(stations), random_range(0, 0, 7), random_jones());
      endcase
    end
    push_traffic(stations, 40, 'h2000);
    settle_jones();
    swap_sets();
    push_traffic(stations, 40, 'h2000);
    wait_drained();
    wait_clocks(JONES_SETTLE);
    read_all_registers();
    expect_register(ADDR_FRAMING_COUNT, 32'(framing_errors));
    expect_register(ADDR_MATRIX_COUNT, 32'(matrices_written));
    read_register(ADDR_FLAGS, flags);
    if (!flags[1])
      fail("FLAGS.FRAMING not set after framing errors");
    write_register(ADDR_FLAGS, 32'hF);
    write_register(ADDR_FRAMING_COUNT, 32'h0);
    expect_register(ADDR_FLAGS, 32'h0);
    expect_register(ADDR_FRAMING_COUNT, 32'h0);
  endtask

  // each reset at its minimum length, from the next clk edge on
  task automatic reset_now(input bit compute, input bit axi);
    after_edge();
    if (compute)
      rst_n = 1'b0;
    if (axi)
      s_axi_aresetn = 1'b0;
    fork
      begin
        if (compute) begin
          repeat (RESET_CYCLES) @(posedge clk);
          after_edge();
          rst_n = 1'b1;
        end
      end
      begin
        if (axi) begin
          repeat (AXI_RESET_CYCLES) @(posedge s_axi_aclk);
          after_edge();
          s_axi_aresetn = 1'b1;
        end
      end
    join
  endtask

  // an AXI4-Lite read of THRESHOLD with a reset started a given number of clk edges from its request
  task automatic reset_during_read(input bit compute, input bit axi, input int offset, output logic [1:0] response);
    logic [31:0] data;
    wait_clocks(4);
    @(posedge s_axi_aclk);
    fork
      begin
        wait_clocks(6);
        while (!s_axi_aresetn)
          @(posedge s_axi_aclk);
        axi_read(ADDR_THRESHOLD, data, response);
      end
      begin
        wait_clocks(6 + offset);
        reset_now(compute, axi);
      end
    join

    // the first access after the reset
    read_register(ADDR_THRESHOLD, data);
    if (compute && data != THRESHOLD_RESET)
      fail($sformatf("THRESHOLD %h after a compute reset during a read", data));
  endtask

  // an AXI4-Lite write of CONTROL with a reset started a given number of clk edges after it
  task automatic reset_during_write(input bit compute, input bit axi, input int offset, input int data_delay,
                                    output bit took_effect, output logic [1:0] response);
    logic [31:0] data;
    logic [31:0] old_value;
    read_register(ADDR_CONTROL, old_value);
    wait_clocks(4);
    @(posedge s_axi_aclk);
    fork
      axi_write(ADDR_CONTROL, {29'b0, ~old_value[2:0]}, 4'h1, response, 0, data_delay);
      begin
        wait_clocks(offset);
        reset_now(compute, axi);
      end
    join

    // the first access after the reset
    read_register(ADDR_CONTROL, data);
    took_effect = data[2:0] == ~old_value[2:0];
    if (compute && data != 32'h7)
      fail($sformatf("CONTROL %h after a compute reset during a write", data));
    if (!compute && !axi_write_abandoned && data[2:0] != ~old_value[2:0])
      fail("write answered before the AXI4-Lite reset did not take effect");
    if (compute && !axi && response != RESP_OKAY && response != RESP_SLVERR)
      fail("write during a compute reset got no response");
  endtask

  task automatic run_reset();
    int stations [$];
    logic [31:0] data;
    logic [31:0] control;
    logic [1:0] response;
    bit took_effect;
    int first_effect;
    int last_error;
    bit seen_effect;
    stations = '{18, 19, 26, 27, 54, 55};

    // traffic from the first cycle after the initial reset, before and after the first swap
    push_traffic(stations, 20, 'h2000);
    load_solution(stations, 8);
    read_register(ADDR_STATUS, data);
    if (data != 32'h8)
      fail($sformatf("STATUS %h right after the compute reset", data));
    wait_drained();
    if (zeroed_seen != outputs_seen)
      fail("output before the first swap not flagged zeroed");
    settle_jones();
    swap_sets();
    latency_check = 1'b1;
    push_traffic(stations, 20, 'h2000);
    wait_drained();
    latency_check = 1'b0;

    // compute reset alone, from a random state in mid-traffic
    for (int trial = 0; trial < 3; trial++) begin
      write_register(ADDR_CONTROL, 32'(random_range(0, 0, 7)));
      write_register(ADDR_THRESHOLD, random32(0));
      cor_ready_percent = 50;
      vis_gap_percent = 20;
      push_traffic(stations, 40, 'h2000);
      load_solution(stations, 2);
      push_beat(random_jones(), 1'b0, 18, 0);
      if (trial == 1)
        write_register(ADDR_SWAP, 32'h1);
      wait_clocks(random_range(0, 100, 300));
      fork
        pulse_reset(1'b1, 1'b0);
        begin
          wait_clocks(random_range(0, 2, 6));
          axi_read(ADDR_VISIBILITY_COUNT, data, response);
        end
      join
      cor_ready_percent = 100;
      vis_gap_percent = 0;
      read_register(ADDR_STATUS, data);
      if (data != 32'h8)
        fail($sformatf("STATUS %h after a compute reset", data));
      expect_register(ADDR_CONTROL, 32'h7);
      expect_register(ADDR_THRESHOLD, THRESHOLD_RESET);
      read_register(ADDR_FLAGS, data);
      wait_jones_sent();
      wait_drained();
      jones_beats.delete();
      settle_jones();
      read_all_registers();
      load_solution(stations, 8);
      settle_jones();
      swap_sets();
      push_traffic(stations, 20, 'h2000);
      wait_drained();
    end

    // AXI4-Lite reset alone leaves the registers and the stream alone
    write_register(ADDR_CONTROL, 32'h2);
    cor_ready_percent = 70;
    push_traffic(stations, 80, 'h2000);
    load_solution(stations, 4);
    wait_clocks(50);
    fork
      axi_read(ADDR_VISIBILITY_COUNT, data, response);
      begin
        wait_clocks(3);
        pulse_reset(1'b0, 1'b1);
      end
    join
    read_register(ADDR_CONTROL, control);
    if (control != 32'h2)
      fail($sformatf("CONTROL %h after an AXI4-Lite reset", control));
    wait_jones_sent();
    swap_sets();
    wait_drained();

    // both resets together in mid-traffic
    push_traffic(stations, 40, 'h2000);
    load_solution(stations, 2);
    wait_clocks(random_range(0, 60, 160));
    pulse_reset(1'b1, 1'b1);
    expect_register(ADDR_CONTROL, 32'h7);
    cor_ready_percent = 100;
    wait_jones_sent();
    wait_drained();

    // each reset started in each cycle of a register write crossing between the clocks
    last_error = -1;
    for (int offset = 0; offset < 12; offset++) begin
      reset_during_write(1'b1, 1'b0, offset, 0, took_effect, response);
      if (response == RESP_SLVERR) begin
        if (last_error != offset - 1)
          fail("SLVERR for a write performed before the compute reset");
        last_error = offset;
      end
    end
    if (last_error < 0)
      fail("no write performed during the compute reset");

    // the data channel lags, so the address is held when the AXI4-Lite reset arrives
    first_effect = -1;
    seen_effect = 1'b0;
    for (int offset = 0; offset < 14; offset++) begin
      reset_during_write(1'b0, 1'b1, offset, 3, took_effect, response);
      if (seen_effect && !took_effect)
        fail("AXI4-Lite reset after a write undid it");
      if (took_effect && !seen_effect)
        first_effect = offset;
      seen_effect |= took_effect;
    end
    if (!seen_effect || first_effect < 1)
      fail("AXI4-Lite reset sweep did not cover both outcomes");
    for (int offset = 0; offset < 12; offset++)
      reset_during_write(1'b1, 1'b1, offset, offset % 4, took_effect, response);
    $display("compute reset: SLVERR up to offset %0d, AXI4-Lite reset: writes take effect from offset %0d",
             last_error, first_effect);

    // each reset started in each cycle of a register read crossing between the clocks
    rready_percent = 100;
    for (int resets = 1; resets <= 3; resets++) begin
      string outcomes;
      int errors;
      int answered;
      int abandoned;
      outcomes = "";
      errors = 0;
      answered = 0;
      abandoned = 0;
      write_register(ADDR_THRESHOLD, random32(0));
      for (int offset = -8; offset < 12; offset++) begin
        reset_during_read(resets[0], resets[1], offset, response);
        outcomes = {outcomes, response == RESP_OKAY ? " OKAY" : response == RESP_SLVERR ? " SLVERR" : " none"};
        errors += response == RESP_SLVERR;
        answered += response == RESP_OKAY;
        abandoned += response != RESP_OKAY && response != RESP_SLVERR;
        if (!resets[0])
          write_register(ADDR_THRESHOLD, random32(0));
      end
      $display("%s reset from 8 edges ahead of a read request to 11 after it:%s",
               resets == 1 ? "compute" : resets == 2 ? "AXI4-Lite" : "both", outcomes);
      if (answered == 0 || (resets == 1 && (errors == 0 || abandoned != 0)) || (resets == 2 && errors != 0) ||
          (resets != 1 && abandoned == 0))
        fail("read sweep did not cover the outcomes of its reset");
    end
    rready_percent = 75;

    // a reset at its minimum length with a register write right behind it
    pulse_reset(1'b1, 1'b1);
    write_register(ADDR_CONTROL, 32'h4);
    expect_register(ADDR_CONTROL, 32'h4);
    load_solution(stations, 5);
    settle_jones();
    swap_sets();
    push_traffic(stations, 20, 'h2000);
    wait_drained();
    wait_clocks(JONES_SETTLE);
    read_all_registers();
    $display("jm_ready rose %0d cycles after the compute reset, vis_ready after %0d", jm_ready_rise_offset,
             vis_ready_rise_offset);
  endtask

  task automatic run_scan();
    int stations [$];
    int zeroed_before;
    stations = '{22, 23, 34, 35};
    latency_check = 1'b1;
    load_solution(stations, 8);
    settle_jones();
    swap_sets();

    // scan_en raised with the clocks stopped, traffic on both sides of it
    push_traffic(stations, 40, 'h2000);
    wait_clocks(60);
    load_solution(stations, 1);
    wait_clocks(5);
    @(posedge clk);
    clocks_held = 1'b1;
    wait (clocks_stopped);
    #(3.0 * period_ns);
    scan_en = 1'b1;
    #(20.0 * period_ns);
    scan_en = 1'b0;
    #(3.0 * period_ns);
    clocks_held = 1'b0;
    load_solution(stations, 8);
    wait_jones_sent();
    swap_sets();
    push_traffic(stations, 20, 'h2000);
    wait_drained();

    // a scan session with the clocks running, then both resets
    wait_clocks(JONES_SETTLE);
    @(posedge clk);
    after_edge();
    scan_en = 1'b1;
    for (int n = 0; n < 64; n++) begin
      scan_in = 16'(random32(0));
      @(posedge clk);
      after_edge();
    end
    scan_en = 1'b0;
    scan_in = '0;
    wait_clocks(4);
    pulse_reset(1'b1, 1'b1);
    wait_clocks(4);
    read_all_registers();
    zeroed_before = zeroed_seen;
    push_traffic(stations, 10, 'h2000);
    wait_drained();
    if (zeroed_seen - zeroed_before != 10 * 8)
      fail("output after a scan session not flagged zeroed");
    latency_check = 1'b1;
    load_solution(stations, 8);
    settle_jones();
    swap_sets();
    push_traffic(stations, 20, 'h2000);
    wait_drained();
    wait_clocks(JONES_SETTLE);
    read_all_registers();
  endtask

  // main

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int k = 0; k < 5; k++)
      random_state[k] = 64'h9E37_79B9_7F4A_7C15 * longint'(4 * seed + k + 1);
    for (int k = 0; k < TRACKERS; k++)
      tracker_reset(k, 0);
    start_run();
    case (test_name)
      "workload": run_workload();
      "dircount": run_dircount();
      "arith": run_arith();
      "swap": run_swap();
      "backpressure": run_backpressure();
      "axi": run_axi();
      "framing": run_framing();
      "reset": run_reset();
      "scan": run_scan();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.0;
    #(real'(watchdog_cycles) * period);
    fail("watchdog expired");
  end

endmodule
