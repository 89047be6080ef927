module vt_case (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire stage_0;
  wire stage_1;
  wire stage_2;
  wire stage_3;

  DFFHQNx1_ASAP7_75t_L flop_0 (.CLK(clk), .D(data_in), .QN(stage_0));
  INVx1_ASAP7_75t_SL inverter_0 (.A(stage_0), .Y(stage_1));
  INVx1_ASAP7_75t_SL inverter_1 (.A(stage_1), .Y(stage_2));
  DFFHQNx1_ASAP7_75t_R flop_1 (.CLK(clk), .D(stage_2), .QN(stage_3));
  BUFx2_ASAP7_75t_SL output_buffer (.A(stage_3), .Y(data_out));
endmodule
