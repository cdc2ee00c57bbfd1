module jcu_axi_slave (
  input  logic        s_axi_aclk,
  input  logic        aresetn_in,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        wr_toggle,
  output logic [7:2]  wr_addr,
  output logic [31:0] wr_data,
  output logic [3:0]  wr_strb,
  output logic [7:2]  rd_addr,
  output logic        axi_in_reset,
  input  logic [31:0] rd_data,
  input  logic        compute_in_reset,
  input  logic        compute_reset_due
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [7:2] INDEX_ID = 6'h00;
  localparam logic [7:2] INDEX_STATUS = 6'h03;
  localparam logic [7:2] INDEX_LAST = 6'h0A;

  logic aresetn_local;

  logic address_held;
  logic data_held;
  logic write_issued;
  logic read_busy;

  logic address_accept;
  logic data_accept;
  logic response_done;
  logic read_accept;
  logic read_done;

  logic address_held_next;
  logic data_held_next;
  logic read_busy_next;

  logic write_error;
  logic read_error;
  logic refuse;

  always_ff @(posedge s_axi_aclk) begin
    aresetn_local <= aresetn_in;
  end

  // handshakes
  assign address_accept = s_axi_awvalid & s_axi_awready;
  assign data_accept = s_axi_wvalid & s_axi_wready;
  assign response_done = s_axi_bvalid & s_axi_bready;
  assign read_accept = s_axi_arvalid & s_axi_arready;
  assign read_done = s_axi_rvalid & s_axi_rready;

  assign address_held_next = (address_held | address_accept) & ~response_done;
  assign data_held_next = (data_held | data_accept) & ~response_done;
  assign read_busy_next = (read_busy | read_accept) & ~read_done;

  // the write request flops feed the clk domain directly, so they load only while no write is held
  always_ff @(posedge s_axi_aclk) begin
    if (address_accept) begin
      wr_addr <= s_axi_awaddr[7:2];
    end
    if (data_accept) begin
      wr_data <= s_axi_wdata;
      wr_strb <= s_axi_wstrb;
    end
    if (read_accept) begin
      rd_addr <= s_axi_araddr[7:2];
    end
  end

  // A ready loaded at clk_axi edge t refuses the transfer at t + 2. refuse is high in every clk
  // cycle that ends at an edge at which the compute reset acts (compute_reset_due) or at the edge
  // after one (compute_in_reset), so no transfer is accepted two or three clk edges after such an edge.
  assign refuse = compute_reset_due | compute_in_reset;

  // response decode
  assign write_error = (wr_addr == INDEX_ID) | (wr_addr == INDEX_STATUS) | (wr_addr > INDEX_LAST) | compute_in_reset;
  assign read_error = (rd_addr > INDEX_LAST) | compute_in_reset;

  // write channel
  always_ff @(posedge s_axi_aclk) begin
    if (!aresetn_local) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      write_issued <= 1'b0;
      wr_toggle <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      s_axi_awready <= ~address_held_next & ~refuse;
      s_axi_wready <= ~data_held_next & ~refuse;

      if (address_held & data_held & ~write_issued) begin
        wr_toggle <= ~wr_toggle;
      end
      write_issued <= (write_issued | (address_held & data_held)) & ~response_done;

      // compute_in_reset here reflects the clk edge that took the write
      if (s_axi_bvalid) begin
        s_axi_bvalid <= ~s_axi_bready;
      end else if (write_issued) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  // read channel
  always_ff @(posedge s_axi_aclk) begin
    if (!aresetn_local) begin
      read_busy <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      read_busy <= read_busy_next;
      s_axi_arready <= ~read_busy_next & ~refuse;

      if (s_axi_rvalid) begin
        s_axi_rvalid <= ~s_axi_rready;
      end else if (read_busy) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (read_busy & ~s_axi_rvalid) begin
      s_axi_rdata <= read_error ? 32'h0 : rd_data;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    axi_in_reset <= ~aresetn_local;
  end

endmodule
