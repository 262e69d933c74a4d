// Shared code parameters

package scid_pkg;

  localparam int MAX_LOG2N = 10;
  localparam int MAX_N = 1024;
  localparam int CRC_BITS = 24;

  // Rate-matching modes
  localparam logic [1:0] MODE_REPEAT = 2'd0;
  localparam logic [1:0] MODE_PUNCTURE = 2'd1;
  localparam logic [1:0] MODE_SHORTEN = 2'd2;

  // Round up log2 of a 14-bit value
  function automatic logic [3:0] ceil_log2(input logic [13:0] value);
    logic [3:0] result;
    result = 4'd0;
    for (int bit_index = 0; bit_index < 14; bit_index++) begin
      if ((14'd1 << bit_index) < value) begin
        result = 4'(bit_index + 1);
      end
    end
    return result;
  endfunction

  // Mother code length from E and K, as TS 38.212 section 5.3.1
  function automatic logic [3:0] code_log2n(input logic [13:0] e, input logic [6:0] k);
    logic [3:0] e_log2;
    logic [3:0] n1;
    logic [3:0] n2;
    logic [3:0] n;
    logic [17:0] e_scaled;
    logic [17:0] e_limit;
    e_log2 = ceil_log2(e);
    e_scaled = 18'(e) * 18'd16;
    e_limit = 18'd9 << e_log2;
    if ((e_scaled <= e_limit) && ((18'(k) * 18'd16) < (18'(e) * 18'd9))) begin
      n1 = e_log2 - 4'd1;
    end else begin
      n1 = e_log2;
    end
    n2 = ceil_log2(14'(k)) + 4'd3;
    n = n1;
    if (n2 < n) begin
      n = n2;
    end
    if (n > 4'd10) begin
      n = 4'd10;
    end
    if (n < 4'd5) begin
      n = 4'd5;
    end
    return n;
  endfunction

  // Repetition, puncturing or shortening
  function automatic logic [1:0] rate_mode(input logic [13:0] e, input logic [3:0] log2n, input logic [6:0] k);
    logic [1:0] mode;
    if (e >= (14'd1 << log2n)) begin
      mode = MODE_REPEAT;
    end else if ((18'(k) * 18'd16) <= (18'(e) * 18'd7)) begin
      mode = MODE_PUNCTURE;
    end else begin
      mode = MODE_SHORTEN;
    end
    return mode;
  endfunction

  // Sub-block interleaver pattern, TS 38.212 Table 5.4.1.1-1
  function automatic logic [4:0] subblock_pattern(input logic [4:0] index);
    logic [4:0] pattern [32];
    pattern = '{5'd0, 5'd1, 5'd2, 5'd4, 5'd3, 5'd5, 5'd6, 5'd7,
                5'd8, 5'd16, 5'd9, 5'd17, 5'd10, 5'd18, 5'd11, 5'd19,
                5'd12, 5'd20, 5'd13, 5'd21, 5'd14, 5'd22, 5'd15, 5'd23,
                5'd24, 5'd25, 5'd26, 5'd28, 5'd27, 5'd29, 5'd30, 5'd31};
    return pattern[index];
  endfunction

  // Inverse of the sub-block pattern
  function automatic logic [4:0] subblock_inverse(input logic [4:0] value);
    logic [4:0] result;
    result = 5'd0;
    for (int index = 0; index < 32; index++) begin
      if (subblock_pattern(5'(index)) == value) begin
        result = 5'(index);
      end
    end
    return result;
  endfunction

  // Symmetric saturation of a wide sum to -127 to +127
  function automatic logic signed [7:0] saturate(input logic signed [11:0] value);
    logic signed [7:0] result;
    if (value > 12'sd127) begin
      result = 8'sd127;
    end else if (value < -12'sd127) begin
      result = -8'sd127;
    end else begin
      result = 8'(value);
    end
    return result;
  endfunction

endpackage
