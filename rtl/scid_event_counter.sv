// Wrapping event counter

module scid_event_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             count_event,
  output logic [WIDTH-1:0] count
);

  localparam int LOW_WIDTH = WIDTH / 2;

  // Carry into the upper half from a flag kept one event ahead, to keep the adder half as long
  logic low_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      low_full <= 1'b0;
    end else if (count_event) begin
      count[LOW_WIDTH-1:0] <= count[LOW_WIDTH-1:0] + 1'b1;
      low_full <= (count[LOW_WIDTH-1:0] == {{(LOW_WIDTH-1){1'b1}}, 1'b0});
      if (low_full) begin
        count[WIDTH-1:LOW_WIDTH] <= count[WIDTH-1:LOW_WIDTH] + 1'b1;
      end
    end
  end

endmodule
