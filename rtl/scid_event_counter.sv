// Wrapping event counter

module scid_event_counter #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             count_event,
  output logic [WIDTH-1:0] count
);

  localparam int CHUNK = 8;
  localparam int CHUNKS = (WIDTH + CHUNK - 1) / CHUNK;

  // Carry between 8-bit chunks from flags kept one event ahead, so no adder is longer than a chunk
  logic [CHUNKS-2:0] chunk_full;
  logic [CHUNKS-1:0] carry;

  assign carry[0] = count_event;

  for (genvar chunk = 1; chunk < CHUNKS; chunk++) begin : g_carry
    assign carry[chunk] = carry[chunk-1] && chunk_full[chunk-1];
  end

  for (genvar chunk = 0; chunk < CHUNKS; chunk++) begin : g_chunk
    localparam int LOW = chunk * CHUNK;
    localparam int SIZE = (WIDTH - LOW < CHUNK) ? WIDTH - LOW : CHUNK;

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        count[LOW +: SIZE] <= '0;
      end else if (carry[chunk]) begin
        count[LOW +: SIZE] <= count[LOW +: SIZE] + 1'b1;
      end
    end

    // The top chunk carries into nothing
    if (chunk < CHUNKS - 1) begin : g_full
      always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
          chunk_full[chunk] <= 1'b0;
        end else if (carry[chunk]) begin
          chunk_full[chunk] <= (count[LOW +: SIZE] == {{(SIZE-1){1'b1}}, 1'b0});
        end
      end
    end
  end

endmodule
