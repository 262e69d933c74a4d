// Path-metric selection

module scid_scl_select #(
  parameter int LIST_SIZE = 8
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [3:0]                 active_paths,

  // Survivor ranking over 2L candidates
  input  logic                       compare_strobe,
  input  logic                       rank_strobe,
  input  logic [24*LIST_SIZE-1:0]    candidate_metrics,
  output logic [3*LIST_SIZE-1:0]     survivor_parent,
  output logic [LIST_SIZE-1:0]       survivor_bit,
  output logic [12*LIST_SIZE-1:0]    survivor_metric,

  // Smallest metric after a penalty step
  input  logic                       minimum_strobe,
  input  logic [12*LIST_SIZE-1:0]    penalized_metrics,
  output logic [11:0]                minimum_metric
);

  localparam int CANDIDATES = 2 * LIST_SIZE;
  localparam int RANK_BITS = $clog2(CANDIDATES + 1);

  logic [11:0] candidate [CANDIDATES];
  logic [CANDIDATES-1:0] active;
  logic [CANDIDATES-1:0] precedes [CANDIDATES];
  logic [RANK_BITS-1:0] rank [CANDIDATES];

  // Candidate c is path c/2 with bit c%2
  always_comb begin
    for (int index = 0; index < CANDIDATES; index++) begin
      candidate[index] = candidate_metrics[12 * index +: 12];
      active[index] = (index / 2) < int'(active_paths);
    end
  end

  // Compare every pair once, ties go to the lower candidate
  always_ff @(posedge clk) begin
    if (compare_strobe) begin
      for (int index = 0; index < CANDIDATES; index++) begin
        precedes[index][index] <= 1'b0;
        for (int other = 0; other < index; other++) begin
          logic lower_first;
          lower_first = candidate[other] <= candidate[index];
          precedes[index][other] <= active[other] && lower_first;
          precedes[other][index] <= active[index] && !lower_first;
        end
      end
    end
  end

  // Count the candidates ahead of each one
  always_ff @(posedge clk) begin
    if (rank_strobe) begin
      for (int index = 0; index < CANDIDATES; index++) begin
        logic [RANK_BITS-1:0] count;
        count = '0;
        for (int other = 0; other < CANDIDATES; other++) begin
          count = count + RANK_BITS'(precedes[index][other]);
        end
        rank[index] <= active[index] ? count : RANK_BITS'(CANDIDATES);
      end
    end
  end

  // The candidate of rank r becomes path r
  always_comb begin
    for (int path = 0; path < LIST_SIZE; path++) begin
      logic [3:0] chosen;
      logic [11:0] chosen_metric;
      chosen = 4'd0;
      chosen_metric = 12'd0;
      for (int index = 0; index < CANDIDATES; index++) begin
        if (rank[index] == RANK_BITS'(path)) begin
          chosen = chosen | 4'(index);
          chosen_metric = chosen_metric | candidate[index];
        end
      end
      survivor_parent[3 * path +: 3] = chosen[3:1];
      survivor_bit[path] = chosen[0];
      survivor_metric[12 * path +: 12] = chosen_metric;
    end
  end

  // Smallest active metric, from one comparison per pair
  logic [LIST_SIZE-1:0] below [LIST_SIZE];

  always_comb begin
    for (int path = 0; path < LIST_SIZE; path++) begin
      below[path][path] = 1'b0;
      for (int other = 0; other < path; other++) begin
        logic other_first;
        other_first = penalized_metrics[12 * other +: 12] < penalized_metrics[12 * path +: 12];
        below[path][other] = other_first && other < int'(active_paths);
        below[other][path] = !other_first && path < int'(active_paths);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      minimum_metric <= 12'd0;
    end else if (minimum_strobe) begin
      logic [11:0] smallest;
      logic        taken;
      smallest = 12'd0;
      taken = 1'b0;
      for (int path = 0; path < LIST_SIZE; path++) begin
        if (path < int'(active_paths) && below[path] == '0 && !taken) begin
          smallest = penalized_metrics[12 * path +: 12];
          taken = 1'b1;
        end
      end
      minimum_metric <= smallest;
    end
  end

endmodule
