// Decoder partial-sum selection mask

module pbch_dec_sum_mask #(
  parameter int LOW_LEVEL = 1,
  parameter int HIGH_LEVEL = 5,
  parameter int INDEX_BITS = 4
) (
  input  logic [HIGH_LEVEL:LOW_LEVEL] level,
  input  logic [8:0]                  next_leaf,
  input  logic [INDEX_BITS-1:0]       index,
  output logic [pbch_pkg::CODE_K-1:0] mask
);

  import pbch_pkg::*;

  // Partial sum i of the left child of a node is the XOR of the information
  // bits in that child whose position, taken within the child, has every set
  // bit of i. The left child ends just before next_leaf.
  always_comb begin
    for (int bit_index = 0; bit_index < CODE_K; bit_index++) begin
      logic [8:0] position;
      logic [8:0] distance;
      logic       in_left_child;
      logic       covers_index;

      position = 9'(INFO_POSITION[bit_index]);
      distance = position ^ next_leaf;
      in_left_child = 1'b0;
      for (int node_level = LOW_LEVEL; node_level <= HIGH_LEVEL; node_level++) begin
        if (level[node_level] && (distance >> (node_level - 1)) == 9'd1) begin
          in_left_child = 1'b1;
        end
      end
      covers_index = (index & ~position[INDEX_BITS-1:0]) == '0;
      mask[bit_index] = in_left_child & covers_index;
    end
  end

endmodule
