`timescale 1ns / 1ps

module regs_tb;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_SWAP = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h10;
  localparam logic [7:0] ADDR_FLAGS = 8'h14;
  localparam logic [7:0] ADDR_SINGULAR_COUNT = 8'h18;
  localparam logic [7:0] ADDR_MATRIX_COUNT = 8'h28;

  localparam logic [31:0] ID_VALUE = 32'h4A43_5501;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0010_0000;

  localparam int COMPUTE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int TIMEOUT = 200;

  // event bits: singular, framing, saturated, zeroed, visibility, matrix
  localparam int EVENT_OF_COUNTER [5] = '{0, 1, 2, 4, 5};
  localparam string COUNTER_NAME [5] = '{"SINGULAR_COUNT", "FRAMING_COUNT", "SATURATED_COUNT",
                                         "VISIBILITY_COUNT", "MATRIX_COUNT"};

  // clocks
  logic clk = 1'b0;
  logic clk_axi = 1'b0;
  logic axi_edge = 1'b0;
  longint clk_index = 0;

  // clk_axi is derived in the same step as clk so that both see the same pre-edge values
  initial begin
    forever begin
      #0.5;
      clk = 1'b0;
      #0.5;
      clk_index++;
      axi_edge = ~axi_edge;
      clk = 1'b1;
      clk_axi = axi_edge;
    end
  end

  // resets and their port registers
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;
  logic rst_n_port;
  logic aresetn_port;

  always_ff @(posedge clk) begin
    rst_n_port <= rst_n;
  end

  always_ff @(posedge clk_axi) begin
    aresetn_port <= s_axi_aresetn;
  end

  // axi4-lite
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr = 8'h0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = 32'h0;
  logic [3:0] s_axi_wstrb = 4'h0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr = 8'h0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  // crossing
  logic wr_toggle;
  logic [7:2] wr_addr;
  logic [31:0] wr_data;
  logic [3:0] wr_strb;
  logic [7:2] rd_addr;
  logic axi_in_reset;
  logic [31:0] rd_data;
  logic compute_in_reset;
  logic compute_reset_due;

  // compute side
  logic [2:0] ndir_m1;
  logic [31:0] threshold;
  logic swap_request;
  logic [5:0] status_in = 6'h08;
  logic [5:0] events = 6'h0;

  jcu_axi_slave slave (
    .s_axi_aclk(clk_axi),
    .aresetn_in(aresetn_port),
    .*
  );

  jcu_regs regs (
    .clk(clk),
    .rst_n_in(rst_n_port),
    .scan_en(1'b0),
    .active_set(status_in[0]),
    .swap_pending(status_in[1]),
    .active_loaded(status_in[2]),
    .clearing(status_in[3]),
    .set_loaded(status_in[5:4]),
    .singular_event(events[0]),
    .framing_event(events[1]),
    .saturated_event(events[2]),
    .zeroed_event(events[3]),
    .visibility_event(events[4]),
    .matrix_event(events[5]),
    .*
  );

  // bookkeeping
  int errors = 0;
  int passed = 0;
  int failed = 0;
  int errors_at_start = 0;
  string test_name = "power-up";

  function automatic void error(string message);
    errors++;
    if (errors <= 60) begin
      $display("ERROR at clk edge %0d, %s: %s", clk_index, test_name, message);
    end
  endfunction

  function automatic void check(string what, logic [31:0] got, logic [31:0] want);
    if (got !== want) begin
      error($sformatf("%s is 0x%08h, expected 0x%08h", what, got, want));
    end
  endfunction

  task automatic begin_test(string name);
    test_name = name;
    errors_at_start = errors;
  endtask

  task automatic end_test();
    if (errors == errors_at_start) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s", test_name);
    end
  endtask

  // reference model, stepped at every clk edge from the port values
  logic [1:0] rst_history = 2'b00;
  logic [1:0] aresetn_history = 2'b00;
  bit compute_known = 1'b0;
  bit slave_known = 1'b0;

  logic [2:0] m_ndir = 3'd7;
  logic [31:0] m_threshold = THRESHOLD_RESET;
  logic [3:0] m_flags = 4'h0;
  logic [31:0] m_count [5] = '{default: 32'h0};
  logic m_swap = 1'b0;
  logic m_compute_in_reset = 1'b1;
  logic [1:0] compute_acted = 2'b11;

  logic m_awready = 1'b0;
  logic m_wready = 1'b0;
  logic m_bvalid = 1'b0;
  logic [1:0] m_bresp = OKAY;
  logic m_arready = 1'b0;
  logic m_rvalid = 1'b0;
  logic [1:0] m_rresp = OKAY;
  logic [31:0] m_rdata = 32'h0;
  logic m_address_held = 1'b0;
  logic m_data_held = 1'b0;
  logic m_issued = 1'b0;
  logic m_read_busy = 1'b0;
  logic m_axi_in_reset = 1'b1;
  logic [5:0] m_wr_addr = 6'h0;
  logic [31:0] m_wr_data = 32'h0;
  logic [3:0] m_wr_strb = 4'h0;
  logic [5:0] m_rd_addr = 6'h0;
  logic m_write_pending = 1'b0;
  logic m_write_failed = 1'b0;

  int sweep_write_refused = 0;
  int sweep_write_answered = 0;
  int sweep_read_refused = 0;
  int sweep_read_answered = 0;
  int sweep_write_kept = 0;
  int sweep_write_abandoned = 0;

  int model_writes_applied = 0;
  int model_write_errors = 0;
  int model_read_errors = 0;
  int model_responses = 0;

  function automatic logic [31:0] model_read(logic [5:0] index);
    case (index)
      6'h00: return ID_VALUE;
      6'h01: return {29'h0, m_ndir};
      6'h03: return {26'h0, status_in};
      6'h04: return m_threshold;
      6'h05: return {28'h0, m_flags};
      6'h06, 6'h07, 6'h08, 6'h09, 6'h0A: return m_count[index - 6'h06];
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic write_refused(logic [5:0] index);
    return (index == 6'h00) || (index == 6'h03) || (index > 6'h0A);
  endfunction

  task automatic compute_step(logic acts, logic [5:0] sampled_events);
    logic [3:0] flag_clear;
    logic [4:0] count_clear;
    flag_clear = 4'h0;
    count_clear = 5'h0;
    if (acts) begin
      m_ndir = 3'd7;
      m_threshold = THRESHOLD_RESET;
      m_flags = 4'h0;
      m_count = '{default: 32'h0};
      m_swap = 1'b0;
      m_compute_in_reset = 1'b1;
      if (m_write_pending) begin
        m_write_failed = 1'b1;
      end
    end else begin
      m_compute_in_reset = 1'b0;
      m_swap = 1'b0;
      if (m_write_pending) begin
        m_write_failed = write_refused(m_wr_addr);
        model_writes_applied++;
        case (m_wr_addr)
          6'h01: begin
            if (m_wr_strb[0]) begin
              m_ndir = m_wr_data[2:0];
            end
          end
          6'h02: m_swap = m_wr_strb[0] & m_wr_data[0];
          6'h04: begin
            for (int b = 0; b < 4; b++) begin
              if (m_wr_strb[b]) begin
                m_threshold[8*b +: 8] = m_wr_data[8*b +: 8];
              end
            end
          end
          6'h05: begin
            if (m_wr_strb[0]) begin
              flag_clear = m_wr_data[3:0];
            end
          end
          6'h06, 6'h07, 6'h08, 6'h09, 6'h0A: begin
            if (|m_wr_strb) begin
              count_clear[m_wr_addr - 6'h06] = 1'b1;
            end
          end
          default: ;
        endcase
      end
      m_flags = (m_flags & ~flag_clear) | sampled_events[3:0];
      for (int i = 0; i < 5; i++) begin
        m_count[i] = (count_clear[i] ? 32'h0 : m_count[i]) + 32'(sampled_events[EVENT_OF_COUNTER[i]]);
      end
    end
    m_write_pending = 1'b0;
  endtask

  task automatic slave_step(logic acts, logic seen, logic closed, logic [31:0] read_value);
    logic address_accept;
    logic data_accept;
    logic response_done;
    logic read_accept;
    logic read_done;
    logic both_held;
    logic issued_before;
    logic busy_before;
    logic read_error;
    if (acts) begin
      m_awready = 1'b0;
      m_wready = 1'b0;
      m_bvalid = 1'b0;
      m_bresp = OKAY;
      m_arready = 1'b0;
      m_rvalid = 1'b0;
      m_rresp = OKAY;
      m_address_held = 1'b0;
      m_data_held = 1'b0;
      m_issued = 1'b0;
      m_read_busy = 1'b0;
      m_axi_in_reset = 1'b1;
    end else begin
      address_accept = s_axi_awvalid & m_awready;
      data_accept = s_axi_wvalid & m_wready;
      response_done = m_bvalid & s_axi_bready;
      read_accept = s_axi_arvalid & m_arready;
      read_done = m_rvalid & s_axi_rready;

      both_held = m_address_held & m_data_held;
      issued_before = m_issued;
      if (both_held && !m_issued) begin
        m_write_pending = 1'b1;
      end
      if (m_bvalid) begin
        m_bvalid = ~s_axi_bready;
      end else if (issued_before) begin
        m_bvalid = 1'b1;
        m_bresp = m_write_failed ? SLVERR : OKAY;
        model_responses++;
        if (m_write_failed) begin
          model_write_errors++;
        end
      end
      m_issued = (issued_before | both_held) & ~response_done;
      m_address_held = (m_address_held | address_accept) & ~response_done;
      m_data_held = (m_data_held | data_accept) & ~response_done;
      if (address_accept) begin
        m_wr_addr = s_axi_awaddr[7:2];
      end
      if (data_accept) begin
        m_wr_data = s_axi_wdata;
        m_wr_strb = s_axi_wstrb;
      end
      m_awready = ~m_address_held & ~closed;
      m_wready = ~m_data_held & ~closed;

      busy_before = m_read_busy;
      if (m_rvalid) begin
        m_rvalid = ~s_axi_rready;
      end else if (busy_before) begin
        read_error = (m_rd_addr > 6'h0A) | seen;
        m_rvalid = 1'b1;
        m_rresp = read_error ? SLVERR : OKAY;
        m_rdata = read_error ? 32'h0 : read_value;
        model_responses++;
        if (read_error) begin
          model_read_errors++;
        end
      end
      m_read_busy = (busy_before | read_accept) & ~read_done;
      if (read_accept) begin
        m_rd_addr = s_axi_araddr[7:2];
      end
      m_arready = ~m_read_busy & ~closed;
      m_axi_in_reset = 1'b0;
    end
  endtask

  task automatic check_slave();
    check("awready", 32'(s_axi_awready), 32'(m_awready));
    check("wready", 32'(s_axi_wready), 32'(m_wready));
    check("bvalid", 32'(s_axi_bvalid), 32'(m_bvalid));
    check("arready", 32'(s_axi_arready), 32'(m_arready));
    check("rvalid", 32'(s_axi_rvalid), 32'(m_rvalid));
    if (m_bvalid) begin
      check("bresp", 32'(s_axi_bresp), 32'(m_bresp));
    end
    if (m_rvalid) begin
      check("rresp", 32'(s_axi_rresp), 32'(m_rresp));
      check($sformatf("rdata of index %0d", m_rd_addr), s_axi_rdata, m_rdata);
    end
    check("axi_in_reset", 32'(axi_in_reset), 32'(m_axi_in_reset));
    if (m_axi_in_reset) begin
      check("wr_toggle in reset", 32'(wr_toggle), 32'h0);
    end
  endtask

  task automatic check_compute();
    check("ndir_m1", 32'(ndir_m1), 32'(m_ndir));
    check("threshold", threshold, m_threshold);
    check("swap_request", 32'(swap_request), 32'(m_swap));
    check("compute_in_reset", 32'(compute_in_reset), 32'(m_compute_in_reset));
  endtask

  // a port sampled low at edge n resets the logic behind it at edge n + 2 of its clock
  always @(posedge clk) begin
    logic on_axi;
    logic compute_acts;
    logic slave_acts;
    logic seen;
    logic closed;
    logic [31:0] read_value;
    on_axi = axi_edge;
    compute_acts = ~rst_history[1];
    slave_acts = ~aresetn_history[1];
    if (slave_known && on_axi) begin
      check_slave();
    end
    if (compute_known) begin
      check_compute();
    end
    seen = m_compute_in_reset;
    read_value = model_read(m_rd_addr);
    compute_step(compute_acts, events);
    compute_acted = {compute_acted[0], compute_acts};

    // the ready loaded at this edge decides the transfer two clk edges later, which is refused
    // when the compute reset acted at this edge or at the one before
    closed = |compute_acted;
    if (on_axi) begin
      slave_step(slave_acts, seen, closed, read_value);
    end
    if (compute_acts && clk_index > 4) begin
      compute_known = 1'b1;
    end
    if (on_axi && slave_acts && clk_index > 8) begin
      slave_known = 1'b1;
    end
    rst_history = {rst_history[0], rst_n};
    if (on_axi) begin
      aresetn_history = {aresetn_history[0], s_axi_aresetn};
    end
  end

  // compute reset windows, from rst_n alone
  // a reset first sampled low at clk edge E and high again at edge R closes the slave from E + 4 to R + 4
  typedef struct packed {
    longint first_low;
    longint first_high;
    logic low_on_axi;
  } compute_window_t;

  compute_window_t compute_windows [$];
  logic rst_n_before = 1'b1;
  int windows_held_at_open [2] = '{0, 0};
  int windows_held_at_close [2] = '{0, 0};

  function automatic bit window_closes(compute_window_t window, longint index);
    return (index >= window.first_low + 4) && ((window.first_high < 0) || (index <= window.first_high + 4));
  endfunction

  function automatic void check_refused(string channel, logic valid, logic ready, compute_window_t window);
    string high_again;
    if (valid === 1'b1 && ready === 1'b1) begin
      high_again = (window.first_high < 0) ? "rst_n still low" : $sformatf("R = %0d", window.first_high);
      error($sformatf("%s taken inside the compute reset window of E = %0d, %s", channel, window.first_low,
                      high_again));
    end
  endfunction

  always @(posedge clk) begin
    compute_window_t window;
    logic all_valid;
    if (!rst_n && rst_n_before) begin
      window.first_low = clk_index;
      window.first_high = -1;
      window.low_on_axi = axi_edge;
      compute_windows.push_back(window);
    end
    if (rst_n && !rst_n_before) begin
      compute_windows[compute_windows.size() - 1].first_high = clk_index;
    end
    rst_n_before = rst_n;

    if (axi_edge) begin
      all_valid = s_axi_awvalid & s_axi_wvalid & s_axi_arvalid;
      foreach (compute_windows[i]) begin
        window = compute_windows[i];
        if (window_closes(window, clk_index)) begin
          check_refused("write address", s_axi_awvalid, s_axi_awready, window);
          check_refused("write data", s_axi_wvalid, s_axi_wready, window);
          check_refused("read address", s_axi_arvalid, s_axi_arready, window);
          if (all_valid && clk_index < window.first_low + 6) begin
            windows_held_at_open[window.low_on_axi]++;
          end
          if (all_valid && window.first_high >= 0 && clk_index >= window.first_high + 3) begin
            windows_held_at_close[window.low_on_axi]++;
          end
        end
      end
      while (compute_windows.size() > 0 && compute_windows[0].first_high >= 0 &&
             clk_index > compute_windows[0].first_high + 4) begin
        void'(compute_windows.pop_front());
      end
    end
  end

  int swap_pulses = 0;

  always @(posedge clk) begin
    if (swap_request) begin
      swap_pulses++;
    end
  end

  // nonblocking assignments in initial blocks run as blocking ones in verilator, so test processes drive
  // 0.1 ns after an edge and read these copies taken just before it
  logic edge_awready;
  logic edge_wready;
  logic edge_bvalid;
  logic [1:0] edge_bresp;
  logic edge_arready;
  logic edge_rvalid;
  logic [31:0] edge_rdata;
  logic [1:0] edge_rresp;
  logic edge_aresetn;

  always @(posedge clk) begin
    edge_awready = s_axi_awready;
    edge_wready = s_axi_wready;
    edge_bvalid = s_axi_bvalid;
    edge_bresp = s_axi_bresp;
    edge_arready = s_axi_arready;
    edge_rvalid = s_axi_rvalid;
    edge_rdata = s_axi_rdata;
    edge_rresp = s_axi_rresp;
    edge_aresetn = s_axi_aresetn;
  end

  task automatic step_clk();
    @(posedge clk);
    #0.1;
  endtask

  task automatic step_axi();
    @(posedge clk_axi);
    #0.1;
  endtask

  // edge helpers
  task automatic wait_clk_edge(longint index);
    while (clk_index < index) begin
      step_clk();
    end
  endtask

  task automatic next_axi_edge();
    step_axi();
  endtask

  task automatic idle_axi(int edges);
    repeat (edges) step_axi();
  endtask

  // master channels
  task automatic send_address(logic [7:0] address, int delay, output longint accepted_at);
    accepted_at = -1;
    repeat (delay) step_axi();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    for (int n = 0; n < TIMEOUT; n++) begin
      step_axi();
      if (edge_awready) begin
        accepted_at = clk_index;
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    if (accepted_at < 0) begin
      error("write address never accepted");
    end
  endtask

  task automatic send_data(logic [31:0] data, logic [3:0] strobe, int delay, output longint accepted_at);
    accepted_at = -1;
    repeat (delay) step_axi();
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    for (int n = 0; n < TIMEOUT; n++) begin
      step_axi();
      if (edge_wready) begin
        accepted_at = clk_index;
        break;
      end
    end
    s_axi_wvalid = 1'b0;
    if (accepted_at < 0) begin
      error("write data never accepted");
    end
  endtask

  task automatic take_response(int delay, output logic [1:0] response, output longint seen_at,
                               output longint done_at);
    int waited;
    seen_at = -1;
    done_at = -1;
    waited = 0;
    response = 2'bxx;
    s_axi_bready = (delay == 0);
    for (int n = 0; n < TIMEOUT + delay; n++) begin
      step_axi();
      if (edge_bvalid) begin
        if (seen_at < 0) begin
          seen_at = clk_index;
          response = edge_bresp;
        end
        if (edge_bresp !== response) begin
          error("bresp changed while bvalid was high");
        end
        if (s_axi_bready) begin
          done_at = clk_index;
          break;
        end
        waited++;
        if (waited >= delay) begin
          s_axi_bready = 1'b1;
        end
      end
    end
    s_axi_bready = 1'b0;
    if (done_at < 0) begin
      error("write response never given");
    end
  endtask

  task automatic send_read_address(logic [7:0] address, int delay, output longint accepted_at);
    accepted_at = -1;
    repeat (delay) step_axi();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    for (int n = 0; n < TIMEOUT; n++) begin
      step_axi();
      if (edge_arready) begin
        accepted_at = clk_index;
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    if (accepted_at < 0) begin
      error("read address never accepted");
    end
  endtask

  task automatic take_read(int delay, output logic [31:0] data, output logic [1:0] response,
                           output longint seen_at, output longint done_at);
    int waited;
    seen_at = -1;
    done_at = -1;
    waited = 0;
    data = 32'hxxxx_xxxx;
    response = 2'bxx;
    s_axi_rready = (delay == 0);
    for (int n = 0; n < TIMEOUT + delay; n++) begin
      step_axi();
      if (edge_rvalid) begin
        if (seen_at < 0) begin
          seen_at = clk_index;
          data = edge_rdata;
          response = edge_rresp;
        end
        if (edge_rdata !== data || edge_rresp !== response) begin
          error("read response changed while rvalid was high");
        end
        if (s_axi_rready) begin
          done_at = clk_index;
          break;
        end
        waited++;
        if (waited >= delay) begin
          s_axi_rready = 1'b1;
        end
      end
    end
    s_axi_rready = 1'b0;
    if (done_at < 0) begin
      error("read response never given");
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                                output logic [1:0] response);
    longint address_at;
    longint data_at;
    longint seen_at;
    longint done_at;
    fork
      send_address(address, 0, address_at);
      send_data(data, strobe, 0, data_at);
      take_response(0, response, seen_at, done_at);
    join
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data, output logic [1:0] response);
    longint accepted_at;
    longint seen_at;
    longint done_at;
    fork
      send_read_address(address, 0, accepted_at);
      take_read(0, data, response, seen_at, done_at);
    join
  endtask

  task automatic expect_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, logic [1:0] want);
    logic [1:0] response;
    write_register(address, data, strobe, response);
    check($sformatf("bresp of write to 0x%02h", address), 32'(response), 32'(want));
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] want_data, logic [1:0] want_response);
    logic [31:0] data;
    logic [1:0] response;
    read_register(address, data, response);
    check($sformatf("rresp of read of 0x%02h", address), 32'(response), 32'(want_response));
    check($sformatf("rdata of read of 0x%02h", address), data, want_data);
  endtask

  // stimulus on the compute side
  task automatic pulse_events_at(logic [5:0] mask, longint sampled_at);
    wait_clk_edge(sampled_at - 1);
    events = mask;
    step_clk();
    events = 6'h0;
  endtask

  task automatic pulse_events(logic [5:0] mask, int count);
    repeat (count) begin
      step_clk();
      events = mask;
    end
    step_clk();
    events = 6'h0;
    step_clk();
  endtask

  task automatic wait_ready();
    int n;
    n = 0;
    do begin
      step_axi();
      n++;
    end while (!(edge_awready && edge_wready && edge_arready) && n < TIMEOUT);
    if (n >= TIMEOUT) begin
      error("ready signals did not return");
    end
  endtask

  // reset drivers
  task automatic compute_reset_at(longint first_low, int cycles);
    wait_clk_edge(first_low - 1);
    rst_n = 1'b0;
    wait_clk_edge(first_low + cycles - 1);
    rst_n = 1'b1;
  endtask

  task automatic axi_reset_at(longint drive_at, int cycles);
    wait_clk_edge(drive_at);
    s_axi_aresetn = 1'b0;
    repeat (cycles) step_axi();
    s_axi_aresetn = 1'b1;
  endtask

  task automatic compute_reset(int cycles);
    step_clk();
    rst_n = 1'b0;
    repeat (cycles) step_clk();
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(int cycles);
    step_axi();
    s_axi_aresetn = 1'b0;
    repeat (cycles) step_axi();
    s_axi_aresetn = 1'b1;
  endtask

  task automatic settle();
    idle_axi(2);
    wait_ready();
  endtask

  // a handshake offered for one clk_axi cycle only, as a master that ignores its own reset would
  task automatic offer_write_once(logic [7:0] address, logic [31:0] data, logic [3:0] strobe,
                                  output logic taken);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    step_axi();
    taken = edge_awready & edge_wready;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  task automatic offer_read_once(logic [7:0] address, output logic taken);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    step_axi();
    taken = edge_arready;
    s_axi_arvalid = 1'b0;
  endtask

  task automatic clear_counters();
    for (int i = 0; i < 5; i++) begin
      expect_write(ADDR_SINGULAR_COUNT + 8'(4 * i), 32'h0, 4'hF, OKAY);
    end
  endtask

  // directed tests
  task automatic test_reset_values();
    begin_test("reset values of every register");
    status_in = 6'h08;
    idle_axi(1);
    expect_read(ADDR_ID, ID_VALUE, OKAY);
    expect_read(ADDR_CONTROL, 32'h7, OKAY);
    expect_read(ADDR_SWAP, 32'h0, OKAY);
    expect_read(ADDR_STATUS, 32'h8, OKAY);
    expect_read(ADDR_THRESHOLD, THRESHOLD_RESET, OKAY);
    expect_read(ADDR_FLAGS, 32'h0, OKAY);
    for (int i = 0; i < 5; i++) begin
      expect_read(ADDR_SINGULAR_COUNT + 8'(4 * i), 32'h0, OKAY);
    end
    check("ndir_m1 port", 32'(ndir_m1), 32'h7);
    check("threshold port", threshold, THRESHOLD_RESET);
    check("swap pulses", swap_pulses, 0);
    end_test();
  endtask

  task automatic test_id_and_status();
    begin_test("ID and STATUS are read-only, STATUS follows its inputs");
    expect_write(ADDR_ID, 32'hFFFF_FFFF, 4'hF, SLVERR);
    expect_read(ADDR_ID, ID_VALUE, OKAY);
    for (int b = 0; b < 6; b++) begin
      status_in = 6'(1 << b);
      idle_axi(1);
      expect_read(ADDR_STATUS, 32'(1 << b), OKAY);
    end
    status_in = 6'h3F;
    idle_axi(1);
    expect_write(ADDR_STATUS, 32'h0, 4'hF, SLVERR);
    expect_read(ADDR_STATUS, 32'h3F, OKAY);
    status_in = 6'h00;
    idle_axi(1);
    expect_read(ADDR_STATUS, 32'h0, OKAY);
    end_test();
  endtask

  task automatic test_control();
    begin_test("CONTROL values, reserved bits and byte strobes");
    for (int v = 0; v < 8; v++) begin
      expect_write(ADDR_CONTROL, 32'hA5A5_A5A0 | 32'(v), 4'hF, OKAY);
      expect_read(ADDR_CONTROL, 32'(v), OKAY);
      check("ndir_m1 port", 32'(ndir_m1), 32'(v));
    end
    expect_write(ADDR_CONTROL, 32'h5, 4'hF, OKAY);
    expect_write(ADDR_CONTROL, 32'h2, 4'hE, OKAY);
    expect_read(ADDR_CONTROL, 32'h5, OKAY);
    expect_write(ADDR_CONTROL, 32'h2, 4'h0, OKAY);
    expect_read(ADDR_CONTROL, 32'h5, OKAY);
    expect_write(ADDR_CONTROL, 32'h2, 4'h1, OKAY);
    expect_read(ADDR_CONTROL, 32'h2, OKAY);
    expect_write(ADDR_CONTROL, 32'h7, 4'hF, OKAY);
    end_test();
  endtask

  task automatic test_threshold_strobes();
    logic [31:0] want;
    begin_test("THRESHOLD byte strobes, all 16 patterns");
    for (int s = 0; s < 16; s++) begin
      expect_write(ADDR_THRESHOLD, 32'h0, 4'hF, OKAY);
      expect_write(ADDR_THRESHOLD, 32'hA1B2_C3D4, 4'(s), OKAY);
      want = 32'h0;
      for (int b = 0; b < 4; b++) begin
        if (s[b]) begin
          want[8*b +: 8] = 8'(32'hA1B2_C3D4 >> (8 * b));
        end
      end
      expect_read(ADDR_THRESHOLD, want, OKAY);
      check("threshold port", threshold, want);
    end
    expect_write(ADDR_THRESHOLD, THRESHOLD_RESET, 4'hF, OKAY);
    end_test();
  endtask

  task automatic test_swap();
    int pulses_before;
    begin_test("SWAP pulses swap_request once, only for bit 0 with wstrb[0]");
    pulses_before = swap_pulses;
    expect_write(ADDR_SWAP, 32'h1, 4'h1, OKAY);
    idle_axi(2);
    check("pulses after a request", swap_pulses - pulses_before, 1);
    expect_write(ADDR_SWAP, 32'hFFFF_FFFE, 4'hF, OKAY);
    expect_write(ADDR_SWAP, 32'hFFFF_FFFF, 4'hE, OKAY);
    expect_write(ADDR_SWAP, 32'h1, 4'h0, OKAY);
    idle_axi(2);
    check("pulses after writes without a request", swap_pulses - pulses_before, 1);
    expect_write(ADDR_SWAP, 32'hFFFF_FFFF, 4'h1, OKAY);
    idle_axi(2);
    check("pulses after a second request", swap_pulses - pulses_before, 2);
    expect_read(ADDR_SWAP, 32'h0, OKAY);
    end_test();
  endtask

  task automatic test_flags();
    begin_test("FLAGS set by events, sticky, cleared by writing 1 with wstrb[0]");
    expect_write(ADDR_FLAGS, 32'hF, 4'h1, OKAY);
    for (int b = 0; b < 4; b++) begin
      pulse_events(6'(1 << b), 1);
      idle_axi(4);
      expect_read(ADDR_FLAGS, 32'((1 << (b + 1)) - 1), OKAY);
    end
    pulse_events(6'h30, 3);
    expect_read(ADDR_FLAGS, 32'hF, OKAY);
    expect_write(ADDR_FLAGS, 32'h0, 4'hF, OKAY);
    expect_read(ADDR_FLAGS, 32'hF, OKAY);
    expect_write(ADDR_FLAGS, 32'hFFFF_FFF5, 4'hE, OKAY);
    expect_read(ADDR_FLAGS, 32'hF, OKAY);
    expect_write(ADDR_FLAGS, 32'hFFFF_FFF5, 4'h1, OKAY);
    expect_read(ADDR_FLAGS, 32'hA, OKAY);
    expect_write(ADDR_FLAGS, 32'h8, 4'h1, OKAY);
    expect_read(ADDR_FLAGS, 32'h2, OKAY);
    expect_write(ADDR_FLAGS, 32'h2, 4'h1, OKAY);
    expect_read(ADDR_FLAGS, 32'h0, OKAY);
    end_test();
  endtask

  // the write offered after start_edge is handshaken at start_edge + 2 and taken by jcu_regs at start_edge + 5
  task automatic write_against_event(logic [7:0] address, logic [31:0] data, logic [5:0] mask,
                                     int offset, output longint taken_at);
    longint start_edge;
    longint address_at;
    longint data_at;
    longint seen_at;
    longint done_at;
    logic [1:0] response;
    next_axi_edge();
    start_edge = clk_index;
    taken_at = start_edge + 5;
    fork
      send_address(address, 0, address_at);
      send_data(data, 4'hF, 0, data_at);
      take_response(0, response, seen_at, done_at);
      pulse_events_at(mask, taken_at + 64'(offset));
    join
    check("write handshake edge", 32'(address_at), 32'(start_edge + 2));
    check("write response", 32'(response), 32'(OKAY));
  endtask

  task automatic test_flag_clear_against_event();
    longint taken_at;
    for (int b = 0; b < 4; b++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        begin_test($sformatf("FLAGS[%0d] cleared with its event %0d clk cycles from the clear", b, offset));
        pulse_events(6'(1 << b), 1);
        idle_axi(2);
        write_against_event(ADDR_FLAGS, 32'(1 << b), 6'(1 << b), offset, taken_at);
        idle_axi(1);
        expect_read(ADDR_FLAGS, (offset < 0) ? 32'h0 : 32'(1 << b), OKAY);
        expect_write(ADDR_FLAGS, 32'hF, 4'h1, OKAY);
        end_test();
      end
    end
  endtask

  task automatic test_counters();
    int count;
    begin_test("counters count events in both clk phases and only their own");
    clear_counters();
    for (int i = 0; i < 5; i++) begin
      count = 1 + i;
      pulse_events(6'(1 << EVENT_OF_COUNTER[i]), count);
      next_axi_edge();
      step_clk();
      events = 6'(1 << EVENT_OF_COUNTER[i]);
      step_clk();
      events = 6'h0;
      next_axi_edge();
      events = 6'(1 << EVENT_OF_COUNTER[i]);
      step_clk();
      events = 6'h0;
      idle_axi(2);
      expect_read(ADDR_SINGULAR_COUNT + 8'(4 * i), 32'(count + 2), OKAY);
    end
    for (int i = 0; i < 5; i++) begin
      expect_read(ADDR_SINGULAR_COUNT + 8'(4 * i), 32'(i + 3), OKAY);
    end
    end_test();

    begin_test("counter clear with every strobe pattern, none clears nothing");
    clear_counters();
    for (int i = 0; i < 5; i++) begin
      for (int s = 0; s < 16; s++) begin
        pulse_events(6'(1 << EVENT_OF_COUNTER[i]), 2);
        expect_write(ADDR_SINGULAR_COUNT + 8'(4 * i), 32'hFFFF_FFFF, 4'(s), OKAY);
        expect_read(ADDR_SINGULAR_COUNT + 8'(4 * i), (s == 0) ? 32'h2 : 32'h0, OKAY);
        if (s == 0) begin
          expect_write(ADDR_SINGULAR_COUNT + 8'(4 * i), 32'h0, 4'hF, OKAY);
        end
      end
    end
    end_test();
  endtask

  task automatic test_counter_clear_against_event();
    longint taken_at;
    for (int i = 0; i < 5; i++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        begin_test($sformatf("%s cleared with an event %0d clk cycles from the clear", COUNTER_NAME[i], offset));
        pulse_events(6'(1 << EVENT_OF_COUNTER[i]), 3);
        write_against_event(ADDR_SINGULAR_COUNT + 8'(4 * i), 32'h0, 6'(1 << EVENT_OF_COUNTER[i]), offset, taken_at);
        idle_axi(1);
        expect_read(ADDR_SINGULAR_COUNT + 8'(4 * i), (offset < 0) ? 32'h0 : 32'h1, OKAY);
        end_test();
      end
    end
  endtask

  // the counters start at 2^32 - 2 by force, and the model is set to match
  task automatic test_counter_wrap();
    begin_test("counters wrap at 32 bits");
    idle_axi(1);
    @(negedge clk);
    force regs.counter[0].value = 32'hFFFF_FFFE;
    force regs.counter[1].value = 32'hFFFF_FFFE;
    force regs.counter[2].value = 32'hFFFF_FFFE;
    force regs.counter[3].value = 32'hFFFF_FFFE;
    force regs.counter[4].value = 32'hFFFF_FFFE;
    m_count = '{default: 32'hFFFF_FFFE};
    #0.1;
    release regs.counter[0].value;
    release regs.counter[1].value;
    release regs.counter[2].value;
    release regs.counter[3].value;
    release regs.counter[4].value;
    expect_read(ADDR_MATRIX_COUNT, 32'hFFFF_FFFE, OKAY);
    pulse_events(6'h37, 3);
    for (int i = 0; i < 5; i++) begin
      expect_read(ADDR_SINGULAR_COUNT + 8'(4 * i), 32'h1, OKAY);
    end
    end_test();
  endtask

  task automatic test_responses();
    logic [7:0] address;
    begin_test("response codes of reads and writes at all 64 addresses");
    for (int index = 0; index < 64; index++) begin
      address = {6'(index), 2'($urandom)};
      if (index <= 10) begin
        expect_read(address, model_read(6'(index)), OKAY);
      end else begin
        expect_read(address, 32'h0, SLVERR);
      end
    end
    for (int index = 0; index < 64; index++) begin
      address = {6'(index), 2'($urandom)};
      expect_write(address, (index == 2) ? 32'h0 : $urandom, 4'hF, write_refused(6'(index)) ? SLVERR : OKAY);
    end
    for (int index = 0; index <= 10; index++) begin
      expect_read({6'(index), 2'b00}, model_read(6'(index)), OKAY);
    end
    expect_write(ADDR_CONTROL, 32'h7, 4'hF, OKAY);
    expect_write(ADDR_THRESHOLD, THRESHOLD_RESET, 4'hF, OKAY);
    end_test();
  endtask

  task automatic test_write_orders();
    longint address_at;
    longint data_at;
    longint seen_at;
    longint done_at;
    longint later;
    logic [1:0] response;
    logic [31:0] value;
    for (int order = -3; order <= 3; order++) begin
      begin_test($sformatf("write with W %0d clk_axi cycles after AW: timing of bvalid", order));
      value = $urandom;
      next_axi_edge();
      fork
        send_address(ADDR_THRESHOLD, (order < 0) ? -order : 0, address_at);
        send_data(value, 4'hF, (order > 0) ? order : 0, data_at);
        take_response(0, response, seen_at, done_at);
      join
      later = (address_at > data_at) ? address_at : data_at;
      check("response", 32'(response), 32'(OKAY));
      check("bvalid first seen, clk edges after the later handshake", 32'(seen_at - later), 32'd6);
      expect_read(ADDR_THRESHOLD, value, OKAY);
      end_test();
    end
  endtask

  task automatic test_response_hold();
    longint address_at;
    longint data_at;
    longint seen_at;
    longint done_at;
    logic [1:0] response;
    logic [31:0] data;
    begin_test("bvalid and rvalid held end_index bready and rready");
    for (int delay = 0; delay < 5; delay++) begin
      next_axi_edge();
      fork
        send_address(8'h80, 0, address_at);
        send_data(32'h0, 4'hF, 0, data_at);
        take_response(delay, response, seen_at, done_at);
      join
      check("response", 32'(response), 32'(SLVERR));
      check("bvalid cycles", 32'((done_at - seen_at) / 2), 32'(delay));
      next_axi_edge();
      fork
        send_read_address(ADDR_ID, 0, address_at);
        take_read(delay, data, response, seen_at, done_at);
      join
      check("read data", data, ID_VALUE);
      check("rvalid cycles", 32'((done_at - seen_at) / 2), 32'(delay));
    end
    end_test();
  endtask

  task automatic test_one_in_progress();
    longint first_address;
    longint first_data;
    longint first_seen;
    longint first_done;
    longint second_address;
    longint second_data;
    longint second_seen;
    longint second_done;
    logic [1:0] first_response;
    logic [1:0] second_response;
    logic [31:0] first_value;
    logic [31:0] second_value;
    begin_test("one write and one read in progress at most");
    next_axi_edge();
    fork
      begin
        send_address(ADDR_THRESHOLD, 0, first_address);
        send_address(ADDR_CONTROL, 0, second_address);
      end
      begin
        send_data(32'h1234_5678, 4'hF, 0, first_data);
        send_data(32'h3, 4'hF, 0, second_data);
      end
      begin
        take_response(3, first_response, first_seen, first_done);
        take_response(0, second_response, second_seen, second_done);
      end
    join
    check("second address after the first response", 32'(second_address - first_done), 32'd2);
    check("second data after the first response", 32'(second_data - first_done), 32'd2);
    next_axi_edge();
    fork
      begin
        send_read_address(ADDR_THRESHOLD, 0, first_address);
        send_read_address(ADDR_CONTROL, 0, second_address);
      end
      begin
        take_read(2, first_value, first_response, first_seen, first_done);
        take_read(0, second_value, second_response, second_seen, second_done);
      end
    join
    check("first read", first_value, 32'h1234_5678);
    check("second read", second_value, 32'h3);
    check("second read address after the first read", 32'(second_address - first_done), 32'd2);
    expect_write(ADDR_CONTROL, 32'h7, 4'hF, OKAY);
    expect_write(ADDR_THRESHOLD, THRESHOLD_RESET, 4'hF, OKAY);
    end_test();
  endtask

  task automatic read_write_case(logic [7:0] address, logic [31:0] old_value, logic [31:0] new_value,
                                 int offset);
    longint address_at;
    longint data_at;
    longint seen_at;
    longint done_at;
    longint read_at;
    longint read_seen;
    longint read_done;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] data;
    begin_test($sformatf("read of 0x%02h accepted %0d clk_axi edges after its write", address, offset));
    next_axi_edge();
    fork
      send_address(address, (offset < 0) ? -offset : 0, address_at);
      send_data(new_value, 4'hF, (offset < 0) ? -offset : 0, data_at);
      take_response(0, response, seen_at, done_at);
      send_read_address(address, (offset > 0) ? offset : 0, read_at);
      take_read(0, data, read_response, read_seen, read_done);
    join
    check("read acceptance offset", 32'((read_at - address_at) / 2), 32'(offset));
    check("read data", data, (offset <= 0) ? old_value : new_value);
    end_test();
  endtask

  task automatic test_read_write_meet();
    expect_write(ADDR_THRESHOLD, 32'h1111_1111, 4'hF, OKAY);
    read_write_case(ADDR_THRESHOLD, 32'h1111_1111, 32'h2222_2222, -1);
    read_write_case(ADDR_THRESHOLD, 32'h2222_2222, 32'h3333_3333, 0);
    read_write_case(ADDR_THRESHOLD, 32'h3333_3333, 32'h4444_4444, 1);
    read_write_case(ADDR_THRESHOLD, 32'h4444_4444, 32'h5555_5555, 2);
    expect_write(ADDR_CONTROL, 32'h2, 4'hF, OKAY);
    read_write_case(ADDR_CONTROL, 32'h2, 32'h6, 0);
    read_write_case(ADDR_CONTROL, 32'h6, 32'h1, 1);
    pulse_events(6'h20, 4);
    read_write_case(ADDR_MATRIX_COUNT, 32'h4, 32'h0, 0);
    pulse_events(6'h20, 4);
    read_write_case(ADDR_MATRIX_COUNT, 32'h4, 32'h0, 1);
    expect_write(ADDR_CONTROL, 32'h7, 4'hF, OKAY);
    expect_write(ADDR_THRESHOLD, THRESHOLD_RESET, 4'hF, OKAY);
  endtask

  task automatic test_compute_reset_write(int offset);
    longint base;
    longint first_low;
    longint address_at;
    longint data_at;
    longint seen_at;
    longint done_at;
    longint taken_at;
    logic in_reset;
    logic [1:0] response;
    logic [31:0] value;
    begin_test($sformatf("compute reset first sampled %0d clk edges from a THRESHOLD write handshake", offset));
    expect_write(ADDR_CONTROL, 32'h3, 4'hF, OKAY);
    value = $urandom;
    next_axi_edge();
    base = clk_index + 8;
    first_low = base + 2 + 64'(offset);
    fork
      begin
        wait_clk_edge(base);
        fork
          send_address(ADDR_THRESHOLD, 0, address_at);
          send_data(value, 4'hF, 0, data_at);
          take_response(0, response, seen_at, done_at);
        join
      end
      compute_reset_at(first_low, COMPUTE_RESET_CYCLES);
    join
    taken_at = address_at + 3;
    in_reset = (taken_at >= first_low + 2) && (taken_at <= first_low + 1 + COMPUTE_RESET_CYCLES);
    check("response", 32'(response), in_reset ? 32'(SLVERR) : 32'(OKAY));
    if (in_reset) begin
      sweep_write_refused++;
    end else begin
      sweep_write_answered++;
    end
    settle();
    expect_read(ADDR_THRESHOLD, (taken_at > first_low + 1 + COMPUTE_RESET_CYCLES) ? value : THRESHOLD_RESET, OKAY);
    expect_read(ADDR_CONTROL, 32'h7, OKAY);
    end_test();
  endtask

  task automatic test_compute_reset_read(int offset);
    longint base;
    longint first_low;
    longint read_at;
    longint seen_at;
    longint done_at;
    logic in_reset;
    logic [1:0] response;
    logic [31:0] data;
    begin_test($sformatf("compute reset first sampled %0d clk edges from a CONTROL read handshake", offset));
    expect_write(ADDR_CONTROL, 32'h2, 4'hF, OKAY);
    next_axi_edge();
    base = clk_index + 8;
    first_low = base + 2 + 64'(offset);
    fork
      begin
        wait_clk_edge(base);
        fork
          send_read_address(ADDR_CONTROL, 0, read_at);
          take_read(0, data, response, seen_at, done_at);
        join
      end
      compute_reset_at(first_low, COMPUTE_RESET_CYCLES);
    join
    in_reset = (read_at + 1 >= first_low + 2) && (read_at + 1 <= first_low + 1 + COMPUTE_RESET_CYCLES);
    check("response", 32'(response), in_reset ? 32'(SLVERR) : 32'(OKAY));
    check("data", data, in_reset ? 32'h0 : ((read_at + 1 < first_low + 2) ? 32'h2 : 32'h7));
    check("rvalid first seen after acceptance", 32'(seen_at - read_at), 32'd4);
    if (in_reset) begin
      sweep_read_refused++;
    end else begin
      sweep_read_answered++;
    end
    settle();
    end_test();
  endtask

  task automatic test_axi_reset_write(int offset, int data_delay);
    longint base;
    longint reset_drive;
    longint first_low;
    longint first_act;
    longint performed_at;
    logic taken;
    logic data_taken;
    logic bvalid_seen;
    logic expect_effect;
    logic [31:0] old_value;
    logic [31:0] value;
    begin_test($sformatf("AXI reset driven %0d clk edges from a THRESHOLD write, W %0d cycles after AW",
                         offset, data_delay));
    old_value = $urandom;
    expect_write(ADDR_THRESHOLD, old_value, 4'hF, OKAY);
    value = ~old_value;
    next_axi_edge();
    base = clk_index + 8;
    reset_drive = base + 2 * data_delay + 2 + 64'(offset);
    first_low = reset_drive + ((reset_drive % 2 == 1) ? 2 : 1);
    first_act = first_low + 4;
    fork
      begin
        wait_clk_edge(base);
        if (data_delay == 0) begin
          offer_write_once(ADDR_THRESHOLD, value, 4'hF, taken);
        end else begin
          s_axi_awaddr = ADDR_THRESHOLD;
          s_axi_awvalid = 1'b1;
          step_axi();
          taken = edge_awready;
          s_axi_awvalid = 1'b0;
          repeat (data_delay - 1) step_axi();
          s_axi_wdata = value;
          s_axi_wstrb = 4'hF;
          s_axi_wvalid = 1'b1;
          step_axi();
          data_taken = edge_wready;
          s_axi_wvalid = 1'b0;
          taken = taken & data_taken;
        end
      end
      axi_reset_at(reset_drive, AXI_RESET_CYCLES);
      begin
        bvalid_seen = 1'b0;
        while (clk_index < first_act) begin
          step_axi();
          bvalid_seen = bvalid_seen | edge_bvalid;
        end
      end
    join
    performed_at = base + 2 * data_delay + 4;
    expect_effect = taken && (performed_at < first_act);
    if (expect_effect) begin
      sweep_write_kept++;
    end else begin
      sweep_write_abandoned++;
    end
    check("bvalid seen before the reset acts", 32'(bvalid_seen), 32'(expect_effect && (first_act > performed_at + 2)));
    wait_clk_edge(first_act + 2 * AXI_RESET_CYCLES + 4);
    check("bvalid after the reset", 32'(edge_bvalid), 32'h0);
    settle();
    expect_read(ADDR_THRESHOLD, expect_effect ? value : old_value, OKAY);
    expect_write(ADDR_THRESHOLD, THRESHOLD_RESET, 4'hF, OKAY);
    end_test();
  endtask

  task automatic test_axi_reset_read(int offset);
    longint base;
    longint reset_drive;
    logic taken;
    begin_test($sformatf("AXI reset driven %0d clk edges from a read", offset));
    next_axi_edge();
    base = clk_index + 8;
    reset_drive = base + 2 + 64'(offset);
    fork
      begin
        wait_clk_edge(base);
        offer_read_once(ADDR_ID, taken);
      end
      axi_reset_at(reset_drive, AXI_RESET_CYCLES);
    join
    idle_axi(AXI_RESET_CYCLES + 4);
    check("rvalid after the reset", 32'(edge_rvalid), 32'h0);
    settle();
    expect_read(ADDR_ID, ID_VALUE, OKAY);
    end_test();
  endtask

  task automatic test_compute_reset_alone();
    int pulses_before;
    begin_test("compute reset alone: registers reset, slave keeps running, AXI side untouched");
    expect_write(ADDR_CONTROL, 32'h1, 4'hF, OKAY);
    expect_write(ADDR_THRESHOLD, 32'hDEAD_BEEF, 4'hF, OKAY);
    pulse_events(6'h3F, 5);
    pulses_before = swap_pulses;
    fork
      compute_reset(COMPUTE_RESET_CYCLES);
      begin
        repeat (4) begin
          step_clk();
          check("axi_in_reset during compute reset", 32'(axi_in_reset), 32'h0);
        end
      end
      pulse_events(6'h3F, 10);
    join
    settle();
    check("no swap pulse", swap_pulses - pulses_before, 0);
    expect_read(ADDR_CONTROL, 32'h7, OKAY);
    expect_read(ADDR_THRESHOLD, THRESHOLD_RESET, OKAY);
    expect_read(ADDR_FLAGS, 32'h0, OKAY);
    for (int i = 0; i < 5; i++) begin
      expect_read(ADDR_SINGULAR_COUNT + 8'(4 * i), 32'h0, OKAY);
    end
    end_test();
  endtask

  task automatic test_axi_reset_alone();
    int pulses_before;
    begin_test("AXI reset alone: registers, counters and flags keep their values and keep counting");
    expect_write(ADDR_CONTROL, 32'h4, 4'hF, OKAY);
    expect_write(ADDR_THRESHOLD, 32'hCAFE_F00D, 4'hF, OKAY);
    expect_write(ADDR_FLAGS, 32'hF, 4'h1, OKAY);
    clear_counters();
    // an odd number of writes leaves wr_toggle high, so the reset makes it fall
    if (!wr_toggle) begin
      expect_write(ADDR_SWAP, 32'h1, 4'h1, OKAY);
    end else begin
      expect_write(ADDR_SWAP, 32'h1, 4'h1, OKAY);
      expect_write(ADDR_SWAP, 32'h1, 4'h1, OKAY);
    end
    check("wr_toggle before the reset", 32'(wr_toggle), 32'h1);
    idle_axi(2);
    pulses_before = swap_pulses;
    fork
      axi_reset(AXI_RESET_CYCLES);
      pulse_events(6'h3F, 10);
    join
    settle();
    check("swap pulses from the falling toggle", swap_pulses - pulses_before, 0);
    check("ndir_m1", 32'(ndir_m1), 32'h4);
    expect_read(ADDR_CONTROL, 32'h4, OKAY);
    expect_read(ADDR_THRESHOLD, 32'hCAFE_F00D, OKAY);
    expect_read(ADDR_FLAGS, 32'hF, OKAY);
    for (int i = 0; i < 5; i++) begin
      expect_read(ADDR_SINGULAR_COUNT + 8'(4 * i), 32'd10, OKAY);
    end
    expect_write(ADDR_CONTROL, 32'h7, 4'hF, OKAY);
    expect_write(ADDR_THRESHOLD, THRESHOLD_RESET, 4'hF, OKAY);
    end_test();
  endtask

  // the master offers its next access during the reset, so it must be taken at the first edge that allows it
  task automatic first_access_after(logic compute, logic axi);
    longint address_at;
    longint data_at;
    longint read_at;
    longint seen_at;
    longint done_at;
    longint read_seen;
    longint read_done;
    longint ready_at;
    logic [1:0] response;
    logic [1:0] read_response;
    logic [31:0] data;
    next_axi_edge();
    fork
      begin
        if (compute) begin
          compute_reset(COMPUTE_RESET_CYCLES);
        end
      end
      begin
        if (axi) begin
          axi_reset(AXI_RESET_CYCLES);
        end
      end
    join
    if (axi) begin
      next_axi_edge();
    end
    fork
      send_address(ADDR_THRESHOLD, 0, address_at);
      send_data(32'h0BAD_F00D, 4'hF, 0, data_at);
      take_response(0, response, seen_at, done_at);
      send_read_address(ADDR_CONTROL, 0, read_at);
      take_read(0, data, read_response, read_seen, read_done);
      begin
        ready_at = -1;
        while (ready_at < 0) begin
          step_axi();
          if (edge_awready) begin
            ready_at = clk_index;
          end
        end
      end
    join
    check("address taken at the first edge with awready", 32'(address_at), 32'(ready_at));
    check("data taken at the first edge with awready", 32'(data_at), 32'(ready_at));
    check("read taken at the first edge with awready", 32'(read_at), 32'(ready_at));
    check("write response", 32'(response), 32'(OKAY));
    check("read response", 32'(read_response), 32'(OKAY));
    check("read value", data, compute ? 32'h7 : 32'(ndir_m1));
    expect_read(ADDR_THRESHOLD, 32'h0BAD_F00D, OKAY);
    expect_write(ADDR_THRESHOLD, THRESHOLD_RESET, 4'hF, OKAY);
  endtask

  task automatic test_first_access();
    begin_test("access in the first cycle after a compute reset");
    first_access_after(1'b1, 1'b0);
    end_test();
    begin_test("access in the first cycle after an AXI reset");
    first_access_after(1'b0, 1'b1);
    end_test();
    begin_test("access in the first cycle after both resets together");
    first_access_after(1'b1, 1'b1);
    end_test();
  endtask

  task automatic test_both_resets_mid_traffic();
    longint address_at;
    longint data_at;
    longint read_at;
    logic taken;
    logic read_taken;
    for (int skew = -3; skew <= 3; skew++) begin
      begin_test($sformatf("both resets in mid traffic, rst_n %0d clk edges after s_axi_aresetn", skew));
      expect_write(ADDR_CONTROL, 32'h5, 4'hF, OKAY);
      next_axi_edge();
      fork
        offer_write_once(ADDR_THRESHOLD, 32'h7777_7777, 4'hF, taken);
        offer_read_once(ADDR_THRESHOLD, read_taken);
        pulse_events(6'h3F, 6);
        begin
          step_clk();
          if (skew < 0) begin
            repeat (-skew) step_clk();
          end
          axi_reset(AXI_RESET_CYCLES);
        end
        begin
          step_clk();
          if (skew > 0) begin
            repeat (skew) step_clk();
          end
          compute_reset(COMPUTE_RESET_CYCLES);
        end
      join
      idle_axi(4);
      check("bvalid after the resets", 32'(edge_bvalid), 32'h0);
      check("rvalid after the resets", 32'(edge_rvalid), 32'h0);
      settle();
      expect_read(ADDR_CONTROL, 32'h7, OKAY);
      expect_read(ADDR_THRESHOLD, THRESHOLD_RESET, OKAY);
      expect_read(ADDR_FLAGS, 32'h0, OKAY);
      end_test();
    end
  endtask

  // the master offers a write and a read from just after E + 2 on and takes every response at once
  task automatic test_valids_through_compute_reset(logic low_on_axi, int cycles);
    longint base;
    longint first_low;
    longint first_high;
    longint reopen;
    longint address_at;
    longint data_at;
    longint read_at;
    string alignment;
    alignment = low_on_axi ? "on a clk_axi edge" : "between clk_axi edges";
    begin_test($sformatf("valids held through a compute reset first sampled %s, %0d cycles low", alignment, cycles));
    next_axi_edge();
    base = clk_index;
    first_low = base + (low_on_axi ? 4 : 5);
    first_high = first_low + 64'(cycles);
    reopen = first_high + 5 + ((first_high + 5 - base) % 2);
    address_at = -1;
    data_at = -1;
    read_at = -1;
    fork
      compute_reset_at(first_low, cycles);
      begin
        wait_clk_edge(first_low + 2);
        s_axi_awaddr = ADDR_THRESHOLD;
        s_axi_wdata = $urandom;
        s_axi_wstrb = 4'hF;
        s_axi_araddr = ADDR_CONTROL;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_arvalid = 1'b1;
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
        while ((s_axi_awvalid || s_axi_wvalid || s_axi_arvalid) && clk_index < reopen + 2 * TIMEOUT) begin
          step_axi();
          if (clk_index > first_high + 4) begin
            if (s_axi_awvalid && edge_awready) begin
              address_at = clk_index;
              s_axi_awvalid = 1'b0;
            end
            if (s_axi_wvalid && edge_wready) begin
              data_at = clk_index;
              s_axi_wvalid = 1'b0;
            end
            if (s_axi_arvalid && edge_arready) begin
              read_at = clk_index;
              s_axi_arvalid = 1'b0;
            end
          end
        end
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        idle_axi(8);
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
      end
    join
    check("write address taken after the reset", 32'(address_at), 32'(reopen));
    check("write data taken after the reset", 32'(data_at), 32'(reopen));
    check("read address taken after the reset", 32'(read_at), 32'(reopen));
    settle();
    expect_write(ADDR_THRESHOLD, THRESHOLD_RESET, 4'hF, OKAY);
    end_test();
  endtask

  // random traffic with random resets, checked by the model alone
  bit random_mode = 1'b0;

  function automatic logic [7:0] random_address();
    logic [5:0] index;
    if ($urandom_range(9) < 8) begin
      index = 6'($urandom_range(10));
    end else begin
      index = 6'($urandom_range(63, 11));
    end
    return {index, 2'($urandom)};
  endfunction

  always @(posedge clk_axi) begin
    if (random_mode) begin
      #0.1;
      if (!edge_aresetn) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
      end else begin
        if (!s_axi_awvalid || edge_awready) begin
          s_axi_awvalid = ($urandom_range(2) == 0);
          s_axi_awaddr = random_address();
        end
        if (!s_axi_wvalid || edge_wready) begin
          s_axi_wvalid = ($urandom_range(2) == 0);
          s_axi_wdata = ($urandom_range(3) == 0) ? 32'h0 : $urandom;
          s_axi_wstrb = ($urandom_range(1) == 0) ? 4'hF : 4'($urandom);
        end
        if (!s_axi_arvalid || edge_arready) begin
          s_axi_arvalid = ($urandom_range(2) == 0);
          s_axi_araddr = random_address();
        end
        s_axi_bready = ($urandom_range(2) != 0);
        s_axi_rready = ($urandom_range(2) != 0);
      end
    end
  end

  always @(posedge clk) begin
    if (random_mode) begin
      #0.1;
      events = 6'($urandom) & 6'($urandom);
      if ($urandom_range(15) == 0) begin
        status_in = 6'($urandom);
      end
    end
  end

  task automatic random_resets(longint end_index);
    int kind;
    while (clk_index < end_index) begin
      repeat ($urandom_range(600, 100)) step_clk();
      kind = $urandom_range(2);
      fork
        begin
          if (kind != 1) begin
            compute_reset(COMPUTE_RESET_CYCLES + (($urandom_range(1) == 0) ? 0 : $urandom_range(12)));
          end
        end
        begin
          if (kind != 0) begin
            repeat ($urandom_range(6)) step_clk();
            step_clk();
            s_axi_aresetn = 1'b0;
            repeat (AXI_RESET_CYCLES + (($urandom_range(1) == 0) ? 0 : $urandom_range(6))) step_axi();
            s_axi_aresetn = 1'b1;
          end
        end
      join
    end
  endtask

  task automatic test_random(int cycles);
    int writes_before;
    int write_errors_before;
    int read_errors_before;
    int responses_before;
    int held_at_open_before [2];
    int held_at_close_before [2];
    begin_test($sformatf("random traffic with random resets, %0d clk cycles", cycles));
    held_at_open_before = windows_held_at_open;
    held_at_close_before = windows_held_at_close;
    writes_before = model_writes_applied;
    write_errors_before = model_write_errors;
    read_errors_before = model_read_errors;
    responses_before = model_responses;
    next_axi_edge();
    random_mode = 1'b1;
    random_resets(clk_index + 64'(cycles));
    random_mode = 1'b0;
    next_axi_edge();
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    events = 6'h0;

    // offers still open are held to their handshakes and the missing half of a write is offered,
    // since a half write left behind keeps the other ready low
    for (int n = 0; n < TIMEOUT; n++) begin
      s_axi_awvalid = s_axi_awvalid & ~edge_awready;
      s_axi_wvalid = s_axi_wvalid & ~edge_wready;
      s_axi_arvalid = s_axi_arvalid & ~edge_arready;
      if (m_data_held && !m_address_held) begin
        s_axi_awvalid = 1'b1;
      end
      if (m_address_held && !m_data_held) begin
        s_axi_wvalid = 1'b1;
      end
      if (!(s_axi_awvalid || s_axi_wvalid || s_axi_arvalid)) begin
        break;
      end
      step_axi();
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    idle_axi(4);
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    settle();
    $display("  %0d writes taken, %0d responses, %0d write errors, %0d read errors",
             model_writes_applied - writes_before, model_responses - responses_before,
             model_write_errors - write_errors_before, model_read_errors - read_errors_before);
    $display("  windows with all valids high at their first clk_axi edge: %0d with E on a clk_axi edge, %0d between",
             windows_held_at_open[1] - held_at_open_before[1],
             windows_held_at_open[0] - held_at_open_before[0]);
    $display("  and at their last clk_axi edge: %0d with E on a clk_axi edge, %0d between",
             windows_held_at_close[1] - held_at_close_before[1],
             windows_held_at_close[0] - held_at_close_before[0]);
    if (model_writes_applied - writes_before < cycles / 100 || model_read_errors - read_errors_before < 10) begin
      error("random traffic too thin to be a test");
    end
    end_test();
  endtask

  // watchdog
  initial begin
    #2ms;
    error("simulation time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    repeat (20) step_clk();
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    settle();
    if (!compute_known || !slave_known) begin
      error("model never saw a reset");
    end

    test_reset_values();
    test_id_and_status();
    test_control();
    test_threshold_strobes();
    test_swap();
    test_flags();
    test_flag_clear_against_event();
    test_counters();
    test_counter_clear_against_event();
    test_counter_wrap();
    test_responses();
    test_write_orders();
    test_response_hold();
    test_one_in_progress();
    test_read_write_meet();
    for (int offset = -9; offset <= 4; offset++) begin
      test_compute_reset_write(offset);
    end
    for (int offset = -9; offset <= 4; offset++) begin
      test_compute_reset_read(offset);
    end
    for (int offset = -7; offset <= 5; offset++) begin
      test_axi_reset_write(offset, 0);
    end
    for (int offset = -7; offset <= 3; offset++) begin
      test_axi_reset_write(offset, 3);
    end
    for (int offset = -7; offset <= 5; offset++) begin
      test_axi_reset_read(offset);
    end
    begin_test("reset sweeps reached every outcome");
    $display("  compute reset: %0d writes refused, %0d answered, %0d reads refused, %0d answered",
             sweep_write_refused, sweep_write_answered, sweep_read_refused, sweep_read_answered);
    $display("  AXI reset: %0d writes kept, %0d abandoned", sweep_write_kept, sweep_write_abandoned);
    if (sweep_write_refused == 0 || sweep_write_answered == 0 || sweep_read_refused == 0 ||
        sweep_read_answered == 0 || sweep_write_kept == 0 || sweep_write_abandoned == 0) begin
      error("a reset sweep missed one of its outcomes");
    end
    end_test();
    test_compute_reset_alone();
    test_axi_reset_alone();
    test_first_access();
    test_both_resets_mid_traffic();
    for (int cycles = COMPUTE_RESET_CYCLES; cycles <= COMPUTE_RESET_CYCLES + 1; cycles++) begin
      test_valids_through_compute_reset(1'b1, cycles);
      test_valids_through_compute_reset(1'b0, cycles);
    end
    test_random(20000);
    test_random(20000);

    begin_test("compute reset windows met with all valids high at both ends and both alignments");
    $display("  first clk_axi edge: %0d with E on a clk_axi edge, %0d between",
             windows_held_at_open[1], windows_held_at_open[0]);
    $display("  last clk_axi edge: %0d with E on a clk_axi edge, %0d between",
             windows_held_at_close[1], windows_held_at_close[0]);
    if (windows_held_at_open[0] == 0 || windows_held_at_open[1] == 0 ||
        windows_held_at_close[0] == 0 || windows_held_at_close[1] == 0) begin
      error("a compute reset window was never met with every valid high");
    end
    end_test();

    if (errors > 0 && failed == 0) begin
      failed++;
      $display("FAIL errors outside any test");
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
