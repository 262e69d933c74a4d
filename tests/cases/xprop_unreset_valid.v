// Netlist with an unreset result valid flip-flop
module scid(core_clk, axi_clk, core_rst_n, axi_rst_n, llr_valid, llr_ready, llr_data, llr_last,
    desc_valid, desc_ready, desc_data, res_valid, res_ready, res_data, res_status, axil_awvalid,
    axil_awready, axil_awaddr, axil_wvalid, axil_wready, axil_wdata, axil_wstrb, axil_bvalid, axil_bready,
    axil_bresp, axil_arvalid, axil_arready, axil_araddr, axil_rvalid, axil_rready, axil_rdata, axil_rresp,
    scan_en, scan_in, scan_out);
  input core_clk;
  input axi_clk;
  input core_rst_n;
  input axi_rst_n;
  input llr_valid;
  output llr_ready;
  input [47:0] llr_data;
  input llr_last;
  input desc_valid;
  output desc_ready;
  input [63:0] desc_data;
  output res_valid;
  input res_ready;
  output [63:0] res_data;
  output [15:0] res_status;
  input axil_awvalid;
  output axil_awready;
  input [11:0] axil_awaddr;
  input axil_wvalid;
  output axil_wready;
  input [31:0] axil_wdata;
  input [3:0] axil_wstrb;
  output axil_bvalid;
  input axil_bready;
  output [1:0] axil_bresp;
  input axil_arvalid;
  output axil_arready;
  input [11:0] axil_araddr;
  output axil_rvalid;
  input axil_rready;
  output [31:0] axil_rdata;
  output [1:0] axil_rresp;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire valid_bar;
  wire valid_next;
  wire core_low;
  wire axi_low;
  OR2x2_ASAP7_75t_L u_valid_hold (
    .A(res_valid),
    .B(desc_valid),
    .Y(valid_next)
  );
  DFFHQNx1_ASAP7_75t_L u_valid (
    .CLK(core_clk),
    .D(valid_next),
    .QN(valid_bar)
  );
  INVx1_ASAP7_75t_SL u_valid_out (
    .A(valid_bar),
    .Y(res_valid)
  );
  TIELOx1_ASAP7_75t_L u_core_low (
    .L(core_low)
  );
  TIELOx1_ASAP7_75t_L u_axi_low (
    .L(axi_low)
  );
  assign llr_ready = core_low;
  assign desc_ready = core_low;
  assign axil_awready = axi_low;
  assign axil_wready = axi_low;
  assign axil_bvalid = axi_low;
  assign axil_arready = axi_low;
  assign axil_rvalid = axi_low;
  assign res_data = 64'b0;
  assign res_status = 16'b0;
  assign axil_bresp = 2'b0;
  assign axil_rdata = 32'b0;
  assign axil_rresp = 2'b0;
  assign scan_out = 16'b0;
endmodule
