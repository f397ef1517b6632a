// PBCH list SC decoder

module pbch_list_decoder #(
  parameter int LIST_SIZE = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         decode_request,
  input  logic [1:0]   decode_context,
  input  logic [7:0]   decode_mask,
  output logic         decode_accept,
  output logic         busy,
  output logic         loads_owed,
  input  logic [3:0]   cfg_sfn0_known,
  input  logic [3:0]   cfg_sfn0,
  input  logic [3:0]   cfg_half_frame_known,
  input  logic [3:0]   cfg_half_frame,

  output logic [1:0]   pseq_context,
  input  logic [115:0] pseq,

  output logic         load_request,
  output logic [1:0]   load_context,
  output logic [2:0]   load_hypothesis,
  input  logic         load_valid,
  input  logic [63:0]  load_data,

  output logic         result_valid,
  input  logic         result_ready,
  output logic [31:0]  result_bits,
  output logic [31:0]  result_scramble,
  output logic [1:0]   result_context,
  output logic [2:0]   result_hypothesis,
  output logic [15:0]  result_metric,
  output logic         result_crc_ok,
  output logic [15:0]  decode_cycles,

  output logic         active
);

  import pbch_pkg::*;

  localparam int SLOT_BITS = $clog2(LIST_SIZE);

  // Wait three cycles after a step that reads SRAM, because its last write
  // lands three cycles after its last read and the next step reads it.
  localparam logic [2:0] SRAM_STEP_GAP = 3'd3;
  localparam logic [2:0] FLOP_STEP_GAP = 3'd1;
  localparam logic [2:0] SELECTION_GAP = 3'd4;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SETUP,
    STATE_LOAD,
    STATE_START,
    STATE_WALK,
    STATE_FINAL,
    STATE_RESULT
  } state_t;

  // Map each payload bit c_i to the decision k with Pi(k) = i
  function automatic logic [PAYLOAD_BITS-1:0][5:0] payload_source();
    logic [PAYLOAD_BITS-1:0][5:0] source;
    source = '0;
    for (int bit_index = 0; bit_index < CODE_K; bit_index++) begin
      if (CODE_INTERLEAVER[bit_index] < PAYLOAD_BITS) begin
        source[CODE_INTERLEAVER[bit_index]] = 6'(bit_index);
      end
    end
    return source;
  endfunction

  // Give the offset of every scrambled payload bit within its 29-bit segment
  function automatic logic [PAYLOAD_BITS-1:0][4:0] scramble_offset();
    logic [PAYLOAD_BITS-1:0][4:0] offset;
    int count;
    count = 0;
    offset = '0;
    for (int position = 0; position < PAYLOAD_BITS; position++) begin
      if (!PAYLOAD_UNSCRAMBLED[position]) begin
        offset[position] = 5'(count);
        count++;
      end
    end
    return offset;
  endfunction

  localparam logic [PAYLOAD_BITS-1:0][5:0] PAYLOAD_SOURCE = payload_source();
  localparam logic [PAYLOAD_BITS-1:0][4:0] SCRAMBLE_OFFSET = scramble_offset();

  state_t state;

  // Decode command
  logic       accept_now;
  logic [1:0] command_context;
  logic [7:0] hypotheses_left;
  logic [2:0] hypothesis;
  logic       sfn0_known;
  logic       sfn0;
  logic       half_frame_known;
  logic       half_frame;

  // Load
  logic        load_take;
  logic        load_last;
  logic [6:0]  load_count;
  logic        load_pending;
  logic [63:0] load_hold;
  logic        channel_nonzero;
  logic        counting;
  logic [15:0] cycle_count;

  // Known bits
  logic [31:0]       scramble_bits;
  logic [CODE_K-1:0] known_mask;
  logic [CODE_K-1:0] known_values;

  // Walk position
  logic [3:0]           level;
  logic                 use_g;
  logic [5:0]           step_index;
  logic [5:0]           index_final;
  logic                 step_fresh;
  logic [LIST_SIZE-1:0] paths_left;
  logic [LIST_SIZE-1:0] step_paths;
  logic [LIST_SIZE-1:0] step_path_onehot;
  logic [SLOT_BITS-1:0] step_path;
  logic [LIST_SIZE-1:0] paths_after;
  logic [8:0]           next_leaf;
  logic [5:0]           info_count;
  logic [2:0]           wait_count;
  logic                 walk_last;
  logic                 issue;
  logic                 sram_step;
  logic                 sram_issue;
  logic                 flop_issue;
  logic                 step_done;
  logic [3:0]           next_level_after_leaf;

  // Leaf classification at issue
  logic       leaf_is_info;
  logic       leaf_known;
  logic       leaf_value_now;
  logic       leaf_selects;

  // Paths
  logic [LIST_SIZE-1:0]                      path_active;
  logic [LIST_SIZE-1:0][15:0]                path_metric;
  logic [LIST_SIZE-1:0][15:0]                penalty_metric;
  logic [LIST_SIZE-1:0]                      hard_decision;
  logic [LIST_SIZE-1:0][CODE_K-1:0]          decisions;
  logic [LIST_SIZE-1:0][8:1][SLOT_BITS-1:0]  pointer;

  // Flip-flop step tags
  logic       flop_valid;
  logic [4:1] flop_write_level;
  logic       flop_second;
  logic       flop_leaf;
  logic       flop_leaf_selects;
  logic       flop_leaf_value;
  logic [5:0] flop_leaf_index;

  // SRAM step tags, one stage a cycle
  logic                 sram_word_second;
  logic [5:0]           sram_word;
  logic [4:0]           sram_child_word;
  logic [SLOT_BITS-1:0] sram_read_slot;
  logic [2:0]           read_valid;
  logic [2:0][3:0]      read_level;
  logic [2:0]           read_use_g;
  logic [2:0][SLOT_BITS-1:0] read_path;
  logic [2:0][5:0]      read_word;
  logic [2:0]           read_second;
  logic [2:0][4:0]      read_child_word;

  // SRAM ports
  logic        mem_a_enable;
  logic        mem_a_write;
  logic [7:0]  mem_a_address;
  logic [63:0] mem_a_read_data;
  logic        mem_b_enable;
  logic        mem_b_write;
  logic [7:0]  mem_b_address;
  logic [63:0] mem_b_read_data;
  logic        mem_c_enable;
  logic        mem_c_write;
  logic [6:0]  mem_c_address;
  logic [63:0] mem_c_read_data;
  logic [63:0] mem_write_data;
  logic [31:0] word_hold;
  logic [63:0] sram_read_data;

  // LLR units
  logic [LIST_SIZE-1:0][7:0] unit_first;
  logic [LIST_SIZE-1:0][7:0] unit_second;
  logic [LIST_SIZE-1:0]      unit_partial_sum;
  logic                      unit_use_g;
  logic [LIST_SIZE-1:0][7:0] unit_out;

  // Flip-flop stages
  logic [5:1]                stage_read_level;
  logic [LIST_SIZE-1:0][7:0] head_first;
  logic [LIST_SIZE-1:0][7:0] head_second;
  logic [LIST_SIZE-1:0][7:0] flop_first;
  logic [LIST_SIZE-1:0][7:0] flop_second_llr;
  logic [LIST_SIZE-1:0][SLOT_BITS-1:0] flop_pointer;

  // Partial sums
  logic [CODE_K-1:0]         flop_sum_mask;
  logic [LIST_SIZE-1:0]      flop_partial_sum;
  logic [9:6]                sram_level_onehot;
  logic [CODE_K-1:0]         sram_decisions;
  logic [3:0][CODE_K-1:0]    sram_sum_mask;
  logic [3:0]                sram_partial_sum;

  // Leaves and selection
  logic [LIST_SIZE-1:0][7:0]  leaf_llr;
  logic                       leaf_valid;
  logic                       leaf_selects_tag;
  logic                       leaf_value;
  logic [5:0]                 leaf_index;
  logic [LIST_SIZE-1:0][6:0]  leaf_magnitude;
  logic [LIST_SIZE-1:0][15:0] metric_sum;
  logic                       select_compare;
  logic                       select_apply;
  logic [5:0]                 select_index;
  logic                       rank_compare;
  logic [LIST_SIZE-1:0]                next_active;
  logic [LIST_SIZE-1:0]                next_bit;
  logic [LIST_SIZE-1:0][LIST_SIZE-1:0] copy_source;
  logic [LIST_SIZE-1:0][15:0]          next_metric;
  logic [LIST_SIZE-1:0][3:0]           path_rank;

  // Final choice
  logic                 final_ranked;
  logic [3:0]           final_order;
  logic [LIST_SIZE-1:0] chosen;
  logic                 next_order_exists;
  logic [CODE_K-1:0]    chosen_decisions;
  logic [15:0]          chosen_metric;
  logic                 chosen_pass;
  logic                 final_done;

  // Command and hypothesis sequence

  assign accept_now = (state == STATE_IDLE) & decode_request & ~decode_accept;
  assign busy = (state != STATE_IDLE);

  // Tell the combiner that a hypothesis of this command is still to be
  // loaded, so that a start of the same context waits for it
  assign loads_owed = (state == STATE_SETUP) | (state == STATE_LOAD) | (hypotheses_left != '0);
  assign active = busy | decode_request | decode_accept;

  assign pseq_context = command_context;
  assign load_context = command_context;
  assign load_hypothesis = hypothesis;
  assign result_context = command_context;
  assign result_hypothesis = hypothesis;

  // Step through the states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (accept_now && decode_mask != '0) begin
            state <= STATE_SETUP;
          end
        end
        STATE_SETUP: begin
          state <= STATE_LOAD;
        end
        STATE_LOAD: begin
          if (load_last) begin
            state <= STATE_START;
          end
        end
        STATE_START: begin
          state <= STATE_WALK;
        end
        STATE_WALK: begin
          if (walk_last && wait_count == '0) begin
            state <= STATE_FINAL;
          end
        end
        STATE_FINAL: begin
          if (final_done) begin
            state <= STATE_RESULT;
          end
        end
        STATE_RESULT: begin
          if (result_ready) begin
            state <= (hypotheses_left == '0) ? STATE_IDLE : STATE_SETUP;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Take a command and its context's configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_accept <= 1'b0;
      command_context <= '0;
      hypotheses_left <= '0;
      hypothesis <= '0;
      sfn0_known <= 1'b0;
      sfn0 <= 1'b0;
      half_frame_known <= 1'b0;
      half_frame <= 1'b0;
    end else begin
      decode_accept <= accept_now;
      if (accept_now) begin
        command_context <= decode_context;
        hypotheses_left <= decode_mask;
        sfn0_known <= cfg_sfn0_known[decode_context];
        sfn0 <= cfg_sfn0[decode_context];
        half_frame_known <= cfg_half_frame_known[decode_context];
        half_frame <= cfg_half_frame[decode_context];
      end

      // Pick the lowest hypothesis left
      if (state == STATE_SETUP) begin
        for (int candidate = HYPOTHESES - 1; candidate >= 0; candidate--) begin
          if (hypotheses_left[candidate]) begin
            hypothesis <= 3'(candidate);
          end
        end
        hypotheses_left <= hypotheses_left & (hypotheses_left - 8'd1);
      end
    end
  end

  // Channel load

  assign load_take = (state == STATE_LOAD) & load_valid & load_request;
  assign load_last = load_pending & (load_count == 7'd64);

  // Request the 64 bank words, and drop the request with the last one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_request <= 1'b0;
      load_count <= '0;
      load_pending <= 1'b0;
    end else begin
      load_pending <= load_take & load_count[0];
      if (state == STATE_SETUP) begin
        load_request <= 1'b1;
        load_count <= '0;
      end else if (load_take) begin
        load_count <= load_count + 7'd1;
        if (load_count == 7'd63) begin
          load_request <= 1'b0;
        end
      end
    end
  end

  // Hold the first word of each pair. Bank words w and w + 32 arrive
  // together and make SRAM words 2w and 2w + 1.
  always_ff @(posedge clk) begin
    if (load_take && !load_count[0]) begin
      load_hold <= load_data;
    end
  end

  // Note whether any channel LLR of the hypothesis is nonzero
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_nonzero <= 1'b0;
    end else if (state == STATE_SETUP) begin
      channel_nonzero <= 1'b0;
    end else if (load_take && (load_data != '0)) begin
      channel_nonzero <= 1'b1;
    end
  end

  // Count the cycles of a hypothesis from its first load word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counting <= 1'b0;
      cycle_count <= '0;
      decode_cycles <= '0;
    end else begin
      if (state == STATE_SETUP) begin
        counting <= 1'b0;
        cycle_count <= '0;
      end else if (counting || load_take) begin
        counting <= 1'b1;
        cycle_count <= cycle_count + 16'd1;
      end
      if (state == STATE_FINAL && final_done) begin
        decode_cycles <= cycle_count + 16'd1;
      end
    end
  end

  // Take the payload scrambling bits of v = h mod 4 and the known values
  always_comb begin
    for (int position = 0; position < PAYLOAD_BITS; position++) begin
      scramble_bits[position] = 1'b0;
      if (!PAYLOAD_UNSCRAMBLED[position]) begin
        scramble_bits[position] = pseq[32'(hypothesis[1:0]) * PAYLOAD_SCRAMBLED_BITS + 32'(SCRAMBLE_OFFSET[position])];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_scramble <= '0;
      known_mask <= '0;
      known_values <= '0;
    end else if (load_last) begin
      result_scramble <= scramble_bits;
      known_mask <= '0;
      known_values <= '0;
      known_mask[INFO_SFN3] <= 1'b1;
      known_mask[INFO_SFN2] <= 1'b1;
      known_mask[INFO_SFN1] <= 1'b1;
      known_mask[INFO_SFN0] <= sfn0_known;
      known_mask[INFO_HALF_FRAME] <= half_frame_known;
      known_values[INFO_SFN3] <= hypothesis[2] ^ scramble_bits[POS_SFN3];
      known_values[INFO_SFN2] <= hypothesis[1];
      known_values[INFO_SFN1] <= hypothesis[0];
      known_values[INFO_SFN0] <= sfn0_known & (sfn0 ^ scramble_bits[POS_SFN0]);
      known_values[INFO_HALF_FRAME] <= half_frame_known & half_frame;
    end
  end

  // Tree walk

  assign sram_step = (level >= 4'd6);
  assign issue = (state == STATE_WALK) & (wait_count == '0) & ~walk_last;
  assign sram_issue = issue & sram_step;
  assign flop_issue = issue & ~sram_step;

  // Give the last read (SRAM) or output (flip-flops) of a path in this step
  always_comb begin
    case (level)
      4'd9:    index_final = 6'd63;
      4'd8:    index_final = 6'd31;
      4'd7:    index_final = 6'd15;
      4'd6:    index_final = 6'd7;
      4'd5:    index_final = 6'd15;
      4'd4:    index_final = 6'd7;
      4'd3:    index_final = 6'd3;
      4'd2:    index_final = 6'd1;
      default: index_final = 6'd0;
    endcase
  end

  // Run an SRAM step path after path over the paths active at its start
  assign step_paths = step_fresh ? path_active : paths_left;

  always_comb begin
    step_path_onehot = '0;
    step_path = '0;
    for (int slot = LIST_SIZE - 1; slot >= 0; slot--) begin
      if (step_paths[slot]) begin
        step_path_onehot = '0;
        step_path_onehot[slot] = 1'b1;
        step_path = SLOT_BITS'(slot);
      end
    end
  end

  assign paths_after = step_paths & ~step_path_onehot;
  assign step_done = (step_index == index_final) & (~sram_step | (paths_after == '0));

  // Find the level of the g step after a right leaf, one above the trailing
  // ones of its index
  always_comb begin
    next_level_after_leaf = 4'd2;
    for (int ones = 2; ones <= 8; ones++) begin
      if ((next_leaf & 9'((1 << ones) - 1)) == 9'((1 << ones) - 1)) begin
        next_level_after_leaf = 4'(ones + 1);
      end
    end
  end

  // Classify the leaf of a level-1 step
  always_comb begin
    leaf_is_info = 1'b0;
    leaf_known = 1'b0;
    leaf_value_now = 1'b0;
    for (int bit_index = 0; bit_index < CODE_K; bit_index++) begin
      if (info_count == 6'(bit_index) && next_leaf == 9'(INFO_POSITION[bit_index])) begin
        leaf_is_info = 1'b1;
        leaf_known = known_mask[bit_index];
        leaf_value_now = known_values[bit_index];
      end
    end
  end

  assign leaf_selects = leaf_is_info & ~leaf_known;

  // Issue the steps in tree order, with a gap where the next one waits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level <= 4'd9;
      use_g <= 1'b0;
      step_index <= '0;
      step_fresh <= 1'b1;
      paths_left <= '0;
      next_leaf <= '0;
      info_count <= '0;
      wait_count <= '0;
      walk_last <= 1'b0;
    end else if (state == STATE_START) begin
      level <= 4'd9;
      use_g <= 1'b0;
      step_index <= '0;
      step_fresh <= 1'b1;
      next_leaf <= '0;
      info_count <= '0;
      wait_count <= '0;
      walk_last <= 1'b0;
    end else if (state == STATE_WALK) begin
      if (wait_count != '0) begin
        wait_count <= wait_count - 3'd1;
      end

      if (issue) begin
        step_index <= step_index + 6'd1;
        if (sram_step && step_index == index_final) begin
          step_index <= '0;
          step_fresh <= 1'b0;
          paths_left <= paths_after;
        end

        if (step_done) begin
          step_index <= '0;
          step_fresh <= 1'b1;
          if (level != 4'd1) begin
            // Step down to the left child
            level <= level - 4'd1;
            use_g <= 1'b0;
            wait_count <= sram_step ? SRAM_STEP_GAP : FLOP_STEP_GAP;
          end else begin
            // Leave a leaf
            next_leaf <= next_leaf + 9'd1;
            if (leaf_is_info) begin
              info_count <= info_count + 6'd1;
            end
            wait_count <= leaf_selects ? SELECTION_GAP : 3'd0;
            use_g <= 1'b1;
            if (use_g) begin
              level <= next_level_after_leaf;
              // Let the last leaf's selection finish before the final choice
              if (next_leaf == 9'd511) begin
                walk_last <= 1'b1;
                wait_count <= SELECTION_GAP;
              end
            end
          end
        end
      end
    end
  end

  // SRAM steps

  // Read words w and w + n/16 in turn, which give one child word. The step
  // into flip-flops reads its eight words in order.
  always_comb begin
    sram_word_second = step_index[0];
    sram_child_word = 5'(step_index >> 1);
    case (level)
      4'd9:    sram_word = 6'(step_index >> 1) + (step_index[0] ? 6'd32 : 6'd0);
      4'd8:    sram_word = 6'(step_index >> 1) + (step_index[0] ? 6'd16 : 6'd0);
      4'd7:    sram_word = 6'(step_index >> 1) + (step_index[0] ? 6'd8 : 6'd0);
      default: sram_word = step_index;
    endcase
  end

  // Address the parent stage through the path's pointer
  always_comb begin
    sram_read_slot = '0;
    for (int stage_level = 6; stage_level <= 8; stage_level++) begin
      if (level == 4'(stage_level)) begin
        sram_read_slot = pointer[step_path][stage_level];
      end
    end
  end

  // Carry each read's tag to the cycle its data is in the units
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[1:0], sram_issue};
    end
  end

  always_ff @(posedge clk) begin
    read_level[0] <= level;
    read_use_g[0] <= use_g;
    read_path[0] <= step_path;
    read_word[0] <= sram_word;
    read_second[0] <= sram_word_second;
    read_child_word[0] <= sram_child_word;
    for (int stage = 1; stage < 3; stage++) begin
      read_level[stage] <= read_level[stage-1];
      read_use_g[stage] <= read_use_g[stage-1];
      read_path[stage] <= read_path[stage-1];
      read_word[stage] <= read_word[stage-1];
      read_second[stage] <= read_second[stage-1];
      read_child_word[stage] <= read_child_word[stage-1];
    end
  end

  // Drive the SRAM ports from registers. A write and a read never meet on one
  // macro, because a step reads only after the step before it has written.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_a_enable <= 1'b0;
      mem_b_enable <= 1'b0;
      mem_c_enable <= 1'b0;
      mem_a_write <= 1'b0;
      mem_b_write <= 1'b0;
      mem_c_write <= 1'b0;
    end else begin
      mem_a_enable <= 1'b0;
      mem_b_enable <= 1'b0;
      mem_c_enable <= 1'b0;
      mem_a_write <= 1'b0;
      mem_b_write <= 1'b0;
      mem_c_write <= 1'b0;

      // Write the channel
      if ((load_take && load_count[0]) || load_pending) begin
        mem_b_enable <= 1'b1;
        mem_b_write <= 1'b1;
      end

      // Write a child word
      if (read_valid[2] && read_second[2]) begin
        case (read_level[2])
          4'd9: begin
            mem_a_enable <= 1'b1;
            mem_a_write <= 1'b1;
          end
          4'd8: begin
            mem_c_enable <= 1'b1;
            mem_c_write <= 1'b1;
          end
          4'd7: begin
            mem_b_enable <= 1'b1;
            mem_b_write <= 1'b1;
          end
          default: begin
          end
        endcase
      end

      // Read a parent word
      if (sram_issue) begin
        case (level)
          4'd8: begin
            mem_a_enable <= 1'b1;
          end
          4'd7: begin
            mem_c_enable <= 1'b1;
          end
          default: begin
            mem_b_enable <= 1'b1;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    // Address channel words 2w, then 2w + 1
    if (load_take && load_count[0]) begin
      mem_b_address <= {2'b00, load_count[5:1], 1'b0};
      mem_write_data <= {load_data[31:0], load_hold[31:0]};
      word_hold <= load_data[63:32];
    end
    if (load_pending) begin
      mem_b_address <= {2'b00, load_count[5:1] - 5'd1, 1'b1};
      mem_write_data <= {word_hold, load_hold[63:32]};
    end

    // Assemble a child word from the outputs of its two reads
    if (read_valid[2] && read_level[2] >= 4'd7) begin
      if (!read_second[2]) begin
        word_hold <= {unit_out[3], unit_out[2], unit_out[1], unit_out[0]};
      end else begin
        mem_write_data <= {unit_out[3], unit_out[2], unit_out[1], unit_out[0], word_hold};
        case (read_level[2])
          4'd9:    mem_a_address <= 8'(32'(read_path[2]) * 32 + 32'(read_child_word[2]));
          4'd8:    mem_c_address <= 7'(32'(read_path[2]) * 16 + 32'(read_child_word[2]));
          default: mem_b_address <= 8'(64 + 32'(read_path[2]) * 8 + 32'(read_child_word[2]));
        endcase
      end
    end

    // Address a parent word
    if (sram_issue) begin
      case (level)
        4'd9:    mem_b_address <= 8'(sram_word);
        4'd8:    mem_a_address <= 8'(32'(sram_read_slot) * 32 + 32'(sram_word));
        4'd7:    mem_c_address <= 7'(32'(sram_read_slot) * 16 + 32'(sram_word));
        default: mem_b_address <= 8'(64 + 32'(sram_read_slot) * 8 + 32'(sram_word));
      endcase
    end
  end

  pbch_sram_256x64 u_llr_mem_a (
    .clk          (clk),
    .enable       (mem_a_enable),
    .write_enable (mem_a_write),
    .address      (mem_a_address),
    .write_data   (mem_write_data),
    .read_data    (mem_a_read_data)
  );

  pbch_sram_256x64 u_llr_mem_b (
    .clk          (clk),
    .enable       (mem_b_enable),
    .write_enable (mem_b_write),
    .address      (mem_b_address),
    .write_data   (mem_write_data),
    .read_data    (mem_b_read_data)
  );

  pbch_sram_128x64 u_llr_mem_c (
    .clk          (clk),
    .enable       (mem_c_enable),
    .write_enable (mem_c_write),
    .address      (mem_c_address),
    .write_data   (mem_write_data),
    .read_data    (mem_c_read_data)
  );

  // Pick the macro that this read went to
  always_comb begin
    case (read_level[1])
      4'd8:    sram_read_data = mem_a_read_data;
      4'd7:    sram_read_data = mem_c_read_data;
      default: sram_read_data = mem_b_read_data;
    endcase
  end

  // Form partial sums from each path's own decisions instead of storing
  // them. Only the 56 information bits can be 1, and the decisions are
  // copied at every selection anyway.
  always_comb begin
    for (int slot_level = 6; slot_level <= 9; slot_level++) begin
      sram_level_onehot[slot_level] = (read_level[1] == 4'(slot_level));
    end
    sram_decisions = '0;
    for (int slot = 0; slot < LIST_SIZE; slot++) begin
      sram_decisions |= decisions[slot] & {CODE_K{read_path[1] == SLOT_BITS'(slot)}};
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : sram_sum
    pbch_dec_sum_mask #(
      .LOW_LEVEL  (6),
      .HIGH_LEVEL (9),
      .INDEX_BITS (8)
    ) u_mask (
      .level     (sram_level_onehot),
      .next_leaf (next_leaf),
      .index     ({read_word[1], 2'(lane)}),
      .mask      (sram_sum_mask[lane])
    );

    assign sram_partial_sum[lane] = ^(sram_decisions & sram_sum_mask[lane]);
  end

  // Flip-flop steps

  always_comb begin
    for (int stage_level = 1; stage_level <= 5; stage_level++) begin
      stage_read_level[stage_level] = (level == 4'(stage_level));
    end
  end

  for (genvar slot = 0; slot < LIST_SIZE; slot++) begin : slot_stages
    logic       load_enable;

    assign load_enable = read_valid[2] & (read_level[2] == 4'd6) & (read_path[2] == SLOT_BITS'(slot));

    pbch_dec_stages u_stages (
      .clk          (clk),
      .read_level   (stage_read_level),
      .read_advance (flop_issue),
      .read_quarter (step_index[1:0]),
      .head_first   (head_first[slot]),
      .head_second  (head_second[slot]),
      .write_level  (flop_write_level & {4{flop_valid}}),
      .write_second (flop_second),
      .write_llr    (unit_out[slot]),
      .load_enable  (load_enable),
      .load_second  (read_word[2][2]),
      .load_llr     ({unit_out[3], unit_out[2], unit_out[1], unit_out[0]})
    );
  end

  // Read each path's parent stage through its pointer. An f step reads the
  // stage that its own slot has just written, and a g step follows a leaf and
  // may read another slot's.
  always_comb begin
    for (int path = 0; path < LIST_SIZE; path++) begin
      flop_pointer[path] = '0;
      for (int stage_level = 1; stage_level <= 5; stage_level++) begin
        if (stage_read_level[stage_level]) begin
          flop_pointer[path] = pointer[path][stage_level];
        end
      end
      flop_first[path] = '0;
      flop_second_llr[path] = '0;
      for (int slot = 0; slot < LIST_SIZE; slot++) begin
        if (flop_pointer[path] == SLOT_BITS'(slot)) begin
          flop_first[path] |= head_first[slot];
          flop_second_llr[path] |= head_second[slot];
        end
      end
    end
  end

  pbch_dec_sum_mask #(
    .LOW_LEVEL  (1),
    .HIGH_LEVEL (5),
    .INDEX_BITS (4)
  ) u_flop_mask (
    .level     (stage_read_level),
    .next_leaf (next_leaf),
    .index     (step_index[3:0]),
    .mask      (flop_sum_mask)
  );

  always_comb begin
    for (int path = 0; path < LIST_SIZE; path++) begin
      flop_partial_sum[path] = ^(decisions[path] & flop_sum_mask);
    end
  end

  // Tag each flip-flop output with where it goes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flop_valid <= 1'b0;
    end else begin
      flop_valid <= flop_issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int stage_level = 1; stage_level <= 4; stage_level++) begin
      flop_write_level[stage_level] <= (level == 4'(stage_level + 1));
    end
    flop_second <= (step_index > (index_final >> 1));
    flop_leaf <= (level == 4'd1);
    flop_leaf_selects <= leaf_selects;
    flop_leaf_value <= leaf_value_now;
    flop_leaf_index <= info_count;
  end

  // LLR units

  // Load the unit inputs from an SRAM word or from the flip-flop stages
  always_ff @(posedge clk) begin
    if (read_valid[1]) begin
      for (int lane = 0; lane < 4; lane++) begin
        unit_first[lane] <= sram_read_data[8*lane +: 8];
        unit_second[lane] <= sram_read_data[8*lane+32 +: 8];
        unit_partial_sum[lane] <= sram_partial_sum[lane];
      end
      unit_use_g <= read_use_g[1];
    end else if (flop_issue) begin
      for (int path = 0; path < LIST_SIZE; path++) begin
        unit_first[path] <= flop_first[path];
        unit_second[path] <= flop_second_llr[path];
        unit_partial_sum[path] <= flop_partial_sum[path];
      end
      unit_use_g <= use_g;
    end
  end

  for (genvar path = 0; path < LIST_SIZE; path++) begin : unit
    pbch_dec_llr_unit u_unit (
      .llr_first   (unit_first[path]),
      .llr_second  (unit_second[path]),
      .partial_sum (unit_partial_sum[path]),
      .use_g       (unit_use_g),
      .llr_out     (unit_out[path])
    );
  end

  // Leaves and survivor selection

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_valid <= 1'b0;
      select_compare <= 1'b0;
      select_apply <= 1'b0;
    end else begin
      leaf_valid <= flop_valid & flop_leaf;
      select_compare <= leaf_valid & leaf_selects_tag;
      select_apply <= select_compare;
    end
  end

  always_ff @(posedge clk) begin
    if (flop_valid && flop_leaf) begin
      leaf_llr <= unit_out;
      leaf_selects_tag <= flop_leaf_selects;
      leaf_value <= flop_leaf_value;
      leaf_index <= flop_leaf_index;
    end
    if (leaf_valid) begin
      select_index <= leaf_index;
    end
  end

  // Add each leaf's magnitude to its path metric
  always_comb begin
    for (int path = 0; path < LIST_SIZE; path++) begin
      leaf_magnitude[path] = leaf_llr[path][7] ? 7'(-leaf_llr[path]) : leaf_llr[path][6:0];
      metric_sum[path] = path_metric[path] + 16'(leaf_magnitude[path]);
    end
  end

  pbch_dec_select #(
    .LIST_SIZE (LIST_SIZE)
  ) u_select (
    .clk            (clk),
    .compare        (select_compare | rank_compare),
    .rank_only      (rank_compare),
    .path_active    (path_active),
    .path_metric    (path_metric),
    .penalty_metric (penalty_metric),
    .hard_decision  (hard_decision),
    .next_active    (next_active),
    .next_bit       (next_bit),
    .copy_source    (copy_source),
    .next_metric    (next_metric),
    .path_rank      (path_rank)
  );

  // Charge fixed leaves at once, and take the selection's metrics
  always_ff @(posedge clk) begin
    for (int path = 0; path < LIST_SIZE; path++) begin
      if (state == STATE_START) begin
        path_metric[path] <= '0;
      end else if (select_apply) begin
        path_metric[path] <= next_metric[path];
      end else if (leaf_valid && !leaf_selects_tag && (leaf_llr[path][7] != leaf_value)) begin
        path_metric[path] <= metric_sum[path];
      end
      if (leaf_valid) begin
        penalty_metric[path] <= metric_sum[path];
        hard_decision[path] <= leaf_llr[path][7];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_active <= '0;
    end else if (state == STATE_START) begin
      path_active <= LIST_SIZE'(1);
    end else if (select_apply) begin
      path_active <= next_active;
    end
  end

  // Copy decisions from each slot's source and write the new bit
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < LIST_SIZE; slot++) begin
      if (state == STATE_START) begin
        decisions[slot] <= known_values;
      end else if (select_apply) begin
        logic [CODE_K-1:0] copied;
        copied = '0;
        for (int path = 0; path < LIST_SIZE; path++) begin
          copied |= decisions[path] & {CODE_K{copy_source[slot][path]}};
        end
        copied[select_index] = next_bit[slot];
        decisions[slot] <= copied;
      end
    end
  end

  // Point every slot at itself when its stage is written, and copy the
  // source's pointers at a selection
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < LIST_SIZE; slot++) begin
      for (int stage_level = 1; stage_level <= 8; stage_level++) begin
        if (!rst_n || state == STATE_START) begin
          pointer[slot][stage_level] <= SLOT_BITS'(slot);
        end else if (select_apply) begin
          logic [SLOT_BITS-1:0] copied;
          copied = '0;
          for (int path = 0; path < LIST_SIZE; path++) begin
            copied |= pointer[path][stage_level] & {SLOT_BITS{copy_source[slot][path]}};
          end
          pointer[slot][stage_level] <= copied;
        end else if (issue && level == 4'(stage_level + 1)) begin
          pointer[slot][stage_level] <= SLOT_BITS'(slot);
        end
      end
    end
  end

  // Final choice

  // Rank the paths by (metric, slot), then check them in that order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_compare <= 1'b0;
      final_ranked <= 1'b0;
      final_order <= '0;
    end else begin
      rank_compare <= (state == STATE_WALK) & walk_last & (wait_count == '0);
      if (state != STATE_FINAL) begin
        final_ranked <= 1'b0;
        final_order <= '0;
      end else if (!final_ranked) begin
        final_ranked <= 1'b1;
      end else begin
        final_order <= final_order + 4'd1;
      end
    end
  end

  always_comb begin
    chosen_decisions = '0;
    chosen_metric = '0;
    next_order_exists = 1'b0;
    for (int path = 0; path < LIST_SIZE; path++) begin
      chosen[path] = path_active[path] & (path_rank[path] == final_order);
      chosen_decisions |= decisions[path] & {CODE_K{chosen[path]}};
      chosen_metric |= path_metric[path] & {16{chosen[path]}};
      if (path_active[path] && path_rank[path] == final_order + 4'd1) begin
        next_order_exists = 1'b1;
      end
    end
  end

  pbch_dec_crc u_crc (
    .decisions (chosen_decisions),
    .pass      (chosen_pass)
  );

  assign final_done = final_ranked & (chosen_pass | ~next_order_exists);

  // Keep the first path's message, unless a later one passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_bits <= '0;
      result_metric <= '0;
      result_crc_ok <= 1'b0;
    end else if (state == STATE_FINAL && final_ranked && (final_order == '0 || chosen_pass)) begin
      for (int position = 0; position < PAYLOAD_BITS; position++) begin
        result_bits[position] <= chosen_decisions[PAYLOAD_SOURCE[position]];
      end
      result_metric <= chosen_metric;
      result_crc_ok <= chosen_pass & channel_nonzero;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (state == STATE_FINAL && final_done) begin
      result_valid <= 1'b1;
    end else if (state == STATE_RESULT && result_ready) begin
      result_valid <= 1'b0;
    end
  end

endmodule
