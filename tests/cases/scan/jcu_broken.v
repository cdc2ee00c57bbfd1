module jcu (clk, s_axi_aclk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input s_axi_aclk;
  input rst_n;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;

  wire chain0_q0;
  SDFHx1_ASAP7_75t_L \chain0_stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  wire chain0_q1;
  SDFHx1_ASAP7_75t_L \chain0_stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
  assign scan_out[0] = chain0_q1;

  wire chain1_q0;
  SDFHx1_ASAP7_75t_L \chain1_stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  wire chain1_q1;
  SDFHx1_ASAP7_75t_L \chain1_stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
  wire chain1_q2;
  SDFHx1_ASAP7_75t_L \chain1_stage[2]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
  assign scan_out[1] = chain1_q2;

  wire chain2_q0;
  SDFHx1_ASAP7_75t_L \chain2_stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
  wire chain2_q1;
  SDFHx1_ASAP7_75t_L \chain2_stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
  wire chain2_q2;
  SDFHx1_ASAP7_75t_L \chain2_stage[2]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
  wire chain2_q3;
  SDFHx1_ASAP7_75t_L \chain2_stage[3]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain2_q2), .QN(chain2_q3));
  assign scan_out[2] = chain2_q3;

  wire chain3_q0;
  SDFHx1_ASAP7_75t_L \chain3_stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
  wire chain3_q1;
  SDFHx1_ASAP7_75t_L \chain3_stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
  assign scan_out[3] = chain3_q1;

  wire chain4_q0;
  SDFHx1_ASAP7_75t_L \chain4_stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
  wire chain4_q1;
  SDFHx1_ASAP7_75t_L \chain4_stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
  wire chain4_q2;
  SDFHx1_ASAP7_75t_L \chain4_stage[2]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain4_q1), .QN(chain4_q2));
  assign scan_out[4] = chain4_q2;

  wire chain5_q0;
  SDFHx1_ASAP7_75t_L \chain5_stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
  wire chain5_q1;
  SDFHx1_ASAP7_75t_L \chain5_stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain5_q0), .QN(chain5_q1));
  wire chain5_q2;
  SDFHx1_ASAP7_75t_L \chain5_stage[2]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain5_q1), .QN(chain5_q2));
  wire chain5_q3;
  SDFHx1_ASAP7_75t_L \chain5_stage[3]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain5_q2), .QN(chain5_q3));
  assign scan_out[5] = chain5_q3;

  wire chain6_q0;
  SDFHx1_ASAP7_75t_L \chain6_stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
  wire chain6_q1;
  SDFHx1_ASAP7_75t_L \chain6_stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
  assign scan_out[6] = chain6_q1;

  wire chain7_q0;
  SDFHx1_ASAP7_75t_L \chain7_stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
  wire chain7_q1;
  SDFHx1_ASAP7_75t_L \chain7_stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain7_q0), .QN(chain7_q1));
  wire chain7_q2;
  SDFHx1_ASAP7_75t_L \chain7_stage[2]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain7_q1), .QN(chain7_q2));
  assign scan_out[7] = chain7_q2;

  wire chain8_q0;
  SDFHx1_ASAP7_75t_L \chain8_stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_q0));
  wire chain8_q1;
  SDFHx1_ASAP7_75t_L \chain8_stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain8_q0), .QN(chain8_q1));
  wire chain8_q2;
  SDFHx1_ASAP7_75t_L \chain8_stage[2]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain8_q1), .QN(chain8_q2));
  wire chain8_q3;
  SDFHx1_ASAP7_75t_L \chain8_stage[3]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain8_q2), .QN(chain8_q3));
  assign scan_out[8] = chain8_q3;

  wire chain9_q0;
  SDFHx1_ASAP7_75t_L \chain9_stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_q0));
  wire chain9_q1;
  SDFHx1_ASAP7_75t_L \chain9_stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(chain9_q1));
  assign scan_out[9] = chain9_q1;

  wire chain10_q0;
  SDFHx1_ASAP7_75t_L \chain10_stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_q0));
  wire chain10_q1;
  SDFHx1_ASAP7_75t_L \chain10_stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain10_q0), .QN(chain10_q1));
  wire chain10_q2;
  SDFHx1_ASAP7_75t_L \chain10_stage[2]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain10_q1), .QN(chain10_q2));
  assign scan_out[10] = chain10_q2;

  wire chain11_q0;
  SDFHx1_ASAP7_75t_L \chain11_stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_q0));
  wire chain11_q1;
  SDFHx1_ASAP7_75t_L \chain11_stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain11_q0), .QN(chain11_q1));
  wire chain11_q2;
  SDFHx1_ASAP7_75t_L \chain11_stage[2]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain11_q1), .QN(chain11_q2));
  wire chain11_q3;
  SDFHx1_ASAP7_75t_L \chain11_stage[3]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain11_q2), .QN(chain11_q3));
  assign scan_out[11] = chain11_q3;

  wire chain12_q0;
  SDFHx1_ASAP7_75t_L \chain12_stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(chain12_q0));
  wire chain12_q1;
  SDFHx1_ASAP7_75t_L \chain12_stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain12_q0), .QN(chain12_q1));
  assign scan_out[12] = chain12_q1;

  wire chain13_q0;
  SDFHx1_ASAP7_75t_L \chain13_stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[13]), .QN(chain13_q0));
  wire chain13_q1;
  SDFHx1_ASAP7_75t_L \chain13_stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain13_q0), .QN(chain13_q1));
  wire chain13_q2;
  SDFHx1_ASAP7_75t_L \chain13_stage[2]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain13_q1), .QN(chain13_q2));
  assign scan_out[13] = chain13_q2;

  wire chain14_q0;
  SDFHx1_ASAP7_75t_L \chain14_stage[0]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[14]), .QN(chain14_q0));
  wire chain14_q1;
  SDFHx1_ASAP7_75t_L \chain14_stage[1]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain14_q0), .QN(chain14_q1));
  wire chain14_q2;
  SDFHx1_ASAP7_75t_L \chain14_stage[2]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain14_q1), .QN(chain14_q2));
  wire chain14_q3;
  SDFHx1_ASAP7_75t_L \chain14_stage[3]$_DFF_P_  (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain14_q2), .QN(chain14_q3));
  assign scan_out[14] = chain14_q3;

  wire chain15_q0;
  SDFHx1_ASAP7_75t_L \chain15_stage[0]$_DFF_P_  (.CLK(s_axi_aclk), .D(1'b0), .SE(scan_en), .SI(scan_in[15]), .QN(chain15_q0));
  wire chain15_q1;
  SDFHx1_ASAP7_75t_L \chain15_stage[1]$_DFF_P_  (.CLK(s_axi_aclk), .D(1'b0), .SE(scan_en), .SI(chain15_q0), .QN(chain15_q1));
  assign scan_out[15] = chain15_q1;

endmodule
