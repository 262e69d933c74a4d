// Core-domain registers and soft-buffer window

module scid_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,

  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [19:0] request_data,
  input  logic [2:0]  request_strobe,
  input  logic [3:0]  window_entry,
  output logic        answer_toggle,
  output logic        answer_error,
  output logic [31:0] answer_data,

  output logic        combine_enable,
  output logic        lenerr_pass,
  output logic [7:0]  rv_sequence,
  output logic [19:0] slot_length,
  output logic        flush,

  input  logic [15:0] open_entries,
  input  logic        frontend_busy,
  input  logic        decoder_busy,
  input  logic [2:0]  queued,
  input  logic        result_taken,
  input  logic        result_pass,
  input  logic        result_length_error,
  input  logic        result_descriptor_error,
  input  logic        restart_event,
  input  logic        eviction_event,

  input  logic [7:0]  combiner_macros,
  input  logic        combiner_enable,
  input  logic [2:0]  combiner_macro,
  output logic        window_enable,
  output logic [2:0]  window_macro,
  output logic [7:0]  window_address,
  input  logic [63:0] window_data
);

  localparam logic [19:0] SLOT_LENGTH_RESET = 20'd552960;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_WINDOW_WAIT,
    STATE_WINDOW_READ,
    STATE_ANSWER
  } state_t;

  state_t state;

  // Take the request into the core once the toggle differs
  logic        request_pending;
  logic        captured_write;
  logic [9:0]  captured_address;
  logic [19:0] captured_data;
  logic [2:0]  captured_strobe;

  assign request_pending = (request_toggle != answer_toggle);

  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) && request_pending) begin
      captured_write <= request_write;
      captured_address <= request_address;
      captured_data <= request_data[19:0];
      captured_strobe <= request_strobe[2:0];
      window_macro <= window_entry[3:1];
      window_address <= {window_entry[0], request_address[7:1]};
    end
  end

  // Registers read by the core
  logic write_ctrl;
  logic write_rv_sequence;
  logic write_slot_length;

  assign write_ctrl = (state == STATE_EXECUTE) && captured_write && (captured_address == 10'h001);
  assign write_rv_sequence = (state == STATE_EXECUTE) && captured_write && (captured_address == 10'h002);
  assign write_slot_length = (state == STATE_EXECUTE) && captured_write && (captured_address == 10'h003);

  // CTRL bit 1 frees every entry at the edge that ends the execute cycle
  assign flush = write_ctrl && captured_strobe[0] && captured_data[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      combine_enable <= 1'b1;
      lenerr_pass <= 1'b0;
      rv_sequence <= 8'h78;
      slot_length <= SLOT_LENGTH_RESET;
    end else begin
      if (write_ctrl && captured_strobe[0]) begin
        combine_enable <= captured_data[0];
        // CTRL bit 2 keeps the pass of a length-error result
        lenerr_pass <= captured_data[2];
      end
      if (write_rv_sequence && captured_strobe[0]) begin
        rv_sequence <= captured_data[7:0];
      end
      if (write_slot_length && captured_strobe[0]) begin
        slot_length[7:0] <= captured_data[7:0];
      end
      if (write_slot_length && captured_strobe[1]) begin
        slot_length[15:8] <= captured_data[15:8];
      end
      if (write_slot_length && captured_strobe[2]) begin
        slot_length[19:16] <= captured_data[19:16];
      end
    end
  end

  // Register the result events
  // The result handshake arrives late from its port, so the counters add a cycle later.
  logic result_counted;
  logic result_failed;
  logic result_length_counted;
  logic result_descriptor_counted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_counted <= 1'b0;
      result_failed <= 1'b0;
      result_length_counted <= 1'b0;
      result_descriptor_counted <= 1'b0;
    end else begin
      result_counted <= result_taken;
      result_failed <= result_taken && !result_pass;
      result_length_counted <= result_taken && result_length_error;
      result_descriptor_counted <= result_taken && result_descriptor_error;
    end
  end

  // Event counters, wrapping
  logic [31:0] decoded;
  logic [31:0] crc_failures;
  logic [31:0] restarts;
  logic [31:0] evictions;
  logic [15:0] length_errors;
  logic [15:0] descriptor_errors;

  scid_event_counter #(.WIDTH(32)) u_decoded (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (1'b0),
    .count_event(result_counted),
    .count      (decoded)
  );

  scid_event_counter #(.WIDTH(32)) u_crc_failures (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (1'b0),
    .count_event(result_failed),
    .count      (crc_failures)
  );

  scid_event_counter #(.WIDTH(32)) u_restarts (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (1'b0),
    .count_event(restart_event),
    .count      (restarts)
  );

  scid_event_counter #(.WIDTH(32)) u_evictions (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (1'b0),
    .count_event(eviction_event),
    .count      (evictions)
  );

  scid_event_counter #(.WIDTH(16)) u_length_errors (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (1'b0),
    .count_event(result_length_counted),
    .count      (length_errors)
  );

  scid_event_counter #(.WIDTH(16)) u_descriptor_errors (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (1'b0),
    .count_event(result_descriptor_counted),
    .count      (descriptor_errors)
  );

  // Select the register read
  logic [31:0] register_data;
  logic        register_found;

  always_comb begin
    register_data = 32'd0;
    register_found = 1'b1;
    case (captured_address)
      10'h001: register_data = {29'd0, lenerr_pass, 1'b0, combine_enable};
      10'h002: register_data = {24'd0, rv_sequence};
      10'h003: register_data = {12'd0, slot_length};
      10'h004: register_data = {11'd0, queued, decoder_busy, frontend_busy, open_entries};
      10'h005: register_data = decoded;
      10'h006: register_data = crc_failures;
      10'h007: register_data = restarts;
      10'h008: register_data = evictions;
      10'h009: register_data = {descriptor_errors, length_errors};
      default: register_found = 1'b0;
    endcase
  end

  // Wait for the combiner to leave the macro, then read it
  logic       window_request;
  logic       window_clear;
  logic [1:0] window_wait;

  assign window_request = !captured_write && (captured_address[9:8] == 2'b10);
  assign window_clear = !combiner_macros[window_macro] && !(combiner_enable && (combiner_macro == window_macro));
  assign window_enable = (state == STATE_WINDOW_WAIT) && window_clear;

  always_ff @(posedge clk) begin
    if (state == STATE_WINDOW_READ) begin
      window_wait <= window_wait + 2'd1;
    end else begin
      window_wait <= 2'd0;
    end
  end

  // Answer with a toggle of its own
  always_ff @(posedge clk) begin
    if (!rst_n || !axi_rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_pending) begin
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (window_request) begin
            state <= STATE_WINDOW_WAIT;
          end else begin
            state <= STATE_ANSWER;
          end
        end
        STATE_WINDOW_WAIT: begin
          if (window_clear) begin
            state <= STATE_WINDOW_READ;
          end
        end
        STATE_WINDOW_READ: begin
          if (window_wait == 2'd2) begin
            state <= STATE_ANSWER;
          end
        end
        STATE_ANSWER: state <= STATE_IDLE;
        default: state <= STATE_IDLE;
      endcase
    end
  end

  // Either reset answers at once, and a core reset answers with an error and data 0
  // Under the AXI reset the toggle takes the request toggle's reset value, not its
  // current one, because the last edge of a one-cycle AXI reset is also the edge
  // that clears the request toggle, and a copy taken there would replay the access.
  always_ff @(posedge clk) begin
    if (!axi_rst_n) begin
      answer_toggle <= 1'b0;
    end else if (!rst_n) begin
      answer_toggle <= request_toggle;
    end else if (state == STATE_ANSWER) begin
      answer_toggle <= !answer_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_error <= 1'b1;
      answer_data <= 32'd0;
    end else if (state == STATE_EXECUTE) begin
      answer_error <= captured_write ? !(write_ctrl || write_rv_sequence || write_slot_length) : !(register_found || window_request);
      answer_data <= register_data;
    end else if ((state == STATE_WINDOW_READ) && (window_wait == 2'd2)) begin
      answer_data <= captured_address[0] ? window_data[63:32] : window_data[31:0];
    end
  end

endmodule
