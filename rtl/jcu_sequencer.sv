module jcu_sequencer (
  input  logic       clk,
  input  logic       rst_n_in,
  input  logic [2:0] slot_phase,

  input  logic       accept,
  input  logic [2:0] accept_ndir_m1,
  input  logic       accept_set,
  input  logic       accept_loaded,
  input  logic [5:0] sta_i,
  input  logic [5:0] sta_j,
  output logic       busy,

  output logic       issue_a,
  output logic       issue_c,
  output logic       issue_set,
  output logic       issue_loaded,
  output logic       issue_parity,
  output logic [7:0] issue_address,
  output logic [2:0] issue_dir,
  output logic       issue_last,
  output logic       read_valid,
  output logic [1:0] reads_pending
);

  logic rst_n_local;
  logic first_cycle;
  logic third_cycle;

  logic [2:0] dir;
  logic [2:0] last_dir;
  logic       set;
  logic       loaded;

  logic       c_first_valid;
  logic       c_first_set;
  logic       c_first_loaded;
  logic       c_first_parity;
  logic [7:0] c_first_address;

  logic       c_second_valid;
  logic       c_second_set;
  logic       c_second_loaded;
  logic       c_second_parity;
  logic [7:0] c_second_address;

  always_ff @(posedge clk) begin
    rst_n_local <= rst_n_in;
  end

  assign first_cycle = (slot_phase == 3'd0);
  assign third_cycle = (slot_phase == 3'd2);

  // direction loop
  assign issue_a = busy & first_cycle;
  assign issue_last = (dir == last_dir);
  assign issue_dir = dir;

  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      busy <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
    end else if (issue_a & issue_last) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      dir <= 3'd0;
      last_dir <= accept_ndir_m1;
      set <= accept_set;
      loaded <= accept_loaded;
    end else if (issue_a) begin
      dir <= dir + 3'd1;
    end
  end

  // second operand
  // inv(Jj,d) is read in the third cycle of the next slot, so each request
  // waits one slot in each of two stages
  always_ff @(posedge clk) begin
    if (!rst_n_local) begin
      c_first_valid <= 1'b0;
      c_second_valid <= 1'b0;
    end else if (first_cycle) begin
      c_first_valid <= busy;
      c_second_valid <= c_first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_a) begin
      c_first_set <= set;
      c_first_loaded <= loaded;
      c_first_parity <= sta_j[0];
      c_first_address <= {sta_j[5:1], dir};
    end
  end

  always_ff @(posedge clk) begin
    if (first_cycle) begin
      c_second_set <= c_first_set;
      c_second_loaded <= c_first_loaded;
      c_second_parity <= c_first_parity;
      c_second_address <= c_first_address;
    end
  end

  assign issue_c = c_second_valid & third_cycle;

  // table request
  assign issue_set = issue_a ? set : c_second_set;
  assign issue_loaded = issue_a ? loaded : c_second_loaded;
  assign issue_parity = issue_a ? sta_i[0] : c_second_parity;
  assign issue_address = issue_a ? {sta_i[5:1], dir} : c_second_address;
  assign read_valid = (issue_a | issue_c) & issue_loaded;

  // reads of each set still to come, including this cycle's
  assign reads_pending[0] = (busy & loaded & ~set)
                          | (c_first_valid & c_first_loaded & ~c_first_set)
                          | (c_second_valid & c_second_loaded & ~c_second_set);
  assign reads_pending[1] = (busy & loaded & set)
                          | (c_first_valid & c_first_loaded & c_first_set)
                          | (c_second_valid & c_second_loaded & c_second_set);

endmodule
