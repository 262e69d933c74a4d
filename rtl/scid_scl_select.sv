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

  // Compare every pair, ties go to the lower candidate
  always_ff @(posedge clk) begin
    if (compare_strobe) begin
      for (int index = 0; index < CANDIDATES; index++) begin
        for (int other = 0; other < CANDIDATES; other++) begin
          if (other == index) begin
            precedes[index][other] <= 1'b0;
          end else if (other < index) begin
            precedes[index][other] <= active[other] && (candidate[other] <= candidate[index]);
          end else begin
            precedes[index][other] <= active[other] && (candidate[other] < candidate[index]);
          end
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

  // Smallest active metric, from all pairwise comparisons
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      minimum_metric <= 12'd0;
    end else if (minimum_strobe) begin
      logic [11:0] smallest;
      smallest = 12'd0;
      for (int path = 0; path < LIST_SIZE; path++) begin
        logic is_smallest;
        is_smallest = path < int'(active_paths);
        for (int other = 0; other < LIST_SIZE; other++) begin
          if (other != path && other < int'(active_paths)) begin
            if (penalized_metrics[12 * other +: 12] < penalized_metrics[12 * path +: 12]) begin
              is_smallest = 1'b0;
            end
          end
        end
        if (is_smallest) begin
          smallest = smallest | penalized_metrics[12 * path +: 12];
        end
      end
      minimum_metric <= smallest;
    end
  end

endmodule
