// fakeram7_64x256 wrapper

module scid_path_ram (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,
  input  logic              write,
  input  logic [5:0]        address,
  input  logic [255:0]      write_data,
  output logic [255:0]      read_data
);

  logic              read_pending;
  logic [255:0]      ram_data;

  // The request comes from flip-flops of the decoder, so it goes to the
  // macro unregistered; the chip enable stays low in scan shift
  fakeram7_64x256 u_ram (
    .clk    (clk),
    .ce_in  (enable & ~scan_en),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (ram_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= enable & ~write & ~scan_en;
    end
  end

  // Register the read data before any logic
  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= ram_data;
    end
  end

endmodule
