// Netlist of three cells
module scid(core_clk, core_rst_n, res_valid);
  input core_clk;
  input core_rst_n;
  output res_valid;
  wire reset_bar;
  wire valid_bar;
  INVx1_ASAP7_75t_L u_reset_inverter (
    .A(core_rst_n),
    .Y(reset_bar)
  );
  NOR2xp33_ASAP7_75t_L u_valid_next (
    .A(reset_bar),
    .B(res_valid),
    .Y(valid_bar)
  );
  DFFHQNx1_ASAP7_75t_L u_valid (
    .CLK(core_clk),
    .D(valid_bar),
    .QN(res_valid)
  );
endmodule
