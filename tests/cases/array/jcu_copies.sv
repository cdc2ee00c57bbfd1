module jcu (
  input  logic       clk,
  input  logic       hold,
  output logic [1:0] selected,
  output logic [1:0] pointer
);

  jcu_array array (
    .clk(clk),
    .hold(hold),
    .selected(selected),
    .pointer(pointer)
  );

endmodule

module jcu_array (
  input  logic       clk,
  input  logic       hold,
  output logic [1:0] selected,
  output logic [1:0] pointer
);

  logic phase;
  logic phase_next;

  assign phase_next = ~phase;

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : lane_operands
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= phase_next;
    end

    assign selected[lane] = copy;
  end

  for (genvar j = 0; j < 2; j++) begin : tag_out
    logic state;

    (* keep *)
    always_ff @(posedge clk) begin
      state <= ~(hold & state);
    end

    assign pointer[j] = state;
  end

endmodule
