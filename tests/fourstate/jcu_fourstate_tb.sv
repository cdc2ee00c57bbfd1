`timescale 1ns/1ps

module jcu_fourstate_tb;

  localparam int CLK_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 600;

  logic         clk = 1'b0;
  logic         s_axi_aclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axi_aresetn = 1'b0;

  logic [15:0]  scan_out;
  logic         vis_ready;
  logic         cor_valid;
  logic [127:0] cor_data;
  logic [5:0]   cor_sta_i;
  logic [5:0]   cor_sta_j;
  logic [11:0]  cor_chan;
  logic [2:0]   cor_dir;
  logic         cor_last;
  logic [1:0]   cor_flags;
  logic         jm_ready;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  // clk_axi is clk divided by two, rising edges aligned
  always #0.5 clk = ~clk;

  initial begin
    #0.5;
    forever begin
      s_axi_aclk = 1'b1;
      #1.0;
      s_axi_aclk = 1'b0;
      #1.0;
    end
  end

  jcu dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out),
    .vis_valid(1'b0),
    .vis_ready(vis_ready),
    .vis_data(128'd0),
    .vis_sta_i(6'd0),
    .vis_sta_j(6'd0),
    .vis_chan(12'd0),
    .cor_valid(cor_valid),
    .cor_ready(1'b1),
    .cor_data(cor_data),
    .cor_sta_i(cor_sta_i),
    .cor_sta_j(cor_sta_j),
    .cor_chan(cor_chan),
    .cor_dir(cor_dir),
    .cor_last(cor_last),
    .cor_flags(cor_flags),
    .jm_valid(1'b0),
    .jm_ready(jm_ready),
    .jm_data(64'd0),
    .jm_last(1'b0),
    .jm_station(6'd0),
    .jm_dir(3'd0),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(8'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(8'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  int unknown_samples = 0;
  string found;

  // Both resets start low at power-up, with every flop and the tables unknown. Each stays low for
  // exactly its minimum length (8 clk edges, 4 clk_axi edges) and both are released together.
  initial begin
    repeat (CLK_RESET_CYCLES) @(posedge clk);
    #0.25;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      found = "";
      if ($isunknown(vis_ready)) found = {found, " vis_ready"};
      if ($isunknown(cor_valid)) found = {found, " cor_valid"};
      if ($isunknown(jm_ready)) found = {found, " jm_ready"};
      if ($isunknown(s_axi_awready)) found = {found, " s_axi_awready"};
      if ($isunknown(s_axi_wready)) found = {found, " s_axi_wready"};
      if ($isunknown(s_axi_bvalid)) found = {found, " s_axi_bvalid"};
      if ($isunknown(s_axi_arready)) found = {found, " s_axi_arready"};
      if ($isunknown(s_axi_rvalid)) found = {found, " s_axi_rvalid"};
      if ($isunknown(scan_out)) found = {found, " scan_out"};
      if (found != "") begin
        unknown_samples++;
        if (unknown_samples <= 20) begin
          $display("cycle %0d after release, unknown:%s", cycle, found);
        end
      end
    end

    $display("unknown control outputs: %0d samples in %0d cycles", unknown_samples, CHECK_CYCLES);
    $finish;
  end

endmodule
