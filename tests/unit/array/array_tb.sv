`timescale 1ns / 1ps

module array_tb #(
  parameter int NUM_CMUL = 4
);

  import jcu_model_pkg::*;

  localparam int TAG_W = 32;
  localparam int S = (16 + NUM_CMUL - 1) / NUM_CMUL;
  localparam int DIRECTIONS = 3000;
  localparam int RESET_AT = 1200;

  // av_valid to o_valid, 13 cycles at the planned width (edge 4 to edge 17)
  function automatic int expected_latency();
    case (NUM_CMUL)
      2: return 21;
      3: return 17;
      4: return 13;
      5: return 17;
      default: return 14;
    endcase
  endfunction

  localparam int LATENCY = expected_latency();

  logic clk = 1'b0;
  logic rst_n_in = 1'b0;
  logic av_valid = 1'b0;
  logic [127:0] av_vis = '0;
  logic [127:0] av_inv = '0;
  logic av_zero = 1'b0;
  logic [TAG_W-1:0] av_tag = '0;
  logic cb_valid = 1'b0;
  logic [127:0] cb_inv = '0;
  logic cb_zero = 1'b0;
  logic o_valid;
  logic [127:0] o_data;
  logic o_saturated;
  logic o_zeroed;
  logic [TAG_W-1:0] o_tag;

  jcu_array #(.NUM_CMUL(NUM_CMUL), .TAG_W(TAG_W)) dut (
    .clk        (clk),
    .rst_n_in   (rst_n_in),
    .scan_en    (1'b0),
    .av_valid   (av_valid),
    .av_vis     (av_vis),
    .av_inv     (av_inv),
    .av_zero    (av_zero),
    .av_tag     (av_tag),
    .cb_valid   (cb_valid),
    .cb_inv     (cb_inv),
    .cb_zero    (cb_zero),
    .o_valid    (o_valid),
    .o_data     (o_data),
    .o_saturated(o_saturated),
    .o_zeroed   (o_zeroed),
    .o_tag      (o_tag)
  );

  initial begin
    forever begin
      #0.5 clk = ~clk;
    end
  end

  typedef struct {
    logic [127:0]    vis;
    logic [127:0]    inv_a;
    logic [127:0]    inv_c;
    logic [TAG_W-1:0] tag;
    longint          av_cycle;
    correct_result_t expected;
    bit              directed;
  } direction_t;

  direction_t in_flight[$];
  direction_t waiting_c[$];
  longint cycle = 0;
  int passed = 0;
  int failed = 0;
  int saturated_seen = 0;
  int zeroed_seen = 0;

  // operands
  function automatic logic [15:0] extreme_part();
    case ($urandom_range(0, 7))
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'h8001;
      3: return 16'hFFFF;
      4: return 16'h0001;
      5: return 16'h0000;
      default: return 16'($urandom);
    endcase
  endfunction

  // Small codes whose products often land exactly halfway between two results. A product of
  // 2^10 is half an LSB of T at Q5.17, and T times 2^14 is half an LSB of O.
  function automatic logic [15:0] tie_part();
    logic [15:0] magnitude;
    case ($urandom_range(0, 6))
      0: magnitude = 16'h0001;
      1: magnitude = 16'h0003;
      2: magnitude = 16'h0400;
      3: magnitude = 16'h0800;
      4: magnitude = 16'h0C00;
      5: magnitude = 16'h4000;
      default: magnitude = 16'h0000;
    endcase
    return ($urandom_range(0, 1) == 1) ? -magnitude : magnitude;
  endfunction

  function automatic logic [127:0] operand_word(int style);
    logic [127:0] word;
    for (int i = 0; i < 8; i++) begin
      case (style)
        0: word[16 * i +: 16] = 16'($urandom);
        1: word[16 * i +: 16] = extreme_part();
        2: word[16 * i +: 16] = 16'h8000;
        3: word[16 * i +: 16] = 16'($signed(16'($urandom)) >>> $urandom_range(0, 15));
        4: word[16 * i +: 16] = tie_part();
        default: word[16 * i +: 16] = ($urandom_range(0, 1) == 1) ? 16'h8000 : 16'h7FFF;
      endcase
    end
    return word;
  endfunction

  function automatic direction_t random_direction(longint at);
    direction_t d;
    int style;
    style = $urandom_range(0, 6);
    d.vis = operand_word(style == 6 ? 0 : style);
    d.inv_a = operand_word(style == 6 ? 3 : style);
    case (style)
      4: d.inv_c = operand_word(4);
      6: d.inv_c = operand_word(3);
      default: d.inv_c = operand_word($urandom_range(0, 5));
    endcase
    if ($urandom_range(0, 19) == 0) begin
      d.inv_a = '0;
    end
    if ($urandom_range(0, 19) == 0) begin
      d.inv_c = '0;
    end
    d.tag = TAG_W'($urandom);
    d.av_cycle = at;
    d.directed = 1'b0;
    d.expected = model_correct(d.vis, d.inv_a, d.inv_c);
    return d;
  endfunction

  function automatic direction_t directed_direction(longint at, int index);
    direction_t d;
    case (index % 3)
      // V = 0.5 I, A = I and C = [[1, 0.5], [0, 1]] give O = [[0.5, 0], [0.25, 0.5]]
      0: begin
        d.vis = 128'h0000_4000_0000_0000_0000_0000_0000_4000;
        d.inv_a = 128'h0000_2000_0000_0000_0000_0000_0000_2000;
        d.inv_c = 128'h0000_2000_0000_0000_0000_1000_0000_2000;
        d.expected.data = 128'h0000_4000_0000_2000_0000_0000_0000_4000;
      end
      // A = 1.75 I and C = 3.5 I with V = [[1, 3i], [-5, 7i]] LSB. T holds 7, 21i, -35 and 49i
      // LSB of Q5.17 exactly, and O rounds 6.125, 18.375i, -30.625 and 42.875i. A T narrowed
      // to Q5.15 gives 7, 18i, -32 and 42i instead.
      1: begin
        d.vis = 128'h0007_0000_0000_FFFB_0003_0000_0000_0001;
        d.inv_a = 128'h0000_3800_0000_0000_0000_0000_0000_3800;
        d.inv_c = 128'h0000_7000_0000_0000_0000_0000_0000_7000;
        d.expected.data = 128'h002B_0000_0000_FFE1_0012_0000_0000_0006;
      end
      // A = 2^-13 I puts T at 0.5, 1.5, -1.5 and 2.5 LSB, which round to 0, 2, -2 and 2, and
      // C = 3.5 I then gives 0, 1.75, -1.75 and 1.75 LSB of Q1.15
      default: begin
        d.vis = 128'h0000_1400_0000_F400_0000_0C00_0000_0400;
        d.inv_a = 128'h0000_0001_0000_0000_0000_0000_0000_0001;
        d.inv_c = 128'h0000_7000_0000_0000_0000_0000_0000_7000;
        d.expected.data = 128'h0000_0002_0000_FFFE_0000_0002_0000_0000;
      end
    endcase
    d.tag = 32'h5A5A_0F0F;
    d.av_cycle = at;
    d.directed = 1'b1;
    d.expected.saturated = 1'b0;
    d.expected.zeroed = 1'b0;
    return d;
  endfunction

  // one check per output field
  task automatic check(string name, logic [127:0] got, logic [127:0] want, direction_t d);
    if (got === want) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20 || d.directed) begin
        $display("FAIL %s av_cycle %0d: got %h, expected %h (vis %h a %h c %h)",
                 name, d.av_cycle, got, want, d.vis, d.inv_a, d.inv_c);
      end
    end
  endtask

  // Stimulus is driven shortly after each rising edge, as from the crossbar
  // registers. Verilator can otherwise let the design see it at that same edge.
  int issued = 0;
  int slot_phase = 0;
  longint reset_cycle = -1;
  int reset_left = 0;
  int quiet_left = 0;

  initial begin
    direction_t d;
    repeat (6) @(posedge clk);
    rst_n_in <= 1'b1;
    while (issued < DIRECTIONS || in_flight.size() > 0) begin
      @(posedge clk);
      #0.1;
      cycle++;

      // a reset in mid-traffic drops every direction whose o_valid would follow
      // the second edge after rst_n_in falls
      if (issued == RESET_AT && reset_cycle < 0) begin
        reset_cycle = cycle;
        reset_left = 4;
        rst_n_in <= 1'b0;
        waiting_c.delete();
        for (int i = in_flight.size() - 1; i >= 0; i--) begin
          if (in_flight[i].av_cycle + LATENCY > reset_cycle + 1) begin
            in_flight.delete(i);
          end
        end
      end else if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) begin
          rst_n_in <= 1'b1;
          quiet_left = 3;
          slot_phase = 0;
        end
      end else if (quiet_left > 0) begin
        quiet_left--;
      end

      // bundles are held for one cycle only, other cycles carry noise
      av_valid <= 1'b0;
      av_vis <= {4{32'($urandom)}};
      av_inv <= {4{32'($urandom)}};
      av_zero <= 1'($urandom);
      av_tag <= TAG_W'($urandom);
      cb_valid <= 1'b0;
      cb_inv <= {4{32'($urandom)}};
      cb_zero <= 1'($urandom);

      if (reset_left == 0 && quiet_left == 0 && slot_phase == 0 && issued < DIRECTIONS
          && $urandom_range(0, 9) < 8) begin
        d = (issued % 100 == 7) ? directed_direction(cycle, issued / 100) : random_direction(cycle);
        av_valid <= 1'b1;
        av_vis <= d.vis;
        av_inv <= d.inv_a;
        av_zero <= (d.inv_a == '0);
        av_tag <= d.tag;
        in_flight.push_back(d);
        waiting_c.push_back(d);
        issued++;
      end

      if (waiting_c.size() > 0 && waiting_c[0].av_cycle + S + 2 == cycle) begin
        d = waiting_c.pop_front();
        cb_valid <= 1'b1;
        cb_inv <= d.inv_c;
        cb_zero <= (d.inv_c == '0);
      end

      slot_phase = (slot_phase + 1) % S;
    end
    repeat (2 * LATENCY) @(posedge clk);
    if (saturated_seen == 0 || zeroed_seen == 0 || saturated_seen == issued) begin
      failed++;
      $display("FAIL saturated and unsaturated or zeroed outputs were not all seen");
    end
    $display("%0d saturated, %0d zeroed, %0d directions, NUM_CMUL %0d", saturated_seen, zeroed_seen,
             issued, NUM_CMUL);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "array mismatches");
    end
    $finish;
  end

  // results, sampled between edges
  initial begin
    direction_t d;
    forever begin
      @(negedge clk);
      if (cycle == 0) begin
        continue;
      end
      if (o_valid === 1'b1) begin
        if (in_flight.size() == 0) begin
          failed++;
          $display("FAIL o_valid in cycle %0d with nothing in flight", cycle);
        end else begin
          d = in_flight.pop_front();
          check("cycle", 128'(cycle), 128'(d.av_cycle + LATENCY), d);
          check(d.directed ? "directed data" : "data", o_data, d.expected.data, d);
          check("saturated", 128'(o_saturated), 128'(d.expected.saturated), d);
          check("zeroed", 128'(o_zeroed), 128'(d.expected.zeroed), d);
          check("tag", 128'(o_tag), 128'(d.tag), d);
          if (d.directed) begin
            check("directed case model", model_correct(d.vis, d.inv_a, d.inv_c).data, d.expected.data, d);
          end
          saturated_seen += int'(d.expected.saturated);
          zeroed_seen += int'(d.expected.zeroed);
        end
      end else if (o_valid !== 1'b0 && cycle > 0) begin
        failed++;
        $display("FAIL o_valid unknown in cycle %0d", cycle);
      end
      if (in_flight.size() > 0 && cycle > in_flight[0].av_cycle + LATENCY) begin
        d = in_flight.pop_front();
        failed++;
        $display("FAIL no o_valid for the direction issued in cycle %0d", d.av_cycle);
      end
    end
  end

endmodule
