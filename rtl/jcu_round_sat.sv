module jcu_round_sat #(
  parameter int IN_W = 38,
  parameter int SHIFT = 13,
  parameter int OUT_W = 16
) (
  input  logic signed [IN_W-1:0]  value,
  output logic signed [OUT_W-1:0] result,
  output logic                    saturated
);

  // one spare bit above the floor so that the increment cannot wrap
  localparam int Q_W = IN_W - SHIFT + 1;
  localparam logic signed [Q_W-1:0] LIMIT = Q_W'((64'sd1 <<< (OUT_W - 1)) - 64'sd1);

  logic                  round_up;
  logic signed [Q_W-1:0] rounded;

  // round half to even
  assign round_up = value[SHIFT-1] & (value[SHIFT] | (|value[SHIFT-2:0]));
  assign rounded = Q_W'(value >>> SHIFT) + Q_W'(round_up);

  // symmetric clamp
  always_comb begin
    if (rounded > LIMIT) begin
      result = LIMIT[OUT_W-1:0];
      saturated = 1'b1;
    end else if (rounded < -LIMIT) begin
      result = -LIMIT[OUT_W-1:0];
      saturated = 1'b1;
    end else begin
      result = rounded[OUT_W-1:0];
      saturated = 1'b0;
    end
  end

endmodule
