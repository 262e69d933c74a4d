// Base netlist of the ECO patch's bad-input case: two registers behind one clock gate
module scid(core_clk, scan_en, enable_a, enable_b, data_a, data_b, q_a, q_b);
  input core_clk;
  input scan_en;
  input enable_a;
  input enable_b;
  input data_a;
  input data_b;
  output q_a;
  output q_b;
  wire gated;
  ICGx1_ASAP7_75t_L gate_a (.CLK(core_clk), .ENA(enable_a), .SE(scan_en), .GCLK(gated));
  SDFHx1_ASAP7_75t_L \reg_a$_DFFE_PP_  (.CLK(gated), .D(data_a), .SE(scan_en), .SI(data_b), .QN(q_a));
  SDFHx1_ASAP7_75t_L \reg_b$_DFFE_PP_  (.CLK(gated), .D(data_b), .SE(scan_en), .SI(data_a), .QN(q_b));
endmodule
