// PBCH hypothesis mask generator

module pbch_mask
  import pbch_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [CONTEXTS-1:0][9:0]  ctx_cell_id,

  input  logic                      beat_header_valid,
  input  logic [1:0]                beat_header_context,
  input  logic [2:0]                beat_header_step,
  input  logic                      beat_valid,
  input  logic                      beat_first,
  input  logic [1:0]                beat_context,
  input  logic [5:0]                beat_word,
  input  logic [63:0]               beat_llr,
  input  logic [7:0]                beat_take,

  output logic                      masked_valid,
  output logic [1:0]                masked_context,
  output logic [5:0]                masked_word,
  output logic [63:0]               masked_llr,
  output logic [7:0]                masked_take,
  output logic [63:0]               masked_flip,

  input  logic [1:0]                pseq_context,
  output logic [115:0]              pseq
);

  localparam int PSEQ_BITS = 4 * PAYLOAD_SCRAMBLED_BITS;
  localparam int CRC_BITS = CODE_K - PAYLOAD_BITS;

  // Tabulate c(0) to c(115) as the first m-sequence's part and one column per cell ID bit
  function automatic logic [PSEQ_BITS-1:0] pseq_x1_bits();
    logic [30:0] window;
    pseq_x1_bits = '0;
    for (int start = 0; start < PSEQ_BITS; start += 31) begin
      window = gold_x1_state(GOLD_NC + start);
      for (int i = 0; i < 31; i++) begin
        if (start + i < PSEQ_BITS) begin
          pseq_x1_bits[start + i] = window[i];
        end
      end
    end
  endfunction

  function automatic logic [9:0][PSEQ_BITS-1:0] pseq_x2_bits();
    logic [30:0] window;
    pseq_x2_bits = '0;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      for (int start = 0; start < PSEQ_BITS; start += 31) begin
        window = gold_x2_column(GOLD_NC + start, bit_index);
        for (int i = 0; i < 31; i++) begin
          if (start + i < PSEQ_BITS) begin
            pseq_x2_bits[bit_index][start + i] = window[i];
          end
        end
      end
    end
  endfunction

  // List the payload positions that take scrambling bits, in ascending order
  function automatic logic [PAYLOAD_SCRAMBLED_BITS-1:0][4:0] scrambled_positions();
    int count;
    count = 0;
    scrambled_positions = '0;
    for (int position = 0; position < PAYLOAD_BITS; position++) begin
      if (!PAYLOAD_UNSCRAMBLED[position]) begin
        scrambled_positions[count] = 5'(position);
        count++;
      end
    end
  endfunction

  // Compute the CRC24C parity bits p_0 to p_23 of a payload with one bit set
  function automatic logic [PAYLOAD_BITS-1:0][CRC_BITS-1:0] crc_columns();
    logic [23:0] register;
    logic        feedback;
    for (int position = 0; position < PAYLOAD_BITS; position++) begin
      register = '0;
      for (int i = 0; i < PAYLOAD_BITS; i++) begin
        feedback = register[23] ^ (i == position);
        register = {register[22:0], 1'b0};
        if (feedback) begin
          register = register ^ CRC24C_POLY;
        end
      end
      for (int j = 0; j < CRC_BITS; j++) begin
        crc_columns[position][j] = register[23 - j];
      end
    end
  endfunction

  // Group the information positions by their upper six bits
  function automatic int upper_group_count();
    logic [63:0] seen;
    seen = '0;
    upper_group_count = 0;
    for (int k = 0; k < CODE_K; k++) begin
      if (!seen[INFO_POSITION[k] / LANES]) begin
        seen[INFO_POSITION[k] / LANES] = 1'b1;
        upper_group_count++;
      end
    end
  endfunction

  localparam int UPPER_GROUPS = upper_group_count();

  function automatic logic [UPPER_GROUPS-1:0][5:0] upper_group_values();
    int count;
    count = 0;
    upper_group_values = '0;
    for (int k = 0; k < CODE_K; k++) begin
      if (count == 0 || upper_group_values[count - 1] != 6'(INFO_POSITION[k] / LANES)) begin
        upper_group_values[count] = 6'(INFO_POSITION[k] / LANES);
        count++;
      end
    end
  endfunction

  function automatic int upper_group(input int k);
    upper_group = 0;
    for (int i = 1; i <= k; i++) begin
      if (INFO_POSITION[i] / LANES != INFO_POSITION[i - 1] / LANES) begin
        upper_group++;
      end
    end
  endfunction

  localparam logic [PSEQ_BITS-1:0]                      PSEQ_X1 = pseq_x1_bits();
  localparam logic [9:0][PSEQ_BITS-1:0]                 PSEQ_X2 = pseq_x2_bits();
  localparam logic [PAYLOAD_SCRAMBLED_BITS-1:0][4:0]    SCRAMBLED_POSITION = scrambled_positions();
  localparam logic [PAYLOAD_BITS-1:0][CRC_BITS-1:0]     CRC_COLUMN = crc_columns();
  localparam logic [UPPER_GROUPS-1:0][5:0]              UPPER_VALUE = upper_group_values();

  function automatic logic [PSEQ_BITS-1:0] payload_sequence(input logic [9:0] cell_id);
    payload_sequence = PSEQ_X1;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if (cell_id[bit_index]) begin
        payload_sequence = payload_sequence ^ PSEQ_X2[bit_index];
      end
    end
  endfunction

  // Derive the decoder's sequence from the kept cell ID instead of storing 116 bits a context
  assign pseq = payload_sequence(ctx_cell_id[pseq_context]);

  logic [PSEQ_BITS-1:0]                         header_sequence;
  logic [3:0][PAYLOAD_SCRAMBLED_BITS-1:0]       segment;
  logic [3:0][PAYLOAD_SCRAMBLED_BITS-1:0]       scramble_difference;
  logic [2:0]                                   ssb_step;

  // Take the difference of the payload scrambling segments, shared by h and h + 4
  assign header_sequence = payload_sequence(ctx_cell_id[beat_header_context]);

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      segment[v] = header_sequence[v * PAYLOAD_SCRAMBLED_BITS +: PAYLOAD_SCRAMBLED_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_header_valid) begin
      ssb_step <= beat_header_step;
      for (int a = 0; a < 4; a++) begin
        scramble_difference[a] <= segment[a] ^ segment[2'(a) + beat_header_step[1:0]];
      end
    end
  end

  logic [3:0][CRC_BITS-1:0]                 scramble_crc;
  logic [HYPOTHESES-1:0][PAYLOAD_BITS-1:0]  payload_difference;
  logic [HYPOTHESES-1:0][CRC_BITS-1:0]      crc_difference;
  logic [HYPOTHESES-1:0][CODE_K-1:0]        message_difference;
  logic [HYPOTHESES-1:0][CODE_K-1:1]        info_difference;
  logic [HYPOTHESES-1:0][2:0]               timing_difference;

  // Find the CRC of each scrambling difference
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      scramble_crc[a] = '0;
      for (int n = 0; n < PAYLOAD_SCRAMBLED_BITS; n++) begin
        if (scramble_difference[a][n]) begin
          scramble_crc[a] = scramble_crc[a] ^ CRC_COLUMN[SCRAMBLED_POSITION[n]];
        end
      end
    end
  end

  // Add the timing bits and interleave onto the information bits
  always_comb begin
    for (int h = 0; h < HYPOTHESES; h++) begin
      timing_difference[h] = 3'(h) ^ (3'(h) + ssb_step);
      payload_difference[h] = '0;
      for (int n = 0; n < PAYLOAD_SCRAMBLED_BITS; n++) begin
        payload_difference[h][SCRAMBLED_POSITION[n]] = scramble_difference[h % 4][n];
      end
      payload_difference[h][POS_SFN3] = payload_difference[h][POS_SFN3] ^ timing_difference[h][2];
      payload_difference[h][POS_SFN2] = payload_difference[h][POS_SFN2] ^ timing_difference[h][1];
      payload_difference[h][POS_SFN1] = payload_difference[h][POS_SFN1] ^ timing_difference[h][0];

      crc_difference[h] = scramble_crc[h % 4];
      if (timing_difference[h][2]) begin
        crc_difference[h] = crc_difference[h] ^ CRC_COLUMN[POS_SFN3];
      end
      if (timing_difference[h][1]) begin
        crc_difference[h] = crc_difference[h] ^ CRC_COLUMN[POS_SFN2];
      end
      if (timing_difference[h][0]) begin
        crc_difference[h] = crc_difference[h] ^ CRC_COLUMN[POS_SFN1];
      end

      message_difference[h] = {crc_difference[h], payload_difference[h]};
      for (int k = 1; k < CODE_K; k++) begin
        info_difference[h][k] = message_difference[h][CODE_INTERLEAVER[k]];
      end
    end
  end

  // The half-frame bit is the same in every period, so information bit 0
  // never differs and is left out.
  logic [HYPOTHESES-1:0][CODE_K-1:1] ssb_difference;

  logic                     stage1_valid;
  logic [UPPER_GROUPS-1:0]  stage1_cover;
  logic [1:0]               stage1_context;
  logic [5:0]               stage1_word;
  logic [63:0]              stage1_llr;
  logic [7:0]               stage1_take;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_first) begin
      ssb_difference <= info_difference;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= beat_valid;
    end
  end

  // Decode which information positions can reach the word
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      for (int g = 0; g < UPPER_GROUPS; g++) begin
        stage1_cover[g] <= ((beat_word & ~UPPER_VALUE[g]) == 6'd0);
      end
      stage1_context <= beat_context;
      stage1_word <= beat_word;
      stage1_llr <= beat_llr;
      stage1_take <= beat_take;
    end
  end

  logic                              stage2_valid;
  logic [HYPOTHESES-1:0][LANES-1:0]  stage2_column;
  logic [1:0]                        stage2_context;
  logic [5:0]                        stage2_word;
  logic [63:0]                       stage2_llr;
  logic [7:0]                        stage2_take;
  logic [HYPOTHESES-1:0][LANES-1:0]  column;
  logic [HYPOTHESES-1:0][LANES-1:0]  flip;

  // Sum the covering bits by their lower three index bits
  always_comb begin
    for (int h = 0; h < HYPOTHESES; h++) begin
      for (int b = 0; b < LANES; b++) begin
        column[h][b] = 1'b0;
        for (int k = 1; k < CODE_K; k++) begin
          if ((INFO_POSITION[k] % LANES) == b) begin
            column[h][b] = column[h][b] ^ (ssb_difference[h][k] & stage1_cover[upper_group(k)]);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2_column <= column;
      stage2_context <= stage1_context;
      stage2_word <= stage1_word;
      stage2_llr <= stage1_llr;
      stage2_take <= stage1_take;
    end
  end

  // Finish with the eight-point polar transform across the lanes
  always_comb begin
    for (int h = 0; h < HYPOTHESES; h++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        flip[h][lane] = 1'b0;
        for (int b = 0; b < LANES; b++) begin
          if ((b & lane) == lane) begin
            flip[h][lane] = flip[h][lane] ^ stage2_column[h][b];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      masked_valid <= 1'b0;
    end else begin
      masked_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      masked_context <= stage2_context;
      masked_word <= stage2_word;
      masked_llr <= stage2_llr;
      masked_take <= stage2_take;
      masked_flip <= flip;
    end
  end

endmodule
