// SCL control and tree schedule

module scid_scl_control #(
  parameter int LIST_SIZE = 8
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  // Job
  input  logic          job_valid,
  output logic          job_ready,
  input  logic          job_skip,
  input  logic [3:0]    job_log2n,
  input  logic [6:0]    job_a,
  input  logic [1023:0] job_frozen,
  input  logic [15:0]   job_status,
  output logic          busy,

  // Staging macro
  output logic          staging_read,
  output logic [6:0]    staging_address,
  output logic          staging_release,

  // Path macros
  output logic          macro_enable,
  output logic          macro_write,
  output logic [5:0]    macro_address,

  // Operand loads
  output logic          load_a,
  output logic          load_b,
  output logic [3:0]    staging_load,

  // Left partial sums
  output logic          b_strobe,
  output logic          b_small,
  output logic [3:0]    b_offset,
  output logic          b_base,
  output logic [4:0]    b_levels,
  output logic [4:0]    ps_write,
  output logic [4:0]    ps_rotate,

  // f/g step
  output logic          compute,
  output logic          compute_g,
  output logic          compute_small,
  output logic [1:0]    compute_half,
  output logic          compute_bypass,
  output logic [3:0]    store_stage,
  output logic [1:0]    path_read_stage,

  // Penalty and selection
  output logic          penalty_sum,
  output logic [15:0]   penalty_lanes,
  output logic          penalty_add,
  output logic          minimum_strobe,
  output logic          penalty_subtract,
  output logic          candidate_strobe,
  output logic          compare_strobe,
  output logic          rank_strobe,
  output logic          apply,
  output logic [15:0]   leaf_mask,
  output logic          job_start,
  output logic          partial_clear,
  output logic [3:0]    active_paths,

  // Crossbar
  output logic          own_strobe,
  output logic [3:0]    own_stage,
  output logic [3:0]    read_stage,
  output logic          read_macro,

  // Output unit
  output logic [5:0]    info_index,
  output logic          info_payload,
  output logic          finish,
  output logic          finish_skip,
  output logic [15:0]   finish_status,
  input  logic          finish_busy
);

  localparam logic [1:0] CLASS_ROOT = 2'd0;
  localparam logic [1:0] CLASS_MACRO = 2'd1;
  localparam logic [1:0] CLASS_SMALL = 2'd2;
  localparam int PIPE_DEPTH = 8;
  localparam int POST_DEPTH = 5;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    NODE,
    LEFT,
    RIGHT,
    RUN,
    UP,
    FINISH,
    WAIT_OUTPUT
  } state_t;

  state_t state;

  // Job parameters
  logic [3:0]  log2n;
  logic [6:0]  payload_bits;
  logic [15:0] status;
  logic        skip;
  logic        transfer;

  assign job_ready = state == IDLE;
  assign transfer = job_valid && job_ready;
  assign busy = state != IDLE;

  always_ff @(posedge clk) begin
    if (transfer) begin
      log2n <= job_log2n;
      payload_bits <= job_a;
      status <= job_status;
      skip <= job_skip;
    end
  end

  // Rate-0 flags of every node, level l holds the nodes of 2^l leaves
  logic [1:0]  child_pair [10];
  logic [3:0]  stage;
  logic [9:0]  position;
  logic        load_tree;
  logic        frozen_clk;

  scid_clock_gate #(.DRIVE(5)) u_gate_frozen (.clk(clk), .enable(transfer), .scan_en(scan_en), .gated_clk(frozen_clk));

  logic [1023:0] level0;

  always_ff @(posedge frozen_clk) begin
    level0 <= job_frozen;
  end

  assign child_pair[0] = level0[2 * position[9:1] +: 2];
  assign load_tree = state == LOAD;

  for (genvar level = 1; level < 10; level++) begin : g_tree
    localparam int WIDTH = 1024 >> level;
    localparam int SPAN = 1 << level;
    logic [WIDTH-1:0] flags;
    logic [WIDTH-1:0] next_flags;
    logic level_clk;

    always_comb begin
      for (int node = 0; node < WIDTH; node++) begin
        next_flags[node] = &level0[SPAN * node +: SPAN];
      end
    end

    scid_clock_gate #(.DRIVE(WIDTH > 128 ? 5 : WIDTH > 64 ? 4 : WIDTH > 32 ? 3 : WIDTH > 10 ? 2 : 1)) u_gate (
      .clk(clk),
      .enable(load_tree),
      .scan_en(scan_en),
      .gated_clk(level_clk)
    );

    always_ff @(posedge level_clk) begin
      flags <= next_flags;
    end

    assign child_pair[level] = flags[2 * (position >> (level + 1)) +: 2];
  end

  // Tree walk
  logic [3:0] valid_low;
  logic       started;
  logic       left_zero;
  logic       right_zero;
  logic       right_side;
  logic [3:0] active;
  logic [6:0] info_count;
  logic [3:0] child_stage;
  logic       op_start;
  logic       op_done;
  logic [9:0] half_span;

  assign child_stage = stage - 4'd1;
  assign half_span = 10'd1 << child_stage;
  assign active_paths = active;
  assign info_index = info_count[5:0];
  assign info_payload = info_count < payload_bits;

  // Operation registers
  logic [1:0]  op_class;
  logic        op_g;
  logic [3:0]  op_stage;
  logic [4:0]  op_last_chunk;
  logic        op_dest_macro;
  logic [3:0]  op_store;
  logic        op_penalty;
  logic        op_leaf;
  logic        op_bypass;
  logic        op_base;
  logic [3:0]  op_level_low;
  logic [3:0]  op_offset;
  logic [15:0] op_lanes;
  logic [3:0]  op_leaf_local;

  // Start an f step on the left child or a g step on the right child
  task automatic set_operation(input logic is_g, input logic zero_child);
    op_g <= is_g;
    op_stage <= stage;
    op_class <= (stage == log2n) ? CLASS_ROOT : (stage >= 4'd5) ? CLASS_MACRO : CLASS_SMALL;
    op_last_chunk <= (stage >= 4'd5) ? 5'((1 << (stage - 4'd5)) - 1) : 5'd0;
    op_dest_macro <= stage >= 4'd6;
    op_store <= (stage >= 4'd2 && stage <= 4'd5) ? 4'(1 << (stage - 4'd2)) : 4'd0;
    op_penalty <= zero_child;
    op_leaf <= (stage == 4'd1) && !zero_child;
    op_bypass <= !is_g && (stage <= 4'd4) && (stage != log2n);
    op_base <= valid_low < 4'd4;
    op_level_low <= (valid_low < 4'd4) ? 4'd4 : valid_low;
    op_offset <= position[3:0];
    op_lanes <= (stage >= 4'd5) ? 16'hFFFF : 16'((1 << (1 << (stage - 4'd1))) - 1);
    op_leaf_local <= position[3:0] + 4'(is_g);
  endtask

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      stage <= 4'd0;
      position <= 10'd0;
      valid_low <= 4'd0;
      started <= 1'b0;
      right_side <= 1'b0;
      active <= 4'd1;
      info_count <= 7'd0;
    end else begin
      if (apply) begin
        active <= ({active, 1'b0} > 5'(LIST_SIZE)) ? 4'(LIST_SIZE) : {active[2:0], 1'b0};
        info_count <= info_count + 7'd1;
        started <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (transfer) begin
            state <= job_skip ? FINISH : LOAD;
          end
        end
        LOAD: begin
          stage <= log2n;
          position <= 10'd0;
          valid_low <= 4'd0;
          started <= 1'b0;
          active <= 4'd1;
          info_count <= 7'd0;
          state <= NODE;
        end
        NODE: begin
          state <= LEFT;
        end
        LEFT: begin
          right_side <= 1'b0;
          if (left_zero && !started) begin
            valid_low <= child_stage;
            state <= RIGHT;
          end else begin
            set_operation(1'b0, left_zero);
            state <= RUN;
          end
        end
        RIGHT: begin
          right_side <= 1'b1;
          set_operation(1'b1, right_zero);
          state <= RUN;
        end
        RUN: begin
          if (op_done) begin
            if ((right_side ? right_zero : left_zero) || stage == 4'd1) begin
              valid_low <= (right_side ? right_zero : left_zero) ? child_stage : 4'd0;
              state <= right_side ? UP : RIGHT;
            end else begin
              stage <= child_stage;
              if (right_side) begin
                position <= position + half_span;
              end
              state <= NODE;
            end
          end
        end
        UP: begin
          if (stage == log2n) begin
            state <= FINISH;
          end else begin
            stage <= stage + 4'd1;
            if (position[stage]) begin
              position[stage] <= 1'b0;
            end else begin
              state <= RIGHT;
            end
          end
        end
        FINISH: begin
          state <= WAIT_OUTPUT;
        end
        WAIT_OUTPUT: begin
          if (!finish_busy) begin
            state <= IDLE;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Keep the child flags of every open node, since UP returns to the parent
  logic [1:0] zero_stack [11];

  always_ff @(posedge clk) begin
    if (state == NODE) begin
      zero_stack[stage] <= child_pair[child_stage];
    end
  end

  assign left_zero = zero_stack[stage][0];
  assign right_zero = zero_stack[stage][1];

  assign job_start = state == LOAD;
  assign finish = state == FINISH;
  assign finish_skip = skip;
  assign finish_status = status;
  assign op_start = (state == LEFT && !(left_zero && !started)) || state == RIGHT;
  assign own_strobe = op_start && stage >= 4'd2;
  assign own_stage = child_stage;

  // Step issue
  logic [4:0] next_chunk;
  logic       issuing;
  logic [1:0] issue_timer;
  logic       issue;
  logic       pipe_valid [PIPE_DEPTH];
  logic       pipe_last [PIPE_DEPTH];
  logic [4:0] pipe_chunk [PIPE_DEPTH];
  logic       post_valid [POST_DEPTH];
  logic       pipe_busy;

  assign issue = issuing && issue_timer == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_timer <= 2'd0;
      next_chunk <= 5'd0;
    end else if (op_start) begin
      issuing <= 1'b1;
      issue_timer <= 2'd0;
      next_chunk <= 5'd0;
    end else if (issue) begin
      next_chunk <= next_chunk + 5'd1;
      issuing <= next_chunk != op_last_chunk;
      issue_timer <= (op_class == CLASS_ROOT) ? 2'd3 : 2'd2;
    end else if (issue_timer != 2'd0) begin
      issue_timer <= issue_timer - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < PIPE_DEPTH; index++) begin
        pipe_valid[index] <= 1'b0;
      end
      for (int index = 0; index < POST_DEPTH; index++) begin
        post_valid[index] <= 1'b0;
      end
    end else begin
      pipe_valid[0] <= issue;
      for (int index = 1; index < PIPE_DEPTH; index++) begin
        pipe_valid[index] <= pipe_valid[index - 1];
      end
      post_valid[0] <= compute;
      for (int index = 1; index < POST_DEPTH; index++) begin
        post_valid[index] <= post_valid[index - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pipe_chunk[0] <= next_chunk;
    pipe_last[0] <= next_chunk == op_last_chunk;
    for (int index = 1; index < PIPE_DEPTH; index++) begin
      pipe_chunk[index] <= pipe_chunk[index - 1];
      pipe_last[index] <= pipe_last[index - 1];
    end
  end

  always_comb begin
    pipe_busy = issuing || macro_enable || staging_read;
    for (int index = 0; index < PIPE_DEPTH; index++) begin
      pipe_busy = pipe_busy || pipe_valid[index];
    end
    for (int index = 0; index < POST_DEPTH; index++) begin
      pipe_busy = pipe_busy || post_valid[index];
    end
  end

  assign op_done = state == RUN && !op_start && !pipe_busy;

  // Step events by class
  logic       is_root;
  logic       is_macro;
  logic       is_small;
  logic [4:0] b_chunk;

  assign is_root = op_class == CLASS_ROOT;
  assign is_macro = op_class == CLASS_MACRO;
  assign is_small = op_class == CLASS_SMALL;

  always_comb begin
    staging_load = 4'd0;
    load_a = 1'b0;
    load_b = 1'b0;
    b_strobe = 1'b0;
    compute = 1'b0;
    b_chunk = 5'd0;
    if (is_root) begin
      staging_load = {pipe_valid[6], pipe_valid[5], pipe_valid[4], pipe_valid[3]};
      b_strobe = op_g && pipe_valid[4];
      b_chunk = pipe_chunk[4];
      compute = pipe_valid[7];
    end else if (is_macro) begin
      load_a = pipe_valid[3];
      load_b = pipe_valid[4];
      b_strobe = op_g && pipe_valid[3];
      b_chunk = pipe_chunk[3];
      compute = pipe_valid[5];
    end else if (op_bypass) begin
      compute = pipe_valid[0];
    end else begin
      load_a = pipe_valid[0];
      b_strobe = op_g && pipe_valid[0];
      compute = pipe_valid[1];
    end
  end

  assign compute_g = op_g;
  assign compute_small = op_stage <= 4'd4;
  assign compute_half = 2'(op_stage - 4'd1);
  assign compute_bypass = op_store != 4'd0;
  assign store_stage = op_store;
  assign partial_clear = compute && op_stage == 4'd5;
  assign read_stage = op_stage;
  assign read_macro = !is_small;
  assign path_read_stage = 2'(op_stage - 4'd1);

  // Chain of left codewords below the g step
  logic [3:0] g_child;

  assign g_child = op_stage - 4'd1;
  assign b_small = op_stage <= 4'd4;
  assign b_offset = op_offset;
  assign b_base = op_base;

  always_comb begin
    b_levels = 5'd0;
    ps_write = 5'd0;
    ps_rotate = 5'd0;
    for (int level = 0; level < 5; level++) begin
      if (4'(level + 4) >= op_level_low && 4'(level + 4) < g_child && !b_chunk[level]) begin
        b_levels[level] = 1'b1;
      end
      if (4'(level + 4) < g_child) begin
        ps_rotate[level] = 1'b1;
      end
      if (4'(level + 4) == g_child) begin
        ps_write[level] = 1'b1;
      end
    end
  end

  // Penalty and selection follow the compute cycle
  assign penalty_sum = post_valid[0] && op_penalty;
  assign penalty_add = post_valid[1] && op_penalty;
  assign minimum_strobe = post_valid[2] && op_penalty;
  assign penalty_subtract = post_valid[3] && op_penalty;
  assign penalty_lanes = op_lanes;
  assign candidate_strobe = post_valid[0] && op_leaf;
  assign compare_strobe = post_valid[1] && op_leaf;
  assign rank_strobe = post_valid[2] && op_leaf;
  assign apply = post_valid[3] && op_leaf;

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      leaf_mask[bit_index] = (4'(bit_index) & ~op_leaf_local) == 4'd0;
    end
  end

  // Macro and staging requests, one cycle ahead of use
  logic [5:0] macro_base_read;
  logic [5:0] macro_base_write;
  logic [5:0] macro_half;
  logic       write_now;
  logic [4:0] write_chunk;

  assign macro_base_read = 6'(64 - (1 << (op_stage - 4'd3)));
  assign macro_base_write = 6'(64 - (1 << (op_stage - 4'd4)));
  assign macro_half = 6'(1 << (op_stage - 4'd5));

  always_comb begin
    write_now = 1'b0;
    write_chunk = pipe_chunk[7];
    if (op_dest_macro) begin
      if (is_root && pipe_valid[7]) begin
        write_now = 1'b1;
      end else if (is_macro && pipe_valid[5] && pipe_last[5]) begin
        write_now = 1'b1;
        write_chunk = pipe_chunk[5];
      end else if (is_macro && pipe_valid[7] && !pipe_last[7]) begin
        write_now = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      macro_address <= 6'd0;
    end else if (issue && is_macro) begin
      macro_enable <= 1'b1;
      macro_write <= 1'b0;
      macro_address <= macro_base_read + 6'(next_chunk);
    end else if (pipe_valid[0] && is_macro) begin
      macro_enable <= 1'b1;
      macro_write <= 1'b0;
      macro_address <= macro_base_read + macro_half + 6'(pipe_chunk[0]);
    end else if (write_now) begin
      macro_enable <= 1'b1;
      macro_write <= 1'b1;
      macro_address <= macro_base_write + 6'(write_chunk);
    end else begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
    end
  end

  logic [6:0] staging_half;

  assign staging_half = 7'(1 << (log2n - 4'd4));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_read <= 1'b0;
      staging_address <= 7'd0;
      staging_release <= 1'b0;
    end else begin
      staging_release <= (is_root && op_g && pipe_valid[6] && pipe_last[6]) || (state == FINISH && skip);
      if (issue && is_root) begin
        staging_read <= 1'b1;
        staging_address <= {1'b0, next_chunk, 1'b0};
      end else if (pipe_valid[0] && is_root) begin
        staging_read <= 1'b1;
        staging_address <= {1'b0, pipe_chunk[0], 1'b1};
      end else if (pipe_valid[1] && is_root) begin
        staging_read <= 1'b1;
        staging_address <= {1'b0, pipe_chunk[1], 1'b0} + staging_half;
      end else if (pipe_valid[2] && is_root) begin
        staging_read <= 1'b1;
        staging_address <= {1'b0, pipe_chunk[2], 1'b1} + staging_half;
      end else begin
        staging_read <= 1'b0;
      end
    end
  end

endmodule
