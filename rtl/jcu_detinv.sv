module jcu_detinv (
  input  logic         clk,
  input  logic         rst_n_in,
  input  logic         scan_en,
  input  logic         jm_valid,
  output logic         jm_ready,
  input  logic [63:0]  jm_data,
  input  logic         jm_last,
  input  logic [5:0]   jm_station,
  input  logic [2:0]   jm_dir,
  input  logic         hold,
  input  logic [31:0]  threshold,
  output logic         idle,
  output logic         wr_valid,
  input  logic         wr_ready,
  output logic [5:0]   wr_station,
  output logic [2:0]   wr_dir,
  output logic [127:0] wr_data,
  output logic         singular_event,
  output logic         framing_event
);

  typedef enum logic [1:0] {
    EXPECT_FIRST,
    EXPECT_SECOND,
    RESYNC
  } frame_state_t;

  // sequencer steps, counted in edges after the start edge
  localparam logic [4:0] STEP_DETERMINANT = 5'd1;
  localparam logic [4:0] STEP_CROSS = 5'd2;
  localparam logic [4:0] STEP_SCALE = 5'd5;
  localparam logic [4:0] STEP_NORMALIZE = 5'd6;
  localparam logic [4:0] STEP_MAGNITUDE = 5'd7;
  localparam logic [4:0] STEP_MANTISSA = 5'd10;
  localparam logic [4:0] STEP_NEWTON = 5'd11;
  localparam logic [4:0] STEP_CORRECTION = 5'd14;
  localparam logic [4:0] STEP_CONJUGATE = 5'd17;
  localparam logic [4:0] STEP_SCALED = 5'd20;
  localparam logic [4:0] STEP_ELEMENT_00 = 5'd21;
  localparam logic [4:0] STEP_ELEMENT_01 = 5'd22;
  localparam logic [4:0] STEP_ELEMENT_10 = 5'd23;
  localparam logic [4:0] STEP_ELEMENT_11 = 5'd24;

  localparam logic [17:0] MINUS_ONE_Q17 = 18'h20000;

  function automatic logic [1279:0] seed_table();
    logic [1279:0] entries;
    int e;
    for (int i = 0; i < 128; i++) begin
      e = 257 + 2 * i;
      entries[10 * i +: 10] = 10'(((1 << 19) + e) / (2 * e));
    end
    return entries;
  endfunction

  localparam logic [1279:0] SEED_TABLE = seed_table();

  // the sign terms are inverted Baugh-Wooley style, because a sign-extended product hangs each
  // operand sign bit on about a hundred gates
  function automatic logic [35:0] multiply(input logic [17:0] x, input logic [17:0] y);
    logic [35:0] sum;
    logic [17:0] row;
    sum = 36'h8_0004_0000;
    for (int j = 0; j < 18; j++) begin
      row = x & {18{y[j]}};
      if (j == 17)
        row[16:0] = ~row[16:0];
      else
        row[17] = ~row[17];
      sum = sum + (36'(row) << j);
    end
    return sum;
  endfunction

  function automatic logic [5:0] leading_zeros(input logic [32:0] value);
    logic [5:0] count;
    count = 6'd33;
    for (int i = 0; i < 33; i++)
      if (value[i])
        count = 6'(32 - i);
    return count;
  endfunction

  function automatic logic [55:0] shift_bytes(input logic [55:0] value, input logic [2:0] bytes);
    unique case (bytes)
      3'd0: return value;
      3'd1: return 56'($signed(value) >>> 8);
      3'd2: return 56'($signed(value) >>> 16);
      3'd3: return 56'($signed(value) >>> 24);
      default: return 56'($signed(value) >>> 32);
    endcase
  endfunction

  function automatic logic [55:0] shift_bits(input logic [55:0] value, input logic [2:0] bits);
    unique case (bits)
      3'd0: return value;
      3'd1: return 56'($signed(value) >>> 1);
      3'd2: return 56'($signed(value) >>> 2);
      3'd3: return 56'($signed(value) >>> 3);
      3'd4: return 56'($signed(value) >>> 4);
      3'd5: return 56'($signed(value) >>> 5);
      3'd6: return 56'($signed(value) >>> 6);
      default: return 56'($signed(value) >>> 7);
    endcase
  endfunction

  function automatic logic round_up(input logic lsb, input logic half, input logic sticky);
    return half & (sticky | lsb);
  endfunction

  function automatic logic [17:0] clamp_q17(input logic [18:0] value);
    if ($signed(value) > 19'sd131071)
      return 18'h1ffff;
    if ($signed(value) < -19'sd131071)
      return 18'h20001;
    return value[17:0];
  endfunction

  function automatic logic [17:0] narrow_by_10(input logic [37:0] value);
    logic [28:0] rounded;
    rounded = {1'b0, value[37:10]} + 29'(round_up(value[10], value[9], |value[8:0]));
    if (value[37])
      return 18'h0;
    if (rounded > 29'h3ffff)
      return 18'h3ffff;
    return rounded[17:0];
  endfunction

  function automatic logic [17:0] narrow_by_17(input logic [36:0] value);
    logic [19:0] rounded;
    rounded = value[36:17] + 20'(round_up(value[17], value[16], |value[15:0]));
    if ($signed(rounded) > 20'sd131071)
      return 18'h1ffff;
    if ($signed(rounded) < -20'sd131071)
      return 18'h20001;
    return rounded[17:0];
  endfunction

  function automatic logic [15:0] saturate_q13(input logic [17:0] value, input logic fits,
                                               input logic sign, input logic increment);
    logic [18:0] sum;
    sum = {value[17], value} + 19'(increment);
    if (!fits)
      return sign ? 16'h8001 : 16'h7fff;
    if ($signed(sum) > 19'sd32767)
      return 16'h7fff;
    if ($signed(sum) < -19'sd32767)
      return 16'h8001;
    return sum[15:0];
  endfunction

  function automatic logic [17:0] signed_operand(input logic [15:0] value);
    return {{2{value[15]}}, value};
  endfunction

  function automatic logic [17:0] negated_operand(input logic [15:0] value);
    return 18'd0 - signed_operand(value);
  endfunction

  logic rst_n_local;

  always_ff @(posedge clk) begin
    rst_n_local <= rst_n_in;
  end

  // framing
  frame_state_t frame_state;
  frame_state_t frame_state_next;
  logic         accept;
  logic         first_taken;
  logic         second_taken;
  logic         matrix_complete;
  logic         framing_error;
  logic         buffer_full;
  logic         buffer_full_next;
  logic         start;

  assign accept = jm_valid & jm_ready;
  assign first_taken = accept & (frame_state == EXPECT_FIRST);
  assign second_taken = accept & (frame_state == EXPECT_SECOND);
  assign matrix_complete = second_taken & jm_last;
  assign framing_error = (first_taken & jm_last) | (second_taken & ~jm_last);

  always_comb begin
    frame_state_next = frame_state;
    if (accept) begin
      if (jm_last)
        frame_state_next = EXPECT_FIRST;
      else if (frame_state == EXPECT_FIRST)
        frame_state_next = EXPECT_SECOND;
      else
        frame_state_next = RESYNC;
    end
  end

  assign buffer_full_next = matrix_complete | (buffer_full & ~start);

  // jm_last acts within its cycle here, so that jm_ready falls right after the beat that closes
  // a matrix while hold is set and no first beat of another matrix can slip in.
  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      frame_state <= EXPECT_FIRST;
      buffer_full <= 1'b0;
      jm_ready <= 1'b0;
      framing_event <= 1'b0;
    end else begin
      frame_state <= frame_state_next;
      buffer_full <= buffer_full_next;
      jm_ready <= (frame_state_next != EXPECT_FIRST) | (~buffer_full_next & ~hold);
      framing_event <= framing_error;
    end
  end

  // input buffer
  logic        first_clk;
  logic        second_clk;
  logic [31:0] buffer_a;
  logic [31:0] buffer_b;
  logic [31:0] buffer_c;
  logic [31:0] buffer_d;
  logic [5:0]  buffer_station;
  logic [2:0]  buffer_dir;
  logic [31:0] buffer_threshold;

  jcu_clock_gate first_gate (
    .clk(clk),
    .enable(first_taken),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  jcu_clock_gate second_gate (
    .clk(clk),
    .enable(second_taken),
    .test_enable(scan_en),
    .gated_clk(second_clk)
  );

  always_ff @(posedge first_clk) begin
    buffer_a <= jm_data[31:0];
    buffer_b <= jm_data[63:32];
    buffer_station <= jm_station;
    buffer_dir <= jm_dir;
  end

  always_ff @(posedge second_clk) begin
    buffer_c <= jm_data[31:0];
    buffer_d <= jm_data[63:32];
    buffer_threshold <= threshold;
  end

  // sequencer
  logic       busy;
  logic [4:0] step;
  logic       stall;
  logic       issue;
  logic       issue_element;

  assign stall = (step == STEP_ELEMENT_00) & wr_valid & ~wr_ready;
  assign start = buffer_full & (~busy | (step == STEP_ELEMENT_11));

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      busy <= 1'b0;
      step <= 5'd0;
    end else if (start) begin
      busy <= 1'b1;
      step <= STEP_DETERMINANT;
    end else if (step == STEP_ELEMENT_11) begin
      busy <= 1'b0;
      step <= 5'd0;
    end else if (busy & ~stall) begin
      step <= step + 5'd1;
    end
  end

  assign issue_element = (step >= STEP_ELEMENT_00) & ~stall;
  assign issue = (step == STEP_DETERMINANT)
               | (step == STEP_CROSS)
               | (step == STEP_MAGNITUDE)
               | (step == STEP_NEWTON)
               | (step == STEP_CORRECTION)
               | (step == STEP_CONJUGATE)
               | issue_element;

  // working matrix
  logic        work_clk;
  logic [31:0] work_a;
  logic [31:0] work_b;
  logic [31:0] work_c;
  logic [31:0] work_d;
  logic [5:0]  work_station;
  logic [2:0]  work_dir;
  logic [31:0] work_threshold;

  jcu_clock_gate work_gate (
    .clk(clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(work_clk)
  );

  always_ff @(posedge work_clk) begin
    work_a <= buffer_a;
    work_b <= buffer_b;
    work_c <= buffer_c;
    work_d <= buffer_d;
    work_station <= buffer_station;
    work_dir <= buffer_dir;
    work_threshold <= buffer_threshold;
  end

  // reciprocal chain
  logic [36:0] result_re;
  logic [36:0] result_im;
  logic [5:0]  z;
  logic        determinant_zero;
  logic [17:0] n_re;
  logic [17:0] n_im;
  logic [6:0]  magnitude_shift;
  logic [17:0] f;
  logic [9:0]  r0;
  logic        singular;
  logic [5:0]  output_shift;
  logic [17:0] w_re;
  logic [17:0] w_im;

  // normalization
  logic [32:0] sign_change;
  logic [33:0] shifted_re;
  logic [33:0] shifted_im;
  logic [17:0] normalized_re;
  logic [17:0] normalized_im;

  assign sign_change = (result_re[33:1] ^ result_re[32:0])
                     | (result_im[33:1] ^ result_im[32:0]);
  assign shifted_re = result_re[33:0] << z;
  assign shifted_im = result_im[33:0] << z;
  assign normalized_re = clamp_q17({shifted_re[33], shifted_re[33:16]}
                         + 19'(round_up(shifted_re[16], shifted_re[15], |shifted_re[14:0])));
  assign normalized_im = clamp_q17({shifted_im[33], shifted_im[33:16]}
                         + 19'(round_up(shifted_im[16], shifted_im[15], |shifted_im[14:0])));

  // mantissa and seed
  logic [1:0]  exponent_gap;
  logic [34:0] aligned;
  logic [18:0] mantissa_rounded;
  logic [9:0]  seed;

  always_comb begin
    if (result_re[34])
      exponent_gap = 2'd0;
    else if (result_re[33])
      exponent_gap = 2'd1;
    else
      exponent_gap = 2'd2;
  end

  assign aligned = result_re[34:0] << exponent_gap;
  assign mantissa_rounded = {1'b0, aligned[34:17]}
                          + 19'(round_up(aligned[17], aligned[16], |aligned[15:0]));
  assign seed = SEED_TABLE[10 * f[16:10] +: 10];

  // singularity test on the normalized magnitude
  logic below_threshold;

  assign below_threshold = (z >= 6'd7)
                         & ((result_re[35:0] >> magnitude_shift) < {4'd0, work_threshold});

  // newton step
  logic [17:0] q;
  logic [17:0] r1;

  assign q = narrow_by_10(38'sd268435456 - {result_re[36], result_re});
  assign r1 = narrow_by_10({result_re[36], result_re});

  logic scale_clk;
  logic normalize_clk;
  logic mantissa_clk;
  logic seed_clk;
  logic scaled_clk;

  jcu_clock_gate scale_gate (
    .clk(clk),
    .enable(step == STEP_SCALE),
    .test_enable(scan_en),
    .gated_clk(scale_clk)
  );

  jcu_clock_gate normalize_gate (
    .clk(clk),
    .enable(step == STEP_NORMALIZE),
    .test_enable(scan_en),
    .gated_clk(normalize_clk)
  );

  jcu_clock_gate mantissa_gate (
    .clk(clk),
    .enable(step == STEP_MANTISSA),
    .test_enable(scan_en),
    .gated_clk(mantissa_clk)
  );

  jcu_clock_gate seed_gate (
    .clk(clk),
    .enable(step == STEP_NEWTON),
    .test_enable(scan_en),
    .gated_clk(seed_clk)
  );

  jcu_clock_gate scaled_gate (
    .clk(clk),
    .enable(step == STEP_SCALED),
    .test_enable(scan_en),
    .gated_clk(scaled_clk)
  );

  always_ff @(posedge scale_clk) begin
    z <= leading_zeros(sign_change);
    determinant_zero <= (result_re[33:0] == 34'd0) & (result_im[33:0] == 34'd0);
  end

  always_ff @(posedge normalize_clk) begin
    n_re <= normalized_re;
    n_im <= normalized_im;
    magnitude_shift <= {z, 1'b0} - 7'd12;
  end

  always_ff @(posedge mantissa_clk) begin
    f <= mantissa_rounded[18] ? 18'h3ffff : mantissa_rounded[17:0];
    singular <= determinant_zero | below_threshold;
    output_shift <= 6'd35 - 6'(exponent_gap) - z;
  end

  always_ff @(posedge seed_clk) begin
    r0 <= seed;
  end

  always_ff @(posedge scaled_clk) begin
    w_re <= narrow_by_17(result_re);
    w_im <= narrow_by_17(result_im);
  end

  // operand selection
  logic [17:0] x_re;
  logic [17:0] x_im;
  logic [17:0] y_re;
  logic [17:0] y_im;

  always_comb begin
    x_re = 18'd0;
    x_im = 18'd0;
    y_re = w_re;
    y_im = w_im;
    unique case (step)
      STEP_DETERMINANT: begin
        x_re = signed_operand(work_a[15:0]);
        x_im = signed_operand(work_a[31:16]);
        y_re = signed_operand(work_d[15:0]);
        y_im = signed_operand(work_d[31:16]);
      end
      STEP_CROSS: begin
        x_re = negated_operand(work_b[15:0]);
        x_im = negated_operand(work_b[31:16]);
        y_re = signed_operand(work_c[15:0]);
        y_im = signed_operand(work_c[31:16]);
      end
      STEP_MAGNITUDE: begin
        x_re = n_re;
        x_im = n_im;
        y_re = n_re;
        y_im = 18'd0 - n_im;
      end
      STEP_NEWTON: begin
        x_re = {8'd0, seed};
        x_im = {8'd0, seed};
        y_re = {~f[17], f[16:0]};
        y_im = MINUS_ONE_Q17;
      end
      STEP_CORRECTION: begin
        x_re = {8'd0, r0};
        x_im = {8'd0, r0};
        y_re = {~q[17], q[16:0]};
        y_im = MINUS_ONE_Q17;
      end
      // r1 stays below 2^17 for every mantissa, so it fits the signed operand as it is
      STEP_CONJUGATE: begin
        x_re = r1;
        y_re = n_re;
        y_im = 18'd0 - n_im;
      end
      STEP_ELEMENT_00: begin
        x_re = signed_operand(work_d[15:0]);
        x_im = signed_operand(work_d[31:16]);
      end
      STEP_ELEMENT_01: begin
        x_re = negated_operand(work_b[15:0]);
        x_im = negated_operand(work_b[31:16]);
      end
      STEP_ELEMENT_10: begin
        x_re = negated_operand(work_c[15:0]);
        x_im = negated_operand(work_c[31:16]);
      end
      STEP_ELEMENT_11: begin
        x_re = signed_operand(work_a[15:0]);
        x_im = signed_operand(work_a[31:16]);
      end
      default: begin
      end
    endcase
  end

  // complex multiplier
  logic        operand_clk;
  logic        product_clk;
  logic        result_clk;
  logic        element_clk;
  logic [35:0] product [4];
  logic        operand_valid;
  logic        operand_acc;
  logic        operand_element;
  logic [1:0]  operand_index;
  logic        product_valid;
  logic        product_element;
  logic [1:0]  product_index;
  logic        product_acc;

  jcu_clock_gate operand_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(scan_en),
    .gated_clk(operand_clk)
  );

  jcu_clock_gate product_gate (
    .clk(clk),
    .enable(operand_valid),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  // real multipliers xr.yr, xi.yi, xr.yi and xi.yr, each with its own operand copies
  for (genvar k = 0; k < 4; k++) begin : g_multiplier
    logic [17:0] operand_x;
    logic [17:0] operand_y;

    (* keep *)
    always_ff @(posedge operand_clk) begin
      operand_x <= (k == 1 || k == 3) ? x_im : x_re;
      operand_y <= (k == 0 || k == 3) ? y_re : y_im;
    end

    always_ff @(posedge product_clk) begin
      product[k] <= multiply(operand_x, operand_y);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    operand_acc <= step == STEP_CROSS;
    operand_element <= issue_element;
    operand_index <= 2'(step - STEP_ELEMENT_00);
    product_acc <= operand_acc;
    product_element <= operand_element;
    product_index <= operand_index;
  end

  // the chain and the inverse elements take their products into separate registers
  jcu_clock_gate result_gate (
    .clk(clk),
    .enable(product_valid & ~product_element),
    .test_enable(scan_en),
    .gated_clk(result_clk)
  );

  jcu_clock_gate element_gate (
    .clk(clk),
    .enable(product_valid & product_element),
    .test_enable(scan_en),
    .gated_clk(element_clk)
  );

  always_ff @(posedge result_clk) begin
    result_re <= (product_acc ? result_re : 37'd0)
               + {product[0][35], product[0]}
               - {product[1][35], product[1]};
    result_im <= (product_acc ? result_im : 37'd0)
               + {product[2][35], product[2]}
               + {product[3][35], product[3]};
  end

  logic [34:0] element_re;
  logic [34:0] element_im;
  logic [1:0]  element_index;
  logic        element_valid;

  always_ff @(posedge element_clk) begin
    element_re <= 35'({product[0][35], product[0]} - {product[1][35], product[1]});
    element_im <= 35'({product[2][35], product[2]} + {product[3][35], product[3]});
    element_index <= product_index;
  end

  // element scaling, byte step then bit step
  logic        bytes_clk;
  logic        bits_clk;
  logic [55:0] extended_re;
  logic [55:0] extended_im;
  logic [2:0]  far_sticky_re;
  logic [2:0]  far_sticky_im;
  logic [55:0] byte_shifted_re;
  logic [55:0] byte_shifted_im;
  logic        byte_sticky_re;
  logic        byte_sticky_im;
  logic [1:0]  byte_index;
  logic        byte_valid;
  logic [55:0] bit_shifted_re;
  logic [55:0] bit_shifted_im;
  logic [7:0]  dropped_mask;
  logic        bit_sticky_re;
  logic        bit_sticky_im;
  logic [17:0] round_value_re;
  logic [17:0] round_value_im;
  logic        round_fits_re;
  logic        round_fits_im;
  logic        round_sign_re;
  logic        round_sign_im;
  logic        round_inc_re;
  logic        round_inc_im;
  logic [1:0]  round_index;
  logic        round_valid;

  // the low 19 bits are zero, so byte 0 never adds to the sticky bit
  assign extended_re = {{2{element_re[34]}}, element_re, 19'd0};
  assign extended_im = {{2{element_im[34]}}, element_im, 19'd0};
  assign far_sticky_re = {|extended_re[31:24], |extended_re[23:16], |extended_re[15:8]};
  assign far_sticky_im = {|extended_im[31:24], |extended_im[23:16], |extended_im[15:8]};

  function automatic logic far_sticky(input logic [2:0] groups, input logic [2:0] bytes);
    unique case (bytes)
      3'd0: return 1'b0;
      3'd1: return 1'b0;
      3'd2: return groups[0];
      3'd3: return |groups[1:0];
      default: return |groups;
    endcase
  endfunction

  jcu_clock_gate bytes_gate (
    .clk(clk),
    .enable(element_valid),
    .test_enable(scan_en),
    .gated_clk(bytes_clk)
  );

  always_ff @(posedge bytes_clk) begin
    byte_shifted_re <= shift_bytes(extended_re, output_shift[5:3]);
    byte_shifted_im <= shift_bytes(extended_im, output_shift[5:3]);
    byte_sticky_re <= far_sticky(far_sticky_re, output_shift[5:3]);
    byte_sticky_im <= far_sticky(far_sticky_im, output_shift[5:3]);
    byte_index <= element_index;
  end

  assign bit_shifted_re = shift_bits(byte_shifted_re, output_shift[2:0]);
  assign bit_shifted_im = shift_bits(byte_shifted_im, output_shift[2:0]);
  assign dropped_mask = 8'((9'd1 << output_shift[2:0]) - 9'd1);
  assign bit_sticky_re = byte_sticky_re
                       | (|bit_shifted_re[6:0])
                       | (|(byte_shifted_re[7:0] & dropped_mask));
  assign bit_sticky_im = byte_sticky_im
                       | (|bit_shifted_im[6:0])
                       | (|(byte_shifted_im[7:0] & dropped_mask));

  jcu_clock_gate bits_gate (
    .clk(clk),
    .enable(byte_valid),
    .test_enable(scan_en),
    .gated_clk(bits_clk)
  );

  always_ff @(posedge bits_clk) begin
    round_value_re <= bit_shifted_re[25:8];
    round_value_im <= bit_shifted_im[25:8];
    round_fits_re <= (&bit_shifted_re[55:25]) | ~(|bit_shifted_re[55:25]);
    round_fits_im <= (&bit_shifted_im[55:25]) | ~(|bit_shifted_im[55:25]);
    round_sign_re <= byte_shifted_re[55];
    round_sign_im <= byte_shifted_im[55];
    round_inc_re <= round_up(bit_shifted_re[8], bit_shifted_re[7], bit_sticky_re);
    round_inc_im <= round_up(bit_shifted_im[8], bit_shifted_im[7], bit_sticky_im);
    round_index <= byte_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      element_valid <= 1'b0;
      byte_valid <= 1'b0;
      round_valid <= 1'b0;
    end else begin
      element_valid <= product_valid & product_element;
      byte_valid <= element_valid;
      round_valid <= byte_valid;
    end
  end

  logic [15:0] inverse_re;
  logic [15:0] inverse_im;

  assign inverse_re = saturate_q13(round_value_re, round_fits_re, round_sign_re, round_inc_re);
  assign inverse_im = saturate_q13(round_value_im, round_fits_im, round_sign_im, round_inc_im);

  // handover
  logic       tag_clk;
  logic       wr_singular;
  logic [3:0] word_clk;

  jcu_clock_gate tag_gate (
    .clk(clk),
    .enable((step == STEP_ELEMENT_00) & ~stall),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    wr_station <= work_station;
    wr_dir <= work_dir;
    wr_singular <= singular;
  end

  for (genvar k = 0; k < 4; k++) begin : g_word
    logic [31:0] word;

    jcu_clock_gate word_gate (
      .clk(clk),
      .enable(round_valid & (round_index == 2'(k))),
      .test_enable(scan_en),
      .gated_clk(word_clk[k])
    );

    always_ff @(posedge word_clk[k]) begin
      word <= wr_singular ? 32'd0 : {inverse_im, inverse_re};
    end

    assign wr_data[32 * k +: 32] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      wr_valid <= 1'b0;
      singular_event <= 1'b0;
    end else begin
      if (round_valid & (round_index == 2'd3))
        wr_valid <= 1'b1;
      else if (wr_ready)
        wr_valid <= 1'b0;
      singular_event <= wr_valid & wr_ready & wr_singular;
    end
  end

  assign idle = (frame_state == EXPECT_FIRST)
              & ~buffer_full
              & ~busy
              & ~operand_valid
              & ~product_valid
              & ~element_valid
              & ~byte_valid
              & ~round_valid
              & ~wr_valid;

endmodule
