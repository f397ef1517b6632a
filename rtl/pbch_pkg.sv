// PBCH coding constants

package pbch_pkg;

  // code sizes
  localparam int CODE_N = 512;
  localparam int CODE_K = 56;
  localparam int PAYLOAD_BITS = 32;
  localparam int RATE_MATCHED_E = 864;
  localparam int SSB_BEATS = 108;
  localparam int FIRST_REPEAT_BEAT = 64;
  localparam int LANES = 8;
  localparam int LLR_BITS = 8;
  localparam int METRIC_BITS = 16;
  localparam int CONTEXTS = 4;
  localparam int HYPOTHESES = 8;
  localparam int BANK_WORDS_PER_HYPOTHESIS = 64;

  // sub-block interleaver pattern P(i), TS 38.212 section 5.4.1.1, Table 5.4.1.1-1
  localparam int SUBBLOCK_P [32] = '{
    0, 1, 2, 4, 3, 5, 6, 7, 8, 16, 9, 17, 10, 18, 11, 19,
    12, 20, 13, 21, 14, 22, 15, 23, 24, 25, 26, 28, 27, 29, 30, 31
  };

  // payload interleaver pattern G(j), TS 38.212 section 7.1.1, Table 7.1.1-1
  localparam int PAYLOAD_G [32] = '{
    16, 23, 18, 17, 8, 30, 10, 6, 24, 7, 0, 5, 3, 2, 1, 4,
    9, 11, 12, 13, 14, 15, 19, 20, 21, 22, 25, 26, 27, 28, 29, 31
  };

  // Input bit interleaver for K = 56, Pi(k) of TS 38.212 section 5.3.1.1, taken from
  // Table 5.3.1.1-1 by keeping the entries of at least 164 - 56 and subtracting 108.
  localparam int CODE_INTERLEAVER [56] = '{
    0, 2, 3, 5, 7, 10, 11, 12, 14, 15, 18, 19, 21, 24, 26, 30,
    31, 32, 1, 4, 6, 8, 13, 16, 20, 22, 25, 27, 33, 9, 17, 23,
    28, 34, 29, 35, 36, 37, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47,
    48, 49, 50, 51, 52, 53, 54, 55
  };

  // Information positions for N = 512, K = 56 in ascending order: the 56 most reliable
  // indices below 512 of the polar sequence, TS 38.212 section 5.3.1.2, Table 5.3.1.2-1.
  localparam int INFO_POSITION [56] = '{
    247, 253, 254, 255, 367, 375, 379, 381, 382, 383, 415, 431, 439, 441, 443, 444,
    445, 446, 447, 463, 469, 470, 471, 473, 474, 475, 476, 477, 478, 479, 483, 485,
    486, 487, 489, 490, 491, 492, 493, 494, 495, 497, 498, 499, 500, 501, 502, 503,
    504, 505, 506, 507, 508, 509, 510, 511
  };

  // CRC24C generator without the x^24 term, TS 38.212 section 5.1
  localparam logic [23:0] CRC24C_POLY = 24'hB2B117;

  // Interleaved payload positions of the timing bits: G(6) to G(10) hold
  // SFN[3], SFN[2], SFN[1], SFN[0] and the half-frame bit.
  localparam int POS_SFN3 = 10;
  localparam int POS_SFN2 = 6;
  localparam int POS_SFN1 = 24;
  localparam int POS_SFN0 = 7;
  localparam int POS_HALF_FRAME = 0;

  // Information bit index k (decoding order) of the same bits, where Pi(k) equals the position
  localparam int INFO_SFN3 = 5;
  localparam int INFO_SFN2 = 20;
  localparam int INFO_SFN1 = 13;
  localparam int INFO_SFN0 = 4;
  localparam int INFO_HALF_FRAME = 0;

  // Payload bits that TS 38.212 section 7.1.2 leaves unscrambled for Lmax 4 and 8
  localparam logic [31:0] PAYLOAD_UNSCRAMBLED = (32'd1 << POS_SFN2) | (32'd1 << POS_SFN1) | (32'd1 << POS_HALF_FRAME);
  localparam int PAYLOAD_SCRAMBLED_BITS = 29;

  // Gold sequence start offset, TS 38.211 section 5.2.1
  localparam int GOLD_NC = 1600;

  // Step the first m-sequence n times from its fixed start.
  function automatic logic [30:0] gold_x1_state(input int steps);
    logic [30:0] state;
    state = 31'd1;
    for (int step = 0; step < steps; step++) begin
      state = {state[3] ^ state[0], state[30:1]};
    end
    return state;
  endfunction

  // Step the second m-sequence n times from a start of one set bit.
  function automatic logic [30:0] gold_x2_column(input int steps, input int init_bit);
    logic [30:0] state;
    state = 31'd1 << init_bit;
    for (int step = 0; step < steps; step++) begin
      state = {state[3] ^ state[2] ^ state[1] ^ state[0], state[30:1]};
    end
    return state;
  endfunction

endpackage
