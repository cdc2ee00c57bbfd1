`timescale 1ns/1ps

module jcu_top_tb #(
  parameter int NUM_CMUL = 4
);

  import jcu_model_pkg::*;

  localparam int SLOT_CYCLES = (16 + NUM_CMUL - 1) / NUM_CMUL;
  localparam int PLANNED_LATENCY = 18;
  localparam int WATCHDOG_CYCLES = 60000;

  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_SWAP = 8'h08;
  localparam logic [7:0] ADDRESS_STATUS = 8'h0C;
  localparam logic [7:0] ADDRESS_MATRIX_COUNT = 8'h28;
  localparam logic [31:0] THRESHOLD = 32'h0010_0000;

  localparam int STATUS_ACTIVE_SET = 0;
  localparam int STATUS_SWAP_PENDING = 1;
  localparam int STATUS_ACTIVE_LOADED = 2;

  typedef struct {
    int              visibility;
    logic [5:0]      sta_i;
    logic [5:0]      sta_j;
    logic [11:0]     chan;
    int              dir;
    bit              last;
    int              accept_edge;
    bit              timed;
    bit              has_alternate;
    correct_result_t primary;
    correct_result_t alternate;
  } expected_t;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         vis_valid;
  logic         vis_ready;
  logic [127:0] vis_data;
  logic [5:0]   vis_sta_i;
  logic [5:0]   vis_sta_j;
  logic [11:0]  vis_chan;

  logic         cor_valid;
  logic         cor_ready;
  logic [127:0] cor_data;
  logic [5:0]   cor_sta_i;
  logic [5:0]   cor_sta_j;
  logic [11:0]  cor_chan;
  logic [2:0]   cor_dir;
  logic         cor_last;
  logic [1:0]   cor_flags;

  logic         jm_valid;
  logic         jm_ready;
  logic [63:0]  jm_data;
  logic         jm_last;
  logic [5:0]   jm_station;
  logic [2:0]   jm_dir;

  logic         s_axi_aclk;
  logic         s_axi_aresetn;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  jcu #(
    .NUM_CMUL(NUM_CMUL)
  ) dut (.*);

  // reference state
  logic [127:0] table_word [2][64][8];
  bit loaded [2];
  int active;
  bit swap_outstanding;
  int directions;
  bit ready_held;

  expected_t expected [$];
  int edge_count;
  int visibilities;
  int outputs;
  int errors;
  int latency_min;
  int latency_max;
  int latency_first;
  int matrices_sent;
  bit switched;
  bit traffic_stop;
  int decided_visibility;
  bit decided_alternate;
  int reset_release_edge;
  int jm_ready_edge;

  // clocks
  // s_axi_aclk is formed in the same process as clk so that both rising edges fall in one time step
  initial begin
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    forever begin
      #0.5;
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #0.5;
      clk = 1'b0;
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (edge_count > WATCHDOG_CYCLES) begin
      $display("BENCH FAIL watchdog at edge %0d", edge_count);
      $finish;
    end
  end

  function automatic correct_result_t predict(input logic [127:0] vis, input int set,
                                              input bit set_loaded, input logic [5:0] sta_i,
                                              input logic [5:0] sta_j, input int dir);
    logic [127:0] inverse_i;
    logic [127:0] inverse_j;

    inverse_i = set_loaded ? table_word[set][sta_i][dir] : 128'd0;
    inverse_j = set_loaded ? table_word[set][sta_j][dir] : 128'd0;
    return model_correct(vis, inverse_i, inverse_j);
  endfunction

  function automatic bit same_result(input correct_result_t a, input logic [127:0] data,
                                     input logic [1:0] flags);
    return a.data == data && a.saturated == flags[0] && a.zeroed == flags[1];
  endfunction

  // monitors
  always @(posedge clk) begin
    edge_count <= edge_count + 1;

    if (rst_n && reset_release_edge < 0) begin
      reset_release_edge <= edge_count;
    end
    if (jm_ready && jm_ready_edge < 0) begin
      jm_ready_edge <= edge_count;
    end

    if (vis_valid && vis_ready) begin
      for (int d = 0; d < directions; d++) begin
        expected_t entry;
        entry.visibility = visibilities;
        entry.sta_i = vis_sta_i;
        entry.sta_j = vis_sta_j;
        entry.chan = vis_chan;
        entry.dir = d;
        entry.last = (d == directions - 1);
        entry.accept_edge = edge_count;
        entry.timed = ready_held;
        entry.has_alternate = swap_outstanding;
        entry.primary = predict(vis_data, active, loaded[active], vis_sta_i, vis_sta_j, d);
        entry.alternate = predict(vis_data, 1 - active, 1'b1, vis_sta_i, vis_sta_j, d);
        expected.push_back(entry);
      end
      visibilities <= visibilities + 1;
    end

    if (cor_valid && cor_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR edge %0d: output without a visibility", edge_count);
        errors++;
      end else begin
        expected_t entry;
        bit primary_match;
        bit alternate_match;
        bit use_alternate;
        int latency;

        entry = expected.pop_front();
        outputs++;

        if (cor_sta_i != entry.sta_i || cor_sta_j != entry.sta_j || cor_chan != entry.chan
            || cor_dir != 3'(entry.dir) || cor_last != entry.last) begin
          $display("ERROR edge %0d: tags %0d %0d %0d dir %0d last %0d, expected %0d %0d %0d dir %0d last %0d",
                   edge_count, cor_sta_i, cor_sta_j, cor_chan, cor_dir, cor_last,
                   entry.sta_i, entry.sta_j, entry.chan, entry.dir, entry.last);
          errors++;
        end

        // a visibility takes one set for all its directions, and the sets change only once
        primary_match = same_result(entry.primary, cor_data, cor_flags);
        alternate_match = entry.has_alternate && same_result(entry.alternate, cor_data, cor_flags);
        if (entry.visibility == decided_visibility) begin
          use_alternate = decided_alternate;
        end else if (alternate_match && !primary_match) begin
          use_alternate = 1'b1;
        end else if (primary_match && !alternate_match) begin
          use_alternate = 1'b0;
        end else begin
          use_alternate = switched && entry.has_alternate;
        end
        if (switched && entry.has_alternate && !use_alternate && !alternate_match) begin
          $display("ERROR edge %0d: visibility %0d went back to the old set", edge_count,
                   entry.visibility);
          errors++;
        end
        if (entry.visibility != decided_visibility && entry.dir == 0) begin
          decided_visibility = entry.visibility;
          decided_alternate = use_alternate;
        end
        if (use_alternate) begin
          switched = 1'b1;
        end
        if (use_alternate ? !alternate_match : !primary_match) begin
          $display("ERROR edge %0d: visibility %0d dir %0d data %h flags %b, expected %h flags %b%b",
                   edge_count, entry.visibility, entry.dir, cor_data, cor_flags,
                   use_alternate ? entry.alternate.data : entry.primary.data,
                   use_alternate ? entry.alternate.zeroed : entry.primary.zeroed,
                   use_alternate ? entry.alternate.saturated : entry.primary.saturated);
          errors++;
        end

        // latency, counted from the accepting edge to the edge that loads the output register
        if (entry.timed && ready_held) begin
          latency = edge_count - 1 - entry.accept_edge - SLOT_CYCLES * entry.dir;
          if (latency < latency_min) latency_min = latency;
          if (latency > latency_max) latency_max = latency;
          // only the planned array width is held to a figure, the others to a constant
          if (latency_first < 0) latency_first = latency;
          if (latency != (NUM_CMUL == 4 ? PLANNED_LATENCY : latency_first)) begin
            $display("ERROR edge %0d: latency %0d for dir %0d", edge_count, latency, entry.dir);
            errors++;
          end
        end
      end
    end
  end

  // register access
  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    bit address_sent;
    bit data_sent;

    @(negedge s_axi_aclk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    while (s_axi_awvalid || s_axi_wvalid) begin
      address_sent = s_axi_awvalid && s_axi_awready;
      data_sent = s_axi_wvalid && s_axi_wready;
      @(negedge s_axi_aclk);
      if (address_sent) s_axi_awvalid = 1'b0;
      if (data_sent) s_axi_wvalid = 1'b0;
    end
    s_axi_bready = 1'b1;
    while (!s_axi_bvalid) @(negedge s_axi_aclk);
    if (s_axi_bresp != 2'b00) begin
      $display("ERROR write of %h answered %b", address, s_axi_bresp);
      errors++;
    end
    @(negedge s_axi_aclk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge s_axi_aclk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    while (!s_axi_arready) @(negedge s_axi_aclk);
    @(negedge s_axi_aclk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (!s_axi_rvalid) @(negedge s_axi_aclk);
    data = s_axi_rdata;
    @(negedge s_axi_aclk);
    s_axi_rready = 1'b0;
  endtask

  task automatic set_directions(input int count);
    axi_write(ADDRESS_CONTROL, 32'(count - 1));
    repeat (4) @(negedge clk);
    directions = count;
  endtask

  // stimulus
  function automatic logic [15:0] random_part(input int low, input int high);
    return 16'(low + int'($urandom_range(0, high - low)));
  endfunction

  function automatic logic [127:0] random_jones();
    logic [127:0] word;

    word[15:0] = random_part(4096, 12288);
    word[31:16] = random_part(-2048, 2048);
    word[47:32] = random_part(-1024, 1024);
    word[63:48] = random_part(-1024, 1024);
    word[79:64] = random_part(-1024, 1024);
    word[95:80] = random_part(-1024, 1024);
    word[111:96] = random_part(-12288, -4096);
    word[127:112] = random_part(-2048, 2048);
    return word;
  endfunction

  function automatic logic [127:0] random_visibility();
    logic [127:0] word;

    for (int k = 0; k < 8; k++) begin
      word[16*k +: 16] = random_part(-20000, 20000);
    end
    return word;
  endfunction

  task automatic send_matrix(input int station, input int dir, input logic [127:0] jones);
    inverse_result_t inverse;

    @(negedge clk);
    jm_valid = 1'b1;
    jm_data = jones[63:0];
    jm_last = 1'b0;
    jm_station = 6'(station);
    jm_dir = 3'(dir);
    while (!jm_ready) @(negedge clk);

    // a first beat taken after a swap barrier belongs to the new shadow set
    if (swap_outstanding) begin
      active = 1 - active;
      loaded[active] = 1'b1;
      swap_outstanding = 1'b0;
    end

    @(negedge clk);
    jm_data = jones[127:64];
    jm_last = 1'b1;
    while (!jm_ready) @(negedge clk);
    @(negedge clk);
    jm_valid = 1'b0;
    jm_last = 1'b0;

    inverse = model_inverse(jones, THRESHOLD);
    table_word[1 - active][station][dir] = inverse.inverse;
    matrices_sent++;
  endtask

  task automatic load_solution(input int stations [], input int first_dir);
    for (int d = 0; d < 8; d++) begin
      foreach (stations[n]) begin
        send_matrix(stations[n], (first_dir + d) % 8, random_jones());
      end
    end
  endtask

  task automatic request_swap();
    swap_outstanding = 1'b1;
    switched = 1'b0;
    axi_write(ADDRESS_SWAP, 32'd1);
    repeat (4) @(negedge clk);
  endtask

  task automatic finish_quiet_swap();
    logic [31:0] status;

    do begin
      axi_read(ADDRESS_STATUS, status);
    end while (status[STATUS_SWAP_PENDING]);
    active = 1 - active;
    loaded[active] = 1'b1;
    swap_outstanding = 1'b0;
    if (status[STATUS_ACTIVE_SET] != active[0] || !status[STATUS_ACTIVE_LOADED]) begin
      $display("ERROR status %h after the swap", status);
      errors++;
    end
  endtask

  task automatic send_visibility(input int sta_i, input int sta_j);
    @(negedge clk);
    vis_valid = 1'b1;
    vis_data = random_visibility();
    vis_sta_i = 6'(sta_i);
    vis_sta_j = 6'(sta_j);
    vis_chan = 12'($urandom_range(0, 4095));
    while (!vis_ready) @(negedge clk);
    @(negedge clk);
    vis_valid = 1'b0;
  endtask

  task automatic send_stream(input int count, input int stations []);
    for (int n = 0; n < count; n++) begin
      send_visibility(stations[$urandom_range(0, stations.size() - 1)],
                      stations[$urandom_range(0, stations.size() - 1)]);
    end
  endtask

  task automatic stream_until_stopped(input int stations []);
    while (!traffic_stop) begin
      send_stream(1, stations);
    end
  endtask

  task automatic drain();
    while (expected.size() != 0) @(negedge clk);
    repeat (8) @(negedge clk);
  endtask

  int stations [] = '{0, 1, 2, 3, 6, 9, 62, 63};
  int traffic [] = '{0, 1, 2, 3, 6, 9, 62, 63, 40};
  int late_stations [] = '{3, 2};

  // test phases
  task automatic check_clear();
    logic [31:0] status;

    axi_read(ADDRESS_STATUS, status);
    if (status != 32'h8) begin
      $display("ERROR status %h during the clear", status);
      errors++;
    end
    set_directions(3);
    send_stream(6, traffic);
    drain();
    while (!jm_ready) @(negedge clk);
    @(negedge clk);
    $display("jm_ready first high at edge %0d, rst_n first sampled high at edge %0d",
             jm_ready_edge, reset_release_edge);
    axi_read(ADDRESS_STATUS, status);
    if (status != 32'h0) begin
      $display("ERROR status %h after the clear", status);
      errors++;
    end
  endtask

  task automatic sweep_directions();
    for (int count = 1; count <= 8; count++) begin
      set_directions(count);
      send_stream(12, traffic);
      drain();
    end
  endtask

  task automatic apply_backpressure();
    set_directions(3);
    ready_held = 1'b0;
    fork
      send_stream(40, traffic);
      begin
        repeat (400) begin
          @(negedge clk);
          cor_ready = ($urandom_range(0, 2) == 0);
        end
        cor_ready = 1'b1;
      end
    join
    cor_ready = 1'b1;
    drain();
    ready_held = 1'b1;
  endtask

  task automatic swap_under_traffic();
    set_directions(5);
    traffic_stop = 1'b0;
    fork
      stream_until_stopped(traffic);
      begin
        load_solution(stations, 3);
        request_swap();
        repeat (200) @(negedge clk);
        traffic_stop = 1'b1;
      end
    join
    drain();
    if (!switched) begin
      $display("ERROR no visibility took the new set");
      errors++;
    end
    finish_quiet_swap();
  endtask

  // the next solution starts at the swap, while eight-direction visibilities accepted
  // before it still read the old set; the swap lands at a different point of the
  // visibility in each round
  task automatic swap_against_late_reads();
    set_directions(8);
    for (int offset = 0; offset < 8; offset++) begin
      traffic_stop = 1'b0;
      fork
        stream_until_stopped(late_stations);
        begin
          do @(negedge clk); while (!(vis_valid && vis_ready));
          repeat (SLOT_CYCLES * offset) @(negedge clk);
          request_swap();
          for (int d = 7; d >= 4; d--) begin
            foreach (late_stations[n]) begin
              send_matrix(late_stations[n], d, random_jones());
            end
          end
          traffic_stop = 1'b1;
        end
      join
      drain();
    end
  endtask

  initial begin
    logic [31:0] count;

    edge_count = 0;
    visibilities = 0;
    outputs = 0;
    errors = 0;
    latency_min = 1000;
    latency_max = -1;
    latency_first = -1;
    matrices_sent = 0;
    switched = 1'b0;
    traffic_stop = 1'b0;
    decided_visibility = -1;
    decided_alternate = 1'b0;
    reset_release_edge = -1;
    jm_ready_edge = -1;
    active = 0;
    loaded[0] = 1'b0;
    loaded[1] = 1'b0;
    swap_outstanding = 1'b0;
    directions = 8;
    ready_held = 1'b1;
    for (int s = 0; s < 2; s++) begin
      for (int n = 0; n < 64; n++) begin
        for (int d = 0; d < 8; d++) begin
          table_word[s][n][d] = 128'd0;
        end
      end
    end

    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'd0;
    vis_valid = 1'b0;
    vis_data = 128'd0;
    vis_sta_i = 6'd0;
    vis_sta_j = 6'd0;
    vis_chan = 12'd0;
    cor_ready = 1'b1;
    jm_valid = 1'b0;
    jm_data = 64'd0;
    jm_last = 1'b0;
    jm_station = 6'd0;
    jm_dir = 3'd0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 8'd0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 8'd0;
    s_axi_rready = 1'b0;

    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    repeat (4) @(negedge clk);

    check_clear();
    load_solution(stations, 0);
    request_swap();
    finish_quiet_swap();
    load_solution(stations, 0);
    sweep_directions();
    apply_backpressure();
    swap_under_traffic();
    swap_against_late_reads();

    repeat (100) @(negedge clk);
    axi_read(ADDRESS_MATRIX_COUNT, count);
    if (count != 32'(matrices_sent)) begin
      $display("ERROR MATRIX_COUNT %0d, %0d sent", count, matrices_sent);
      errors++;
    end

    $display("visibilities %0d outputs %0d matrices %0d", visibilities, outputs, matrices_sent);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (errors == 0 && latency_min == latency_max && outputs > 0
        && (NUM_CMUL != 4 || latency_max == PLANNED_LATENCY)) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL errors %0d latency %0d to %0d", errors, latency_min, latency_max);
    end
    $finish;
  end

endmodule
