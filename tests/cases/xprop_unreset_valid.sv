// Top without reset on the pending result count

module scid (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic [47:0] llr_data,
  input  logic        llr_last,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic [15:0] res_status,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic [2:0] pending;

  // Count the results not yet taken, with no reset
  always_ff @(posedge core_clk) begin
    pending <= pending + 3'(desc_valid & desc_ready) - 3'(res_valid & res_ready);
  end

  assign res_valid = pending != 3'd0;

  // Keep every other output at its idle value
  always_ff @(posedge core_clk) begin
    llr_ready <= core_rst_n;
    desc_ready <= core_rst_n;
  end

  always_ff @(posedge axi_clk) begin
    axil_awready <= axi_rst_n;
    axil_wready <= axi_rst_n;
    axil_arready <= axi_rst_n;
    axil_bvalid <= 1'b0;
    axil_rvalid <= 1'b0;
  end

  assign res_data = '0;
  assign res_status = '0;
  assign axil_bresp = '0;
  assign axil_rdata = '0;
  assign axil_rresp = '0;
  assign scan_out = '0;

endmodule
