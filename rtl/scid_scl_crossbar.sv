// Path pointers and read crossbar

module scid_scl_crossbar #(
  parameter int LIST_SIZE = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Pointer updates
  input  logic                        own_strobe,
  input  logic [3:0]                  own_stage,
  input  logic                        apply,
  input  logic [3*LIST_SIZE-1:0]      apply_parent,

  // LLR operands
  input  logic [3:0]                  read_stage,
  input  logic                        read_macro,
  input  logic [128*LIST_SIZE-1:0]    macro_data,
  input  logic [128*LIST_SIZE-1:0]    small_operands,
  output logic [128*LIST_SIZE-1:0]    operands,

  // Partial sums
  input  logic [80*LIST_SIZE-1:0]     ps_heads,
  output logic [80*LIST_SIZE-1:0]     ps_selected,
  input  logic [16*LIST_SIZE-1:0]     partial_sums,
  output logic [16*LIST_SIZE-1:0]     parent_partial_sums
);

  logic [2:0] pointer [LIST_SIZE][10];
  logic [127:0] slot_data [LIST_SIZE];

  // Pointer table, identity after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int path = 0; path < LIST_SIZE; path++) begin
        for (int stage = 0; stage < 10; stage++) begin
          pointer[path][stage] <= 3'(path);
        end
      end
    end else if (apply) begin
      for (int path = 0; path < LIST_SIZE; path++) begin
        pointer[path] <= pointer[apply_parent[3 * path +: 3]];
      end
    end else if (own_strobe) begin
      for (int path = 0; path < LIST_SIZE; path++) begin
        pointer[path][own_stage] <= 3'(path);
      end
    end
  end

  // Choose the source of every slot
  always_comb begin
    for (int slot = 0; slot < LIST_SIZE; slot++) begin
      slot_data[slot] = read_macro ? macro_data[128 * slot +: 128] : small_operands[128 * slot +: 128];
    end
  end

  // Each path reads the slot its pointer names
  always_comb begin
    for (int path = 0; path < LIST_SIZE; path++) begin
      operands[128 * path +: 128] = slot_data[pointer[path][read_stage]];
      for (int level = 0; level < 5; level++) begin
        ps_selected[80 * path + 16 * level +: 16] = ps_heads[80 * pointer[path][level + 4] + 16 * level +: 16];
      end
      parent_partial_sums[16 * path +: 16] = partial_sums[16 * apply_parent[3 * path +: 3] +: 16];
    end
  end

endmodule
