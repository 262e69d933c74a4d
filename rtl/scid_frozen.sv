// Frozen-set unit

module scid_frozen
  import scid_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          start,
  input  logic [13:0]   e,
  input  logic [6:0]    a,
  output logic          busy,
  output logic [3:0]    log2n,
  output logic [1:0]    mode,
  output logic [1023:0] frozen
);

  localparam int LANES = 4;

  // Coded position to interleaved position
  function automatic logic [9:0] deinterleave(input logic [9:0] position, input logic [3:0] order);
    logic [9:0] result;
    case (order)
      4'd5:    result = {5'd0, subblock_inverse(position[4:0])};
      4'd6:    result = {4'd0, subblock_inverse(position[5:1]), position[0]};
      4'd7:    result = {3'd0, subblock_inverse(position[6:2]), position[1:0]};
      4'd8:    result = {2'd0, subblock_inverse(position[7:3]), position[2:0]};
      4'd9:    result = {1'd0, subblock_inverse(position[8:4]), position[3:0]};
      default: result = {subblock_inverse(position[9:5]), position[4:0]};
    endcase
    return result;
  endfunction

  // Position below N
  function automatic logic below_length(input logic [4:0] upper, input logic [3:0] order);
    logic result;
    case (order)
      4'd5:    result = (upper == 5'd0);
      4'd6:    result = (upper[4:1] == 4'd0);
      4'd7:    result = (upper[4:2] == 3'd0);
      4'd8:    result = (upper[4:3] == 2'd0);
      4'd9:    result = !upper[4];
      default: result = 1'b1;
    endcase
    return result;
  endfunction

  logic [10:0] job_e;
  logic [6:0]  k_in;

  assign k_in = a + 7'd24;

  // Find the code length from parallel compares
  // Every threshold of TS 38.212 section 5.3.1 is compared with a constant at
  // once, so that N and the mode are ready one cycle after start.
  logic [13:0] e_above;
  logic [13:0] e_near;
  logic [13:0] e_order;
  logic [10:5] e_covers;
  logic [6:0]  k_above;
  logic [17:0] e_times_nine;
  logic [17:0] e_times_seven;
  logic        near_power;
  logic        reduce;
  logic [10:5] length_at_least;
  logic [10:5] length_is;
  logic [3:0]  log2n_next;
  logic        repeat_next;
  logic [1:0]  mode_next;

  always_comb begin
    for (int power = 0; power < 14; power++) begin
      e_above[power] = (e > 14'(1 << power));
      e_near[power] = ({e, 4'b0000} <= 18'(9 << power));
    end
    for (int power = 0; power < 14; power++) begin
      e_order[power] = (power == 0) ? !e_above[0] : (e_above[power - 1] && !e_above[power]);
    end
    for (int power = 5; power <= 10; power++) begin
      e_covers[power] = (e >= 14'(1 << power));
    end
    for (int power = 0; power < 7; power++) begin
      k_above[power] = (k_in > 7'(1 << power));
    end
    e_times_nine = {1'b0, e, 3'b000} + {4'd0, e};
    e_times_seven = {1'b0, e, 3'b000} - {4'd0, e};
    near_power = |(e_order & e_near);
    reduce = near_power && ({7'd0, k_in, 4'b0000} < e_times_nine);

    for (int power = 6; power <= 10; power++) begin
      length_at_least[power] = (reduce ? e_above[power] : e_above[power - 1]) && k_above[power - 4];
    end
    length_at_least[5] = 1'b1;
    for (int power = 5; power < 10; power++) begin
      length_is[power] = length_at_least[power] && !length_at_least[power + 1];
    end
    length_is[10] = length_at_least[10];

    log2n_next = 4'd0;
    repeat_next = 1'b0;
    for (int power = 5; power <= 10; power++) begin
      if (length_is[power]) begin
        log2n_next = log2n_next | 4'(power);
      end
      repeat_next = repeat_next || (length_is[power] && e_covers[power]);
    end
    if (repeat_next) begin
      mode_next = MODE_REPEAT;
    end else if ({7'd0, k_in, 4'b0000} <= e_times_seven) begin
      mode_next = MODE_PUNCTURE;
    end else begin
      mode_next = MODE_SHORTEN;
    end
  end

  // Capture the job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log2n <= 4'd5;
      mode <= MODE_REPEAT;
    end else if (start) begin
      log2n <= log2n_next;
      mode <= mode_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      job_e <= e[10:0];
    end
  end

  // Rate-matching exclusions
  logic [10:0] length;
  logic [14:0] triple_length;
  logic [10:0] punctured;
  logic [10:0] upper_limit;
  logic [10:0] lower_limit;
  logic        above_three_quarters;
  logic [10:0] low_limit;
  logic [10:0] high_limit;
  logic [10:0] position_limit;

  // N is a power of two from 32, so 3N + 3 and 9N + 15 need no adder
  assign length = 11'd1 << log2n;
  assign triple_length = {4'd0, length} | {3'd0, length, 1'b0};

  always_ff @(posedge clk) begin
    punctured <= length - job_e;
    above_three_quarters <= ({2'd0, job_e, 2'b00} >= triple_length);
    upper_limit <= 11'(((triple_length | 15'd3) - {3'd0, job_e, 1'b0}) >> 2);
    lower_limit <= 11'((({4'd0, length} | {1'b0, length, 3'b000} | 15'd15) - {2'd0, job_e, 2'b00}) >> 4);
  end

  always_ff @(posedge clk) begin
    case (mode)
      MODE_PUNCTURE: begin
        low_limit <= punctured;
        high_limit <= length;
        position_limit <= above_three_quarters ? upper_limit : lower_limit;
      end
      MODE_SHORTEN: begin
        low_limit <= 11'd0;
        high_limit <= job_e;
        position_limit <= 11'd0;
      end
      default: begin
        low_limit <= 11'd0;
        high_limit <= length;
        position_limit <= 11'd0;
      end
    endcase
  end

  // Walk the reliability sequence
  logic       walking;
  logic [7:0] row;
  logic [39:0] row_positions;
  logic [6:0] remaining;

  scid_reliability_rom u_rom (
    .row      (row),
    .positions(row_positions)
  );

  logic       fetch_valid;
  logic [9:0] fetch_position [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      row <= 8'd0;
      fetch_valid <= 1'b0;
    end else if (start) begin
      walking <= 1'b1;
      row <= 8'd0;
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= walking && (remaining != 7'd0);
      if (walking) begin
        row <= row + 8'd1;
        if ((row == 8'd255) || (remaining == 7'd0)) begin
          walking <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      fetch_position[lane] <= row_positions[10 * lane +: 10];
    end
  end

  // Map each position back through the interleaver
  logic       mapped_valid;
  logic [9:0] mapped_position [LANES];
  logic [9:0] mapped_index [LANES];
  logic [LANES-1:0] mapped_in_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mapped_valid <= 1'b0;
    end else begin
      mapped_valid <= fetch_valid && (remaining != 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      mapped_position[lane] <= fetch_position[lane];
      mapped_index[lane] <= deinterleave(fetch_position[lane], log2n);
      mapped_in_code[lane] <= below_length(fetch_position[lane][9:5], log2n);
    end
  end

  // Test each position against the exclusions
  logic       checked_valid;
  logic [9:0] checked_position [LANES];
  logic [LANES-1:0] eligible;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked_valid <= 1'b0;
    end else begin
      checked_valid <= mapped_valid && (remaining != 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      checked_position[lane] <= mapped_position[lane];
      eligible[lane] <= mapped_in_code[lane]
                        && ({1'b0, mapped_position[lane]} >= position_limit)
                        && ({1'b0, mapped_index[lane]} >= low_limit)
                        && ({1'b0, mapped_index[lane]} < high_limit);
    end
  end

  // Take the first K eligible positions
  logic [LANES-1:0] chosen;
  logic [2:0]       chosen_count;
  logic [1:0]       ahead;
  logic             room;

  always_comb begin
    ahead = 2'd0;
    chosen = '0;
    chosen_count = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      room = (remaining[6:2] != 5'd0) || (ahead < remaining[1:0]);
      if (checked_valid && eligible[lane] && room) begin
        chosen[lane] = 1'b1;
        chosen_count = chosen_count + 3'd1;
      end
      if (eligible[lane]) begin
        ahead = ahead + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining <= 7'd0;
    end else if (start) begin
      remaining <= k_in;
    end else begin
      remaining <= remaining - {4'd0, chosen_count};
    end
  end

  logic [LANES-1:0] clear_valid;
  logic [9:0]       clear_position [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_valid <= '0;
    end else begin
      clear_valid <= chosen;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      clear_position[lane] <= checked_position[lane];
    end
  end

  // Clear the chosen positions in the mask
  logic [31:0] row_select [LANES];
  logic [31:0] column_select [LANES];
  logic [1023:0] information;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      row_select[lane] = clear_valid[lane] ? (32'd1 << clear_position[lane][9:5]) : 32'd0;
      column_select[lane] = 32'd1 << clear_position[lane][4:0];
    end
    for (int high = 0; high < 32; high++) begin
      for (int low = 0; low < 32; low++) begin
        information[32 * high + low] = (row_select[0][high] && column_select[0][low])
                                       || (row_select[1][high] && column_select[1][low])
                                       || (row_select[2][high] && column_select[2][low])
                                       || (row_select[3][high] && column_select[3][low]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      frozen <= '1;
    end else if (clear_valid != '0) begin
      frozen <= frozen & ~information;
    end
  end

  assign busy = walking || fetch_valid || mapped_valid || checked_valid || (clear_valid != '0);

endmodule
