// Ingest and rate recovery

module scid_ingest
  import scid_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        llr_valid,
  output logic        llr_ready,
  input  logic [47:0] llr_data,
  input  logic        llr_last,
  input  logic        start,
  input  logic        drop,
  input  logic [13:0] e,
  input  logic [3:0]  log2n,
  input  logic [1:0]  mode,
  output logic        busy,
  output logic        done,
  output logic        length_error,
  output logic        st_enable,
  output logic        st_write,
  output logic [6:0]  st_address,
  output logic [63:0] st_write_data,
  input  logic [63:0] st_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    PREPARE,
    FIRST,
    REPEAT,
    DRAIN,
    FLUSH
  } phase_t;

  localparam logic [1:0] OP_SKIP = 2'd0;
  localparam logic [1:0] OP_REPLACE = 2'd1;
  localparam logic [1:0] OP_ADD = 2'd2;

  // Staging word of an aligned group, for N of 256 and above
  function automatic logic [6:0] group_word(input logic [6:0] group, input logic [3:0] order);
    logic [6:0] result;
    case (order)
      4'd8:    result = {2'd0, subblock_pattern(group[4:0])};
      4'd9:    result = {1'd0, subblock_pattern(group[5:1]), group[0]};
      default: result = {subblock_pattern(group[6:2]), group[1:0]};
    endcase
    return result;
  endfunction

  // Coded position of one LLR, for N below 256
  function automatic logic [6:0] small_position(input logic [6:0] index, input logic [3:0] order);
    logic [6:0] result;
    case (order)
      4'd5:    result = {2'd0, subblock_pattern(index[4:0])};
      4'd6:    result = {1'd0, subblock_pattern(index[5:1]), index[0]};
      default: result = {subblock_pattern(index[6:2]), index[1:0]};
    endcase
    return result;
  endfunction

  phase_t phase;
  logic       engine_busy;
  logic       issue_read;
  logic [6:0] read_word;
  logic       stage_valid [1:5];
  logic [6:0] stage_word [1:5];

  // Input buffer
  logic [47:0] buffer_data [2];
  logic        buffer_last [2];
  logic        buffer_write;
  logic        buffer_read;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        push;
  logic        pop;
  logic        taking;
  logic        taking_next;
  logic [47:0] head_data;
  logic        head_last;

  assign push = llr_valid && llr_ready;
  assign head_data = buffer_data[buffer_read];
  assign head_last = buffer_last[buffer_read];
  assign buffer_count_next = buffer_count + {1'b0, push} - {1'b0, pop};
  assign taking_next = start || (taking && !(push && llr_last));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
      buffer_count <= 2'd0;
      taking <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      taking <= taking_next;
      if (push) begin
        buffer_write <= !buffer_write;
      end
      if (pop) begin
        buffer_read <= !buffer_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      buffer_data[buffer_write] <= llr_data;
      buffer_last[buffer_write] <= llr_last;
    end
  end

  // Ready is cleared from the reset pin and from its registered copy, so that no
  // beat is taken at the reset edge or while the ingest is still in reset
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      llr_ready <= 1'b0;
    end else begin
      llr_ready <= taking_next && (buffer_count_next != 2'd2);
    end
  end

  // Derive the job constants
  logic [10:0] length;
  logic [9:0]  punctured;
  logic [9:0]  final_beat;
  logic        small_code;
  logic        shorten;
  logic        repeat_mode;
  logic [6:0]  last_group;
  logic [2:0]  offset;
  logic [9:0]  last_beat_before;
  logic [7:0]  last_mask;
  logic [3:0]  order;
  logic [6:0]  puncture_groups;
  logic        single_beat;

  assign length = 11'd1 << log2n;
  assign punctured = (mode == MODE_PUNCTURE) ? 10'(length - e[10:0]) : 10'd0;
  assign final_beat = 10'((e - 14'd1) >> 3);

  always_ff @(posedge clk) begin
    if (phase == SETUP) begin
      order <= log2n;
      puncture_groups <= punctured[9:3];
      single_beat <= (final_beat == 10'd0);
      small_code <= (log2n < 4'd8);
      shorten <= (mode == MODE_SHORTEN);
      repeat_mode <= (mode == MODE_REPEAT);
      last_group <= 7'(length[10:3] - 8'd1);
      offset <= punctured[2:0];
      last_beat_before <= final_beat - 10'd1;
      last_mask <= (e[2:0] == 3'd0) ? 8'hff : ~(8'hff << e[2:0]);
    end
  end

  // Group generator
  logic [6:0]  group;
  logic [10:0] beat;
  logic        beat_negative;
  logic        beat_at_last;
  logic        beat_beyond;
  logic        ended;
  logic        need;
  logic        step;
  logic        engine_ready;
  logic        read_slot;
  logic [47:0] previous_data;
  logic [7:0]  previous_valid;
  logic [7:0]  previous_short;
  logic [7:0]  current_valid;
  logic [7:0]  current_short;
  logic [15:0] window_valid;
  logic [15:0] window_short;
  logic [5:0]  window_data [16];
  logic [63:0] group_values;
  logic [7:0]  window_value [16];

  assign need = !beat_negative && !beat_beyond && !ended;

  always_comb begin
    step = 1'b0;
    pop = 1'b0;
    case (phase)
      FIRST: begin
        step = (!need || (buffer_count != 2'd0)) && engine_ready;
        pop = step && need;
      end
      REPEAT: begin
        step = (buffer_count != 2'd0) && engine_ready && (small_code || read_slot);
        pop = step;
      end
      DRAIN: begin
        pop = (buffer_count != 2'd0);
      end
      default: begin
        step = 1'b0;
      end
    endcase
  end

  always_comb begin
    if (phase == REPEAT || need) begin
      current_valid = beat_at_last ? last_mask : 8'hff;
    end else begin
      current_valid = 8'h00;
    end
    if (!shorten || beat_negative) begin
      current_short = 8'h00;
    end else if (beat_beyond) begin
      current_short = 8'hff;
    end else if (beat_at_last) begin
      current_short = ~last_mask;
    end else begin
      current_short = 8'h00;
    end
  end

  // Realign the group to the puncturing offset
  always_comb begin
    window_valid = {current_valid, previous_valid};
    window_short = {current_short, previous_short};
    for (int lane = 0; lane < 8; lane++) begin
      window_data[lane] = previous_data[6 * lane +: 6];
      window_data[lane + 8] = head_data[6 * lane +: 6];
    end
    for (int lane = 0; lane < 16; lane++) begin
      if (window_valid[lane]) begin
        window_value[lane] = 8'(signed'(window_data[lane]));
      end else if (window_short[lane]) begin
        window_value[lane] = 8'd127;
      end else begin
        window_value[lane] = 8'd0;
      end
    end
    for (int lane = 0; lane < 8; lane++) begin
      group_values[8 * lane +: 8] = 8'd0;
      for (int shift = 0; shift < 8; shift++) begin
        if (offset == 3'(shift)) begin
          group_values[8 * lane +: 8] = window_value[8 + lane - shift];
        end
      end
    end
  end

  logic first_done;
  logic flushed;

  assign flushed = !engine_busy && !stage_valid[1] && !stage_valid[2] && !stage_valid[3] && !stage_valid[4]
                   && !stage_valid[5];
  assign first_done = (phase == FIRST) && step && (group == last_group);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      ended <= 1'b0;
      length_error <= 1'b0;
      done <= 1'b0;
      busy <= 1'b0;
    end else begin
      done <= 1'b0;
      case (phase)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            ended <= 1'b0;
            length_error <= 1'b0;
            phase <= drop ? DRAIN : SETUP;
          end
        end
        SETUP: begin
          phase <= PREPARE;
        end
        PREPARE: begin
          phase <= FIRST;
        end
        FIRST: begin
          if (pop) begin
            if (head_last) begin
              ended <= 1'b1;
            end
            if (head_last != beat_at_last) begin
              length_error <= 1'b1;
            end
          end
          if (first_done) begin
            if (ended || (pop && head_last)) begin
              phase <= FLUSH;
            end else if (repeat_mode && !beat_at_last) begin
              phase <= REPEAT;
            end else begin
              phase <= DRAIN;
            end
          end
        end
        REPEAT: begin
          if (pop) begin
            if (head_last != beat_at_last) begin
              length_error <= 1'b1;
            end
            if (head_last) begin
              phase <= FLUSH;
            end else if (beat_at_last) begin
              phase <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (pop && head_last) begin
            phase <= FLUSH;
          end
        end
        FLUSH: begin
          if (flushed) begin
            phase <= IDLE;
            done <= 1'b1;
            busy <= 1'b0;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Track the group and beat indices
  always_ff @(posedge clk) begin
    if (phase == PREPARE) begin
      group <= 7'd0;
      beat <= -{4'd0, puncture_groups};
      beat_negative <= (puncture_groups != 7'd0);
      beat_at_last <= (puncture_groups == 7'd0) && single_beat;
      beat_beyond <= 1'b0;
      previous_valid <= 8'h00;
      previous_short <= 8'h00;
    end else if (step) begin
      group <= (group == last_group) ? 7'd0 : group + 7'd1;
      beat <= beat + 11'd1;
      beat_negative <= beat_negative && (beat != 11'h7ff);
      beat_at_last <= (beat == {1'b0, last_beat_before});
      beat_beyond <= beat_beyond || beat_at_last;
      previous_data <= head_data;
      previous_valid <= current_valid;
      previous_short <= current_short;
    end
  end

  // Read-modify-write pipeline
  logic [63:0] modified;
  logic [63:0] operand;
  logic [7:0]  add_lanes;
  logic [7:0]  replace_lanes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 5; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= issue_read;
      for (int stage = 2; stage <= 5; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_word[1] <= read_word;
    for (int stage = 2; stage <= 5; stage++) begin
      stage_word[stage] <= stage_word[stage - 1];
    end
  end

  // Hold each repetition beat until its word returns
  logic [47:0] held_data [2];
  logic [7:0]  held_valid [2];
  logic        held_write;
  logic        held_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_write <= 1'b0;
      held_read <= 1'b0;
      read_slot <= 1'b0;
    end else begin
      read_slot <= (phase == REPEAT) ? !read_slot : 1'b1;
      if ((phase == REPEAT) && step && !small_code) begin
        held_write <= !held_write;
      end
      if (stage_valid[3] && !small_code) begin
        held_read <= !held_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if ((phase == REPEAT) && step && !small_code) begin
      held_data[held_write] <= head_data;
      held_valid[held_write] <= current_valid;
    end
  end

  // Walk the lanes of a group one at a time below N = 256
  logic        engine_waiting;
  logic [2:0]  engine_lane;
  logic [3:0]  engine_group;
  logic [63:0] engine_values;
  logic [1:0]  engine_ops [8];
  logic [6:0]  engine_position;
  logic [1:0]  engine_op;
  logic        engine_issue;

  assign engine_ready = !small_code || !engine_busy;
  assign engine_position = small_position({engine_group, engine_lane}, order);
  assign engine_op = engine_ops[engine_lane];
  assign engine_issue = engine_busy && !engine_waiting && (engine_op != OP_SKIP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy <= 1'b0;
      engine_waiting <= 1'b0;
      engine_lane <= 3'd0;
    end else if (step && small_code) begin
      engine_busy <= 1'b1;
      engine_waiting <= 1'b0;
      engine_lane <= 3'd0;
    end else if (engine_busy) begin
      if (engine_issue) begin
        engine_waiting <= 1'b1;
      end else if (!engine_waiting || stage_valid[5]) begin
        engine_waiting <= 1'b0;
        engine_lane <= engine_lane + 3'd1;
        if (engine_lane == 3'd7) begin
          engine_busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step && small_code) begin
      engine_group <= group[3:0];
      for (int lane = 0; lane < 8; lane++) begin
        if (phase == FIRST) begin
          engine_ops[lane] <= OP_REPLACE;
          engine_values[8 * lane +: 8] <= group_values[8 * lane +: 8];
        end else begin
          engine_ops[lane] <= current_valid[lane] ? OP_ADD : OP_SKIP;
          engine_values[8 * lane +: 8] <= 8'(signed'(head_data[6 * lane +: 6]));
        end
      end
    end
  end

  // Pick the operand one cycle before the word returns
  always_ff @(posedge clk) begin
    if (stage_valid[3]) begin
      if (small_code) begin
        for (int lane = 0; lane < 8; lane++) begin
          operand[8 * lane +: 8] <= engine_values[8 * engine_lane +: 8];
        end
        add_lanes <= (engine_op == OP_ADD) ? (8'd1 << engine_position[2:0]) : 8'd0;
        replace_lanes <= (engine_op == OP_REPLACE) ? (8'd1 << engine_position[2:0]) : 8'd0;
      end else begin
        for (int lane = 0; lane < 8; lane++) begin
          operand[8 * lane +: 8] <= 8'(signed'(held_data[held_read][6 * lane +: 6]));
        end
        add_lanes <= held_valid[held_read];
        replace_lanes <= 8'd0;
      end
    end
  end

  // Modify the returned word
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (replace_lanes[lane]) begin
        modified[8 * lane +: 8] = operand[8 * lane +: 8];
      end else if (add_lanes[lane]) begin
        modified[8 * lane +: 8] = saturate(12'(signed'(st_read_data[8 * lane +: 8])) + 12'(signed'(operand[8 * lane +: 8])));
      end else begin
        modified[8 * lane +: 8] = st_read_data[8 * lane +: 8];
      end
    end
  end

  logic [63:0] modified_word;

  always_ff @(posedge clk) begin
    if (stage_valid[4]) begin
      modified_word <= modified;
    end
  end

  // Drive the staging port
  logic first_write;

  assign first_write = (phase == FIRST) && step && !small_code;
  assign issue_read = ((phase == REPEAT) && step && !small_code) || engine_issue;
  assign read_word = small_code ? {3'd0, engine_position[6:3]} : group_word(group, order);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_enable <= 1'b0;
      st_write <= 1'b0;
    end else begin
      st_enable <= stage_valid[5] || first_write || issue_read;
      st_write <= stage_valid[5] || first_write;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[5]) begin
      st_address <= stage_word[5];
      st_write_data <= modified_word;
    end else begin
      st_address <= read_word;
      if (first_write) begin
        st_write_data <= group_values;
      end
    end
  end

endmodule
