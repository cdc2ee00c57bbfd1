module jcu #(
  parameter int NUM_CMUL = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         vis_valid,
  output logic         vis_ready,
  input  logic [127:0] vis_data,
  input  logic [5:0]   vis_sta_i,
  input  logic [5:0]   vis_sta_j,
  input  logic [11:0]  vis_chan,

  output logic         cor_valid,
  input  logic         cor_ready,
  output logic [127:0] cor_data,
  output logic [5:0]   cor_sta_i,
  output logic [5:0]   cor_sta_j,
  output logic [11:0]  cor_chan,
  output logic [2:0]   cor_dir,
  output logic         cor_last,
  output logic [1:0]   cor_flags,

  input  logic         jm_valid,
  output logic         jm_ready,
  input  logic [63:0]  jm_data,
  input  logic         jm_last,
  input  logic [5:0]   jm_station,
  input  logic [2:0]   jm_dir,

  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  localparam int TAG_W = 28;

  logic rst_n_in;
  logic aresetn_in;

  logic [2:0]   slot_phase;
  logic         accept;
  logic [2:0]   accept_ndir_m1;
  logic [127:0] vis;
  logic [5:0]   sta_i;
  logic [5:0]   sta_j;
  logic [11:0]  chan;

  logic         sequencer_busy;
  logic         issue_a;
  logic         issue_c;
  logic         issue_set;
  logic         issue_loaded;
  logic         issue_parity;
  logic [7:0]   issue_address;
  logic [2:0]   issue_dir;
  logic         issue_last;
  logic         read_valid;
  logic [1:0]   reads_pending;

  logic [1:0][127:0] read_data;
  logic         accept_set;
  logic         accept_loaded;
  logic         hold;

  logic         wr_valid;
  logic         wr_ready;
  logic [5:0]   wr_station;
  logic [2:0]   wr_dir;
  logic [127:0] wr_data;
  logic         detinv_idle;

  logic         av_valid;
  logic [127:0] av_vis;
  logic [127:0] av_inv;
  logic         av_zero;
  logic [TAG_W-1:0] av_tag;
  logic         cb_valid;
  logic [127:0] cb_inv;
  logic         cb_zero;

  logic         o_valid;
  logic [127:0] o_data;
  logic         o_saturated;
  logic         o_zeroed;
  logic [TAG_W-1:0] o_tag;

  logic         credit_return;

  logic         reg_wr_toggle;
  logic [7:2]   reg_wr_addr;
  logic [31:0]  reg_wr_data;
  logic [3:0]   reg_wr_strb;
  logic [7:2]   reg_rd_addr;
  logic [31:0]  reg_rd_data;
  logic         axi_in_reset;
  logic         compute_in_reset;
  logic         compute_reset_due;

  logic [2:0]   ndir_m1;
  logic [31:0]  threshold;
  logic         swap_request;
  logic         active_set;
  logic         swap_pending;
  logic         active_loaded;
  logic         clearing;
  logic [1:0]   set_loaded;

  logic         singular_event;
  logic         framing_event;
  logic         saturated_event;
  logic         zeroed_event;
  logic         visibility_event;
  logic         matrix_event;

  // reset port registers
  always_ff @(posedge clk) begin
    rst_n_in <= rst_n;
  end

  always_ff @(posedge s_axi_aclk) begin
    aresetn_in <= s_axi_aresetn;
  end

  // the flow replaces the flops with scan flops and stitches the chains
  assign scan_out = 16'd0;

  // visibility path
  jcu_input_stage #(
    .NUM_CMUL(NUM_CMUL)
  ) input_stage (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .scan_en(scan_en),
    .vis_valid(vis_valid),
    .vis_ready(vis_ready),
    .vis_data(vis_data),
    .vis_sta_i(vis_sta_i),
    .vis_sta_j(vis_sta_j),
    .vis_chan(vis_chan),
    .ndir_m1(ndir_m1),
    .sequencer_busy(sequencer_busy),
    .credit_return(credit_return),
    .slot_phase(slot_phase),
    .accept(accept),
    .accept_ndir_m1(accept_ndir_m1),
    .vis(vis),
    .sta_i(sta_i),
    .sta_j(sta_j),
    .chan(chan),
    .visibility_event(visibility_event)
  );

  jcu_sequencer sequencer (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .slot_phase(slot_phase),
    .accept(accept),
    .accept_ndir_m1(accept_ndir_m1),
    .accept_set(accept_set),
    .accept_loaded(accept_loaded),
    .sta_i(sta_i),
    .sta_j(sta_j),
    .busy(sequencer_busy),
    .issue_a(issue_a),
    .issue_c(issue_c),
    .issue_set(issue_set),
    .issue_loaded(issue_loaded),
    .issue_parity(issue_parity),
    .issue_address(issue_address),
    .issue_dir(issue_dir),
    .issue_last(issue_last),
    .read_valid(read_valid),
    .reads_pending(reads_pending)
  );

  // inverse tables
  jcu_tables #(
    .NUM_CMUL(NUM_CMUL)
  ) tables (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .scan_en(scan_en),
    .slot_phase(slot_phase),
    .read_valid(read_valid),
    .read_set(issue_set),
    .read_parity(issue_parity),
    .read_address(issue_address),
    .reads_pending(reads_pending),
    .read_data(read_data),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_station(wr_station),
    .wr_dir(wr_dir),
    .wr_data(wr_data),
    .detinv_idle(detinv_idle),
    .hold(hold),
    .matrix_event(matrix_event),
    .swap_request(swap_request),
    .accept_set(accept_set),
    .accept_loaded(accept_loaded),
    .active_set(active_set),
    .swap_pending(swap_pending),
    .active_loaded(active_loaded),
    .clearing(clearing),
    .set_loaded(set_loaded)
  );

  jcu_detinv detinv (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .scan_en(scan_en),
    .jm_valid(jm_valid),
    .jm_ready(jm_ready),
    .jm_data(jm_data),
    .jm_last(jm_last),
    .jm_station(jm_station),
    .jm_dir(jm_dir),
    .hold(hold),
    .threshold(threshold),
    .idle(detinv_idle),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_station(wr_station),
    .wr_dir(wr_dir),
    .wr_data(wr_data),
    .singular_event(singular_event),
    .framing_event(framing_event)
  );

  // correction
  jcu_crossbar #(
    .NUM_CMUL(NUM_CMUL)
  ) crossbar (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .scan_en(scan_en),
    .issue_a(issue_a),
    .issue_c(issue_c),
    .issue_set(issue_set),
    .issue_loaded(issue_loaded),
    .issue_dir(issue_dir),
    .issue_last(issue_last),
    .read_data(read_data),
    .vis(vis),
    .sta_i(sta_i),
    .sta_j(sta_j),
    .chan(chan),
    .av_valid(av_valid),
    .av_vis(av_vis),
    .av_inv(av_inv),
    .av_zero(av_zero),
    .av_tag(av_tag),
    .cb_valid(cb_valid),
    .cb_inv(cb_inv),
    .cb_zero(cb_zero)
  );

  jcu_array #(
    .NUM_CMUL(NUM_CMUL),
    .TAG_W(TAG_W)
  ) array (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .scan_en(scan_en),
    .av_valid(av_valid),
    .av_vis(av_vis),
    .av_inv(av_inv),
    .av_zero(av_zero),
    .av_tag(av_tag),
    .cb_valid(cb_valid),
    .cb_inv(cb_inv),
    .cb_zero(cb_zero),
    .o_valid(o_valid),
    .o_data(o_data),
    .o_saturated(o_saturated),
    .o_zeroed(o_zeroed),
    .o_tag(o_tag)
  );

  jcu_out_buffer out_buffer (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .scan_en(scan_en),
    .in_valid(o_valid),
    .in_data(o_data),
    .in_saturated(o_saturated),
    .in_zeroed(o_zeroed),
    .in_tag(o_tag),
    .cor_valid(cor_valid),
    .cor_ready(cor_ready),
    .cor_data(cor_data),
    .cor_sta_i(cor_sta_i),
    .cor_sta_j(cor_sta_j),
    .cor_chan(cor_chan),
    .cor_dir(cor_dir),
    .cor_last(cor_last),
    .cor_flags(cor_flags),
    .credit_return(credit_return),
    .saturated_event(saturated_event),
    .zeroed_event(zeroed_event)
  );

  // register access
  jcu_axi_slave axi_slave (
    .s_axi_aclk(s_axi_aclk),
    .aresetn_in(aresetn_in),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .wr_toggle(reg_wr_toggle),
    .wr_addr(reg_wr_addr),
    .wr_data(reg_wr_data),
    .wr_strb(reg_wr_strb),
    .rd_addr(reg_rd_addr),
    .axi_in_reset(axi_in_reset),
    .rd_data(reg_rd_data),
    .compute_in_reset(compute_in_reset),
    .compute_reset_due(compute_reset_due)
  );

  jcu_regs regs (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .scan_en(scan_en),
    .wr_toggle(reg_wr_toggle),
    .wr_addr(reg_wr_addr),
    .wr_data(reg_wr_data),
    .wr_strb(reg_wr_strb),
    .rd_addr(reg_rd_addr),
    .axi_in_reset(axi_in_reset),
    .rd_data(reg_rd_data),
    .compute_in_reset(compute_in_reset),
    .compute_reset_due(compute_reset_due),
    .ndir_m1(ndir_m1),
    .threshold(threshold),
    .swap_request(swap_request),
    .active_set(active_set),
    .swap_pending(swap_pending),
    .active_loaded(active_loaded),
    .clearing(clearing),
    .set_loaded(set_loaded),
    .singular_event(singular_event),
    .framing_event(framing_event),
    .saturated_event(saturated_event),
    .zeroed_event(zeroed_event),
    .visibility_event(visibility_event),
    .matrix_event(matrix_event)
  );

endmodule
