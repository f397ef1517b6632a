// Decoder CRC24C check

module pbch_dec_crc (
  input  logic [pbch_pkg::CODE_K-1:0] decisions,
  output logic                        pass
);

  import pbch_pkg::*;

  // Give the remainder of x^(55 - i) for every message bit c_i, listed by
  // information bit index k, where i = Pi(k)
  function automatic logic [CODE_K-1:0][23:0] remainder_table();
    logic [CODE_K-1:0][23:0] table_value;
    for (int bit_index = 0; bit_index < CODE_K; bit_index++) begin
      logic [23:0] remainder;
      remainder = 24'd1;
      for (int power = 0; power < CODE_K - 1 - CODE_INTERLEAVER[bit_index]; power++) begin
        remainder = remainder[23] ? ((remainder << 1) ^ CRC24C_POLY) : (remainder << 1);
      end
      table_value[bit_index] = remainder;
    end
    return table_value;
  endfunction

  localparam logic [CODE_K-1:0][23:0] REMAINDER = remainder_table();

  logic [23:0] remainder;

  // Add up the remainders of the set bits, which cancel for a codeword
  always_comb begin
    remainder = '0;
    for (int bit_index = 0; bit_index < CODE_K; bit_index++) begin
      remainder ^= REMAINDER[bit_index] & {24{decisions[bit_index]}};
    end
  end

  assign pass = (remainder == '0);

endmodule
