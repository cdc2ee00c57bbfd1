module jcu (clk, hold, selected, pointer, spare);
  input clk;
  input hold;
  output [1:0] selected;
  output [1:0] pointer;
  output spare;

  wire \array/phase_inverted ;
  wire \array/copy_0_inverted ;
  wire \array/copy_1_inverted ;
  wire \array/state_0_inverted ;
  wire \array/state_1_inverted ;
  wire \array/state_0_next ;
  wire \array/state_1_next ;

  DFFHQNx1_ASAP7_75t_L \array/phase$_DFF_P_  (.CLK(clk), .D(\array/phase_inverted ), .QN(\array/phase_inverted ));
  DFFHQNx1_ASAP7_75t_L \array/lane_operands[0].copy$_DFF_P_  (.CLK(clk), .D(\array/phase_inverted ), .QN(\array/copy_0_inverted ));
  DFFHQNx1_ASAP7_75t_L \array/lane_operands[1].copy$_DFF_P_  (.CLK(clk), .D(\array/phase_inverted ), .QN(\array/copy_1_inverted ));
  INVx1_ASAP7_75t_L \array/copy_0_buffer  (.A(\array/copy_0_inverted ), .Y(selected[0]));
  INVx1_ASAP7_75t_L \array/copy_1_buffer  (.A(\array/copy_1_inverted ), .Y(selected[1]));

  INVx1_ASAP7_75t_L \array/state_0_buffer  (.A(\array/state_0_inverted ), .Y(pointer[0]));
  NAND2xp5_ASAP7_75t_L \array/state_0_gate  (.A(hold), .B(pointer[0]), .Y(\array/state_0_next ));
  DFFHQNx1_ASAP7_75t_L \array/tag_out[0].state$_DFF_P_  (.CLK(clk), .D(\array/state_0_next ), .QN(\array/state_0_inverted ));
  INVx1_ASAP7_75t_L \array/state_1_buffer  (.A(\array/state_1_inverted ), .Y(pointer[1]));
  NAND2xp5_ASAP7_75t_L \array/state_1_gate  (.A(hold), .B(pointer[1]), .Y(\array/state_1_next ));
  DFFHQNx1_ASAP7_75t_L \array/tag_out[1].state$_DFF_P_  (.CLK(clk), .D(\array/state_1_next ), .QN(\array/state_1_inverted ));
  DFFHQNx1_ASAP7_75t_L clone_17 (.CLK(clk), .D(\array/phase_inverted ), .QN(spare));
  DFFHQNx1_ASAP7_75t_L clone_18 (.CLK(clk), .D(\array/phase_inverted ), .QN());
endmodule
