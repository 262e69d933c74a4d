// AXI4-Lite register block

module scid_csr #(
  parameter int LIST_SIZE = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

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

  output logic        request_toggle,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [19:0] request_data,
  output logic [2:0]  request_strobe,
  output logic [3:0]  window_entry,
  input  logic        answer_toggle,
  input  logic        answer_error,
  input  logic [31:0] answer_data
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [31:0] IDENTIFIER = 32'h5C1D0000 + 32'(LIST_SIZE);
  localparam int METAL_REVISION_BITS = 8;
  localparam logic [METAL_REVISION_BITS-1:0] METAL_REVISION = 8'd1;

  // Word addresses
  localparam logic [9:0] ADDRESS_ID = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL = 10'h001;
  localparam logic [9:0] ADDRESS_SLOT_LEN = 10'h003;
  localparam logic [9:0] ADDRESS_ERRORS = 10'h009;
  localparam logic [9:0] ADDRESS_SB_ENTRY = 10'h010;
  localparam logic [9:0] ADDRESS_METAL_REV = 10'h011;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_CORE,
    STATE_WRITE_RESPONSE,
    STATE_READ_RESPONSE
  } state_t;

  state_t state;

  // No register holds data above bit 19
  logic unused_bits;

  assign unused_bits = ^{axil_awaddr[1:0], axil_araddr[1:0], axil_wdata[31:20], axil_wstrb[3]};

  // Hold each channel until its access is done
  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic [9:0]  write_address;
  logic [19:0] write_data;
  logic [2:0]  write_strobe;
  logic [9:0]  read_address;
  logic        write_address_take;
  logic        write_data_take;
  logic        read_address_take;
  logic        write_start;
  logic        read_start;
  logic        write_done;
  logic        read_done;

  assign write_address_take = axil_awvalid && axil_awready;
  assign write_data_take = axil_wvalid && axil_wready;
  assign read_address_take = axil_arvalid && axil_arready;
  assign write_start = (state == STATE_IDLE) && write_address_held && write_data_held;
  assign read_start = (state == STATE_IDLE) && !write_start && read_address_held;
  assign write_done = axil_bvalid && axil_bready;
  assign read_done = axil_rvalid && axil_rready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
    end else begin
      if (write_address_take) begin
        write_address_held <= 1'b1;
      end else if (write_done) begin
        write_address_held <= 1'b0;
      end
      if (write_data_take) begin
        write_data_held <= 1'b1;
      end else if (write_done) begin
        write_data_held <= 1'b0;
      end
      if (read_address_take) begin
        read_address_held <= 1'b1;
      end else if (read_done) begin
        read_address_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_address_take) begin
      write_address <= axil_awaddr[11:2];
    end
    if (write_data_take) begin
      write_data <= axil_wdata[19:0];
      write_strobe <= axil_wstrb[2:0];
    end
    if (read_address_take) begin
      read_address <= axil_araddr[11:2];
    end
  end

  // Ready is high while the channel holds nothing, and clears from the pin
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_arready <= 1'b0;
    end else if (!rst_n) begin
      axil_awready <= 1'b1;
      axil_wready <= 1'b1;
      axil_arready <= 1'b1;
    end else begin
      axil_awready <= !(write_address_held || write_address_take) || write_done;
      axil_wready <= !(write_data_held || write_data_take) || write_done;
      axil_arready <= !(read_address_held || read_address_take) || read_done;
    end
  end

  // Sort the access by address
  logic write_local;
  logic write_to_core;
  logic read_local;
  logic read_to_core;
  logic read_window;

  assign write_local = (write_address == ADDRESS_SB_ENTRY);
  assign write_to_core = (write_address >= ADDRESS_CTRL) && (write_address <= ADDRESS_SLOT_LEN);
  assign read_local = (read_address == ADDRESS_ID) || (read_address == ADDRESS_METAL_REV) || (read_address == ADDRESS_SB_ENTRY);
  assign read_window = (read_address[9:8] == 2'b10);
  assign read_to_core = ((read_address >= ADDRESS_CTRL) && (read_address <= ADDRESS_ERRORS)) || read_window;

  // Metal revision from tie cells
  logic [METAL_REVISION_BITS-1:0] metal_revision;

  scid_metal_revision #(
    .WIDTH(METAL_REVISION_BITS),
    .VALUE(METAL_REVISION)
  ) u_metal_revision (
    .revision(metal_revision)
  );

  // Soft-buffer window entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_entry <= 4'd0;
    end else if (write_start && write_local && write_strobe[0]) begin
      window_entry <= write_data[3:0];
    end
  end

  // Pass core accesses across with a request toggle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
    end else if ((write_start && write_to_core) || (read_start && read_to_core)) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (write_start) begin
      request_write <= 1'b1;
      request_address <= write_address;
      request_data <= write_data;
      request_strobe <= write_strobe;
    end else if (read_start) begin
      request_write <= 1'b0;
      request_address <= read_address;
    end
  end

  // Step through one access at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if ((write_start && write_to_core) || (read_start && read_to_core)) begin
            state <= STATE_CORE;
          end else if (write_start) begin
            state <= STATE_WRITE_RESPONSE;
          end else if (read_start) begin
            state <= STATE_READ_RESPONSE;
          end
        end
        STATE_CORE: begin
          if (answer_toggle == request_toggle) begin
            if (request_write) begin
              state <= STATE_WRITE_RESPONSE;
            end else begin
              state <= STATE_READ_RESPONSE;
            end
          end
        end
        STATE_WRITE_RESPONSE: begin
          if (write_done) begin
            state <= STATE_IDLE;
          end
        end
        STATE_READ_RESPONSE: begin
          if (read_done) begin
            state <= STATE_IDLE;
          end
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  // Write response
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      axil_bvalid <= 1'b0;
    end else if (!rst_n) begin
      axil_bvalid <= 1'b0;
    end else if (write_start && !write_to_core) begin
      axil_bvalid <= 1'b1;
    end else if ((state == STATE_CORE) && request_write && (answer_toggle == request_toggle)) begin
      axil_bvalid <= 1'b1;
    end else if (write_done) begin
      axil_bvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_bresp <= RESPONSE_OKAY;
    end else if (write_start && !write_to_core) begin
      axil_bresp <= write_local ? RESPONSE_OKAY : RESPONSE_SLVERR;
    end else if (state == STATE_CORE) begin
      axil_bresp <= answer_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

  // Read response
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      axil_rvalid <= 1'b0;
    end else if (!rst_n) begin
      axil_rvalid <= 1'b0;
    end else if (read_start && !read_to_core) begin
      axil_rvalid <= 1'b1;
    end else if ((state == STATE_CORE) && !request_write && (answer_toggle == request_toggle)) begin
      axil_rvalid <= 1'b1;
    end else if (read_done) begin
      axil_rvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_rdata <= 32'd0;
      axil_rresp <= RESPONSE_OKAY;
    end else if (read_start && !read_to_core) begin
      if (read_address == ADDRESS_ID) begin
        axil_rdata <= IDENTIFIER;
        axil_rresp <= RESPONSE_OKAY;
      end else if (read_address == ADDRESS_METAL_REV) begin
        axil_rdata <= 32'(metal_revision);
        axil_rresp <= RESPONSE_OKAY;
      end else if (read_local) begin
        axil_rdata <= {28'd0, window_entry};
        axil_rresp <= RESPONSE_OKAY;
      end else begin
        axil_rdata <= 32'd0;
        axil_rresp <= RESPONSE_SLVERR;
      end
    end else if (state == STATE_CORE) begin
      axil_rdata <= answer_data;
      axil_rresp <= answer_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

endmodule
