module range_partitioner (clk_core, rst_core_n, clk_noc, rst_noc_n, data_in, data_out, scan_en, scan_mode, scan_in, scan_out);
  input clk_core;
  input rst_core_n;
  input clk_noc;
  input rst_noc_n;
  input data_in;
  output data_out;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire core_root;
  wire core_gated;
  wire enable;
  wire in_buffered;
  wire core_a;
  wire core_b;
  wire core_b_inverted;
  wire core_c;
  wire noc_d;
  wire noc_e;
  wire functional;

  BUFx4_ASAP7_75t_L clock_root_buffer (.A(clk_core), .Y(core_root));
  ICGx1_ASAP7_75t_L clock_gate (.CLK(core_root), .ENA(enable), .SE(scan_mode), .GCLK(core_gated));
  TIELOx1_ASAP7_75t_L tie (.L(enable));

  BUFx2_ASAP7_75t_SL scan_in_buffer (.A(scan_in[0]), .Y(in_buffered));
  SDFHx1_ASAP7_75t_L core_flop_a (.CLK(core_gated), .D(data_in), .SE(scan_en), .SI(in_buffered), .QN(core_a));
  SDFHx1_ASAP7_75t_L core_flop_b (.CLK(core_root), .D(data_in), .SE(enable), .SI(core_a), .QN(core_b));
  INVx1_ASAP7_75t_SL scan_inverter (.A(core_b), .Y(core_b_inverted));
  SDFHx1_ASAP7_75t_L core_flop_c (.CLK(core_gated), .D(functional), .SE(scan_en), .SI(core_b_inverted), .QN(core_c));
  BUFx2_ASAP7_75t_L scan_out_buffer (.A(core_c), .Y(scan_out[0]));

  SDFHx1_ASAP7_75t_L noc_flop_d (.CLK(clk_noc), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .QN(noc_d));
  SDFHx1_ASAP7_75t_L noc_flop_e (.CLK(clk_noc), .D(noc_d), .SE(scan_en), .SI(noc_d), .QN(noc_e));
  NAND2x1_ASAP7_75t_L logic_gate (.A(noc_e), .B(core_c), .Y(functional));
  BUFx2_ASAP7_75t_L data_buffer (.A(functional), .Y(data_out));
  assign scan_out[1] = noc_e;
endmodule
