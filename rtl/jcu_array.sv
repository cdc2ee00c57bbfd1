module jcu_array #(
  parameter int NUM_CMUL = 4,
  parameter int TAG_W = 32
) (
  input  logic             clk,
  input  logic             rst_n_in,
  input  logic             scan_en,
  input  logic             av_valid,
  input  logic [127:0]     av_vis,
  input  logic [127:0]     av_inv,
  input  logic             av_zero,
  input  logic [TAG_W-1:0] av_tag,
  input  logic             cb_valid,
  input  logic [127:0]     cb_inv,
  input  logic             cb_zero,
  output logic             o_valid,
  output logic [127:0]     o_data,
  output logic             o_saturated,
  output logic             o_zeroed,
  output logic [TAG_W-1:0] o_tag
);

  localparam int S = (16 + NUM_CMUL - 1) / NUM_CMUL;
  localparam int UNITS = (NUM_CMUL + 1) / 2;
  localparam int LAST_T_CYCLE = 7 / NUM_CMUL;
  localparam int FIRST_O_CYCLE = 8 / NUM_CMUL;
  localparam int LAST_CYCLE = 15 / NUM_CMUL;

  // the T·C products of a direction go out O_SLOT slots after its A·V
  // products, when C has arrived and all of T is narrowed
  localparam int O_SLOT = (FIRST_O_CYCLE >= 2 && S + FIRST_O_CYCLE - LAST_T_CYCLE >= 5) ? 1 : 2;

  // av_valid to o_valid in cycles, 13 at four multipliers
  localparam int LATENCY = 6 + O_SLOT * S + LAST_CYCLE;

  localparam int VIS_DEPTH = LAST_T_CYCLE;
  localparam int C_DEPTH = (O_SLOT - 1) * S + LAST_CYCLE - 2;
  localparam int SAT_DEPTH = LATENCY - 7;
  localparam int O_DEPTH = (LAST_CYCLE > finish_cycle(4)) ? LAST_CYCLE - finish_cycle(4) - 1 : 0;
  localparam int T_DEPTH = max_t_index();
  localparam int TAG_DEPTH = (LATENCY + S - 2) / S;
  localparam int TAG_COPIES = (TAG_W + 15) / 16;

  // product p of a slot is term p % 2 of element p / 2. elements 0 to 3 are
  // T[m][n] = sum over k of A[m][k] · V[k][n], elements 4 to 7 are
  // O[m][n] = sum over k of T[m][k] · conj(C[n][k]). with an odd count the odd
  // cycles start one lane later, so an element split across two cycles always
  // ends in the last lane and is summed with that lane's previous product.
  function automatic int product_at(int lane, int cycle);
    int shifted;
    shifted = lane;
    if (NUM_CMUL % 2 == 1 && cycle % 2 == 1) begin
      shifted = (lane + 1) % NUM_CMUL;
    end
    return cycle * NUM_CMUL + shifted;
  endfunction

  function automatic int finish_cycle(int element);
    return (2 * element + 1) / NUM_CMUL;
  endfunction

  function automatic int unit_of(int element);
    int lane;
    lane = (2 * element + 1) % NUM_CMUL;
    if (NUM_CMUL % 2 == 1 && finish_cycle(element) % 2 == 1) begin
      lane = (lane + NUM_CMUL - 1) % NUM_CMUL;
    end
    return lane / 2;
  endfunction

  function automatic int t_index(int t_element, int cycle);
    return O_SLOT * S + cycle - finish_cycle(t_element) - 5;
  endfunction

  function automatic int c_index(int cycle);
    return (O_SLOT - 1) * S + cycle - 2;
  endfunction

  function automatic int max_t_index();
    int deepest;
    deepest = 0;
    for (int p = 8; p < 16; p++) begin
      if (t_index(2 * ((p / 2 - 4) / 2) + p % 2, p / NUM_CMUL) > deepest) begin
        deepest = t_index(2 * ((p / 2 - 4) / 2) + p % 2, p / NUM_CMUL);
      end
    end
    return deepest;
  endfunction

  function automatic logic [31:0] element_of(logic [127:0] word, int row, int column);
    return word[64 * row + 32 * column +: 32];
  endfunction

  function automatic logic [43:0] widen(logic [31:0] value);
    return {{6{value[31]}}, value[31:16], {6{value[15]}}, value[15:0]};
  endfunction

  function automatic logic [79:0] add3(logic [39:0] a, logic [39:0] b, logic [39:0] c);
    logic [39:0] sum;
    logic [39:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  function automatic logic [79:0] merge(logic [3:0][39:0] vectors);
    logic [39:0] s1;
    logic [39:0] c1;
    logic [39:0] s2;
    logic [39:0] c2;
    {c1, s1} = add3(vectors[0], vectors[1], vectors[2]);
    {c2, s2} = add3(s1, c1, vectors[3]);
    return {c2, s2};
  endfunction

  // local reset, one copy for each 8 bits of the valid line
  localparam int LINE_RESETS = (LATENCY + 6) / 8;

  logic                   rst_n_local;
  logic [LINE_RESETS-1:0] line_rst_n;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_n_local <= rst_n_in;
    line_rst_n <= {LINE_RESETS{rst_n_in}};
  end

  // slot phase
  logic [S-1:0] phase;
  logic [S-1:0] phase_next;

  assign phase_next = av_valid ? S'(1) : {phase[S-2:0], phase[S-1]};

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  // operand lines
  // Later cycles of a slot read further down each line, which keeps av_valid and cb_valid off the
  // enables of hundreds of flops. Entry i is read only in the cycle after its valid flag has moved
  // i places down, so each entry is clocked only then, through a gate of its own.
  logic [VIS_DEPTH:0][127:0] vis_line;
  logic [VIS_DEPTH:0][127:0] a_line;
  logic [C_DEPTH:0][127:0]   c_line;
  logic [VIS_DEPTH:0]        a_load;
  logic [VIS_DEPTH:0]        a_passed;
  logic [VIS_DEPTH:0]        a_clk;
  logic [C_DEPTH:0]          c_load;
  logic [C_DEPTH:0]          c_passed;
  logic [C_DEPTH:0]          c_clk;

  always_ff @(posedge clk) begin
    for (int i = 0; i < VIS_DEPTH; i++) begin
      a_passed[i] <= line_rst_n[0] & a_load[i];
    end
    for (int i = 0; i < C_DEPTH; i++) begin
      c_passed[i] <= line_rst_n[0] & c_load[i];
    end
  end

  for (genvar i = 0; i <= VIS_DEPTH; i++) begin : a_entry
    if (i == 0) begin : first
      assign a_load[i] = av_valid;
    end else begin : later
      assign a_load[i] = a_passed[i - 1];
    end

    jcu_clock_gate gate (
      .clk(clk),
      .enable(a_load[i]),
      .test_enable(scan_en),
      .gated_clk(a_clk[i])
    );

    always_ff @(posedge a_clk[i]) begin
      vis_line[i] <= (i == 0) ? av_vis : vis_line[i == 0 ? 0 : i - 1];
      a_line[i] <= (i == 0) ? av_inv : a_line[i == 0 ? 0 : i - 1];
    end
  end

  for (genvar i = 0; i <= C_DEPTH; i++) begin : c_entry
    if (i == 0) begin : first
      assign c_load[i] = cb_valid;
    end else begin : later
      assign c_load[i] = c_passed[i - 1];
    end

    jcu_clock_gate gate (
      .clk(clk),
      .enable(c_load[i]),
      .test_enable(scan_en),
      .gated_clk(c_clk[i])
    );

    always_ff @(posedge c_clk[i]) begin
      c_line[i] <= (i == 0) ? cb_inv : c_line[i == 0 ? 0 : i - 1];
    end
  end

  logic [NUM_CMUL-1:0][1:0][39:0]    real_saved;
  logic [NUM_CMUL-1:0][1:0][39:0]    imag_saved;
  logic [UNITS-1:0][T_DEPTH:0][43:0] t_lines;
  logic [UNITS-1:0][SAT_DEPTH:0]     t_sat_lines;
  logic [UNITS-1:0][O_DEPTH:0][31:0] o_lines;
  logic [UNITS-1:0][O_DEPTH:0]       o_sat_lines;
  logic [UNITS-1:0][31:0]            o_now;
  logic [UNITS-1:0]                  o_sat_now;

  // operand selection and multipliers
  for (genvar lane = 0; lane < NUM_CMUL; lane++) begin : lane_operands
    logic [S-1:0][43:0] x_source;
    logic [S-1:0][31:0] y_source;
    logic [3:0][S-1:0]  select;
    logic [S-1:0]       conj_select;
    logic signed [21:0] x_re;
    logic signed [21:0] x_im;
    logic signed [15:0] y_re;
    logic signed [15:0] y_im;
    logic               conj;

    for (genvar c = 0; c < S; c++) begin : cycle
      localparam int P = product_at(lane, c);
      localparam int E = P / 2;
      localparam int K = P % 2;
      localparam int ROW = (E / 2) % 2;
      localparam int COLUMN = E % 2;

      if (P >= 16) begin : idle
        assign select[0][c] = 1'b0;
        assign select[1][c] = 1'b0;
        assign select[2][c] = 1'b0;
        assign select[3][c] = 1'b0;
        assign conj_select[c] = 1'b0;
        assign x_source[c] = '0;
        assign y_source[c] = '0;
      end else begin : busy
        // one select flop per operand part, so each drives at most 22 bits
        for (genvar part = 0; part < 4; part++) begin : copy
          logic selected;
          (* keep *)
          always_ff @(posedge clk) begin
            selected <= phase_next[c];
          end
          assign select[part][c] = selected;
        end

        if (E < 4) begin : av_product
          assign conj_select[c] = 1'b0;
          assign x_source[c] = widen(element_of(vis_line[c], K, COLUMN));
          assign y_source[c] = element_of(a_line[c], ROW, K);
        end else begin : tc_product
          logic selected;
          (* keep *)
          always_ff @(posedge clk) begin
            selected <= phase_next[c];
          end
          assign conj_select[c] = selected;
          assign x_source[c] = t_lines[unit_of(2 * ROW + K)][t_index(2 * ROW + K, c)];
          assign y_source[c] = element_of(c_line[c_index(c)], COLUMN, K);
        end
      end
    end

    // and-or select
    always_comb begin
      x_re = '0;
      x_im = '0;
      y_re = '0;
      y_im = '0;
      for (int c = 0; c < S; c++) begin
        x_re = x_re | ({22{select[0][c]}} & 22'(x_source[c]));
        x_im = x_im | ({22{select[1][c]}} & 22'(x_source[c] >> 22));
        y_re = y_re | ({16{select[2][c]}} & 16'(y_source[c]));
        y_im = y_im | ({16{select[3][c]}} & 16'(y_source[c] >> 16));
      end
    end

    assign conj = |conj_select;

    jcu_cmul multiplier (
      .clk       (clk),
      .x_re      (x_re),
      .x_im      (x_im),
      .y_re      (y_re),
      .y_im      (y_im),
      .conj      (conj),
      .real_sum  (real_saved[lane][0]),
      .real_carry(real_saved[lane][1]),
      .imag_sum  (imag_saved[lane][0]),
      .imag_carry(imag_saved[lane][1])
    );
  end

  // element sums, narrowing and result lines
  for (genvar u = 0; u < UNITS; u++) begin : unit
    logic [3:0][39:0]       real_in;
    logic [3:0][39:0]       imag_in;
    logic [39:0]            real_sum;
    logic [39:0]            real_carry;
    logic [39:0]            imag_sum;
    logic [39:0]            imag_carry;
    logic signed [39:0]     real_total;
    logic signed [39:0]     imag_total;
    logic signed [21:0]     t_re;
    logic signed [21:0]     t_im;
    logic signed [15:0]     o_re;
    logic signed [15:0]     o_im;
    logic                   t_sat_re;
    logic                   t_sat_im;
    logic                   o_sat_re;
    logic                   o_sat_im;
    logic [T_DEPTH:0][43:0] t_line;
    logic [SAT_DEPTH:0]     t_sat_line;
    logic [O_DEPTH:0][31:0] o_line;
    logic [O_DEPTH:0]       o_sat_line;

    if (2 * u + 1 < NUM_CMUL) begin : pair
      assign real_in = {real_saved[2 * u + 1], real_saved[2 * u]};
      assign imag_in = {imag_saved[2 * u + 1], imag_saved[2 * u]};
    end else begin : straddle
      logic [1:0][39:0] held_real;
      logic [1:0][39:0] held_imag;

      always_ff @(posedge clk) begin
        held_real <= real_saved[NUM_CMUL - 1];
        held_imag <= imag_saved[NUM_CMUL - 1];
      end

      assign real_in = {real_saved[NUM_CMUL - 1], held_real};
      assign imag_in = {imag_saved[NUM_CMUL - 1], held_imag};
    end

    // merge, then the one carry-propagate add
    always_ff @(posedge clk) begin
      {real_carry, real_sum} <= merge(real_in);
      {imag_carry, imag_sum} <= merge(imag_in);
      real_total <= real_sum + real_carry;
      imag_total <= imag_sum + imag_carry;
    end

    // narrowing to Q5.17 and Q1.15
    jcu_round_sat #(.IN_W(40), .SHIFT(11), .OUT_W(22)) t_round_re (
      .value    (real_total),
      .result   (t_re),
      .saturated(t_sat_re)
    );

    jcu_round_sat #(.IN_W(40), .SHIFT(11), .OUT_W(22)) t_round_im (
      .value    (imag_total),
      .result   (t_im),
      .saturated(t_sat_im)
    );

    jcu_round_sat #(.IN_W(40), .SHIFT(15), .OUT_W(16)) o_round_re (
      .value    (real_total),
      .result   (o_re),
      .saturated(o_sat_re)
    );

    jcu_round_sat #(.IN_W(40), .SHIFT(15), .OUT_W(16)) o_round_im (
      .value    (imag_total),
      .result   (o_im),
      .saturated(o_sat_im)
    );

    // result lines
    always_ff @(posedge clk) begin
      t_line[0] <= {t_im, t_re};
      t_sat_line[0] <= t_sat_re | t_sat_im;
      o_line[0] <= {o_im, o_re};
      o_sat_line[0] <= o_sat_re | o_sat_im;
      for (int i = 1; i <= T_DEPTH; i++) begin
        t_line[i] <= t_line[i - 1];
      end
      for (int i = 1; i <= SAT_DEPTH; i++) begin
        t_sat_line[i] <= t_sat_line[i - 1];
      end
      for (int i = 1; i <= O_DEPTH; i++) begin
        o_line[i] <= o_line[i - 1];
        o_sat_line[i] <= o_sat_line[i - 1];
      end
    end

    assign t_lines[u] = t_line;
    assign t_sat_lines[u] = t_sat_line;
    assign o_lines[u] = o_line;
    assign o_sat_lines[u] = o_sat_line;
    assign o_now[u] = {o_im, o_re};
    assign o_sat_now[u] = o_sat_re | o_sat_im;
  end

  // output word and flags, gathered in the cycle before o_valid
  logic [127:0] data_next;
  logic [7:0]   element_saturated;

  for (genvar e = 0; e < 8; e++) begin : gather
    localparam int U = unit_of(e);
    localparam int FINISH = finish_cycle(e);

    if (e < 4) begin : intermediate
      assign element_saturated[e] = t_sat_lines[U][LATENCY - 7 - FINISH];
    end else if (FINISH == LAST_CYCLE) begin : last
      assign data_next[32 * (e - 4) +: 32] = o_now[U];
      assign element_saturated[e] = o_sat_now[U];
    end else begin : early
      assign data_next[32 * (e - 4) +: 32] = o_lines[U][LAST_CYCLE - FINISH - 1];
      assign element_saturated[e] = o_sat_lines[U][LAST_CYCLE - FINISH - 1];
    end
  end

  // direction flags
  logic [LATENCY-2:0] valid_line;
  logic [LATENCY-2:0] zero_line;

  always_ff @(posedge clk) begin
    if (!line_rst_n[0]) begin
      valid_line[0] <= 1'b0;
    end else begin
      valid_line[0] <= av_valid;
    end
    for (int i = 1; i <= LATENCY - 2; i++) begin
      if (!line_rst_n[i / 8]) begin
        valid_line[i] <= 1'b0;
      end else begin
        valid_line[i] <= valid_line[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      o_valid <= 1'b0;
    end else begin
      o_valid <= valid_line[LATENCY-2];
    end
  end

  // cb_zero arrives S + 2 cycles after av_zero and joins the line there
  always_ff @(posedge clk) begin
    for (int i = 1; i <= LATENCY - 2; i++) begin
      zero_line[i] <= zero_line[i - 1];
    end
    zero_line[0] <= av_zero;
    zero_line[S + 2] <= zero_line[S + 1] | (cb_valid & cb_zero);
  end

  always_ff @(posedge clk) begin
    o_data <= data_next;
    o_saturated <= valid_line[LATENCY-2] & (|element_saturated);
    o_zeroed <= valid_line[LATENCY-2] & zero_line[LATENCY-2];
  end

  // tag queue
  logic [TAG_DEPTH-1:0][TAG_W-1:0] tag_entry;
  logic [TAG_DEPTH-1:0]            tag_write;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      tag_write <= TAG_DEPTH'(1);
    end else if (av_valid) begin
      tag_write <= {tag_write[TAG_DEPTH-2:0], tag_write[TAG_DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < TAG_DEPTH; i++) begin
      if (av_valid && tag_write[i]) begin
        tag_entry[i] <= av_tag;
      end
    end
  end

  // one read pointer per 16 tag bits
  for (genvar j = 0; j < TAG_COPIES; j++) begin : tag_out
    localparam int LOW = 16 * j;
    localparam int WIDTH = (TAG_W - LOW < 16) ? TAG_W - LOW : 16;
    logic [TAG_DEPTH-1:0] pointer;
    logic [WIDTH-1:0]     picked;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n_local) begin
        pointer <= TAG_DEPTH'(1);
      end else if (o_valid) begin
        pointer <= {pointer[TAG_DEPTH-2:0], pointer[TAG_DEPTH-1]};
      end
    end

    always_comb begin
      picked = '0;
      for (int i = 0; i < TAG_DEPTH; i++) begin
        picked = picked | ({WIDTH{pointer[i]}} & WIDTH'(tag_entry[i] >> LOW));
      end
    end

    always_ff @(posedge clk) begin
      o_tag[LOW +: WIDTH] <= picked;
    end

  end

endmodule
