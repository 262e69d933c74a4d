// New netlist of the ECO patch's bad-input case: the second register takes an enable of its own
module scid(core_clk, scan_en, enable_a, enable_b, data_a, data_b, q_a, q_b);
  input core_clk;
  input scan_en;
  input enable_a;
  input enable_b;
  input data_a;
  input data_b;
  output q_a;
  output q_b;
  wire gated_a;
  wire gated_b;
  wire tie;
  TIELOx1_ASAP7_75t_L tie_low (.L(tie));
  ICGx1_ASAP7_75t_L gate_a (.CLK(core_clk), .ENA(enable_a), .SE(tie), .GCLK(gated_a));
  ICGx1_ASAP7_75t_L gate_b (.CLK(core_clk), .ENA(enable_b), .SE(tie), .GCLK(gated_b));
  DFFHQNx1_ASAP7_75t_L \reg_a$_DFFE_PP_  (.CLK(gated_a), .D(data_a), .QN(q_a));
  DFFHQNx1_ASAP7_75t_L \reg_b$_DFFE_PP_  (.CLK(gated_b), .D(data_b), .QN(q_b));
endmodule
