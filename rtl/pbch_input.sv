// PBCH LLR input unit

module pbch_input
  import pbch_pkg::*;
(
  input  logic                      clk_free,
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      llr_valid,
  output logic                      llr_ready,
  input  logic [63:0]               llr_data,
  input  logic                      llr_first,
  input  logic [9:0]                llr_cell_id,
  input  logic [2:0]                llr_ssb_index,
  input  logic [1:0]                llr_context,

  input  logic [CONTEXTS-1:0][1:0]  cfg_period,
  input  logic [CONTEXTS-1:0]       cfg_lmax8,

  input  logic                      start_request,
  input  logic [1:0]                start_context,
  input  logic                      start_accept,
  input  logic                      period_request,
  input  logic [1:0]                period_context,
  input  logic [3:0]                period_value,
  output logic                      period_accept,

  input  logic                      stream_hold,
  output logic                      stream_held,

  output logic                      beat_header_valid,
  output logic [1:0]                beat_header_context,
  output logic [2:0]                beat_header_step,
  output logic                      beat_valid,
  output logic                      beat_first,
  output logic [1:0]                beat_context,
  output logic [5:0]                beat_word,
  output logic [63:0]               beat_llr,
  output logic [7:0]                beat_take,

  output logic [CONTEXTS-1:0][9:0]  ctx_cell_id,
  output logic [CONTEXTS-1:0][2:0]  ctx_ssb_index,
  output logic [CONTEXTS-1:0]       ctx_captured,
  output logic [CONTEXTS-1:0]       ctx_invalid,
  output logic [CONTEXTS-1:0]       ctx_in_progress,
  output logic [CONTEXTS-1:0][3:0]  ctx_period,
  output logic [CONTEXTS-1:0][7:0]  ctx_take,

  output logic [CONTEXTS-1:0]       evt_mismatch,
  output logic [CONTEXTS-1:0]       evt_out_of_range,
  output logic [CONTEXTS-1:0]       evt_cut_short,
  output logic [CONTEXTS-1:0]       evt_ssb_start,
  output logic                      evt_stray_beat,

  output logic                      active
);

  // A beat moves from capture to the mask generator's output in this many
  // edges of the front clock.
  localparam int FRONT_STAGES = 5;

  // The SSB start pulse is delayed to coincide with the combiner's clip pulse
  // for the first beat, so that a clip from the end of the previous SSB lands
  // before the clear and is not carried into the new SSB.
  localparam int START_DELAY = 8;

  // Tabulate the Gold sequence states at offset 1600 + nu x 864
  function automatic logic [7:0][30:0] gold_x1_starts();
    for (int nu = 0; nu < 8; nu++) begin
      gold_x1_starts[nu] = gold_x1_state(GOLD_NC + nu * RATE_MATCHED_E);
    end
  endfunction

  function automatic logic [7:0][9:0][30:0] gold_x2_starts();
    for (int nu = 0; nu < 8; nu++) begin
      for (int bit_index = 0; bit_index < 10; bit_index++) begin
        gold_x2_starts[nu][bit_index] = gold_x2_column(GOLD_NC + nu * RATE_MATCHED_E, bit_index);
      end
    end
  endfunction

  localparam logic [7:0][30:0]       GOLD_X1_START = gold_x1_starts();
  localparam logic [7:0][9:0][30:0]  GOLD_X2_START = gold_x2_starts();

  // Scale the period index to the SFN[3:1] step k f
  function automatic logic [5:0] period_step(input logic [3:0] period, input logic [1:0] code);
    case (code)
      2'd0:    period_step = {2'b00, period};
      2'd1:    period_step = {1'b0, period, 1'b0};
      default: period_step = {period, 2'b00};
    endcase
  endfunction

  // Mark the hypotheses h with h + k f <= 7
  function automatic logic [7:0] hypotheses_taking(input logic [5:0] step);
    for (int h = 0; h < HYPOTHESES; h++) begin
      hypotheses_taking[h] = (step <= 6'(7 - h));
    end
  endfunction

  // Step both m-sequences by eight positions
  function automatic logic [30:0] x1_step8(input logic [30:0] state);
    x1_step8[22:0] = state[30:8];
    for (int m = 0; m < 8; m++) begin
      x1_step8[23 + m] = state[m + 3] ^ state[m];
    end
  endfunction

  function automatic logic [30:0] x2_step8(input logic [30:0] state);
    x2_step8[22:0] = state[30:8];
    for (int m = 0; m < 8; m++) begin
      x2_step8[23 + m] = state[m + 3] ^ state[m + 2] ^ state[m + 1] ^ state[m];
    end
  endfunction

  // Clamp to -127 and negate where the scrambling bit is set
  function automatic logic [7:0] descramble(input logic [7:0] llr, input logic flip);
    logic [7:0] clamped;
    clamped = (llr == 8'h80) ? 8'h81 : llr;
    descramble = flip ? -clamped : clamped;
  endfunction

  function automatic logic [CONTEXTS-1:0] context_select(input logic [1:0] context_index);
    context_select = '0;
    context_select[context_index] = 1'b1;
  endfunction

  logic        capture;
  logic        capture_valid;
  logic        capture_first;
  logic        capture_in_ssb;
  logic [6:0]  capture_index;
  logic [63:0] capture_llr;
  logic [9:0]  capture_cell_id;
  logic [2:0]  capture_ssb_index;
  logic [2:0]  capture_nu;
  logic [1:0]  capture_context;

  logic        stream_open;
  logic [6:0]  stream_count;
  logic        open_next;
  logic [6:0]  count_next;

  logic [FRONT_STAGES:1] drain;

  // Track SSBs on the stream, accepted or not
  assign capture = llr_valid & llr_ready;

  always_comb begin
    open_next = stream_open;
    count_next = stream_count;
    if (capture) begin
      if (llr_first) begin
        open_next = 1'b1;
        count_next = 7'd1;
      end else if (stream_open) begin
        open_next = (stream_count != 7'(SSB_BEATS - 1));
        count_next = stream_count + 7'd1;
      end
    end
  end

  // Capture a beat and keep ready low only between SSBs
  always_ff @(posedge clk_free) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      stream_open <= 1'b0;
      stream_count <= '0;
      llr_ready <= 1'b0;
    end else begin
      capture_valid <= capture;
      stream_open <= open_next;
      stream_count <= count_next;
      llr_ready <= !(stream_hold && !open_next);
    end
  end

  // Load the capture registers on every offered beat, and let capture_valid mark the beats taken
  always_ff @(posedge clk_free) begin
    if (llr_valid) begin
      capture_first <= llr_first;
      capture_in_ssb <= llr_first | stream_open;
      capture_index <= llr_first ? 7'd0 : stream_count;
      capture_llr <= llr_data;
      capture_cell_id <= llr_cell_id;
      capture_ssb_index <= llr_ssb_index;
      capture_nu <= cfg_lmax8[llr_context] ? llr_ssb_index : {1'b0, llr_ssb_index[1:0]};
      capture_context <= llr_context;
    end
  end

  // Grant the hold once no SSB is open and the last beat has left the mask generator
  assign stream_held = stream_hold & !llr_ready & !capture_valid & ~|drain;

  logic       ssb_accepted;
  logic [1:0] ssb_context;
  logic [2:0] ssb_step;
  logic [7:0] ssb_take;

  logic [1:0] header_context;
  logic [5:0] header_period_step;
  logic [7:0] header_take;
  logic [2:0] header_step;
  logic       header_seen;
  logic       header_invalid;
  logic       header_mismatch;
  logic       header_out_of_range;
  logic       header_accept;
  logic       cut_short;
  logic       beat_forward;
  logic       period_write;

  // List the hypotheses that take each context's next period
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      ctx_take[c] = hypotheses_taking(period_step(ctx_period[c], cfg_period[c]));
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      ctx_in_progress[c] = ssb_accepted && (ssb_context == 2'(c));
    end
  end

  // Judge a new header
  assign header_context = capture_context;
  assign header_period_step = period_step(ctx_period[header_context], cfg_period[header_context]);
  assign header_take = hypotheses_taking(header_period_step);
  assign header_step = header_period_step[2:0];
  assign header_seen = capture_valid & capture_first;
  assign cut_short = header_seen & ssb_accepted;
  assign header_invalid = ctx_invalid[header_context] | (cut_short && (ssb_context == header_context));
  assign header_mismatch = ctx_captured[header_context]
                           & ((capture_cell_id != ctx_cell_id[header_context])
                              | (capture_ssb_index != ctx_ssb_index[header_context]));
  assign header_out_of_range = (header_period_step > 6'd7);
  assign header_accept = header_seen & !header_invalid & !header_mismatch & !header_out_of_range;

  assign beat_forward = header_accept | (capture_valid & !capture_first & capture_in_ssb & ssb_accepted);
  assign period_write = period_request & !period_accept;

  // Keep the open SSB's context and what it takes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ssb_accepted <= 1'b0;
    end else if (header_seen) begin
      ssb_accepted <= header_accept;
    end else if (beat_forward && (capture_index == 7'(SSB_BEATS - 1))) begin
      ssb_accepted <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header_accept) begin
      ssb_context <= header_context;
      ssb_step <= header_step;
      ssb_take <= header_take;
    end
  end

  // Update the context state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_cell_id <= '0;
      ctx_ssb_index <= '0;
      ctx_captured <= '0;
      ctx_invalid <= '0;
      ctx_period <= '0;
      period_accept <= 1'b0;
    end else begin
      period_accept <= period_write;
      for (int c = 0; c < CONTEXTS; c++) begin
        // A period write can only meet a start's reset when it was written
        // after the START, so the write wins.
        if (period_write && (period_context == 2'(c))) begin
          ctx_period[c] <= period_value;
        end else if (start_accept && (start_context == 2'(c))) begin
          ctx_period[c] <= '0;
        end else if (header_accept && (header_context == 2'(c))) begin
          ctx_period[c] <= ctx_period[c] + 4'd1;
        end

        if (start_accept && (start_context == 2'(c))) begin
          ctx_captured[c] <= 1'b0;
          ctx_invalid[c] <= 1'b0;
        end else begin
          if (header_accept && (header_context == 2'(c)) && !ctx_captured[c]) begin
            ctx_captured[c] <= 1'b1;
            ctx_cell_id[c] <= capture_cell_id;
            ctx_ssb_index[c] <= capture_ssb_index;
          end

          if (cut_short && (ssb_context == 2'(c))) begin
            ctx_invalid[c] <= 1'b1;
          end
        end
      end
    end
  end

  logic        forward_valid;
  logic        forward_first;
  logic [1:0]  forward_context;
  logic [5:0]  forward_word;
  logic [63:0] forward_llr;
  logic [2:0]  forward_step;
  logic [7:0]  forward_take;
  logic [30:0] gold_x1;
  logic [30:0] gold_x2;
  logic [30:0] jump_x2;
  logic [4:0]  subblock;

  // Start the Gold sequence at the header's offset
  always_comb begin
    jump_x2 = '0;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      if (capture_cell_id[bit_index]) begin
        jump_x2 = jump_x2 ^ GOLD_X2_START[capture_nu][bit_index];
      end
    end
  end

  // Map the beat to its bank word
  assign subblock = 5'(SUBBLOCK_P[capture_index[5:1]]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else begin
      forward_valid <= beat_forward;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      forward_first <= capture_first;
      forward_context <= capture_first ? header_context : ssb_context;
      forward_step <= capture_first ? header_step : ssb_step;
      forward_take <= capture_first ? header_take : ssb_take;
      forward_word <= {subblock, capture_index[0]};
      forward_llr <= capture_llr;
      gold_x1 <= capture_first ? GOLD_X1_START[capture_nu] : x1_step8(gold_x1);
      gold_x2 <= capture_first ? jump_x2 : x2_step8(gold_x2);
    end
  end

  // Give the mask generator the SSB's header a stage ahead of its first beat
  assign beat_header_valid = forward_valid & forward_first;
  assign beat_header_context = forward_context;
  assign beat_header_step = forward_step;

  // Descramble
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= forward_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (forward_valid) begin
      beat_first <= forward_first;
      beat_context <= forward_context;
      beat_word <= forward_word;
      beat_take <= forward_take;
      for (int lane = 0; lane < LANES; lane++) begin
        beat_llr[8 * lane +: 8] <= descramble(forward_llr[8 * lane +: 8], gold_x1[lane] ^ gold_x2[lane]);
      end
    end
  end

  logic [START_DELAY-1:0]      start_pending;
  logic [START_DELAY-1:0][1:0] start_pending_context;

  // Report drops, cuts, stray beats and SSB starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_mismatch <= '0;
      evt_out_of_range <= '0;
      evt_cut_short <= '0;
      evt_stray_beat <= 1'b0;
      evt_ssb_start <= '0;
      start_pending <= '0;
    end else begin
      evt_mismatch <= (header_seen && !header_invalid && header_mismatch) ? context_select(header_context) : '0;
      evt_out_of_range <= (header_seen && !header_invalid && header_out_of_range) ? context_select(header_context) : '0;
      evt_cut_short <= cut_short ? context_select(ssb_context) : '0;
      evt_stray_beat <= capture_valid & !capture_in_ssb;
      start_pending <= {start_pending[START_DELAY-2:0], header_accept};
      evt_ssb_start <= start_pending[START_DELAY-1] ? context_select(start_pending_context[START_DELAY-1]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    start_pending_context <= {start_pending_context[START_DELAY-2:0], header_context};
  end

  // Follow each beat through the mask generator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= '0;
    end else begin
      drain <= {drain[FRONT_STAGES-1:1], capture_valid};
    end
  end

  // Keep the front clock running while anything is in flight. The drain also
  // covers the events of a captured beat, and a request stays up through its accept.
  assign active = capture_valid | (|drain) | (|start_pending) | (|evt_ssb_start) | period_request | start_request;

endmodule
