// fakeram7_128x64 wrapper

module scid_staging_ram (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              enable,
  input  logic              write,
  input  logic [6:0]        address,
  input  logic [63:0]       write_data,
  output logic [63:0]       read_data
);

  logic              enable_q;
  logic              write_q;
  logic [6:0]        address_q;
  logic [63:0]       write_data_q;
  logic              read_pending_q;
  logic [63:0]       ram_data;

  // Register the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_pending_q <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q <= write;
      read_pending_q <= enable_q & ~write_q & ~scan_en;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
    write_data_q <= write_data;
  end

  // Chip enable stays low in scan shift
  fakeram7_128x64 u_ram (
    .clk    (clk),
    .ce_in  (enable_q & ~scan_en),
    .we_in  (write_q),
    .addr_in(address_q),
    .wd_in  (write_data_q),
    .rd_out (ram_data)
  );

  // Register the read data
  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      read_data <= ram_data;
    end
  end

endmodule
