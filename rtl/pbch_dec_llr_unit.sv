// Decoder LLR update unit

module pbch_dec_llr_unit (
  input  logic [7:0] llr_first,
  input  logic [7:0] llr_second,
  input  logic       partial_sum,
  input  logic       use_g,
  output logic [7:0] llr_out
);

  logic [6:0]        magnitude_first;
  logic [6:0]        magnitude_second;
  logic [6:0]        magnitude_min;
  logic [7:0]        f_value;
  logic signed [8:0] first_wide;
  logic signed [8:0] second_wide;
  logic signed [8:0] g_sum;
  logic [7:0]        g_value;

  // Take seven-bit magnitudes, since no stage lets an LLR reach -128
  assign magnitude_first = llr_first[7] ? 7'(-llr_first) : llr_first[6:0];
  assign magnitude_second = llr_second[7] ? 7'(-llr_second) : llr_second[6:0];

  // Take the smaller magnitude for f, negated when one input alone is negative
  assign magnitude_min = (magnitude_first < magnitude_second) ? magnitude_first : magnitude_second;
  assign f_value = (llr_first[7] ^ llr_second[7]) ? 8'(-{1'b0, magnitude_min}) : {1'b0, magnitude_min};

  // Add the first LLR to the second for g, or subtract it under a partial sum of 1
  assign first_wide = {llr_first[7], llr_first};
  assign second_wide = {llr_second[7], llr_second};
  assign g_sum = partial_sum ? (second_wide - first_wide) : (second_wide + first_wide);

  // Saturate g to +-127
  always_comb begin
    if (g_sum > 9'sd127) begin
      g_value = 8'sd127;
    end else if (g_sum < -9'sd127) begin
      g_value = -8'sd127;
    end else begin
      g_value = g_sum[7:0];
    end
  end

  assign llr_out = use_g ? g_value : f_value;

endmodule
