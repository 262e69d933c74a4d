// Re-encoder and combiner

module scid_combiner
  import scid_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          start,
  input  logic          copy,
  input  logic [3:0]    entry,
  input  logic [3:0]    log2n,
  input  logic [6:0]    a,
  input  logic [5:0]    rv_pos,
  input  logic [1:0]    rv_diff,
  input  logic [1023:0] frozen,
  output logic          busy,
  output logic          done,
  output logic          sb_enable,
  output logic          sb_write,
  output logic [2:0]    sb_macro,
  output logic [7:0]    sb_address,
  output logic [63:0]   sb_write_data,
  input  logic [63:0]   sb_read_data,
  output logic [7:0]    sb_busy_macros,
  output logic          st_enable,
  output logic          st_write,
  output logic [6:0]    st_address,
  output logic [63:0]   st_write_data,
  input  logic [63:0]   st_read_data
);

  localparam int LIST_LENGTH = CRC_BITS + 2;
  localparam logic [23:0] CRC_POLY = 24'hB2B117;

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    COMBINE,
    COPY,
    DRAIN
  } state_t;

  state_t state;

  // Lowest set bit of a chunk
  function automatic logic [3:0] lowest_set(input logic [15:0] bits);
    logic [3:0] result;
    result = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (bits[index]) begin
        result = 4'(index);
      end
    end
    return result;
  endfunction

  logic [6:0] last_word;
  logic       scan_done;
  logic       crc_done;
  logic [6:0] word;
  logic       read_slot;
  logic       pipeline_empty;

  // Hold the ranks of the job
  logic [6:0] first_rank;
  logic [6:0] second_rank;
  logic [6:0] crc_rank;
  logic [6:0] last_rank;
  logic [5:0] last_payload;
  logic [5:0] first_bit;
  logic [5:0] second_bit;

  always_ff @(posedge clk) begin
    if (start) begin
      first_rank <= {1'b0, rv_pos};
      second_rank <= {1'b0, rv_pos} + 7'd1;
      crc_rank <= a;
      last_rank <= a + 7'd23;
      last_payload <= 6'(a - 7'd1);
      first_bit <= rv_pos;
      second_bit <= rv_pos + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_macro <= 3'd0;
    end else if (start) begin
      sb_macro <= entry[3:1];
    end
  end


  // Sequence the job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      busy <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            busy <= 1'b1;
            if (copy) begin
              state <= COPY;
            end else if (rv_diff != 2'd0) begin
              state <= SCAN;
            end else begin
              state <= COMBINE;
            end
          end
        end
        SCAN: begin
          if (scan_done && crc_done) begin
            state <= COMBINE;
          end
        end
        COMBINE: begin
          if (read_slot && (word == last_word)) begin
            state <= DRAIN;
          end
        end
        COPY: begin
          if (word == last_word) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (pipeline_empty) begin
            state <= IDLE;
            done <= 1'b1;
            busy <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      last_word <= 7'((11'd1 << log2n) / 11'd8 - 11'd1);
    end
  end

  // Claim the soft-buffer macro for the pass alone
  // The claim is raised a cycle before the first request, and not during the
  // scan, so that a window read waits no longer than one pass.
  logic claim;

  assign claim = ((state == IDLE) && start && (copy || (rv_diff == 2'd0))) || ((state == SCAN) && scan_done && crc_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_busy_macros <= 8'd0;
    end else if (claim) begin
      sb_busy_macros <= 8'd1 << entry[3:1];
    end else if ((state == DRAIN) && pipeline_empty) begin
      sb_busy_macros <= 8'd0;
    end
  end

  // Compute the CRC of the difference payload
  logic [23:0] crc;
  logic [5:0]  crc_index;
  logic        crc_bit;

  assign crc_bit = ((crc_index == first_bit) && rv_diff[1]) || ((crc_index == second_bit) && rv_diff[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_done <= 1'b1;
      crc_index <= 6'd0;
      crc <= 24'd0;
    end else if (start) begin
      crc_done <= 1'b0;
      crc_index <= 6'd0;
      crc <= 24'd0;
    end else if (!crc_done) begin
      crc <= {crc[22:0], 1'b0} ^ ((crc_bit ^ crc[23]) ? CRC_POLY : 24'd0);
      crc_index <= crc_index + 6'd1;
      if (crc_index == last_payload) begin
        crc_done <= 1'b1;
      end
    end
  end

  // Scan the information positions in ascending order
  logic [5:0]  chunk;
  logic        chunks_left;
  logic [15:0] pending;
  logic [5:0]  pending_chunk;
  logic [6:0]  rank;
  logic [9:0]  found;
  logic [9:0]  first_position;
  logic [9:0]  second_position;
  logic [9:0]  crc_position [CRC_BITS];
  logic        emit;

  assign found = {pending_chunk, lowest_set(pending)};
  assign emit = (state == SCAN) && !scan_done && (pending != 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_done <= 1'b1;
      chunk <= 6'd0;
      chunks_left <= 1'b0;
      pending <= 16'd0;
      rank <= 7'd0;
    end else if (start) begin
      scan_done <= 1'b0;
      chunk <= 6'd0;
      chunks_left <= 1'b1;
      pending <= 16'd0;
      rank <= 7'd0;
    end else if ((state == SCAN) && !scan_done) begin
      if (emit) begin
        pending <= pending & (pending - 16'd1);
        rank <= rank + 7'd1;
        if (rank == last_rank) begin
          scan_done <= 1'b1;
        end
      end else if (chunks_left) begin
        pending <= ~frozen[16 * chunk +: 16];
        pending_chunk <= chunk;
        chunk <= chunk + 6'd1;
        if (chunk == 6'd63) begin
          chunks_left <= 1'b0;
        end
      end else begin
        scan_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      if (rank == first_rank) begin
        first_position <= found;
      end
      if (rank == second_rank) begin
        second_position <= found;
      end
      if (rank >= crc_rank) begin
        crc_position[0] <= found;
        for (int slot = 1; slot < CRC_BITS; slot++) begin
          crc_position[slot] <= crc_position[slot - 1];
        end
      end
    end
  end

  // Difference vector as a list of positions
  logic [9:0] list_position [LIST_LENGTH];
  logic       list_value [LIST_LENGTH];

  always_comb begin
    for (int slot = 0; slot < CRC_BITS; slot++) begin
      list_position[slot] = crc_position[slot];
      list_value[slot] = crc[slot];
    end
    list_position[CRC_BITS] = first_position;
    list_value[CRC_BITS] = rv_diff[1];
    list_position[CRC_BITS + 1] = second_position;
    list_value[CRC_BITS + 1] = rv_diff[0];
  end

  // Issue reads
  logic [6:0] stage_word [1:5];
  logic       stage_valid [1:5];
  logic       issue;

  assign issue = ((state == COMBINE) && read_slot) || (state == COPY);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word <= 7'd0;
      read_slot <= 1'b0;
    end else if (start) begin
      word <= 7'd0;
      read_slot <= 1'b1;
    end else begin
      if (state == COMBINE) begin
        read_slot <= !read_slot;
      end
      if (issue) begin
        word <= word + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 5; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= issue;
      for (int stage = 2; stage <= 5; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_word[1] <= word;
    for (int stage = 2; stage <= 5; stage++) begin
      stage_word[stage] <= stage_word[stage - 1];
    end
  end

  assign pipeline_empty = !(stage_valid[1] || stage_valid[2] || stage_valid[3] || stage_valid[4] || stage_valid[5]);

  // Match each list position against the word
  logic [LIST_LENGTH-1:0] match;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < LIST_LENGTH; slot++) begin
      match[slot] <= list_value[slot] && ((stage_word[1] & ~list_position[slot][9:3]) == 7'd0);
    end
  end

  // Fold the matches into a flip per lane
  logic [7:0] parity;
  logic [7:0] flip [3:5];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      parity[lane] = 1'b0;
      for (int slot = 0; slot < LIST_LENGTH; slot++) begin
        if ((3'(lane) & ~list_position[slot][2:0]) == 3'd0) begin
          parity[lane] = parity[lane] ^ match[slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    flip[3] <= parity;
    flip[4] <= flip[3];
    flip[5] <= flip[4];
  end

  // Register the read data
  logic [63:0] stored;
  logic [63:0] staged;

  always_ff @(posedge clk) begin
    stored <= sb_read_data;
    staged <= st_read_data;
  end

  // Combine each lane
  logic signed [11:0] old_value [8];
  logic signed [11:0] new_value [8];
  logic [63:0]        combined;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      old_value[lane] = 12'(signed'(stored[8 * lane +: 8]));
      new_value[lane] = 12'(signed'(staged[8 * lane +: 8]));
      if (flip[5][lane]) begin
        combined[8 * lane +: 8] = saturate(new_value[lane] - old_value[lane]);
      end else begin
        combined[8 * lane +: 8] = saturate(new_value[lane] + old_value[lane]);
      end
    end
  end

  // Drive the macro ports
  logic copy_job;
  logic write_back;

  assign write_back = stage_valid[5] && !copy_job;

  always_ff @(posedge clk) begin
    if (start) begin
      copy_job <= copy;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_enable <= 1'b0;
      sb_write <= 1'b0;
      st_enable <= 1'b0;
      st_write <= 1'b0;
    end else begin
      sb_enable <= (issue && !copy_job) || stage_valid[5];
      sb_write <= stage_valid[5];
      st_enable <= issue || write_back;
      st_write <= write_back;
    end
  end

  always_ff @(posedge clk) begin
    sb_address <= {entry[0], stage_valid[5] ? stage_word[5] : word};
    st_address <= write_back ? stage_word[5] : word;
    if (stage_valid[5]) begin
      sb_write_data <= copy_job ? staged : combined;
    end
  end

  assign st_write_data = sb_write_data;

endmodule
