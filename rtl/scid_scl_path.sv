// SCL path datapath

module scid_scl_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Operand loads
  input  logic         load_a,
  input  logic         load_b,
  input  logic [127:0] xbar_operand,
  input  logic [3:0]   staging_load,
  input  logic [63:0]  staging_word,

  // Left partial sums for g
  input  logic         b_strobe,
  input  logic         b_small,
  input  logic [3:0]   b_offset,
  input  logic         b_base,
  input  logic [4:0]   b_levels,
  input  logic [4:0]   ps_write,
  input  logic [4:0]   ps_rotate,
  output logic [79:0]  ps_heads,

  // f/g step
  input  logic         compute,
  input  logic [6:0]   compute_mode,
  input  logic [3:0]   store_stage,
  input  logic         compute_spec,
  input  logic         spec_capture,
  input  logic [7:0]   spec_in,
  output logic [15:0]  spec_values,
  output logic [127:0] result,

  // Small-stage operand towards the crossbar
  input  logic [1:0]   read_stage,
  output logic [127:0] small_operand,

  // Frozen-bit penalty
  input  logic         penalty_sum,
  input  logic         penalty_add,
  input  logic         penalty_subtract,
  input  logic [11:0]  minimum_metric,
  output logic [11:0]  penalized_metric,

  // Leaf candidates and survivor update
  input  logic         candidate_strobe,
  output logic [11:0]  candidate_metric0,
  output logic [11:0]  candidate_metric1,
  input  logic         apply,
  input  logic [11:0]  apply_metric,
  input  logic         apply_bit,
  input  logic [15:0]  apply_partial_sums,
  input  logic [15:0]  leaf_mask,
  output logic [15:0]  partial_sums,

  input  logic         job_start,
  input  logic         partial_clear,
  output logic [11:0]  metric
);

  localparam logic [11:0] METRIC_MAX = 12'd4095;

  logic [63:0]  operand_a_low;
  logic [63:0]  operand_a_high;
  logic [63:0]  operand_b_low;
  logic [63:0]  operand_b_high;
  logic [127:0] operand_a;
  logic [127:0] operand_b;
  logic [15:0]  b_bits;
  logic [127:0] fg_out;
  logic [127:0] stage4;
  logic [63:0]  stage3;
  logic [31:0]  stage2;
  logic [15:0]  stage1;
  logic [15:0]  penalty_lanes;
  logic [8:0]   penalty_quarter [4];

  // f or g of one lane in sign and magnitude, with symmetric saturation
  // Both differences and the sum are formed side by side, and f takes its
  // minimum from the borrow of the first, to keep a single adder in the path.
  function automatic logic [7:0] fg_lane(input logic [7:0] upper, input logic [7:0] lower,
                                          input logic bit_value, input logic g);
    logic       upper_sign;
    logic [7:0] sum;
    logic [7:0] difference;
    logic [6:0] reverse;
    upper_sign = upper[7] ^ bit_value;
    sum = {1'b0, lower[6:0]} + {1'b0, upper[6:0]};
    difference = {1'b0, lower[6:0]} - {1'b0, upper[6:0]};
    reverse = upper[6:0] - lower[6:0];
    if (!g) begin
      return {upper[7] ^ lower[7], difference[7] ? lower[6:0] : upper[6:0]};
    end else if (upper_sign == lower[7]) begin
      return {lower[7], sum[7] ? 7'd127 : sum[6:0]};
    end else if (!difference[7]) begin
      return {lower[7], difference[6:0]};
    end
    return {upper_sign, reverse};
  endfunction

  // Saturating metric sum
  function automatic logic [11:0] metric_add(input logic [11:0] base, input logic [10:0] addend);
    logic [12:0] sum;
    sum = {1'b0, base} + {2'b00, addend};
    return sum[12] ? METRIC_MAX : sum[11:0];
  endfunction

  // Operand A, loaded from the crossbar, the staging word or the own result
  logic a_low_enable;
  logic a_high_enable;
  logic a_low_clk;
  logic a_high_clk;
  logic load_bypass;

  // Lane controls: g, small node, half size one-hot, load A from the result
  logic       compute_g;
  logic       compute_small;
  logic [3:0] compute_half;
  logic       compute_bypass;

  assign compute_g = compute_mode[0];
  assign compute_small = compute_mode[1];
  assign compute_half = compute_mode[5:2];
  assign compute_bypass = compute_mode[6];
  assign load_bypass = compute & compute_bypass;
  assign a_low_enable = load_a | staging_load[0] | load_bypass;
  assign a_high_enable = load_a | staging_load[1] | load_bypass;

  scid_clock_gate #(.DRIVE(3)) u_gate_a_low (.clk(clk), .enable(a_low_enable), .scan_en(scan_en), .gated_clk(a_low_clk));
  scid_clock_gate #(.DRIVE(3)) u_gate_a_high (.clk(clk), .enable(a_high_enable), .scan_en(scan_en), .gated_clk(a_high_clk));

  always_ff @(posedge a_low_clk) begin
    operand_a_low <= load_bypass ? fg_out[63:0] : xbar_operand[63:0];
  end

  always_ff @(posedge a_high_clk) begin
    operand_a_high <= load_bypass ? fg_out[127:64] : xbar_operand[127:64];
  end

  // Operand B, loaded from the crossbar or the staging word
  logic b_low_clk;
  logic b_high_clk;

  scid_clock_gate #(.DRIVE(3)) u_gate_b_low (.clk(clk), .enable(load_b | staging_load[2]), .scan_en(scan_en), .gated_clk(b_low_clk));
  scid_clock_gate #(.DRIVE(3)) u_gate_b_high (.clk(clk), .enable(load_b | staging_load[3]), .scan_en(scan_en), .gated_clk(b_high_clk));

  always_ff @(posedge b_low_clk) begin
    operand_b_low <= load_b ? xbar_operand[63:0] : staging_word;
  end

  always_ff @(posedge b_high_clk) begin
    operand_b_high <= load_b ? xbar_operand[127:64] : staging_word;
  end

  assign operand_a = {operand_a_high, operand_a_low};
  assign operand_b = {operand_b_high, operand_b_low};

  // Partial-sum storage, one rotating register per stage 4 to 8
  logic [15:0] b_value;
  logic [15:0] chain_value;

  always_comb begin
    chain_value = b_base ? partial_sums : 16'd0;
    for (int level = 0; level < 5; level++) begin
      if (b_levels[level]) begin
        chain_value = chain_value ^ xbar_operand[16 * level +: 16];
      end
    end
    b_value = b_small ? (partial_sums >> b_offset) : chain_value;
  end

  for (genvar level = 0; level < 5; level++) begin : g_ps
    localparam int CHUNKS = 1 << level;
    localparam int WIDTH = 16 * CHUNKS;
    localparam int GROUPS = (WIDTH > 128) ? WIDTH / 128 : 1;
    localparam int SLICE = WIDTH / GROUPS;
    localparam int DRIVE = (SLICE > 64) ? 4 : (SLICE > 32) ? 3 : 2;
    logic [WIDTH-1:0] storage;
    logic [WIDTH-1:0] next_storage;

    // Shift one chunk towards the head, refill the tail
    if (CHUNKS == 1) begin : g_single
      assign next_storage = chain_value;
    end else begin : g_multi
      assign next_storage = {ps_write[level] ? chain_value : storage[15:0], storage[WIDTH-1:16]};
    end

    // Gate at most 128 flip-flops behind one cell
    for (genvar group = 0; group < GROUPS; group++) begin : g_slice
      logic             slice_clk;
      logic [SLICE-1:0] slice;

      scid_clock_gate #(.DRIVE(DRIVE)) u_gate (
        .clk(clk),
        .enable(b_strobe & (ps_write[level] | (CHUNKS > 1 && ps_rotate[level]))),
        .scan_en(scan_en),
        .gated_clk(slice_clk)
      );

      always_ff @(posedge slice_clk) begin
        slice <= next_storage[SLICE * group +: SLICE];
      end

      assign storage[SLICE * group +: SLICE] = slice;
    end

    assign ps_heads[16 * level +: 16] = storage[15:0];
  end

  // Register the g bits of the step
  always_ff @(posedge clk) begin
    if (b_strobe) begin
      b_bits <= b_value;
    end
  end

  // Sixteen f/g lanes
  // The half-size one-hot is zero outside small nodes, so B and the four
  // rotations of A form a single AND-OR select.
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      logic [7:0] upper;
      logic [7:0] lower;
      upper = operand_a[8 * lane +: 8];
      lower = ({8{!compute_small}} & operand_b[8 * lane +: 8]) |
              ({8{compute_half[0]}} & operand_a[8 * ((lane + 1) % 16) +: 8]) |
              ({8{compute_half[1]}} & operand_a[8 * ((lane + 2) % 16) +: 8]) |
              ({8{compute_half[2]}} & operand_a[8 * ((lane + 4) % 16) +: 8]) |
              ({8{compute_half[3]}} & operand_a[8 * ((lane + 8) % 16) +: 8]);
      fg_out[8 * lane +: 8] = fg_lane(upper, lower, b_bits[lane], compute_g);
    end
  end

  // Result register
  logic result_clk;

  scid_clock_gate #(.DRIVE(4)) u_gate_result (.clk(clk), .enable(compute), .scan_en(scan_en), .gated_clk(result_clk));

  always_ff @(posedge result_clk) begin
    result[127:8] <= fg_out[127:8];
    result[7:0] <= compute_spec ? spec_in : fg_out[7:0];
  end

  // Both right-leaf LLRs of a stage-1 node, ready before its left leaf is decided
  always_ff @(posedge clk) begin
    if (spec_capture) begin
      spec_values[7:0] <= fg_lane(operand_a[7:0], operand_a[15:8], 1'b0, 1'b1);
      spec_values[15:8] <= fg_lane(operand_a[7:0], operand_a[15:8], 1'b1, 1'b1);
    end
  end

  // Small-stage LLR registers, written by the own path only
  logic stage4_clk;
  logic stage3_clk;
  logic stage2_clk;
  logic stage1_clk;

  scid_clock_gate #(.DRIVE(4)) u_gate_stage4 (.clk(clk), .enable(compute & store_stage[3]), .scan_en(scan_en), .gated_clk(stage4_clk));
  scid_clock_gate #(.DRIVE(3)) u_gate_stage3 (.clk(clk), .enable(compute & store_stage[2]), .scan_en(scan_en), .gated_clk(stage3_clk));
  scid_clock_gate #(.DRIVE(2)) u_gate_stage2 (.clk(clk), .enable(compute & store_stage[1]), .scan_en(scan_en), .gated_clk(stage2_clk));
  scid_clock_gate #(.DRIVE(2)) u_gate_stage1 (.clk(clk), .enable(compute & store_stage[0]), .scan_en(scan_en), .gated_clk(stage1_clk));

  always_ff @(posedge stage4_clk) begin
    stage4 <= fg_out;
  end

  always_ff @(posedge stage3_clk) begin
    stage3 <= fg_out[63:0];
  end

  always_ff @(posedge stage2_clk) begin
    stage2 <= fg_out[31:0];
  end

  always_ff @(posedge stage1_clk) begin
    stage1 <= fg_out[15:0];
  end

  // Present one small stage to the crossbar
  always_comb begin
    case (read_stage)
      2'd0: small_operand = {112'd0, stage1};
      2'd1: small_operand = {96'd0, stage2};
      2'd2: small_operand = {64'd0, stage3};
      default: small_operand = stage4;
    endcase
  end

  // Lanes of the node in the result, all sixteen above stage 4
  always_ff @(posedge clk) begin
    if (compute) begin
      penalty_lanes[0] <= 1'b1;
      penalty_lanes[1] <= !compute_small || compute_half[3:1] != 3'd0;
      penalty_lanes[3:2] <= {2{!compute_small || compute_half[3:2] != 2'd0}};
      penalty_lanes[7:4] <= {4{!compute_small || compute_half[3]}};
      penalty_lanes[15:8] <= {8{!compute_small}};
    end
  end

  // Penalty sums of negative LLRs, four lanes each
  always_ff @(posedge clk) begin
    if (penalty_sum) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        logic [8:0] sum;
        sum = 9'd0;
        for (int lane = 4 * quarter; lane < 4 * quarter + 4; lane++) begin
          if (penalty_lanes[lane] && result[8 * lane + 7]) begin
            sum = sum + {2'd0, result[8 * lane +: 7]};
          end
        end
        penalty_quarter[quarter] <= sum;
      end
    end
  end

  // Add the penalty with saturation
  // The total stays below 8,192, so bit 12 alone marks an overflow.
  always_ff @(posedge clk) begin
    if (penalty_add) begin
      logic [12:0] total;
      total = {1'b0, metric} + {4'd0, penalty_quarter[0]} + {4'd0, penalty_quarter[1]} +
              {4'd0, penalty_quarter[2]} + {4'd0, penalty_quarter[3]};
      penalized_metric <= total[12] ? METRIC_MAX : total[11:0];
    end
  end

  // Leaf candidates from the leaf LLR in lane 0
  always_ff @(posedge clk) begin
    if (candidate_strobe) begin
      candidate_metric0 <= result[7] ? metric_add(metric, {4'd0, result[6:0]}) : metric;
      candidate_metric1 <= result[7] ? metric : metric_add(metric, {4'd0, result[6:0]});
    end
  end

  // Path metric
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric <= 12'd0;
    end else if (job_start) begin
      metric <= 12'd0;
    end else if (apply) begin
      metric <= apply_metric;
    end else if (penalty_subtract) begin
      metric <= penalized_metric - minimum_metric;
    end
  end

  // Partial sums of the current 16-leaf node, copied at every survivor update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_sums <= 16'd0;
    end else if (job_start || partial_clear) begin
      partial_sums <= 16'd0;
    end else if (apply) begin
      partial_sums <= apply_partial_sums ^ (apply_bit ? leaf_mask : 16'd0);
    end
  end

endmodule
