// Marmolada-SCID top

module scid #(
  parameter int LIST_SIZE = 8
) (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,

  // SCI-2 LLRs
  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic [47:0] llr_data,
  input  logic        llr_last,

  // SCI-1 descriptors
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,

  // Results
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic [15:0] res_status,

  // AXI4-Lite control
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

  // Scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched after placement
  assign scan_out = 16'd0;

endmodule
