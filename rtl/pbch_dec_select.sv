// Decoder survivor selection

module pbch_dec_select #(
  parameter int LIST_SIZE = 8
) (
  input  logic                                clk,

  input  logic                                compare,
  input  logic                                rank_only,
  input  logic [LIST_SIZE-1:0]                path_active,
  input  logic [LIST_SIZE-1:0][15:0]          path_metric,
  input  logic [LIST_SIZE-1:0][15:0]          penalty_metric,
  input  logic [LIST_SIZE-1:0]                hard_decision,

  output logic [LIST_SIZE-1:0]                next_active,
  output logic [LIST_SIZE-1:0]                next_bit,
  output logic [LIST_SIZE-1:0][LIST_SIZE-1:0] copy_source,
  output logic [LIST_SIZE-1:0][15:0]          next_metric,
  output logic [LIST_SIZE-1:0][3:0]           path_rank
);

  localparam int CANDIDATES = 2 * LIST_SIZE;
  localparam int SLOT_COUNT_BITS = $clog2(LIST_SIZE) + 1;

  logic                                  tie_agree_first;
  logic [CANDIDATES-1:0][15:0]           candidate_metric;
  logic [CANDIDATES-1:0]                 candidate_active;
  logic [CANDIDATES-1:0][CANDIDATES-1:0] ahead;
  logic [CANDIDATES-1:0][4:0]            ahead_count;
  logic [CANDIDATES-1:0]                 keep;
  logic [CANDIDATES-1:0]                 keep_flag;

  logic [LIST_SIZE-1:0]                  keep_zero;
  logic [LIST_SIZE-1:0]                  keep_one;
  logic [LIST_SIZE-1:0]                  duplicated;
  logic [LIST_SIZE-1:0]                  free;
  logic [LIST_SIZE-1:0][SLOT_COUNT_BITS-1:0] duplicated_rank;
  logic [LIST_SIZE-1:0][SLOT_COUNT_BITS-1:0] free_rank;
  logic [LIST_SIZE-1:0][LIST_SIZE-1:0]   copy_to;
  logic [LIST_SIZE-1:0][15:0]            metric_zero;
  logic [LIST_SIZE-1:0][15:0]            metric_one;

  // Keep the A1 tie rule on one net, zero in A0
  pbch_tie_low u_tie_agree_first (
    .value (tie_agree_first)
  );

  // Let candidate 2p agree with path p's hard decision at no cost, and
  // candidate 2p + 1 disagree with the penalty
  for (genvar path = 0; path < LIST_SIZE; path++) begin : candidate
    assign candidate_metric[2*path] = path_metric[path];
    assign candidate_metric[2*path+1] = penalty_metric[path];
    assign candidate_active[2*path] = path_active[path];
    assign candidate_active[2*path+1] = path_active[path] & ~rank_only;
  end

  // Compare every pair once, with the lower path first in index order
  for (genvar first = 0; first < CANDIDATES; first++) begin : row
    assign ahead[first][first] = 1'b0;

    for (genvar second = first + 1; second < CANDIDATES; second++) begin : column
      if (first / 2 == second / 2) begin : same_path
        // The agreeing candidate of a path ties its partner only at a zero
        // LLR, where it is also the bit-0 one, so it always comes first.
        assign ahead[first][second] = candidate_active[first];
        assign ahead[second][first] = 1'b0;
      end else begin : other_path
        localparam logic FIRST_DISAGREES = logic'(first % 2);
        localparam logic SECOND_AGREES = logic'(second % 2 == 0);

        logic index_order;
        logic tie_order;
        logic first_ahead;

        assign index_order = 1'b1;
        assign tie_order = index_order & ~(tie_agree_first & FIRST_DISAGREES & SECOND_AGREES);
        assign first_ahead = (candidate_metric[first] < candidate_metric[second])
                      | ((candidate_metric[first] == candidate_metric[second]) & tie_order);
        assign ahead[first][second] = candidate_active[first] & (~candidate_active[second] | first_ahead);
        assign ahead[second][first] = candidate_active[second] & (~candidate_active[first] | ~first_ahead);
      end
    end
  end

  // Count the candidates ahead of each one, and keep it while fewer than L are
  always_comb begin
    for (int candidate_index = 0; candidate_index < CANDIDATES; candidate_index++) begin
      ahead_count[candidate_index] = '0;
      for (int other = 0; other < CANDIDATES; other++) begin
        ahead_count[candidate_index] += 5'(ahead[other][candidate_index]);
      end
      keep[candidate_index] = candidate_active[candidate_index] & (ahead_count[candidate_index] < 5'(LIST_SIZE));
    end
  end

  // Register the keep flags and the ranks of the agreeing candidates
  always_ff @(posedge clk) begin
    if (compare) begin
      keep_flag <= keep;
      for (int path = 0; path < LIST_SIZE; path++) begin
        path_rank[path] <= ahead_count[2*path][3:0];
      end
    end
  end

  // Turn the flags back into bit values
  always_comb begin
    for (int path = 0; path < LIST_SIZE; path++) begin
      keep_zero[path] = hard_decision[path] ? keep_flag[2*path+1] : keep_flag[2*path];
      keep_one[path] = hard_decision[path] ? keep_flag[2*path] : keep_flag[2*path+1];
      metric_zero[path] = hard_decision[path] ? penalty_metric[path] : path_metric[path];
      metric_one[path] = hard_decision[path] ? path_metric[path] : penalty_metric[path];
    end
  end

  assign duplicated = keep_zero & keep_one;
  assign free = ~(keep_zero | keep_one);

  // Rank the duplicated paths and the free slots, each in ascending order
  always_comb begin
    for (int slot = 0; slot < LIST_SIZE; slot++) begin
      duplicated_rank[slot] = '0;
      free_rank[slot] = '0;
      for (int lower = 0; lower < slot; lower++) begin
        duplicated_rank[slot] += SLOT_COUNT_BITS'(duplicated[lower]);
        free_rank[slot] += SLOT_COUNT_BITS'(free[lower]);
      end
    end
  end

  // Send the n-th duplicated path's bit-1 copy to the n-th free slot
  always_comb begin
    for (int slot = 0; slot < LIST_SIZE; slot++) begin
      for (int path = 0; path < LIST_SIZE; path++) begin
        copy_to[slot][path] = free[slot] & duplicated[path] & (duplicated_rank[path] == free_rank[slot]);
      end
    end
  end

  // Drive each slot's source, bit and metric
  always_comb begin
    for (int slot = 0; slot < LIST_SIZE; slot++) begin
      next_active[slot] = ~free[slot] | (|copy_to[slot]);
      next_bit[slot] = free[slot] | (keep_one[slot] & ~keep_zero[slot]);
      next_metric[slot] = '0;
      if (!free[slot]) begin
        next_metric[slot] = next_bit[slot] ? metric_one[slot] : metric_zero[slot];
      end
      for (int path = 0; path < LIST_SIZE; path++) begin
        copy_source[slot][path] = copy_to[slot][path] | ((path == slot) & ~free[slot]);
        next_metric[slot] |= metric_one[path] & {16{copy_to[slot][path]}};
      end
    end
  end

endmodule
