// PBCH combiner and accumulation banks

module pbch_combiner
  import pbch_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 masked_valid,
  input  logic [1:0]           masked_context,
  input  logic [5:0]           masked_word,
  input  logic [63:0]          masked_llr,
  input  logic [7:0]           masked_take,
  input  logic [63:0]          masked_flip,

  input  logic                 stream_held,

  input  logic                 start_request,
  input  logic [1:0]           start_context,
  output logic                 start_accept,
  output logic                 stream_hold,
  output logic                 clear_busy,

  input  logic                 load_request,
  input  logic                 loads_owed,
  input  logic [1:0]           load_context,
  input  logic [2:0]           load_hypothesis,
  output logic                 load_valid,
  output logic [63:0]          load_data,

  output logic [CONTEXTS-1:0]  evt_clip,
  output logic                 active
);

  localparam int BANKS = 2 * HYPOTHESES;
  localparam logic [5:0] LAST_WORD = 6'(BANK_WORDS_PER_HYPOTHESIS - 1);

  // Add a flipped LLR with saturation, and set the top bit where the sum clipped
  function automatic logic [8:0] accumulate(input logic [7:0] stored, input logic [7:0] llr, input logic flip);
    logic signed [8:0] stored_wide;
    logic signed [8:0] operand;
    logic signed [8:0] sum;
    stored_wide = {stored[7], stored};
    operand = {llr[7], llr} ^ {9{flip}};
    sum = stored_wide + operand + {8'd0, flip};
    if (sum > 9'sd127) begin
      accumulate = {1'b1, 8'h7F};
    end else if (sum < -9'sd127) begin
      accumulate = {1'b1, 8'h81};
    end else begin
      accumulate = {1'b0, sum[7:0]};
    end
  endfunction

  function automatic logic [63:0] take_lanes(input logic [7:0] take);
    for (int h = 0; h < HYPOTHESES; h++) begin
      take_lanes[8 * h +: 8] = {8{take[h]}};
    end
  endfunction

  function automatic logic [CONTEXTS-1:0] context_select(input logic [1:0] context_index);
    context_select = '0;
    context_select[context_index] = 1'b1;
  endfunction

  logic [BANKS-1:0]              read_enable;
  logic [6:0]                    read_address;
  logic [BANKS-1:0][63:0]        read_data;
  logic [BANKS-1:0]              write_enable;
  logic [6:0]                    write_address;
  logic [HYPOTHESES-1:0][63:0]   write_data;

  logic       clearing;
  logic       loading;
  logic [5:0] sequence_count;
  logic [1:0] clear_context;
  logic [1:0] load_context_held;
  logic [2:0] load_hypothesis_held;
  logic       load_served;
  logic       load_pending;
  logic       start_ready;
  logic       pipeline_busy;
  logic       grant;
  logic       grant_clear;
  logic       grant_load;
  logic       sequence_end;

  logic        accumulate_valid;
  logic [1:0]  accumulate_context;
  logic [5:0]  accumulate_word;
  logic [63:0] accumulate_llr;
  logic [7:0]  accumulate_take;
  logic [63:0] accumulate_flip;

  logic                        read_high;
  logic                        read_load;
  logic [HYPOTHESES-1:0][63:0] read_word;

  logic        add_valid;
  logic [1:0]  add_context;
  logic [5:0]  add_word;
  logic [63:0] add_llr;
  logic [7:0]  add_take;
  logic [63:0] add_flip;
  logic        load_word_ready;

  logic [HYPOTHESES-1:0][63:0]       sum;
  logic [HYPOTHESES-1:0][LANES-1:0]  lane_clip;
  logic [HYPOTHESES-1:0][LANES-1:0]  clip_lane;
  logic                              clip_valid;
  logic [7:0]                        clip_take;
  logic [1:0]                        clip_context;

  // Hold a start of the decoding context until the decoder has loaded the
  // last hypothesis of its command, so that no result of that command reads
  // cleared words or another cell's LLRs
  assign start_ready = start_request & ~(loads_owed & (load_context == start_context));

  // Grant a clear or a load only between SSBs, with the stream drained. The
  // last beat's write reaches its bank one edge before a clear's first write
  // or a load's first read.
  assign load_pending = load_request & !load_served;
  assign pipeline_busy = accumulate_valid | add_valid;
  assign grant = !clearing & !loading & stream_hold & stream_held & !pipeline_busy;
  assign grant_clear = grant & start_ready;
  assign grant_load = grant & !start_ready & load_pending;
  assign sequence_end = (sequence_count == LAST_WORD);
  assign clear_busy = start_request | clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      loading <= 1'b0;
      load_served <= 1'b0;
      start_accept <= 1'b0;
      stream_hold <= 1'b0;
      sequence_count <= '0;
    end else begin
      start_accept <= grant_clear;
      stream_hold <= start_ready | load_pending | clearing | loading;

      if (grant_clear) begin
        clearing <= 1'b1;
      end else if (sequence_end) begin
        clearing <= 1'b0;
      end

      if (grant_load) begin
        loading <= 1'b1;
      end else if (sequence_end) begin
        loading <= 1'b0;
      end

      // Serve a load once per request, because the decoder holds the request until its last word.
      load_served <= (load_served | (loading & sequence_end)) & load_request;

      if (grant) begin
        sequence_count <= '0;
      end else if (clearing || loading) begin
        sequence_count <= sequence_count + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_clear) begin
      clear_context <= start_context;
    end
    if (grant_load) begin
      load_context_held <= load_context;
      load_hypothesis_held <= load_hypothesis;
    end
  end

  // Drive the read ports from the mask generator's beat or the load sequence
  assign read_address = loading ? {load_context_held[0], sequence_count[0], sequence_count[5:1]}
                                : {masked_context[0], masked_word};

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (loading) begin
        read_enable[bank] = ({load_hypothesis_held, load_context_held[1]} == 4'(bank));
      end else begin
        read_enable[bank] = masked_valid & masked_take[bank / 2] & (masked_context[1] == bank[0]);
      end
    end
  end

  // Follow the beat and the load through the bank read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulate_valid <= 1'b0;
      read_load <= 1'b0;
    end else begin
      accumulate_valid <= masked_valid;
      read_load <= loading;
    end
  end

  always_ff @(posedge clk) begin
    if (masked_valid || loading) begin
      read_high <= loading ? load_context_held[1] : masked_context[1];
    end
    if (masked_valid) begin
      accumulate_context <= masked_context;
      accumulate_word <= masked_word;
      accumulate_llr <= masked_llr;
      accumulate_take <= masked_take;
      accumulate_flip <= masked_flip;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      load_word_ready <= 1'b0;
    end else begin
      add_valid <= accumulate_valid;
      load_word_ready <= read_load;
    end
  end

  // Register the read words. They and the write words load on every edge of
  // the gated trunk, because an enable would fan out to 512 registers.
  always_ff @(posedge clk) begin
    for (int h = 0; h < HYPOTHESES; h++) begin
      read_word[h] <= read_high ? read_data[2 * h + 1] : read_data[2 * h];
    end
  end

  always_ff @(posedge clk) begin
    if (accumulate_valid) begin
      add_context <= accumulate_context;
      add_word <= accumulate_word;
      add_llr <= accumulate_llr;
      add_take <= accumulate_take;
      add_flip <= accumulate_flip;
    end
  end

  // Flip, add and saturate every lane of every hypothesis
  always_comb begin
    for (int h = 0; h < HYPOTHESES; h++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        {lane_clip[h][lane], sum[h][8 * lane +: 8]} = accumulate(read_word[h][8 * lane +: 8],
                                                                 add_llr[8 * lane +: 8],
                                                                 add_flip[8 * h + lane]);
      end
    end
  end

  // Register the write words, or zeros while a context is cleared
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
      clip_valid <= 1'b0;
    end else begin
      clip_valid <= add_valid;
      for (int h = 0; h < HYPOTHESES; h++) begin
        if (clearing) begin
          write_enable[2 * h] <= !clear_context[1];
          write_enable[2 * h + 1] <= clear_context[1];
        end else begin
          write_enable[2 * h] <= add_valid & add_take[h] & !add_context[1];
          write_enable[2 * h + 1] <= add_valid & add_take[h] & add_context[1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    write_data <= clearing ? '0 : sum;
    write_address <= clearing ? {clear_context[0], sequence_count} : {add_context[0], add_word};
    clip_lane <= lane_clip;
    if (add_valid) begin
      clip_take <= add_take;
      clip_context <= add_context;
    end
  end

  // Pulse the beat's context when any written lane clipped. The lane flags
  // are registered before they are combined to keep the OR off the adders' path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_clip <= '0;
    end else begin
      evt_clip <= (clip_valid && (|(clip_lane & take_lanes(clip_take)))) ? context_select(clip_context) : '0;
    end
  end

  // Hand the loaded words to the decoder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= load_word_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (load_word_ready) begin
      load_data <= read_word[load_hypothesis_held];
    end
  end

  // Keep the combiner clock running while anything is pending or in flight
  assign active = masked_valid | accumulate_valid | add_valid | (|write_enable) | (|evt_clip)
                  | start_request | stream_hold | clearing | loading | load_word_ready
                  | load_valid | load_request | load_served;

  // Place hypothesis h of contexts 0 and 1 in bank 2h, of contexts 2 and 3 in bank 2h + 1
  pbch_regfile_128x64 u_bank_0 (
    .read_clk      (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address),
    .read_data     (read_data[0]),
    .write_clk     (clk),
    .write_enable  (write_enable[0]),
    .write_address (write_address),
    .write_data    (write_data[0])
  );

  pbch_regfile_128x64 u_bank_1 (
    .read_clk      (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address),
    .read_data     (read_data[1]),
    .write_clk     (clk),
    .write_enable  (write_enable[1]),
    .write_address (write_address),
    .write_data    (write_data[0])
  );

  pbch_regfile_128x64 u_bank_2 (
    .read_clk      (clk),
    .read_enable   (read_enable[2]),
    .read_address  (read_address),
    .read_data     (read_data[2]),
    .write_clk     (clk),
    .write_enable  (write_enable[2]),
    .write_address (write_address),
    .write_data    (write_data[1])
  );

  pbch_regfile_128x64 u_bank_3 (
    .read_clk      (clk),
    .read_enable   (read_enable[3]),
    .read_address  (read_address),
    .read_data     (read_data[3]),
    .write_clk     (clk),
    .write_enable  (write_enable[3]),
    .write_address (write_address),
    .write_data    (write_data[1])
  );

  pbch_regfile_128x64 u_bank_4 (
    .read_clk      (clk),
    .read_enable   (read_enable[4]),
    .read_address  (read_address),
    .read_data     (read_data[4]),
    .write_clk     (clk),
    .write_enable  (write_enable[4]),
    .write_address (write_address),
    .write_data    (write_data[2])
  );

  pbch_regfile_128x64 u_bank_5 (
    .read_clk      (clk),
    .read_enable   (read_enable[5]),
    .read_address  (read_address),
    .read_data     (read_data[5]),
    .write_clk     (clk),
    .write_enable  (write_enable[5]),
    .write_address (write_address),
    .write_data    (write_data[2])
  );

  pbch_regfile_128x64 u_bank_6 (
    .read_clk      (clk),
    .read_enable   (read_enable[6]),
    .read_address  (read_address),
    .read_data     (read_data[6]),
    .write_clk     (clk),
    .write_enable  (write_enable[6]),
    .write_address (write_address),
    .write_data    (write_data[3])
  );

  pbch_regfile_128x64 u_bank_7 (
    .read_clk      (clk),
    .read_enable   (read_enable[7]),
    .read_address  (read_address),
    .read_data     (read_data[7]),
    .write_clk     (clk),
    .write_enable  (write_enable[7]),
    .write_address (write_address),
    .write_data    (write_data[3])
  );

  pbch_regfile_128x64 u_bank_8 (
    .read_clk      (clk),
    .read_enable   (read_enable[8]),
    .read_address  (read_address),
    .read_data     (read_data[8]),
    .write_clk     (clk),
    .write_enable  (write_enable[8]),
    .write_address (write_address),
    .write_data    (write_data[4])
  );

  pbch_regfile_128x64 u_bank_9 (
    .read_clk      (clk),
    .read_enable   (read_enable[9]),
    .read_address  (read_address),
    .read_data     (read_data[9]),
    .write_clk     (clk),
    .write_enable  (write_enable[9]),
    .write_address (write_address),
    .write_data    (write_data[4])
  );

  pbch_regfile_128x64 u_bank_10 (
    .read_clk      (clk),
    .read_enable   (read_enable[10]),
    .read_address  (read_address),
    .read_data     (read_data[10]),
    .write_clk     (clk),
    .write_enable  (write_enable[10]),
    .write_address (write_address),
    .write_data    (write_data[5])
  );

  pbch_regfile_128x64 u_bank_11 (
    .read_clk      (clk),
    .read_enable   (read_enable[11]),
    .read_address  (read_address),
    .read_data     (read_data[11]),
    .write_clk     (clk),
    .write_enable  (write_enable[11]),
    .write_address (write_address),
    .write_data    (write_data[5])
  );

  pbch_regfile_128x64 u_bank_12 (
    .read_clk      (clk),
    .read_enable   (read_enable[12]),
    .read_address  (read_address),
    .read_data     (read_data[12]),
    .write_clk     (clk),
    .write_enable  (write_enable[12]),
    .write_address (write_address),
    .write_data    (write_data[6])
  );

  pbch_regfile_128x64 u_bank_13 (
    .read_clk      (clk),
    .read_enable   (read_enable[13]),
    .read_address  (read_address),
    .read_data     (read_data[13]),
    .write_clk     (clk),
    .write_enable  (write_enable[13]),
    .write_address (write_address),
    .write_data    (write_data[6])
  );

  pbch_regfile_128x64 u_bank_14 (
    .read_clk      (clk),
    .read_enable   (read_enable[14]),
    .read_address  (read_address),
    .read_data     (read_data[14]),
    .write_clk     (clk),
    .write_enable  (write_enable[14]),
    .write_address (write_address),
    .write_data    (write_data[7])
  );

  pbch_regfile_128x64 u_bank_15 (
    .read_clk      (clk),
    .read_enable   (read_enable[15]),
    .read_address  (read_address),
    .read_data     (read_data[15]),
    .write_clk     (clk),
    .write_enable  (write_enable[15]),
    .write_address (write_address),
    .write_data    (write_data[7])
  );

endmodule
