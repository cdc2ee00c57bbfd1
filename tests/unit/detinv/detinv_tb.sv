module detinv_tb;

  import jcu_model_pkg::*;

  typedef struct packed {
    logic [63:0] data;
    logic        last;
    logic [5:0]  station;
    logic [2:0]  dir;
  } beat_t;

  typedef struct packed {
    logic [127:0] jones;
    logic [5:0]   station;
    logic [2:0]   dir;
    logic [31:0]  threshold;
    logic [127:0] inverse;
    logic         singular;
  } expected_t;

  typedef enum int {
    EXPECT_FIRST,
    EXPECT_SECOND,
    RESYNC
  } frame_t;

  logic         clk = 1'b0;
  logic         rst_n_in = 1'b0;
  logic         scan_en = 1'b0;
  logic         jm_valid = 1'b0;
  logic         jm_ready;
  logic [63:0]  jm_data = '0;
  logic         jm_last = 1'b0;
  logic [5:0]   jm_station = '0;
  logic [2:0]   jm_dir = '0;
  logic         hold = 1'b1;
  logic [31:0]  threshold = 32'h0010_0000;
  logic         idle;
  logic         wr_valid;
  logic         wr_ready = 1'b0;
  logic [5:0]   wr_station;
  logic [2:0]   wr_dir;
  logic [127:0] wr_data;
  logic         singular_event;
  logic         framing_event;

  jcu_detinv dut (.*);

  always #0.5 clk = ~clk;

  // stimulus settings, changed by the phases
  int valid_percent = 100;
  int ready_percent = 100;
  int threshold_change_percent = 0;
  int corrupt_after = -1;

  beat_t     source[$];
  expected_t pending[$];

  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  // coverage
  int words = 0;
  int singular_words = 0;
  int zero_determinants = 0;
  int boundary_matrices = 0;
  int saturated_words = 0;
  int first_beat_errors = 0;
  int second_beat_errors = 0;
  int resync_drops = 0;
  int held_partial = 0;
  int stalls = 0;
  int threshold_changes_at_second = 0;
  int resets = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic logic [15:0] part_code(input int kind);
    int pick;
    unique case (kind)
      0: return 16'($urandom);
      1: begin
        pick = $urandom_range(0, 5);
        unique case (pick)
          0: return 16'h8000;
          1: return 16'h7fff;
          2: return 16'h0000;
          3: return 16'h0001;
          4: return 16'hffff;
          default: return 16'h8001;
        endcase
      end
      2: return 16'($signed(16'($urandom)) >>> $urandom_range(6, 15));
      default: return 16'($signed(16'($urandom)) >>> $urandom_range(0, 4));
    endcase
  endfunction

  function automatic logic [31:0] element_code(input int kind);
    return {part_code(kind), part_code(kind)};
  endfunction

  function automatic logic [15:0] clip16(input longint value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  // c and d are t times a and b plus a little noise, so the determinant is small
  function automatic logic [127:0] near_singular(input int noise);
    longint ar, ai, br, bi, tr, ti;
    logic [31:0] a, b, c, d;
    ar = $signed(16'($urandom)) >>> 1;
    ai = $signed(16'($urandom)) >>> 1;
    br = $signed(16'($urandom)) >>> 1;
    bi = $signed(16'($urandom)) >>> 1;
    tr = $signed(16'($urandom)) >>> 2;
    ti = $signed(16'($urandom)) >>> 2;
    a = {ai[15:0], ar[15:0]};
    b = {bi[15:0], br[15:0]};
    c = {clip16(((ar * ti + ai * tr) >>> 13) + $signed(noise == 0 ? 0 : $urandom_range(0, noise))),
         clip16(((ar * tr - ai * ti) >>> 13))};
    d = {clip16(((br * ti + bi * tr) >>> 13)),
         clip16(((br * tr - bi * ti) >>> 13) - $signed(noise == 0 ? 0 : $urandom_range(0, noise)))};
    return {d, c, b, a};
  endfunction

  function automatic logic [127:0] exactly_singular();
    logic [31:0] a, b;
    logic [15:0] ar, ai, br, bi;
    int pick;
    pick = $urandom_range(0, 4);
    ar = 16'($signed(16'($urandom)) >>> 2);
    ai = 16'($signed(16'($urandom)) >>> 2);
    br = 16'($signed(16'($urandom)) >>> 2);
    bi = 16'($signed(16'($urandom)) >>> 2);
    a = {ai, ar};
    b = {bi, br};
    unique case (pick)
      0: return 128'd0;
      1: return {b, a, b, a};
      2: return {{bi << 1, br << 1}, {ai << 1, ar << 1}, b, a};
      3: return {32'd0, 32'd0, b, a};
      default: return {32'd0, 32'd0, b, 32'd0};
    endcase
  endfunction

  function automatic logic [127:0] random_jones();
    int kind;
    kind = $urandom_range(0, 99);
    if (kind < 30)
      return {element_code(0), element_code(0), element_code(0), element_code(0)};
    if (kind < 45)
      return {element_code(3), element_code(3), element_code(3), element_code(3)};
    if (kind < 60)
      return near_singular($urandom_range(0, 3) == 0 ? 0 : 1 << $urandom_range(0, 12));
    if (kind < 70)
      return exactly_singular();
    if (kind < 85)
      return {element_code(1), element_code(1), element_code(1), element_code(1)};
    return {element_code(2), element_code(2), element_code(2), element_code(2)};
  endfunction

  function automatic logic [31:0] random_threshold();
    int pick;
    pick = $urandom_range(0, 9);
    unique case (pick)
      0: return 32'd0;
      1: return 32'hffff_ffff;
      2: return 32'h0010_0000;
      3: return 32'd1;
      default: return $urandom >> $urandom_range(0, 31);
    endcase
  endfunction

  // smallest threshold at which the model calls the matrix singular, or 0 if none
  function automatic logic [32:0] singular_boundary(input logic [127:0] jones);
    logic [32:0] low;
    logic [32:0] high;
    logic [32:0] middle;
    inverse_result_t result;
    result = model_inverse(jones, 32'hffff_ffff);
    if (!result.singular)
      return 33'd0;
    low = 33'd0;
    high = 33'h0_ffff_ffff;
    while (high - low > 33'd1) begin
      middle = (low + high) >> 1;
      result = model_inverse(jones, middle[31:0]);
      if (result.singular)
        high = middle;
      else
        low = middle;
    end
    return high;
  endfunction

  task automatic push_matrix(input logic [127:0] jones);
    beat_t first;
    beat_t second;
    first.data = jones[63:0];
    first.last = 1'b0;
    first.station = 6'($urandom);
    first.dir = 3'($urandom);
    second.data = jones[127:64];
    second.last = 1'b1;
    second.station = 6'($urandom);
    second.dir = 3'($urandom);
    source.push_back(first);
    source.push_back(second);
  endtask

  task automatic push_beat(input logic last);
    beat_t beat;
    beat.data = {$urandom, $urandom};
    beat.last = last;
    beat.station = 6'($urandom);
    beat.dir = 3'($urandom);
    source.push_back(beat);
  endtask

  // harness state, updated at each edge from the values before it
  frame_t      frame = EXPECT_FIRST;
  logic [63:0] first_data;
  logic [5:0]  first_station;
  logic [2:0]  first_dir;
  logic        reset_local = 1'b0;
  logic        reset_outputs = 1'b0;
  logic        ready_must_fall = 1'b0;
  logic        clear_source = 1'b0;
  logic        framing_expected = 1'b0;
  logic        singular_expected = 1'b0;
  logic        offered = 1'b0;
  logic        was_stalled = 1'b0;
  logic [127:0] held_data;
  longint      completions[$];
  longint      last_progress = 0;

  always @(posedge clk) begin
    bit take;
    bit handover;
    expected_t expected;
    inverse_result_t result;
    logic [127:0] jones;
    logic [127:0] wanted;

    cycle++;
    take = jm_valid & jm_ready;
    handover = wr_valid & wr_ready;

    // outputs against the harness state after the previous edge, once the reset flops are defined
    if (cycle > 3 && !reset_outputs)
      check(!jm_ready, "jm_ready high during reset");
    if (cycle > 3) begin
      check(framing_event == framing_expected, "framing_event pulse");
      check(singular_event == singular_expected, "singular_event pulse");
    end
    if (frame != EXPECT_FIRST)
      check(jm_ready, "jm_ready low while a matrix is partly received or resynchronizing");
    if (ready_must_fall)
      check(!jm_ready, "jm_ready high after hold with no matrix open");
    if (idle)
      check(frame == EXPECT_FIRST && pending.size() == 0, "idle while work is outstanding");
    if (was_stalled)
      check(wr_valid && wr_data == held_data, "wr_valid or wr_data changed under back-pressure");

    if (dut.stall)
      stalls++;

    // handover
    if (handover) begin
      if (pending.size() == 0) begin
        check(1'b0, "word handed over with nothing expected");
      end else begin
        expected = pending.pop_front();
        wanted = expected.singular ? 128'd0 : expected.inverse;
        if (corrupt_after >= 0 && words == corrupt_after)
          wanted[0] = ~wanted[0];
        check(wr_data == wanted && wr_station == expected.station && wr_dir == expected.dir,
              $sformatf("word %0d: jones %h threshold %h got %h %0d %0d, expected %h %0d %0d",
                        words, expected.jones, expected.threshold, wr_data, wr_station, wr_dir,
                        wanted, expected.station, expected.dir));
        words++;
        last_progress = cycle;
        if (expected.singular)
          singular_words++;
        for (int k = 0; k < 8; k++)
          if (wanted[16 * k +: 16] == 16'h7fff || wanted[16 * k +: 16] == 16'h8001) begin
            saturated_words++;
            break;
          end
      end
    end
    singular_expected = reset_local & handover & expected.singular;
    was_stalled = reset_local & wr_valid & ~wr_ready;
    held_data = wr_data;

    // accepted beat
    framing_expected = 1'b0;
    if (take) begin
      if (source.size() > 0)
        source.pop_front();
      offered = 1'b0;
    end
    if (take && reset_local) begin
      last_progress = cycle;
      unique case (frame)
        EXPECT_FIRST: begin
          if (jm_last) begin
            framing_expected = 1'b1;
            first_beat_errors++;
          end else begin
            first_data = jm_data;
            first_station = jm_station;
            first_dir = jm_dir;
            frame = EXPECT_SECOND;
          end
        end
        EXPECT_SECOND: begin
          if (hold)
            held_partial++;
          if (jm_last) begin
            jones = {jm_data, first_data};
            result = model_inverse(jones, threshold);
            expected.jones = jones;
            expected.station = first_station;
            expected.dir = first_dir;
            expected.threshold = threshold;
            expected.inverse = result.inverse;
            expected.singular = result.singular;
            pending.push_back(expected);
            completions.push_back(cycle);
            result = model_inverse(jones, 32'd0);
            if (result.singular)
              zero_determinants++;
            frame = EXPECT_FIRST;
          end else begin
            framing_expected = 1'b1;
            second_beat_errors++;
            frame = RESYNC;
          end
        end
        default: begin
          if (hold)
            held_partial++;
          if (jm_last)
            frame = EXPECT_FIRST;
          else
            resync_drops++;
        end
      endcase
    end

    // reset mirrors the unit's own registered reset
    if (!reset_local) begin
      frame = EXPECT_FIRST;
      pending.delete();
      framing_expected = 1'b0;
      singular_expected = 1'b0;
      was_stalled = 1'b0;
    end
    ready_must_fall = hold && frame == EXPECT_FIRST;
    reset_outputs <= reset_local;
    reset_local <= rst_n_in;

    if (clear_source) begin
      source.delete();
      offered = 1'b0;
      clear_source = 1'b0;
    end

    // drive the source, holding a valid beat until it is taken
    if (!offered && source.size() > 0 && $urandom_range(1, 100) <= valid_percent)
      offered = 1'b1;
    if (offered) begin
      jm_valid <= 1'b1;
      jm_data <= source[0].data;
      jm_last <= source[0].last;
      jm_station <= source[0].station;
      jm_dir <= source[0].dir;
    end else begin
      jm_valid <= 1'b0;
      jm_data <= {$urandom, $urandom};
      jm_last <= 1'($urandom);
      jm_station <= 6'($urandom);
      jm_dir <= 3'($urandom);
    end
    wr_ready <= $urandom_range(1, 100) <= ready_percent;
    if ($urandom_range(1, 100) <= threshold_change_percent) begin
      threshold <= random_threshold();
      if (frame == EXPECT_SECOND)
        threshold_changes_at_second++;
    end
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_drained(input int limit, input string phase);
    int waited;
    waited = 0;
    while ((source.size() > 0 || pending.size() > 0 || !idle) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(waited < limit, $sformatf("%s: not drained after %0d cycles", phase, limit));
  endtask

  task automatic apply_reset();
    rst_n_in <= 1'b0;
    wait_cycles(8);
    rst_n_in <= 1'b1;
    hold <= 1'b1;
    wait_cycles(20);
    hold <= 1'b0;
    resets++;
  endtask

  initial begin
    logic [127:0] jones;
    logic [32:0]  boundary;
    longint       span;
    real          cycles_per_matrix;
    int           waited;
    int           choice;
    inverse_result_t zero_result;

    if ($test$plusargs("corrupt"))
      corrupt_after = 25;

    apply_reset();

    // sustained traffic, ideal source and sink
    threshold <= 32'h0010_0000;
    for (int i = 0; i < 300; i++)
      push_matrix({element_code(3), element_code(3), element_code(3), element_code(3)});
    wait_drained(20000, "rate");
    span = completions[$] - completions[20];
    cycles_per_matrix = real'(span) / real'(completions.size() - 21);
    $display("matrix rate: %0.2f cycles per matrix, %0.1f million matrices per second at 1 GHz",
             cycles_per_matrix, 1000.0 / cycles_per_matrix);
    check(cycles_per_matrix <= 32.0, "fewer than one matrix every 32 cycles");

    // random matrices and thresholds, random gaps and back-pressure
    valid_percent = 60;
    ready_percent = 70;
    threshold_change_percent = 5;
    for (int i = 0; i < 3000; i++) begin
      jones = random_jones();
      if (i % 5 == 0) begin
        boundary = singular_boundary(jones);
        zero_result = model_inverse(jones, 32'd0);
        if (boundary != 33'd0 && !zero_result.singular) begin
          boundary_matrices++;
          threshold_change_percent = 0;
          wait_drained(100000, "boundary");
          threshold <= boundary[31:0] - 32'(i % 2);
          push_matrix(jones);
          wait_drained(100000, "boundary");
          threshold_change_percent = 5;
          continue;
        end
      end
      push_matrix(jones);
      if (source.size() > 40)
        wait_cycles(40);
    end
    wait_drained(100000, "random");

    // framing errors of both kinds, mixed with good matrices
    for (int i = 0; i < 400; i++) begin
      choice = $urandom_range(0, 3);
      unique case (choice)
        0: push_beat(1'b1);
        1: begin
          push_beat(1'b0);
          repeat ($urandom_range(0, 3))
            push_beat(1'b0);
          push_beat(1'b1);
        end
        default: push_matrix(random_jones());
      endcase
    end
    wait_drained(100000, "framing");

    // hold during a partial matrix, during resynchronization and when idle
    for (int i = 0; i < 200; i++) begin
      valid_percent = $urandom_range(20, 100);
      ready_percent = $urandom_range(10, 100);
      choice = $urandom_range(0, 2);
      unique case (choice)
        0: push_beat(1'b0);
        1: push_matrix(random_jones());
        default: begin
          push_beat(1'b0);
          push_beat(1'b0);
        end
      endcase
      push_matrix(random_jones());
      wait_cycles($urandom_range(0, 6));
      hold <= 1'b1;
      waited = 0;
      while ((frame != EXPECT_FIRST || pending.size() > 0 || !idle) && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      check(waited < 2000, "not idle under hold after the open matrix closed");
      wait_cycles($urandom_range(0, 4));
      hold <= 1'b0;
      wait_drained(2000, "release");
    end

    // long back-pressure against a full pipeline
    valid_percent = 100;
    ready_percent = 3;
    for (int i = 0; i < 100; i++)
      push_matrix(random_jones());
    wait_drained(200000, "back-pressure");

    // reset in mid-traffic
    valid_percent = 80;
    ready_percent = 80;
    for (int i = 0; i < 10; i++) begin
      for (int k = 0; k < 20; k++)
        push_matrix(random_jones());
      wait_cycles($urandom_range(10, 200));
      clear_source = 1'b1;
      apply_reset();
      wait_drained(2000, "after reset");
      for (int k = 0; k < 5; k++)
        push_matrix(random_jones());
      wait_drained(2000, "traffic after reset");
    end

    check(cycle - last_progress < 10000, "no progress");

    $display("coverage: %0d words, %0d singular, %0d exactly singular, %0d at the boundary",
             words, singular_words, zero_determinants, boundary_matrices);
    $display("coverage: %0d words with saturation", saturated_words);
    $display("coverage: %0d first-beat errors, %0d second-beat errors, %0d beats dropped in resync",
             first_beat_errors, second_beat_errors, resync_drops);
    $display("coverage: %0d beats taken under hold with a matrix open, %0d stalled cycles",
             held_partial, stalls);
    $display("coverage: %0d threshold changes mid-matrix, %0d resets",
             threshold_changes_at_second, resets);
    check(words > 3000 && singular_words > 100 && zero_determinants > 50 && boundary_matrices > 50
          && saturated_words > 100 && first_beat_errors > 50 && second_beat_errors > 50
          && held_partial > 20 && stalls > 100, "coverage below the plan");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50_000_000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
