module jcu (clk, s_axi_aclk, start, sinks, result);
  input clk;
  input s_axi_aclk;
  input start;
  output [29:0] sinks;
  output result;

  wire clock_0;
  wire clock_1;
  wire clock_2;
  wire clock_3;
  wire clock_4;
  wire clock_5;

  BUFx2_ASAP7_75t_SL clock_buffer_0 (.A(clk), .Y(clock_0));
  BUFx2_ASAP7_75t_SL clock_buffer_1 (.A(clock_0), .Y(clock_1));
  BUFx2_ASAP7_75t_SL clock_buffer_2 (.A(clock_1), .Y(clock_2));
  BUFx2_ASAP7_75t_SL clock_buffer_3 (.A(clock_2), .Y(clock_3));
  BUFx2_ASAP7_75t_SL clock_buffer_4 (.A(clock_3), .Y(clock_4));
  BUFx2_ASAP7_75t_SL clock_buffer_5 (.A(clock_4), .Y(clock_5));

  \jcu_array$jcu.array  array (.clk(clock_5), .start(start), .sinks(sinks));
  DFFHQNx1_ASAP7_75t_L \register$_DFF_P_  (.CLK(s_axi_aclk), .D(start), .QN(result));
endmodule

module \jcu_array$jcu.array  (clk, start, sinks);
  input clk;
  input start;
  output [29:0] sinks;

  wire source;

  DFFHQNx1_ASAP7_75t_SL \source$_DFF_P_  (.CLK(clk), .D(start), .QN(source));
  INVx1_ASAP7_75t_SL sink_0 (.A(source), .Y(sinks[0]));
  INVx1_ASAP7_75t_SL sink_1 (.A(source), .Y(sinks[1]));
  INVx1_ASAP7_75t_SL sink_2 (.A(source), .Y(sinks[2]));
  INVx1_ASAP7_75t_SL sink_3 (.A(source), .Y(sinks[3]));
  INVx1_ASAP7_75t_SL sink_4 (.A(source), .Y(sinks[4]));
  INVx1_ASAP7_75t_SL sink_5 (.A(source), .Y(sinks[5]));
  INVx1_ASAP7_75t_SL sink_6 (.A(source), .Y(sinks[6]));
  INVx1_ASAP7_75t_SL sink_7 (.A(source), .Y(sinks[7]));
  INVx1_ASAP7_75t_SL sink_8 (.A(source), .Y(sinks[8]));
  INVx1_ASAP7_75t_SL sink_9 (.A(source), .Y(sinks[9]));
  INVx1_ASAP7_75t_SL sink_10 (.A(source), .Y(sinks[10]));
  INVx1_ASAP7_75t_SL sink_11 (.A(source), .Y(sinks[11]));
  INVx1_ASAP7_75t_SL sink_12 (.A(source), .Y(sinks[12]));
  INVx1_ASAP7_75t_SL sink_13 (.A(source), .Y(sinks[13]));
  INVx1_ASAP7_75t_SL sink_14 (.A(source), .Y(sinks[14]));
  INVx1_ASAP7_75t_SL sink_15 (.A(source), .Y(sinks[15]));
  INVx1_ASAP7_75t_SL sink_16 (.A(source), .Y(sinks[16]));
  INVx1_ASAP7_75t_SL sink_17 (.A(source), .Y(sinks[17]));
  INVx1_ASAP7_75t_SL sink_18 (.A(source), .Y(sinks[18]));
  INVx1_ASAP7_75t_SL sink_19 (.A(source), .Y(sinks[19]));
  INVx1_ASAP7_75t_SL sink_20 (.A(source), .Y(sinks[20]));
  INVx1_ASAP7_75t_SL sink_21 (.A(source), .Y(sinks[21]));
  INVx1_ASAP7_75t_SL sink_22 (.A(source), .Y(sinks[22]));
  INVx1_ASAP7_75t_SL sink_23 (.A(source), .Y(sinks[23]));
  INVx1_ASAP7_75t_SL sink_24 (.A(source), .Y(sinks[24]));
  INVx1_ASAP7_75t_SL sink_25 (.A(source), .Y(sinks[25]));
  INVx1_ASAP7_75t_SL sink_26 (.A(source), .Y(sinks[26]));
  INVx1_ASAP7_75t_SL sink_27 (.A(source), .Y(sinks[27]));
  INVx1_ASAP7_75t_SL sink_28 (.A(source), .Y(sinks[28]));
  INVx1_ASAP7_75t_SL sink_29 (.A(source), .Y(sinks[29]));
endmodule
