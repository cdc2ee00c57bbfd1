module jcu_tables #(
  parameter int NUM_CMUL = 4
) (
  input  logic              clk,
  input  logic              rst_n_in,
  input  logic              scan_en,
  input  logic [2:0]        slot_phase,

  input  logic              read_valid,
  input  logic              read_set,
  input  logic              read_parity,
  input  logic [7:0]        read_address,
  input  logic [1:0]        reads_pending,
  output logic [1:0][127:0] read_data,

  input  logic              wr_valid,
  output logic              wr_ready,
  input  logic [5:0]        wr_station,
  input  logic [2:0]        wr_dir,
  input  logic [127:0]      wr_data,
  input  logic              detinv_idle,
  output logic              hold,
  output logic              matrix_event,

  input  logic              swap_request,
  output logic              accept_set,
  output logic              accept_loaded,
  output logic              active_set,
  output logic              swap_pending,
  output logic              active_loaded,
  output logic              clearing,
  output logic [1:0]        set_loaded
);

  localparam int SLOT_CYCLES = (16 + NUM_CMUL - 1) / NUM_CMUL;
  localparam logic [2:0] PHASE_DECIDE = 3'(SLOT_CYCLES - 2);

  logic rst_n_local;
  logic scan_recent;
  logic write_block;
  logic clear_step;
  logic [7:0] clear_address;

  logic buffer_valid;
  logic buffer_load;
  logic buffer_clk;
  logic [5:0] buffer_station;
  logic [2:0] buffer_dir;
  logic [127:0] buffer_data;

  logic shadow_set;
  logic [1:0] read_table;
  logic [1:0] write_table;
  logic write_issue;

  logic [3:0] table_read;
  logic [3:0] table_write;
  logic [3:0] table_enable;
  logic [3:0] table_write_enable;
  logic [7:0] table_address [4];
  logic [3:0][127:0] table_data;
  logic [3:0] read_returned;

  logic [1:0] word_load;
  logic [1:0] word_clk;
  logic [1:0][127:0] write_word;
  logic [1:0] channel_load;
  logic [1:0] channel_clk;

  logic pending_seen;
  logic swap_go;

  always_ff @(posedge clk) begin
    rst_n_local <= rst_n_in;
  end

  // write block after scan
  always_ff @(posedge clk) begin
    scan_recent <= scan_en;
  end

  assign write_block = scan_en | scan_recent;

  // table clear
  assign clear_step = clearing & ~write_block;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      clearing <= 1'b1;
      clear_address <= 8'd0;
    end else if (clear_step) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'hFF) begin
        clearing <= 1'b0;
      end
    end
  end

  // write buffer
  assign wr_ready = ~buffer_valid;
  assign buffer_load = wr_valid & ~buffer_valid;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      buffer_valid <= 1'b0;
    end else if (buffer_load) begin
      buffer_valid <= 1'b1;
    end else if (write_issue) begin
      buffer_valid <= 1'b0;
    end
  end

  jcu_clock_gate buffer_gate (
    .clk(clk),
    .enable(buffer_load),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_station <= wr_station;
    buffer_dir <= wr_dir;
    buffer_data <= wr_data;
  end

  // arbitration
  // a write waits until no read of the shadow set is still to come, which also
  // keeps it off the read cycles. after a swap, visibilities accepted before it
  // read that set for up to eight more slots, and the write could replace a word
  // that one of them has not read yet
  assign shadow_set = ~active_set;
  assign read_table = {read_set, read_parity};
  assign write_table = {shadow_set, buffer_station[0]};
  assign write_issue = buffer_valid & ~write_block & ~reads_pending[shadow_set];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      table_read[k] = read_valid & (read_table == 2'(k));
      table_write[k] = write_issue & (write_table == 2'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      table_enable <= 4'd0;
      table_write_enable <= 4'd0;
    end else begin
      table_enable <= {4{clear_step}} | table_read | table_write;
      table_write_enable <= {4{clear_step}} | table_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (clearing) begin
        table_address[k] <= clear_address;
      end else if (table_read[k]) begin
        table_address[k] <= read_address;
      end else if (table_write[k]) begin
        table_address[k] <= {buffer_station[5:1], buffer_dir};
      end
    end
  end

  // write words, one for each set
  for (genvar s = 0; s < 2; s++) begin : write_channel
    assign word_load[s] = clearing | (write_issue & (shadow_set == s[0]));

    jcu_clock_gate word_gate (
      .clk(clk),
      .enable(word_load[s]),
      .test_enable(scan_en),
      .gated_clk(word_clk[s])
    );

    logic [127:0] word;

    always_ff @(posedge word_clk[s]) begin
      word <= clearing ? 128'd0 : buffer_data;
    end

    assign write_word[s] = word;
  end

  // macros
  jcu_sram_256x128 table0 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(table_enable[0]),
    .write_enable(table_write_enable[0]),
    .address(table_address[0]),
    .write_data(write_word[0]),
    .read_data(table_data[0])
  );

  jcu_sram_256x128 table1 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(table_enable[1]),
    .write_enable(table_write_enable[1]),
    .address(table_address[1]),
    .write_data(write_word[0]),
    .read_data(table_data[1])
  );

  jcu_sram_256x128 table2 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(table_enable[2]),
    .write_enable(table_write_enable[2]),
    .address(table_address[2]),
    .write_data(write_word[1]),
    .read_data(table_data[2])
  );

  jcu_sram_256x128 table3 (
    .clk(clk),
    .scan_en(scan_en),
    .chip_enable(table_enable[3]),
    .write_enable(table_write_enable[3]),
    .address(table_address[3]),
    .write_data(write_word[1]),
    .read_data(table_data[3])
  );

  // channel read registers
  // the macro output is valid only in the cycle after a read
  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      read_returned <= 4'd0;
    end else begin
      read_returned <= table_enable & ~table_write_enable;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : read_channel
    assign channel_load[s] = read_returned[2*s] | read_returned[2*s+1];

    jcu_clock_gate channel_gate (
      .clk(clk),
      .enable(channel_load[s]),
      .test_enable(scan_en),
      .gated_clk(channel_clk[s])
    );

    logic [127:0] word;

    always_ff @(posedge channel_clk[s]) begin
      word <= read_returned[2*s+1] ? table_data[2*s+1] : table_data[2*s];
    end

    assign read_data[s] = word;
  end

  // set swap
  // the unit can still take a first beat in the cycle after hold rises, so its
  // idle flag is trusted only from the second cycle of a pending swap
  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      swap_pending <= 1'b0;
      pending_seen <= 1'b0;
      swap_go <= 1'b0;
      active_set <= 1'b0;
      set_loaded <= 2'd0;
    end else begin
      swap_pending <= ~swap_go & (swap_pending | swap_request);
      pending_seen <= swap_pending;
      swap_go <= (slot_phase == PHASE_DECIDE)
               & swap_pending
               & pending_seen
               & ~clearing
               & detinv_idle
               & ~buffer_valid;
      if (swap_go) begin
        active_set <= shadow_set;
        set_loaded[shadow_set] <= 1'b1;
      end
    end
  end

  // a visibility accepted at the edge that changes the sets takes the new one
  assign accept_set = active_set ^ swap_go;
  assign accept_loaded = swap_go | set_loaded[active_set];
  assign active_loaded = set_loaded[active_set];
  assign hold = clearing | swap_pending;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      matrix_event <= 1'b0;
    end else begin
      matrix_event <= write_issue;
    end
  end

endmodule
