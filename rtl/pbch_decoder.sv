// PBCH soft-combining polar decoder

module pbch_decoder #(
  parameter int LIST_SIZE = 8,
  parameter int SCAN_CHAINS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reg_clk,
  input  logic                   reg_rst_n,

  input  logic                   llr_valid,
  output logic                   llr_ready,
  input  logic [63:0]            llr_data,
  input  logic                   llr_first,
  input  logic [9:0]             llr_cell_id,
  input  logic [2:0]             llr_ssb_index,
  input  logic [1:0]             llr_context,

  output logic                   res_valid,
  input  logic                   res_ready,
  output logic [31:0]            res_payload,
  output logic [1:0]             res_context,
  output logic [2:0]             res_hypothesis,
  output logic [15:0]            res_metric,
  output logic                   res_crc_ok,

  input  logic                   reg_req,
  output logic                   reg_ack,
  input  logic                   reg_write,
  input  logic [15:0]            reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic [31:0]            reg_rdata,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  import pbch_pkg::*;

  logic core_rst_n;
  logic reg_rst_sync_n;
  logic clk_front;
  logic clk_combiner;
  logic clk_decoder;
  logic front_active;
  logic combiner_active;
  logic decoder_active;

  // context configuration
  logic [CONTEXTS-1:0][1:0] cfg_period;
  logic [CONTEXTS-1:0]      cfg_lmax8;
  logic [CONTEXTS-1:0]      cfg_sfn0_known;
  logic [CONTEXTS-1:0]      cfg_sfn0;
  logic [CONTEXTS-1:0]      cfg_half_frame_known;
  logic [CONTEXTS-1:0]      cfg_half_frame;

  // commands
  logic       start_request;
  logic [1:0] start_context;
  logic       start_accept;
  logic       period_request;
  logic [1:0] period_context;
  logic [3:0] period_value;
  logic       period_accept;
  logic       decode_request;
  logic [1:0] decode_context;
  logic [7:0] decode_mask;
  logic       decode_accept;
  logic       decoder_busy;
  logic [15:0] decode_cycles;

  // context state
  logic [CONTEXTS-1:0][9:0] ctx_cell_id;
  logic [CONTEXTS-1:0][2:0] ctx_ssb_index;
  logic [CONTEXTS-1:0]      ctx_captured;
  logic [CONTEXTS-1:0]      ctx_invalid;
  logic [CONTEXTS-1:0]      ctx_in_progress;
  logic [CONTEXTS-1:0][3:0] ctx_period;
  logic [CONTEXTS-1:0][7:0] ctx_take;
  logic                     clear_busy;

  // events
  logic [CONTEXTS-1:0] evt_mismatch;
  logic [CONTEXTS-1:0] evt_out_of_range;
  logic [CONTEXTS-1:0] evt_cut_short;
  logic [CONTEXTS-1:0] evt_ssb_start;
  logic [CONTEXTS-1:0] evt_clip;
  logic                evt_stray_beat;

  // input to mask
  logic        beat_header_valid;
  logic [1:0]  beat_header_context;
  logic [2:0]  beat_header_step;
  logic        beat_valid;
  logic        beat_first;
  logic [1:0]  beat_context;
  logic [5:0]  beat_word;
  logic [63:0] beat_llr;
  logic [7:0]  beat_take;
  logic        stream_hold;
  logic        stream_held;

  // mask to combiner
  logic        masked_valid;
  logic [1:0]  masked_context;
  logic [5:0]  masked_word;
  logic [63:0] masked_llr;
  logic [7:0]  masked_take;
  logic [63:0] masked_flip;

  // payload scrambling sequence for the decoder
  logic [1:0]   pseq_context;
  logic [115:0] pseq;

  // decoder load
  logic        load_request;
  logic        loads_owed;
  logic [1:0]  load_context;
  logic [2:0]  load_hypothesis;
  logic        load_valid;
  logic [63:0] load_data;

  // decoder result
  logic        result_valid;
  logic        result_ready;
  logic [31:0] result_bits;
  logic [31:0] result_scramble;
  logic [1:0]  result_context;
  logic [2:0]  result_hypothesis;
  logic [15:0] result_metric;
  logic        result_crc_ok;

  logic llr_ready_unit;
  logic res_valid_unit;

  // Synchronize the resets
  pbch_reset_sync u_rst_sync_core (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  pbch_reset_sync u_rst_sync_reg (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_sync_n)
  );

  // Gate the trunks, and keep them running through reset
  pbch_icg u_cg_front (
    .clk         (clk),
    .enable      (front_active | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_front)
  );

  pbch_icg u_cg_combiner (
    .clk         (clk),
    .enable      (combiner_active | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_combiner)
  );

  pbch_icg u_cg_decoder (
    .clk         (clk),
    .enable      (decoder_active | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_decoder)
  );

  pbch_input u_input (
    .clk_free         (clk),
    .clk              (clk_front),
    .rst_n            (core_rst_n),
    .llr_valid        (llr_valid),
    .llr_ready        (llr_ready_unit),
    .llr_data         (llr_data),
    .llr_first        (llr_first),
    .llr_cell_id      (llr_cell_id),
    .llr_ssb_index    (llr_ssb_index),
    .llr_context      (llr_context),
    .cfg_period       (cfg_period),
    .cfg_lmax8        (cfg_lmax8),
    .start_request    (start_request),
    .start_context    (start_context),
    .start_accept     (start_accept),
    .period_request   (period_request),
    .period_context   (period_context),
    .period_value     (period_value),
    .period_accept    (period_accept),
    .stream_hold      (stream_hold),
    .stream_held      (stream_held),
    .beat_header_valid   (beat_header_valid),
    .beat_header_context (beat_header_context),
    .beat_header_step    (beat_header_step),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_context     (beat_context),
    .beat_word        (beat_word),
    .beat_llr         (beat_llr),
    .beat_take        (beat_take),
    .ctx_cell_id      (ctx_cell_id),
    .ctx_ssb_index    (ctx_ssb_index),
    .ctx_captured     (ctx_captured),
    .ctx_invalid      (ctx_invalid),
    .ctx_in_progress  (ctx_in_progress),
    .ctx_period       (ctx_period),
    .ctx_take         (ctx_take),
    .evt_mismatch     (evt_mismatch),
    .evt_out_of_range (evt_out_of_range),
    .evt_cut_short    (evt_cut_short),
    .evt_ssb_start    (evt_ssb_start),
    .evt_stray_beat   (evt_stray_beat),
    .active           (front_active)
  );

  pbch_mask u_mask (
    .clk            (clk_front),
    .rst_n          (core_rst_n),
    .ctx_cell_id    (ctx_cell_id),
    .beat_header_valid   (beat_header_valid),
    .beat_header_context (beat_header_context),
    .beat_header_step    (beat_header_step),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_context   (beat_context),
    .beat_word      (beat_word),
    .beat_llr       (beat_llr),
    .beat_take      (beat_take),
    .masked_valid   (masked_valid),
    .masked_context (masked_context),
    .masked_word    (masked_word),
    .masked_llr     (masked_llr),
    .masked_take    (masked_take),
    .masked_flip    (masked_flip),
    .pseq_context   (pseq_context),
    .pseq           (pseq)
  );

  pbch_combiner u_combiner (
    .clk             (clk_combiner),
    .rst_n           (core_rst_n),
    .masked_valid    (masked_valid),
    .masked_context  (masked_context),
    .masked_word     (masked_word),
    .masked_llr      (masked_llr),
    .masked_take     (masked_take),
    .masked_flip     (masked_flip),
    .stream_held     (stream_held),
    .start_request   (start_request),
    .start_context   (start_context),
    .start_accept    (start_accept),
    .stream_hold     (stream_hold),
    .clear_busy      (clear_busy),
    .load_request    (load_request),
    .loads_owed      (loads_owed),
    .load_context    (load_context),
    .load_hypothesis (load_hypothesis),
    .load_valid      (load_valid),
    .load_data       (load_data),
    .evt_clip        (evt_clip),
    .active          (combiner_active)
  );

  pbch_list_decoder #(
    .LIST_SIZE (LIST_SIZE)
  ) u_decoder (
    .clk                  (clk_decoder),
    .rst_n                (core_rst_n),
    .decode_request       (decode_request),
    .decode_context       (decode_context),
    .decode_mask          (decode_mask),
    .decode_accept        (decode_accept),
    .busy                 (decoder_busy),
    .loads_owed           (loads_owed),
    .cfg_sfn0_known       (cfg_sfn0_known),
    .cfg_sfn0             (cfg_sfn0),
    .cfg_half_frame_known (cfg_half_frame_known),
    .cfg_half_frame       (cfg_half_frame),
    .pseq_context         (pseq_context),
    .pseq                 (pseq),
    .load_request         (load_request),
    .load_context         (load_context),
    .load_hypothesis      (load_hypothesis),
    .load_valid           (load_valid),
    .load_data            (load_data),
    .result_valid         (result_valid),
    .result_ready         (result_ready),
    .result_bits          (result_bits),
    .result_scramble      (result_scramble),
    .result_context       (result_context),
    .result_hypothesis    (result_hypothesis),
    .result_metric        (result_metric),
    .result_crc_ok        (result_crc_ok),
    .decode_cycles        (decode_cycles),
    .active               (decoder_active)
  );

  pbch_results u_results (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_bits       (result_bits),
    .result_scramble   (result_scramble),
    .result_context    (result_context),
    .result_hypothesis (result_hypothesis),
    .result_metric     (result_metric),
    .result_crc_ok     (result_crc_ok),
    .res_valid         (res_valid_unit),
    .res_ready         (res_ready),
    .res_payload       (res_payload),
    .res_context       (res_context),
    .res_hypothesis    (res_hypothesis),
    .res_metric        (res_metric),
    .res_crc_ok        (res_crc_ok)
  );

  pbch_regs #(
    .LIST_SIZE (LIST_SIZE)
  ) u_regs (
    .reg_clk              (reg_clk),
    .reg_rst_n            (reg_rst_sync_n),
    .reg_req              (reg_req),
    .reg_ack              (reg_ack),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rdata            (reg_rdata),
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .cfg_period           (cfg_period),
    .cfg_lmax8            (cfg_lmax8),
    .cfg_sfn0_known       (cfg_sfn0_known),
    .cfg_sfn0             (cfg_sfn0),
    .cfg_half_frame_known (cfg_half_frame_known),
    .cfg_half_frame       (cfg_half_frame),
    .start_request        (start_request),
    .start_context        (start_context),
    .start_accept         (start_accept),
    .period_request       (period_request),
    .period_context       (period_context),
    .period_value         (period_value),
    .period_accept        (period_accept),
    .decode_request       (decode_request),
    .decode_context       (decode_context),
    .decode_mask          (decode_mask),
    .decode_accept        (decode_accept),
    .decoder_busy         (decoder_busy),
    .decode_cycles        (decode_cycles),
    .ctx_cell_id          (ctx_cell_id),
    .ctx_ssb_index        (ctx_ssb_index),
    .ctx_captured         (ctx_captured),
    .ctx_invalid          (ctx_invalid),
    .ctx_in_progress      (ctx_in_progress),
    .ctx_period           (ctx_period),
    .ctx_take             (ctx_take),
    .clear_busy           (clear_busy),
    .evt_mismatch         (evt_mismatch),
    .evt_out_of_range     (evt_out_of_range),
    .evt_cut_short        (evt_cut_short),
    .evt_ssb_start        (evt_ssb_start),
    .evt_clip             (evt_clip),
    .evt_stray_beat       (evt_stray_beat)
  );

  // Hold the streams while the core is in reset
  assign llr_ready = llr_ready_unit & core_rst_n;
  assign res_valid = res_valid_unit & core_rst_n;

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
