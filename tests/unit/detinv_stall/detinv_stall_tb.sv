module detinv_stall_tb;

  import jcu_model_pkg::*;

  typedef struct packed {
    logic [127:0] jones;
    logic [5:0]   station;
    logic [2:0]   dir;
  } matrix_t;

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

  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20)
        $display("FAIL cycle %0d: %s", cycle, what);
    end
  endfunction

  function automatic logic [31:0] element();
    return {16'($signed(16'($urandom)) >>> $urandom_range(0, 3)),
            16'($signed(16'($urandom)) >>> $urandom_range(0, 3))};
  endfunction

  matrix_t source[$];
  matrix_t sent[$];

  // sink stall length, drawn for each word
  int stall_low = 0;
  int stall_high = 0;

  // harness state
  bit           second_beat = 1'b0;
  bit           checking = 1'b0;
  bit           was_stalled = 1'b0;
  logic [127:0] held_data;
  logic [5:0]   held_station;
  logic [2:0]   held_dir;
  int           stall_left = 0;
  bit           stall_armed = 1'b1;

  // coverage
  int words = 0;
  int long_stalls_behind = 0;
  int stalled_cycles = 0;
  int stall_length = 0;

  always @(posedge clk) begin
    matrix_t expected;
    inverse_result_t result;
    logic [127:0] wanted;

    cycle++;

    // a word offered and not taken stays, unchanged, until it is taken
    if (checking && was_stalled) begin
      check(wr_valid === 1'b1, "wr_valid fell under back-pressure");
      check(wr_data === held_data && wr_station === held_station && wr_dir === held_dir,
            $sformatf("word changed under back-pressure after %0d cycles: %h to %h", stall_length,
                      held_data, wr_data));
    end

    // handover against the model
    if (checking && wr_valid && wr_ready) begin
      if (sent.size() == 0) begin
        check(1'b0, "word handed over with nothing sent");
      end else begin
        expected = sent.pop_front();
        result = model_inverse(expected.jones, threshold);
        wanted = result.singular ? 128'd0 : result.inverse;
        check(wr_data === wanted && wr_station === expected.station && wr_dir === expected.dir,
              $sformatf("word %0d: jones %h got %h %0d %0d, expected %h %0d %0d", words,
                        expected.jones, wr_data, wr_station, wr_dir, wanted, expected.station,
                        expected.dir));
        if (stall_length >= 32 && sent.size() > 0)
          long_stalls_behind++;
        words++;
      end
      stall_length = 0;
      stall_armed = 1'b1;
    end

    was_stalled = wr_valid & ~wr_ready;
    held_data = wr_data;
    held_station = wr_station;
    held_dir = wr_dir;
    if (was_stalled) begin
      stall_length++;
      stalled_cycles++;
    end

    // source, back to back, a matrix in two beats
    if (jm_valid && jm_ready) begin
      if (second_beat) begin
        sent.push_back(source.pop_front());
        second_beat = 1'b0;
      end else begin
        second_beat = 1'b1;
      end
    end
    if (source.size() > 0) begin
      jm_valid <= 1'b1;
      jm_data <= second_beat ? source[0].jones[127:64] : source[0].jones[63:0];
      jm_last <= second_beat;
      jm_station <= second_beat ? 6'($urandom) : source[0].station;
      jm_dir <= second_beat ? 3'($urandom) : source[0].dir;
    end else begin
      jm_valid <= 1'b0;
      jm_data <= {$urandom, $urandom};
      jm_last <= 1'($urandom);
      jm_station <= 6'($urandom);
      jm_dir <= 3'($urandom);
    end

    // sink, which holds each word back for a drawn number of cycles
    if (wr_valid && stall_armed) begin
      stall_left = $urandom_range(stall_low, stall_high);
      stall_armed = 1'b0;
    end
    if (stall_left > 0) begin
      stall_left--;
      wr_ready <= 1'b0;
    end else begin
      wr_ready <= 1'b1;
    end
  end

  task automatic send(input int count);
    matrix_t matrix;
    repeat (count) begin
      matrix.jones = {element(), element(), element(), element()};
      matrix.station = 6'($urandom);
      matrix.dir = 3'($urandom);
      source.push_back(matrix);
    end
  endtask

  task automatic drain(input int limit, input string phase);
    int waited;
    waited = 0;
    while ((source.size() > 0 || sent.size() > 0 || !idle) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    check(waited < limit, $sformatf("%s: not drained after %0d cycles", phase, limit));
  endtask

  initial begin
    repeat (8) @(posedge clk);
    rst_n_in <= 1'b1;
    repeat (20) @(posedge clk);
    hold <= 1'b0;
    checking = 1'b1;

    // no back-pressure
    stall_low = 0;
    stall_high = 0;
    send(20);
    drain(2000, "free flow");

    // short stalls that end before the next matrix reaches its first element
    stall_low = 1;
    stall_high = 12;
    send(100);
    drain(20000, "short stalls");

    // long stalls, with the next matrix held at its first element
    stall_low = 20;
    stall_high = 120;
    send(200);
    drain(100000, "long stalls");

    $display("coverage: %0d words, %0d stalled cycles", words, stalled_cycles);
    $display("coverage: %0d stalls of 32 cycles or more with a matrix behind", long_stalls_behind);
    check(words == 320 && long_stalls_behind > 50, "coverage below the plan");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
