// Decoder unit testbench

`timescale 1ns/1ps

module decoder_tb #(
  parameter int LIST_SIZE = 8
);

  localparam int VECTOR_WORDS = 1 << 18;
  localparam int WATCHDOG_CYCLES = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic gate_enable = 1'b1;
  logic clk_decoder;

  logic         decode_request = 1'b0;
  logic [1:0]   decode_context = '0;
  logic [7:0]   decode_mask = '0;
  logic         decode_accept;
  logic         busy;
  logic [3:0]   cfg_sfn0_known = '0;
  logic [3:0]   cfg_sfn0 = '0;
  logic [3:0]   cfg_half_frame_known = '0;
  logic [3:0]   cfg_half_frame = '0;
  logic [1:0]   pseq_context;
  logic [115:0] pseq;
  logic         load_request;
  logic [1:0]   load_context;
  logic [2:0]   load_hypothesis;
  logic         load_valid = 1'b0;
  logic [63:0]  load_data = '0;
  logic         result_valid;
  logic         result_ready = 1'b0;
  logic [31:0]  result_bits;
  logic [31:0]  result_scramble;
  logic [1:0]   result_context;
  logic [2:0]   result_hypothesis;
  logic [15:0]  result_metric;
  logic         result_crc_ok;
  logic [15:0]  decode_cycles;
  logic         active;

  logic [127:0] vectors [VECTOR_WORDS];
  logic [115:0] pseq_store [4];
  int           cycle = 0;
  int           checks_passed = 0;
  int           checks_failed = 0;
  int           hypotheses_done = 0;
  int           cycles_min = 1 << 30;
  int           cycles_max = 0;
  longint       cycles_total = 0;
  int           watchdog = 0;

  // Gate the decoder clock on its own activity, as the top does: the enable
  // passes while the clock is low
  always @(*) begin
    if (!clk) begin
      gate_enable = active | ~rst_n;
    end
  end

  assign clk_decoder = clk & gate_enable;
  assign pseq = pseq_store[pseq_context];

  always #0.625 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    watchdog <= watchdog + 1;
    if (watchdog > WATCHDOG_CYCLES) begin
      $display("decoder_tb: FAIL watchdog expired at cycle %0d", cycle);
      $display("%0d passed, %0d failed", checks_passed, checks_failed + 1);
      $finish;
    end
  end

  pbch_list_decoder #(
    .LIST_SIZE (LIST_SIZE)
  ) dut (
    .clk                  (clk_decoder),
    .rst_n                (rst_n),
    .decode_request       (decode_request),
    .decode_context       (decode_context),
    .decode_mask          (decode_mask),
    .decode_accept        (decode_accept),
    .busy                 (busy),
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
    .active               (active)
  );

  // Check that the decoder's clock runs whenever it has work
  always @(negedge clk) begin
    if (rst_n && (busy || decode_accept || result_valid || load_request) && !active) begin
      check(1'b0, "active low while the decoder has work");
    end
  end

  // Hold every result field while the result waits
  logic        held_valid = 1'b0;
  logic [85:0] held_result;

  always @(negedge clk) begin
    if (held_valid && result_valid) begin
      if ({result_bits, result_scramble, result_context, result_hypothesis, result_metric, result_crc_ok} !== held_result) begin
        check(1'b0, "result changed while waiting for ready");
      end
    end
    held_valid <= result_valid & ~result_ready;
    held_result <= {result_bits, result_scramble, result_context, result_hypothesis, result_metric, result_crc_ok};
  end

  function automatic void check(input logic condition, input string what);
    if (condition) begin
      checks_passed++;
    end else begin
      checks_failed++;
      $display("decoder_tb: FAIL at cycle %0d: %s", cycle, what);
    end
  endfunction

  // Deliver one hypothesis's 64 bank words in the combiner's order. Inputs
  // change on the falling edge, and first_cycle is the rising edge that
  // takes the first word.
  task automatic deliver(input int base, input int delay, input int gap_permille, output int first_cycle,
                         output int gaps);
    repeat (delay) @(negedge clk);
    first_cycle = -1;
    gaps = 0;
    for (int pair = 0; pair < 32; pair++) begin
      for (int half = 0; half < 2; half++) begin
        while (gap_permille != 0 && first_cycle >= 0 && $urandom_range(999, 0) < gap_permille) begin
          load_valid = 1'b0;
          gaps++;
          @(negedge clk);
        end
        load_valid = 1'b1;
        load_data = vectors[base + pair + 32 * half][63:0];
        if (first_cycle < 0) begin
          first_cycle = cycle + 1;
        end
        @(negedge clk);
      end
    end
    load_valid = 1'b0;
  endtask

  // Take one result and compare it with the model's
  task automatic receive(input logic [127:0] expected, input int context_id, input int hypothesis,
                         input int first_cycle, input int gaps);
    int measured;
    while (!result_valid) @(negedge clk);
    measured = cycle + 1 - first_cycle;
    repeat ($urandom_range(3, 0)) @(negedge clk);
    result_ready = 1'b1;
    @(negedge clk);
    result_ready = 1'b0;

    check(result_bits === expected[31:0],
          $sformatf("h%0d bits %08x, model %08x", hypothesis, result_bits, expected[31:0]));
    check(result_scramble === expected[63:32],
          $sformatf("h%0d scrambling %08x, model %08x", hypothesis, result_scramble, expected[63:32]));
    check(result_metric === expected[79:64],
          $sformatf("h%0d metric %0d, model %0d", hypothesis, result_metric, expected[79:64]));
    check(result_crc_ok === expected[80],
          $sformatf("h%0d crc_ok %0b, model %0b", hypothesis, result_crc_ok, expected[80]));
    check(result_context === 2'(context_id), "result context");
    check(result_hypothesis === 3'(hypothesis), "result hypothesis");
    check(int'(decode_cycles) == measured,
          $sformatf("decode_cycles %0d, measured %0d", decode_cycles, measured));
    check(measured == int'(expected[111:96]) + gaps,
          $sformatf("h%0d took %0d cycles with %0d load gaps, schedule %0d", hypothesis, measured, gaps,
                    expected[111:96]));

    hypotheses_done++;
    cycles_total += measured;
    if (measured < cycles_min) cycles_min = measured;
    if (measured > cycles_max) cycles_max = measured;
  endtask

  // Reset the decoder in the middle of a decode: during the load, the walk
  // or the final choice, as the cycle count falls
  task automatic reset_during(input int base, input int cycles);
    int elapsed;
    elapsed = 0;
    while (!load_request && elapsed < cycles) begin
      @(negedge clk);
      elapsed++;
    end
    for (int word = 0; word < 64 && elapsed < cycles; word++) begin
      load_valid = 1'b1;
      load_data = vectors[base + (word >> 1) + 32 * (word & 1)][63:0];
      @(negedge clk);
      elapsed++;
    end
    load_valid = 1'b0;
    while (elapsed < cycles) begin
      @(negedge clk);
      elapsed++;
    end
    $display("decoder_tb: core reset %0d cycles into a decode, busy %0b, load %0b, result %0b",
             cycles, busy, load_request, result_valid);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    check(!busy && !result_valid && !load_request && !decode_accept, "idle in reset");
    rst_n = 1'b1;
  endtask

  initial begin
    string path;
    int position;
    int decodes;
    int reset_every;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "build/decoder_unit/vectors_L8.hex";
    end

    // Drive the A1 tie rule onto the kept net
    if ($test$plusargs("tie_agree_first")) begin
      force dut.u_select.tie_agree_first = 1'b1;
      $display("decoder_tb: tie_agree_first forced to 1");
    end
    $readmemh(path, vectors);
    decodes = int'(vectors[0]);
    position = 1;
    if (!$value$plusargs("reset_every=%d", reset_every)) begin
      reset_every = 0;
    end
    $display("decoder_tb: L=%0d, %0d decodes from %s", LIST_SIZE, decodes, path);

    // Reset for a few cycles
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    check(!busy && !result_valid && !load_request && !decode_accept, "idle after reset");
    check(!$isunknown({decode_accept, busy, pseq_context, load_request, load_context, load_hypothesis,
                       result_valid, result_bits, result_scramble, result_context, result_hypothesis,
                       result_metric, result_crc_ok, decode_cycles, active}),
          "every output known after reset");

    for (int decode_number = 0; decode_number < decodes; decode_number++) begin
      logic [127:0] header;
      int context_id;
      int mask;
      int gap_permille;
      int delay;

      header = vectors[position];
      pseq_store[header[1:0]] = vectors[position + 1][115:0];
      position += 2;
      context_id = int'(header[1:0]);
      mask = int'(header[15:8]);
      gap_permille = int'(header[27:20]);
      delay = int'(header[39:32]);

      // Configure the context, with noise in the others
      cfg_sfn0_known = 4'($urandom);
      cfg_sfn0 = 4'($urandom);
      cfg_half_frame_known = 4'($urandom);
      cfg_half_frame = 4'($urandom);
      cfg_sfn0_known[context_id] = header[16];
      cfg_sfn0[context_id] = header[17];
      cfg_half_frame_known[context_id] = header[18];
      cfg_half_frame[context_id] = header[19];

      // Request the decode and change the configuration once it is taken
      decode_request = 1'b1;
      decode_context = 2'(context_id);
      decode_mask = 8'(mask);
      @(negedge clk);
      while (!decode_accept) @(negedge clk);
      decode_request = 1'b0;
      decode_mask = 8'($urandom);
      cfg_sfn0_known = 4'($urandom);
      cfg_sfn0 = 4'($urandom);
      cfg_half_frame_known = 4'($urandom);
      cfg_half_frame = 4'($urandom);

      // Reset some decodes part way, skip their results, and request the
      // next decode in the first cycle after the reset
      if (reset_every != 0 && decode_number % reset_every == reset_every - 1 && mask != 0) begin
        reset_during(position, ($urandom_range(2, 0) == 0) ? $urandom_range(80, 0) : $urandom_range(6500, 0));
        position += 65 * $countones(mask);
        watchdog = 0;
        continue;
      end

      for (int hypothesis = 0; hypothesis < 8; hypothesis++) begin
        int first_cycle;
        int gaps;
        if (((mask >> hypothesis) & 1) == 0) continue;
        while (!load_request) @(negedge clk);
        check(load_context === 2'(context_id) && load_hypothesis === 3'(hypothesis),
              $sformatf("load of context %0d hypothesis %0d", load_context, load_hypothesis));
        deliver(position, delay, gap_permille, first_cycle, gaps);
        check(!load_request, "load request dropped after 64 words");
        receive(vectors[position + 64], context_id, hypothesis, first_cycle, gaps);
        position += 65;
        watchdog = 0;
      end

      // Wait for the decoder to go idle
      while (busy) @(negedge clk);
      repeat (2) @(negedge clk);
      check(!active, "clock gate closes when idle");
      $display("decoder_tb: decode %0d of %0d done, context %0d, mask %02x, %0d checks failed so far",
               decode_number + 1, decodes, context_id, mask, checks_failed);
    end

    if (hypotheses_done > 0) begin
      $display("decoder_tb: cycles per hypothesis min %0d, mean %0d, max %0d",
               cycles_min, int'(cycles_total / hypotheses_done), cycles_max);
    end
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed == 0) begin
      $display("decoder_tb: PASS");
    end else begin
      $display("decoder_tb: FAIL");
    end
    $finish;
  end

endmodule
