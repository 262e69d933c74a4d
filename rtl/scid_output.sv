// CRC check, path choice and result queue

module scid_output #(
  parameter int LIST_SIZE = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       port_rst_n,

  // Survivor update at every information bit
  input  logic                       job_start,
  input  logic                       apply,
  input  logic [3*LIST_SIZE-1:0]     apply_parent,
  input  logic [LIST_SIZE-1:0]       apply_bit,
  input  logic [5:0]                 info_index,
  input  logic                       info_payload,

  // End of a job
  input  logic                       finish,
  input  logic                       finish_skip,
  input  logic [15:0]                finish_status,
  input  logic                       lenerr_pass,
  input  logic [3:0]                 active_paths,
  input  logic [12*LIST_SIZE-1:0]    metrics,
  output logic                       finish_busy,

  output logic                       res_valid,
  input  logic                       res_ready,
  output logic [63:0]                res_data,
  output logic [15:0]                res_status
);

  localparam logic [23:0] CRC_POLY = 24'hB2B117;
  localparam int INDEX_BITS = $clog2(LIST_SIZE);

  logic [23:0] crc [LIST_SIZE];
  logic [63:0] payload [LIST_SIZE];

  // Pad the reads to 2^INDEX_BITS paths
  // A path index past LIST_SIZE - 1 then reads 0, where the bare arrays gave x.
  // The scan and the survivor update form no such index.
  localparam int SLOTS = 1 << INDEX_BITS;

  logic [23:0] crc_read [SLOTS];
  logic [63:0] payload_read [SLOTS];
  logic [12*SLOTS-1:0] metrics_read;

  for (genvar path = 0; path < SLOTS; path++) begin : g_pad
    if (path < LIST_SIZE) begin : g_used
      assign crc_read[path] = crc[path];
      assign payload_read[path] = payload[path];
    end else begin : g_unused
      assign crc_read[path] = 24'd0;
      assign payload_read[path] = 64'd0;
    end
  end

  assign metrics_read = (12 * SLOTS)'(metrics);

  // CRC-24C register and payload of every path follow its parent
  always_ff @(posedge clk) begin
    if (job_start) begin
      for (int path = 0; path < LIST_SIZE; path++) begin
        crc[path] <= 24'd0;
        payload[path] <= 64'd0;
      end
    end else if (apply) begin
      for (int path = 0; path < LIST_SIZE; path++) begin
        logic [INDEX_BITS-1:0] parent;
        logic [23:0] parent_crc;
        logic [63:0] parent_payload;
        parent = apply_parent[3 * path +: INDEX_BITS];
        parent_crc = crc_read[parent];
        parent_payload = payload_read[parent];
        crc[path] <= {parent_crc[22:0], 1'b0} ^ ((parent_crc[23] ^ apply_bit[path]) ? CRC_POLY : 24'd0);
        if (info_payload && apply_bit[path]) begin
          parent_payload[info_index] = 1'b1;
        end
        payload[path] <= parent_payload;
      end
    end
  end

  // Scan the paths for the best passing one
  typedef enum logic [1:0] {IDLE, SCAN, PUSH} state_t;

  state_t state;
  logic [3:0] scan_index;
  logic [INDEX_BITS-1:0] best_index;
  logic best_pass;
  logic [11:0] best_metric;
  logic best_valid;
  logic [63:0] result_data;
  logic [15:0] result_status;
  logic push;
  logic hold_valid;
  logic [63:0] hold_data;
  logic [15:0] hold_status;

  assign finish_busy = state != IDLE;
  assign push = (state == PUSH) && !hold_valid;

  // The paths hold still until the result is queued, so push straight from them
  assign result_data = best_valid ? payload_read[best_index] : 64'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      scan_index <= 4'd0;
      best_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (finish) begin
            result_status <= finish_status;
            scan_index <= 4'd0;
            best_valid <= 1'b0;
            state <= finish_skip ? PUSH : SCAN;
          end
        end
        SCAN: begin
          logic [INDEX_BITS-1:0] index;
          logic pass;
          logic [11:0] path_metric;
          index = scan_index[INDEX_BITS-1:0];
          pass = crc_read[index] == 24'd0;
          path_metric = metrics_read[12 * index +: 12];
          if (!best_valid || (pass && !best_pass) || ((pass == best_pass) && (path_metric < best_metric))) begin
            best_valid <= 1'b1;
            best_index <= index;
            best_pass <= pass;
            best_metric <= path_metric;
          end
          if (scan_index + 4'd1 == active_paths) begin
            state <= PUSH;
            // A length error clears pass unless CTRL bit 2 is set
            result_status[0] <= ((best_valid && best_pass) || pass) && (!result_status[4] || lenerr_pass);
          end else begin
            scan_index <= scan_index + 4'd1;
          end
        end
        PUSH: begin
          if (push) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Port register and one held result
  logic port_free;

  assign port_free = !res_valid || res_ready;

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      res_valid <= 1'b0;
    end else if (port_free) begin
      res_valid <= hold_valid || push;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      res_data <= hold_valid ? hold_data : result_data;
      res_status <= hold_valid ? hold_status : result_status;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (port_free) begin
      hold_valid <= hold_valid && push;
    end else if (push) begin
      hold_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if ((port_free && hold_valid) || (!port_free && push)) begin
      hold_data <= result_data;
      hold_status <= result_status;
    end
  end

endmodule
