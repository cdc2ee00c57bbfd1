module jcu_crossbar #(
  parameter int NUM_CMUL = 4
) (
  input  logic              clk,
  input  logic              rst_n_in,
  input  logic              scan_en,

  input  logic              issue_a,
  input  logic              issue_c,
  input  logic              issue_set,
  input  logic              issue_loaded,
  input  logic [2:0]        issue_dir,
  input  logic              issue_last,

  input  logic [1:0][127:0] read_data,
  input  logic [127:0]      vis,
  input  logic [5:0]        sta_i,
  input  logic [5:0]        sta_j,
  input  logic [11:0]       chan,

  output logic              av_valid,
  output logic [127:0]      av_vis,
  output logic [127:0]      av_inv,
  output logic              av_zero,
  output logic [27:0]       av_tag,
  output logic              cb_valid,
  output logic [127:0]      cb_inv,
  output logic              cb_zero
);

  localparam int SLOT_CYCLES = (16 + NUM_CMUL - 1) / NUM_CMUL;
  localparam int STAGES = 3;

  logic rst_n_local;

  logic [STAGES-1:0] a_stage;
  logic [STAGES-1:0] c_stage;
  logic [STAGES-1:0] set_stage;
  logic [STAGES-1:0] loaded_stage;
  logic [STAGES-1:0] last_stage;
  logic [2:0]        dir_stage [STAGES];

  logic [1:0]   word_zero;
  logic         operand_set;
  logic         operand_loaded;
  logic [127:0] operand;
  logic         operand_zero;

  logic [127:0] bundle_vis;
  logic [23:0]  bundle_tag;

  logic a_clk;
  logic c_clk;

  always_ff @(posedge clk) begin
    rst_n_local <= rst_n_in;
  end

  // request pipeline, in step with the table read
  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      a_stage <= '0;
      c_stage <= '0;
    end else begin
      a_stage <= {a_stage[STAGES-2:0], issue_a};
      c_stage <= {c_stage[STAGES-2:0], issue_c};
    end
  end

  always_ff @(posedge clk) begin
    set_stage <= {set_stage[STAGES-2:0], issue_set};
    loaded_stage <= {loaded_stage[STAGES-2:0], issue_loaded};
    last_stage <= {last_stage[STAGES-2:0], issue_last};
    dir_stage[0] <= issue_dir;
    for (int k = 1; k < STAGES; k++) begin
      dir_stage[k] <= dir_stage[k-1];
    end
  end

  // operand select
  // the zero flags are taken from both channels in parallel with the select
  assign operand_set = set_stage[STAGES-1];
  assign operand_loaded = loaded_stage[STAGES-1];
  assign word_zero[0] = ~|read_data[0];
  assign word_zero[1] = ~|read_data[1];
  assign operand = operand_loaded ? read_data[operand_set] : 128'd0;
  assign operand_zero = ~operand_loaded | word_zero[operand_set];

  // visibility and tags
  // with slots shorter than four cycles the next visibility replaces the input
  // register before the last bundle of the previous one is taken, so a copy is
  // held from the first direction on
  if (SLOT_CYCLES < 4) begin : held
    logic         hold_clk;
    logic [127:0] held_vis;
    logic [23:0]  held_tag;

    jcu_clock_gate hold_gate (
      .clk(clk),
      .enable(a_stage[0] & (dir_stage[0] == 3'd0)),
      .test_enable(scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_vis <= vis;
      held_tag <= {sta_i, sta_j, chan};
    end

    assign bundle_vis = held_vis;
    assign bundle_tag = held_tag;
  end else begin : direct
    assign bundle_vis = vis;
    assign bundle_tag = {sta_i, sta_j, chan};
  end

  // bundle registers
  jcu_clock_gate a_gate (
    .clk(clk),
    .enable(a_stage[STAGES-1]),
    .test_enable(scan_en),
    .gated_clk(a_clk)
  );

  always_ff @(posedge a_clk) begin
    av_vis <= bundle_vis;
    av_inv <= operand;
    av_zero <= operand_zero;
    av_tag <= {bundle_tag, dir_stage[STAGES-1], last_stage[STAGES-1]};
  end

  jcu_clock_gate c_gate (
    .clk(clk),
    .enable(c_stage[STAGES-1]),
    .test_enable(scan_en),
    .gated_clk(c_clk)
  );

  always_ff @(posedge c_clk) begin
    cb_inv <= operand;
    cb_zero <= operand_zero;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      av_valid <= 1'b0;
      cb_valid <= 1'b0;
    end else begin
      av_valid <= a_stage[STAGES-1];
      cb_valid <= c_stage[STAGES-1];
    end
  end

endmodule
