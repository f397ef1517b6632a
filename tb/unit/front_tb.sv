// Front-end unit testbench

module front_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import pbch_pkg::*;

  localparam int SCRIPT_DEPTH = 16384;
  localparam int BEAT_DEPTH = 16384;
  localparam int LOAD_DEPTH = 65536;
  localparam int SETTLE_LIMIT = 20000;

  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_CONFIG = 8'h02;
  localparam logic [7:0] OP_START = 8'h03;
  localparam logic [7:0] OP_PERIOD = 8'h04;
  localparam logic [7:0] OP_LOAD = 8'h05;
  localparam logic [7:0] OP_WAIT = 8'h07;
  localparam logic [7:0] OP_SETTLE = 8'h08;
  localparam logic [7:0] OP_STATE = 8'h09;
  localparam logic [7:0] OP_EVENTS = 8'h0A;
  localparam logic [7:0] OP_RESET = 8'h0B;
  localparam logic [7:0] OP_END = 8'hFF;

  logic [255:0] script [SCRIPT_DEPTH];
  logic [255:0] expected_beat [BEAT_DEPTH];
  logic [63:0]  expected_load [LOAD_DEPTH];

  string test_name;
  string vector_folder;
  int    failures;
  int    checks;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  // Clock gates as the top builds them: enable sampled while the clock is low
  logic front_active;
  logic combiner_active;
  logic front_enable;
  logic combiner_enable;
  logic clk_front;
  logic clk_combiner;

  always @(negedge clk) begin
    front_enable <= front_active | !rst_n;
    combiner_enable <= combiner_active | !rst_n;
  end

  assign clk_front = clk & front_enable;
  assign clk_combiner = clk & combiner_enable;

  logic        llr_valid;
  logic        llr_ready_unit;
  logic        llr_ready;
  logic [63:0] llr_data;
  logic        llr_first;
  logic [9:0]  llr_cell_id;
  logic [2:0]  llr_ssb_index;
  logic [1:0]  llr_context;

  logic [CONTEXTS-1:0][1:0] cfg_period;
  logic [CONTEXTS-1:0]      cfg_lmax8;

  logic       start_request;
  logic [1:0] start_context;
  logic       start_accept;
  logic       period_request;
  logic [1:0] period_context;
  logic [3:0] period_value;
  logic       period_accept;
  logic       stream_hold;
  logic       stream_held;
  logic       clear_busy;

  logic        beat_header_valid;
  logic [1:0]  beat_header_context;
  logic [2:0]  beat_header_step;
  logic        beat_valid;
  logic        beat_first;
  logic [1:0]  beat_context;
  logic [5:0]  beat_word;
  logic [63:0] beat_llr;
  logic [7:0]  beat_take;

  logic        masked_valid;
  logic [1:0]  masked_context;
  logic [5:0]  masked_word;
  logic [63:0] masked_llr;
  logic [7:0]  masked_take;
  logic [63:0] masked_flip;

  logic [CONTEXTS-1:0][9:0] ctx_cell_id;
  logic [CONTEXTS-1:0][2:0] ctx_ssb_index;
  logic [CONTEXTS-1:0]      ctx_captured;
  logic [CONTEXTS-1:0]      ctx_invalid;
  logic [CONTEXTS-1:0]      ctx_in_progress;
  logic [CONTEXTS-1:0][3:0] ctx_period;
  logic [CONTEXTS-1:0][7:0] ctx_take;

  logic [CONTEXTS-1:0] evt_mismatch;
  logic [CONTEXTS-1:0] evt_out_of_range;
  logic [CONTEXTS-1:0] evt_cut_short;
  logic [CONTEXTS-1:0] evt_ssb_start;
  logic [CONTEXTS-1:0] evt_clip;
  logic                evt_stray_beat;

  logic [1:0]   pseq_context;
  logic [115:0] pseq;

  logic        load_request;
  logic [1:0]  load_context;
  logic [2:0]  load_hypothesis;
  logic        load_valid;
  logic [63:0] load_data;

  assign llr_ready = llr_ready_unit & rst_n;
  assign pseq_context = 2'd0;

  pbch_input u_input (
    .clk_free         (clk),
    .clk              (clk_front),
    .rst_n            (rst_n),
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
    .rst_n          (rst_n),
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
    .rst_n           (rst_n),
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
    .load_context    (load_context),
    .load_hypothesis (load_hypothesis),
    .load_valid      (load_valid),
    .load_data       (load_data),
    .evt_clip        (evt_clip),
    .active          (combiner_active)
  );

  task automatic fail(input string message);
    failures++;
    $display("FAIL at %0t: %s", $time, message);
  endtask

  task automatic check(input logic ok, input string message);
    checks++;
    if (!ok) begin
      fail(message);
    end
  endtask

  // Register block stand-in: requests held until accepted
  logic [1:0] start_queue [$];
  logic [5:0] period_queue [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
      period_request <= 1'b0;
    end else begin
      if (start_request && start_accept) begin
        start_request <= 1'b0;
      end else if (!start_request && start_queue.size() > 0) begin
        start_request <= 1'b1;
        start_context <= start_queue.pop_front();
      end

      if (period_request && period_accept) begin
        period_request <= 1'b0;
      end else if (!period_request && period_queue.size() > 0) begin
        {period_context, period_value} <= period_queue.pop_front();
        period_request <= 1'b1;
      end
    end
  end

  // Decoder stand-in: one load at a time, 64 words each, with the request
  // held to the last word or dropped after the first
  logic [5:0] load_queue [$];
  logic       load_busy;
  logic       load_early_drop;
  int         load_count;
  int         load_pointer;

  always @(posedge clk) begin
    if (!rst_n) begin
      load_request <= 1'b0;
      load_busy <= 1'b0;
      load_count <= 0;
    end else if (load_busy) begin
      if (load_valid) begin
        check(load_data == expected_load[load_pointer],
              $sformatf("load context %0d hypothesis %0d word %0d: %016x, expected %016x", load_context,
                        load_hypothesis, load_count, load_data, expected_load[load_pointer]));
        load_pointer <= load_pointer + 1;
        load_count <= load_count + 1;
        if (load_early_drop) begin
          load_request <= 1'b0;
        end
        if (load_count == BANK_WORDS_PER_HYPOTHESIS - 1) begin
          load_request <= 1'b0;
          load_busy <= 1'b0;
          load_count <= 0;
          $display("  load of context %0d hypothesis %0d compared", load_context, load_hypothesis);
        end
      end
    end else begin
      check(!load_valid, "load word with no load requested");
      if (load_queue.size() > 0) begin
        {load_context, load_hypothesis, load_early_drop} <= load_queue.pop_front();
        load_request <= 1'b1;
        load_busy <= 1'b1;
      end
    end
  end

  // Compare every beat that leaves the mask generator
  int beat_pointer;

  function automatic logic [63:0] take_lanes(input logic [7:0] take);
    for (int h = 0; h < HYPOTHESES; h++) begin
      take_lanes[8 * h +: 8] = {8{take[h]}};
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && masked_valid) begin
      logic [255:0] expected;
      logic [63:0]  lanes;
      expected = expected_beat[beat_pointer];
      lanes = take_lanes(expected[143:136]);
      check(masked_take == expected[143:136] && masked_context == expected[135:134]
            && masked_word == expected[133:128] && masked_llr == expected[127:64]
            && (masked_flip & lanes) == (expected[63:0] & lanes),
            $sformatf("beat %0d: context %0d word %0d take %02x llr %016x flip %016x, expected %0d %0d %02x %016x %016x",
                      beat_pointer, masked_context, masked_word, masked_take, masked_llr, masked_flip & lanes,
                      expected[135:134], expected[133:128], expected[143:136], expected[127:64],
                      expected[63:0] & lanes));
      beat_pointer <= beat_pointer + 1;
    end
  end

  // Count event pulses
  int mismatch_count [CONTEXTS];
  int out_of_range_count [CONTEXTS];
  int cut_short_count [CONTEXTS];
  int start_count [CONTEXTS];
  int clip_count [CONTEXTS];
  int stray_count;
  logic count_clear;
  logic [CONTEXTS-1:0] clipped;

  // Clipped flag as the register block keeps it: a set wins over the clear at an SSB start
  always @(posedge clk) begin
    if (!rst_n) begin
      clipped <= '0;
    end else begin
      clipped <= evt_clip | (clipped & ~evt_ssb_start);
    end
  end

  always @(posedge clk) begin
    if (count_clear) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        mismatch_count[c] <= 0;
        out_of_range_count[c] <= 0;
        cut_short_count[c] <= 0;
        start_count[c] <= 0;
        clip_count[c] <= 0;
      end
      stray_count <= 0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        mismatch_count[c] <= mismatch_count[c] + int'(evt_mismatch[c]);
        out_of_range_count[c] <= out_of_range_count[c] + int'(evt_out_of_range[c]);
        cut_short_count[c] <= cut_short_count[c] + int'(evt_cut_short[c]);
        start_count[c] <= start_count[c] + int'(evt_ssb_start[c]);
        clip_count[c] <= clip_count[c] + int'(evt_clip[c]);
      end
      stray_count <= stray_count + int'(evt_stray_beat);
    end
  end

  // Check the hold rules on every edge
  int ready_low_run;
  int clear_cycles;

  always @(posedge clk) begin
    if (rst_n) begin
      if (u_combiner.clearing || u_combiner.loading) begin
        check(!llr_ready_unit, "llr_ready high while a clear or load runs");
        check(!masked_valid, "beat reached the combiner while a clear or load runs");
      end
      if (start_accept) begin
        check(start_request, "start accepted with no request");
        check(ctx_in_progress == '0, "start accepted during an SSB");
      end
      if (u_combiner.clearing) begin
        clear_cycles <= clear_cycles + 1;
      end
      ready_low_run <= llr_ready_unit ? 0 : ready_low_run + 1;
      if (u_combiner.clearing && !u_combiner.grant && u_combiner.sequence_end) begin
        check(ready_low_run >= BANK_WORDS_PER_HYPOTHESIS - 1, "llr_ready rose during a clear");
      end
    end
  end

  // Offer one beat and wait until it is taken
  task automatic send_beat(input logic [255:0] command);
    int gap;
    gap = int'(command[231:224]);
    repeat (gap) begin
      llr_valid = 1'b0;
      @(negedge clk);
    end
    llr_first = command[247];
    llr_context = command[246:245];
    llr_ssb_index = command[244:242];
    llr_cell_id = command[241:232];
    llr_data = command[63:0];
    forever begin
      if (llr_ready) begin
        llr_valid = 1'b1;
        break;
      end
      llr_valid = command[223] ? 1'($urandom_range(1)) : 1'b1;
      @(negedge clk);
    end
    @(negedge clk);
    llr_valid = 1'b0;
    llr_data = 64'hX;
  endtask

  task automatic settle();
    int quiet;
    int cycles;
    quiet = 0;
    cycles = 0;
    while (quiet < 4) begin
      @(negedge clk);
      cycles++;
      if (start_queue.size() == 0 && period_queue.size() == 0 && load_queue.size() == 0 && !start_request
          && !period_request && !load_request && !front_active && !combiner_active) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (load_busy) begin
        quiet = 0;
      end
      if (cycles > SETTLE_LIMIT) begin
        fail("the front end did not settle");
        break;
      end
    end
  endtask

  task automatic check_state(input logic [255:0] command);
    int c;
    c = int'(command[247:246]);
    check(ctx_captured[c] == command[245] && ctx_invalid[c] == command[244] && ctx_in_progress[c] == command[243]
          && ctx_period[c] == command[239:236] && ctx_cell_id[c] == command[233:224]
          && ctx_ssb_index[c] == command[222:220] && ctx_take[c] == command[219:212],
          $sformatf("context %0d state: captured %0b invalid %0b in progress %0b period %0d cell %0d ssb %0d take %02x",
                    c, ctx_captured[c], ctx_invalid[c], ctx_in_progress[c], ctx_period[c], ctx_cell_id[c],
                    ctx_ssb_index[c], ctx_take[c]));
    $display("  context %0d state checked", c);
  endtask

  task automatic check_events(input logic [255:0] command);
    for (int c = 0; c < CONTEXTS; c++) begin
      check(mismatch_count[c] == int'(command[8 * c +: 8]),
            $sformatf("context %0d mismatch events %0d, expected %0d", c, mismatch_count[c], command[8 * c +: 8]));
      check(out_of_range_count[c] == int'(command[32 + 8 * c +: 8]),
            $sformatf("context %0d out-of-range events %0d, expected %0d", c, out_of_range_count[c],
                      command[32 + 8 * c +: 8]));
      check(cut_short_count[c] == int'(command[64 + 8 * c +: 8]),
            $sformatf("context %0d cut-short events %0d, expected %0d", c, cut_short_count[c],
                      command[64 + 8 * c +: 8]));
      check(start_count[c] == int'(command[96 + 8 * c +: 8]),
            $sformatf("context %0d SSB starts %0d, expected %0d", c, start_count[c], command[96 + 8 * c +: 8]));
      check(clip_count[c] == int'(command[136 + 16 * c +: 16]),
            $sformatf("context %0d clip events %0d, expected %0d", c, clip_count[c], command[136 + 16 * c +: 16]));
    end
    check(clipped == command[203:200],
          $sformatf("clipped flags %04b, expected %04b", clipped, command[203:200]));
    check(stray_count == int'(command[135:128]),
          $sformatf("stray beats %0d, expected %0d", stray_count, command[135:128]));
    $display("  event counts checked");
  endtask

  task automatic core_reset(input logic [255:0] command);
    int expected_beats;
    expected_beats = int'(command[231:208]);
    rst_n = 1'b0;
    start_queue.delete();
    period_queue.delete();
    load_queue.delete();
    cfg_period = '0;
    cfg_lmax8 = '0;
    llr_valid = 1'b0;
    repeat (int'(command[247:232])) @(negedge clk);
    check(beat_pointer <= expected_beats && beat_pointer + 8 >= expected_beats,
          $sformatf("%0d beats before the reset, expected %0d less those in flight", beat_pointer, expected_beats));
    beat_pointer = expected_beats;
    count_clear = 1'b1;
    @(negedge clk);
    count_clear = 1'b0;
    rst_n = 1'b1;
    $display("  core reset released");
  endtask

  // Run the script
  initial begin
    logic [255:0] command;
    int position;
    int step;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "combine";
    end
    if (!$value$plusargs("vectors=%s", vector_folder)) begin
      vector_folder = "build/front_unit/vectors";
    end
    $readmemh({vector_folder, "/", test_name, "_script.hex"}, script);
    $readmemh({vector_folder, "/", test_name, "_beats.hex"}, expected_beat);
    $readmemh({vector_folder, "/", test_name, "_loads.hex"}, expected_load);
    $display("front_tb: test %s", test_name);

    failures = 0;
    checks = 0;
    beat_pointer = 0;
    load_pointer = 0;
    ready_low_run = 0;
    clear_cycles = 0;
    llr_valid = 1'b0;
    llr_first = 1'b0;
    llr_data = '0;
    llr_cell_id = '0;
    llr_ssb_index = '0;
    llr_context = '0;
    cfg_period = '0;
    cfg_lmax8 = '0;
    rst_n = 1'b0;
    count_clear = 1'b1;
    repeat (4) @(negedge clk);
    count_clear = 1'b0;
    rst_n = 1'b1;

    position = 0;
    step = 0;
    forever begin
      command = script[position];
      position++;
      case (command[255:248])
        OP_BEAT: send_beat(command);
        OP_CONFIG: begin
          cfg_period[command[247:246]] = command[245:244];
          cfg_lmax8[command[247:246]] = command[243];
        end
        OP_START: start_queue.push_back(command[247:246]);
        OP_PERIOD: period_queue.push_back({command[247:246], command[243:240]});
        OP_LOAD: load_queue.push_back({command[247:246], command[245:243], command[242]});
        OP_WAIT: repeat (int'(command[247:232])) @(negedge clk);
        OP_SETTLE: begin
          settle();
          step++;
          $display("  step %0d settled at %0t, %0d beats and %0d load words compared", step, $time,
                   beat_pointer, load_pointer);
        end
        OP_STATE: check_state(command);
        OP_EVENTS: check_events(command);
        OP_RESET: core_reset(command);
        OP_END: break;
        default: begin
          fail($sformatf("unknown script record %h at %0d", command[255:248], position - 1));
          break;
        end
      endcase
    end

    settle();
    check(beat_pointer == int'(command[23:0]),
          $sformatf("%0d beats compared, expected %0d", beat_pointer, command[23:0]));
    check(load_pointer == int'(command[47:24]),
          $sformatf("%0d load words compared, expected %0d", load_pointer, command[47:24]));
    $display("front_tb %s: %0d checks, %0d clear cycles", test_name, checks, clear_cycles);
    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures > 0) begin
      $error("front_tb %s failed", test_name);
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #5ms;
    $error("front_tb: watchdog expired");
    $finish;
  end

endmodule
