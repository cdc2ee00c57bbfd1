module jcu (clk, hold, selected, pointer);
  input clk;
  input hold;
  output [1:0] selected;
  output [1:0] pointer;

  \jcu_array$jcu.array  array (.clk(clk), .hold(hold), .selected(selected), .pointer(pointer));
endmodule

module \jcu_array$jcu.array  (clk, hold, selected, pointer);
  input clk;
  input hold;
  output [1:0] selected;
  output [1:0] pointer;

  wire phase_inverted;
  wire copy_0_inverted;
  wire copy_1_inverted;
  wire state_0_inverted;
  wire state_1_inverted;
  wire state_0_next;
  wire state_1_next;

  DFFHQNx1_ASAP7_75t_L \phase$_DFF_P_  (.CLK(clk), .D(phase_inverted), .QN(phase_inverted));
  DFFHQNx1_ASAP7_75t_L \lane_operands[0].copy$_DFF_P_  (.CLK(clk), .D(phase_inverted), .QN(copy_0_inverted));
  DFFHQNx1_ASAP7_75t_L \lane_operands[1].copy$_DFF_P_  (.CLK(clk), .D(phase_inverted), .QN(copy_1_inverted));
  INVx1_ASAP7_75t_L copy_0_buffer (.A(copy_0_inverted), .Y(selected[0]));
  INVx1_ASAP7_75t_L copy_1_buffer (.A(copy_1_inverted), .Y(selected[1]));

  INVx1_ASAP7_75t_L state_0_buffer (.A(state_0_inverted), .Y(pointer[0]));
  NAND2xp5_ASAP7_75t_L state_0_gate (.A(hold), .B(pointer[0]), .Y(state_0_next));
  DFFHQNx1_ASAP7_75t_L \tag_out[0].state$_DFF_P_  (.CLK(clk), .D(state_0_next), .QN(state_0_inverted));
  INVx1_ASAP7_75t_L state_1_buffer (.A(state_1_inverted), .Y(pointer[1]));
  NAND2xp5_ASAP7_75t_L state_1_gate (.A(hold), .B(pointer[1]), .Y(state_1_next));
  DFFHQNx1_ASAP7_75t_L \tag_out[1].state$_DFF_P_  (.CLK(clk), .D(state_1_next), .QN(state_1_inverted));
endmodule
