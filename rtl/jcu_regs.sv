module jcu_regs (
  input  logic        clk,
  input  logic        rst_n_in,
  input  logic        scan_en,

  input  logic        wr_toggle,
  input  logic [7:2]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_strb,
  input  logic [7:2]  rd_addr,
  input  logic        axi_in_reset,
  output logic [31:0] rd_data,
  output logic        compute_in_reset,
  output logic        compute_reset_due,

  output logic [2:0]  ndir_m1,
  output logic [31:0] threshold,
  output logic        swap_request,

  input  logic        active_set,
  input  logic        swap_pending,
  input  logic        active_loaded,
  input  logic        clearing,
  input  logic [1:0]  set_loaded,

  input  logic        singular_event,
  input  logic        framing_event,
  input  logic        saturated_event,
  input  logic        zeroed_event,
  input  logic        visibility_event,
  input  logic        matrix_event
);

  localparam logic [7:2] INDEX_ID = 6'h00;
  localparam logic [7:2] INDEX_CONTROL = 6'h01;
  localparam logic [7:2] INDEX_SWAP = 6'h02;
  localparam logic [7:2] INDEX_STATUS = 6'h03;
  localparam logic [7:2] INDEX_THRESHOLD = 6'h04;
  localparam logic [7:2] INDEX_FLAGS = 6'h05;
  localparam logic [7:2] INDEX_SINGULAR_COUNT = 6'h06;
  localparam logic [7:2] INDEX_FRAMING_COUNT = 6'h07;
  localparam logic [7:2] INDEX_SATURATED_COUNT = 6'h08;
  localparam logic [7:2] INDEX_VISIBILITY_COUNT = 6'h09;
  localparam logic [7:2] INDEX_MATRIX_COUNT = 6'h0A;

  localparam int COUNTERS = 5;

  localparam logic [31:0] ID_VALUE = 32'h4A43_5501;
  localparam logic [2:0] NDIR_M1_RESET = 3'd7;
  localparam logic [31:0] THRESHOLD_RESET = 32'h0010_0000;

  logic rst_n_local;
  logic toggle_seen;
  logic write_request;

  logic [3:0] flags;
  logic [3:0] flag_events;
  logic [3:0] flag_clear;

  logic [31:0] event_count [COUNTERS];
  logic [COUNTERS-1:0] count_events;
  logic [COUNTERS-1:0] count_clear;

  always_ff @(posedge clk) begin
    rst_n_local <= rst_n_in;
    compute_in_reset <= ~rst_n_local;
  end

  // high in every cycle that ends in a clk edge at which the compute reset acts,
  // one edge before compute_in_reset, so that the slave's readies fall in time
  assign compute_reset_due = ~rst_n_local;

  // write request from the clk_axi domain
  // the copy follows the toggle even in reset, so that no stale difference fires a write later
  always_ff @(posedge clk) begin
    toggle_seen <= wr_toggle;
  end

  assign write_request = (wr_toggle ^ toggle_seen) & ~axi_in_reset;

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      ndir_m1 <= NDIR_M1_RESET;
      threshold <= THRESHOLD_RESET;
      swap_request <= 1'b0;
    end else begin
      if (write_request & wr_strb[0] & (wr_addr == INDEX_CONTROL)) begin
        ndir_m1 <= wr_data[2:0];
      end
      for (int b = 0; b < 4; b++) begin
        if (write_request & wr_strb[b] & (wr_addr == INDEX_THRESHOLD)) begin
          threshold[8*b +: 8] <= wr_data[8*b +: 8];
        end
      end
      swap_request <= write_request & wr_strb[0] & (wr_addr == INDEX_SWAP) & wr_data[0];
    end
  end

  // sticky flags
  assign flag_events = {zeroed_event, saturated_event, framing_event, singular_event};
  assign flag_clear = (write_request & wr_strb[0] & (wr_addr == INDEX_FLAGS)) ? wr_data[3:0] : 4'b0;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      flags <= 4'b0;
    end else begin
      flags <= (flags & ~flag_clear) | flag_events;
    end
  end

  // event counters
  assign count_events = {matrix_event, visibility_event, saturated_event, framing_event, singular_event};

  always_comb begin
    for (int i = 0; i < COUNTERS; i++) begin
      count_clear[i] = write_request & (|wr_strb) & (wr_addr == INDEX_SINGULAR_COUNT + 6'(i));
    end
  end

  // an event in the clearing cycle is counted after the clear
  for (genvar i = 0; i < COUNTERS; i++) begin : counter
    logic count_clk;

    jcu_clock_gate gate (
      .clk(clk),
      .enable(~rst_n_local | count_clear[i] | count_events[i]),
      .test_enable(scan_en),
      .gated_clk(count_clk)
    );

    logic [31:0] value;

    always_ff @(posedge count_clk) begin
      if (!rst_n_local) begin
        value <= 32'h0;
      end else if (count_clear[i]) begin
        value <= 32'(count_events[i]);
      end else if (count_events[i]) begin
        value <= value + 32'd1;
      end
    end

    assign event_count[i] = value;
  end

  // read multiplexer
  always_comb begin
    case (rd_addr)
      INDEX_ID: rd_data = ID_VALUE;
      INDEX_CONTROL: rd_data = {29'h0, ndir_m1};
      INDEX_STATUS: rd_data = {26'h0, set_loaded, clearing, active_loaded, swap_pending, active_set};
      INDEX_THRESHOLD: rd_data = threshold;
      INDEX_FLAGS: rd_data = {28'h0, flags};
      INDEX_SINGULAR_COUNT: rd_data = event_count[0];
      INDEX_FRAMING_COUNT: rd_data = event_count[1];
      INDEX_SATURATED_COUNT: rd_data = event_count[2];
      INDEX_VISIBILITY_COUNT: rd_data = event_count[3];
      INDEX_MATRIX_COUNT: rd_data = event_count[4];
      default: rd_data = 32'h0;
    endcase
  end

endmodule
