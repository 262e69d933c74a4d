// fakeram7_128x64 simulation model

module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:127];

  // Read the old word, then write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // Check the select against the idle window
  bit idle_reported = 1'b0;

  initial begin
    scid_idle_pkg::macros++;
  end

  always @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      scid_idle_pkg::activity();
      if (scid_idle_pkg::window) begin
        scid_idle_pkg::fault($sformatf("%m"), "is selected (ce_in high) while the block is idle", !idle_reported);
        idle_reported = 1'b1;
      end
    end
  end

endmodule
