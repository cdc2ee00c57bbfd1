module jcu_input_stage #(
  parameter int NUM_CMUL = 4
) (
  input  logic         clk,
  input  logic         rst_n_in,
  input  logic         scan_en,

  input  logic         vis_valid,
  output logic         vis_ready,
  input  logic [127:0] vis_data,
  input  logic [5:0]   vis_sta_i,
  input  logic [5:0]   vis_sta_j,
  input  logic [11:0]  vis_chan,

  input  logic [2:0]   ndir_m1,
  input  logic         sequencer_busy,
  input  logic         credit_return,

  output logic [2:0]   slot_phase,
  output logic         accept,
  output logic [2:0]   accept_ndir_m1,
  output logic [127:0] vis,
  output logic [5:0]   sta_i,
  output logic [5:0]   sta_j,
  output logic [11:0]  chan,
  output logic         visibility_event
);

  localparam int SLOT_CYCLES = (16 + NUM_CMUL - 1) / NUM_CMUL;
  localparam logic [2:0] PHASE_LAST = 3'(SLOT_CYCLES - 1);
  localparam logic [2:0] PHASE_DECIDE = 3'(SLOT_CYCLES - 2);
  localparam logic [4:0] BUFFER_ENTRIES = 5'd16;

  logic rst_n_local;
  logic decide;
  logic [4:0] credits;
  logic [4:0] credits_taken;
  logic [4:0] credits_kept;
  logic input_clk;

  always_ff @(posedge clk) begin
    rst_n_local <= rst_n_in;
  end

  // slot grid
  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      slot_phase <= 3'd0;
    end else if (slot_phase == PHASE_LAST) begin
      slot_phase <= 3'd0;
    end else begin
      slot_phase <= slot_phase + 3'd1;
    end
  end

  assign decide = (slot_phase == PHASE_DECIDE);

  // acceptance
  assign accept = vis_valid & vis_ready;

  // the count is sampled with the ready decision, so that the credits checked
  // and the credits taken belong to the same count
  always_ff @(posedge clk) begin
    if (decide) begin
      accept_ndir_m1 <= ndir_m1;
    end
  end

  // output credits
  // vis_valid arrives late, so both sums are formed ahead of it
  assign credits_kept = credits + {4'd0, credit_return};
  assign credits_taken = credits_kept - {2'd0, accept_ndir_m1} - 5'd1;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      credits <= BUFFER_ENTRIES;
    end else if (accept) begin
      credits <= credits_taken;
    end else begin
      credits <= credits_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      vis_ready <= 1'b0;
    end else begin
      vis_ready <= decide & ~sequencer_busy & (credits > {2'd0, ndir_m1});
    end
  end

  // visibility and tags
  jcu_clock_gate input_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    vis <= vis_data;
    sta_i <= vis_sta_i;
    sta_j <= vis_sta_j;
    chan <= vis_chan;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      visibility_event <= 1'b0;
    end else begin
      visibility_event <= accept;
    end
  end

endmodule
