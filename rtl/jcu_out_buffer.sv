module jcu_out_buffer (
  input  logic         clk,
  input  logic         rst_n_in,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_saturated,
  input  logic         in_zeroed,
  input  logic [27:0]  in_tag,

  output logic         cor_valid,
  input  logic         cor_ready,
  output logic [127:0] cor_data,
  output logic [5:0]   cor_sta_i,
  output logic [5:0]   cor_sta_j,
  output logic [11:0]  cor_chan,
  output logic [2:0]   cor_dir,
  output logic         cor_last,
  output logic [1:0]   cor_flags,

  output logic         credit_return,
  output logic         saturated_event,
  output logic         zeroed_event
);

  localparam int ENTRIES = 15;
  localparam int WIDTH = 158;
  localparam logic [3:0] POINTER_LAST = 4'(ENTRIES - 1);

  logic rst_n_local;

  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] entry [ENTRIES];
  logic [ENTRIES-1:0] entry_load;
  logic [ENTRIES-1:0] entry_clk;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] outgoing;

  logic [3:0] write_pointer;
  logic [ENTRIES-1:0] read_select;
  logic [3:0] count;
  logic stored_empty;

  logic output_free;
  logic bypass;
  logic push;
  logic pop;
  logic output_load;
  logic output_clk;

  always_ff @(posedge clk) begin
    rst_n_local <= rst_n_in;
  end

  assign incoming = {in_tag, in_zeroed, in_saturated, in_data};

  // storage
  // every arriving word is written at the write pointer, which moves only on
  // a push, so the entry enables do not wait for cor_ready
  for (genvar k = 0; k < ENTRIES; k++) begin : storage
    assign entry_load[k] = in_valid & (write_pointer == 4'(k));

    jcu_clock_gate entry_gate (
      .clk(clk),
      .enable(entry_load[k]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[k])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[k]) begin
      word <= incoming;
    end

    assign entry[k] = word;
  end

  // the read pointer is kept one-hot because each of its bits selects a whole entry
  always_comb begin
    head = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      head = head | (entry[k] & {WIDTH{read_select[k]}});
    end
  end

  // handshake
  assign output_free = ~cor_valid | cor_ready;
  assign bypass = in_valid & output_free & stored_empty;
  assign push = in_valid & ~bypass;
  assign pop = output_free & ~stored_empty;
  assign output_load = pop | bypass;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      write_pointer <= 4'd0;
      read_select <= ENTRIES'(1);
      count <= 4'd0;
      stored_empty <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == POINTER_LAST) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_select <= {read_select[ENTRIES-2:0], read_select[ENTRIES-1]};
      end
      if (push & ~pop) begin
        count <= count + 4'd1;
        stored_empty <= 1'b0;
      end else if (pop & ~push) begin
        count <= count - 4'd1;
        stored_empty <= (count == 4'd1);
      end
    end
  end

  // output register
  jcu_clock_gate output_gate (
    .clk(clk),
    .enable(output_load),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    outgoing <= stored_empty ? incoming : head;
  end

  assign {cor_sta_i, cor_sta_j, cor_chan, cor_dir, cor_last, cor_flags, cor_data} = outgoing;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      cor_valid <= 1'b0;
      credit_return <= 1'b0;
      saturated_event <= 1'b0;
      zeroed_event <= 1'b0;
    end else begin
      cor_valid <= ~output_free | output_load;
      credit_return <= cor_valid & cor_ready;
      saturated_event <= in_valid & in_saturated;
      zeroed_event <= in_valid & in_zeroed;
    end
  end

endmodule
