// Result queue unit testbench

module results_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CLK_HALF_PS = 625;
  localparam int DRIVE_DELAY = 1;
  localparam int DEPTH = 8;

  // payload interleaver pattern G(j), TS 38.212 section 7.1.1, Table 7.1.1-1
  localparam int G [32] = '{
    16, 23, 18, 17, 8, 30, 10, 6, 24, 7, 0, 5, 3, 2, 1, 4,
    9, 11, 12, 13, 14, 15, 19, 20, 21, 22, 25, 26, 27, 28, 29, 31
  };

  typedef struct packed {
    logic [31:0] payload;
    logic [1:0]  context_index;
    logic [2:0]  hypothesis;
    logic [15:0] metric;
    logic        crc_ok;
  } result_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_HALF_PS) clk = ~clk;

  logic        result_valid = 1'b0;
  logic        result_ready;
  logic [31:0] result_bits = '0;
  logic [31:0] result_scramble = '0;
  logic [1:0]  result_context = '0;
  logic [2:0]  result_hypothesis = '0;
  logic [15:0] result_metric = '0;
  logic        result_crc_ok = 1'b0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [31:0] res_payload;
  logic [1:0]  res_context;
  logic [2:0]  res_hypothesis;
  logic [15:0] res_metric;
  logic        res_crc_ok;

  pbch_results dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .result_valid      (result_valid),
    .result_ready      (result_ready),
    .result_bits       (result_bits),
    .result_scramble   (result_scramble),
    .result_context    (result_context),
    .result_hypothesis (result_hypothesis),
    .result_metric     (result_metric),
    .result_crc_ok     (result_crc_ok),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_payload       (res_payload),
    .res_context       (res_context),
    .res_hypothesis    (res_hypothesis),
    .res_metric        (res_metric),
    .res_crc_ok        (res_crc_ok)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("results_tb: ERROR at %0t ps: %s", $time, message);
  endtask

  // Undo the payload interleaving by the procedure of TS 38.212 section 7.1.1
  function automatic logic [31:0] generation_order(input logic [31:0] interleaved);
    logic [31:0] payload;
    int          j_sfn;
    int          j_other;
    int          j_ssb;
    int          j;
    j_sfn = 0;
    j_other = 14;
    j_ssb = 11;
    for (int i = 0; i < 32; i++) begin
      if ((i >= 1 && i <= 6) || (i >= 24 && i <= 27)) begin
        j = j_sfn;
        j_sfn++;
      end else if (i == 28) begin
        j = 10;
      end else if (i >= 29) begin
        j = j_ssb;
        j_ssb++;
      end else begin
        j = j_other;
        j_other++;
      end
      payload[i] = interleaved[G[j]];
    end
    return payload;
  endfunction

  // Drive results as the decoder does, held until taken
  result_t     expected [$];
  logic [31:0] directed_bits [$];
  logic [31:0] directed_scramble [$];
  int          accepted = 0;
  int          delivered = 0;
  int          lost_in_reset = 0;
  bit          reset_done = 1'b0;
  int      valid_percent = 70;
  int      ready_percent = 60;
  bit      producer_on = 1'b0;
  bit      consumer_on = 1'b0;

  task automatic new_result();
    if (directed_bits.size() != 0) begin
      result_bits = directed_bits.pop_front();
      result_scramble = directed_scramble.pop_front();
    end else begin
      result_bits = $urandom;
      result_scramble = $urandom;
    end
    result_context = 2'($urandom);
    result_hypothesis = 3'($urandom);
    result_metric = 16'($urandom);
    result_crc_ok = 1'($urandom);
  endtask

  function automatic result_t incoming_result();
    result_t entry;
    entry.payload = generation_order(result_bits ^ result_scramble);
    entry.context_index = result_context;
    entry.hypothesis = result_hypothesis;
    entry.metric = result_metric;
    entry.crc_ok = result_crc_ok;
    return entry;
  endfunction

  // Offer one step after the testbench's own drives, so that an offer can
  // meet the first cycle after a reset.
  always @(posedge clk) begin
    bit taken;
    taken = rst_n && result_valid && result_ready;
    if (taken) begin
      expected.push_back(incoming_result());
      accepted++;
    end
    #(2 * DRIVE_DELAY);
    if (!rst_n) begin
      result_valid = 1'b0;
    end else if (!result_valid || taken) begin
      result_valid = 1'b0;
      if (directed_bits.size() != 0 || (producer_on && $urandom_range(0, 99) < valid_percent)) begin
        new_result();
        result_valid = 1'b1;
      end
    end
  end

  // Bits a_bar_0, a_bar_1, a_bar_24 and a_bar_28 come from j = 14, 0, 6, 10
  bit check_first_rows = 1'b0;
  int first_row = 0;
  localparam int FIRST_ROW_BIT [4] = '{0, 1, 24, 28};

  always @(posedge clk) begin
    if (check_first_rows && res_valid && res_ready) begin
      if (res_payload != 32'd1 << FIRST_ROW_BIT[first_row % 4]) begin
        fail($sformatf("table row %0d: payload 0x%08h", first_row, res_payload));
      end
      first_row++;
    end
  end

  // Take results and compare them with the model
  result_t seen_output;
  logic    seen_stall = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (seen_stall && (!res_valid || {res_payload, res_context, res_hypothesis, res_metric, res_crc_ok} != seen_output)) begin
        fail("an output changed while res_valid was high and res_ready low");
      end
      if (res_valid && res_ready) begin
        if (expected.size() == 0) begin
          fail("a result came out that was never put in");
        end else begin
          if ({res_payload, res_context, res_hypothesis, res_metric, res_crc_ok} !== expected[0]) begin
            fail($sformatf("result %0d: payload 0x%08h, expected 0x%08h", delivered, res_payload, expected[0].payload));
          end
          void'(expected.pop_front());
        end
        delivered++;
      end
    end
    seen_stall <= rst_n & res_valid & ~res_ready;
    seen_output <= {res_payload, res_context, res_hypothesis, res_metric, res_crc_ok};
    #(DRIVE_DELAY);
    res_ready = consumer_on && ($urandom_range(0, 99) < ready_percent);
  end

  always @(negedge clk) begin
    if (reset_done && $isunknown({result_ready, res_valid, res_payload, res_context, res_hypothesis, res_metric, res_crc_ok})) begin
      fail("an output is unknown");
    end
    if (rst_n && (result_ready == 1'b0) != (expected.size() == DEPTH)) begin
      fail($sformatf("result_ready is %0b with %0d results queued", result_ready, expected.size()));
    end
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    producer_on = 1'b0;
    ready_percent = 100;
    consumer_on = 1'b1;
    wait_clk(3);
    wait (expected.size() == 0 && !result_valid && directed_bits.size() == 0);
    wait_clk(3);
    if (res_valid) begin
      fail("res_valid high with the queue empty");
    end
  endtask

  // Check the reorder with single set bits, one payload bit at a time
  task automatic test_reorder();
    $display("results_tb: descrambling and bit order");
    producer_on = 1'b0;
    consumer_on = 1'b1;
    ready_percent = 100;
    for (int position = 0; position < 32; position++) begin
      directed_bits.push_back(32'd1 << position);
      directed_scramble.push_back((position % 2 == 0) ? 32'd0 : 32'hFFFF_FFFF);
      directed_bits.push_back(32'hA5C3_0F96);
      directed_scramble.push_back(32'hA5C3_0F96 ^ (32'd1 << position));
    end
    drain();

    // Check a few rows of the bit order table directly
    for (int row = 0; row < 4; row++) begin
      directed_bits.push_back(32'd1 << G[row == 0 ? 14 : (row == 1 ? 0 : (row == 2 ? 6 : 10))]);
      directed_scramble.push_back('0);
    end
    check_first_rows = 1'b1;
    drain();
    check_first_rows = 1'b0;
  endtask

  // Fill the queue with the output stalled
  task automatic test_full();
    int taken;
    $display("results_tb: full queue");
    consumer_on = 1'b0;
    valid_percent = 100;
    producer_on = 1'b1;
    wait_clk(40);
    producer_on = 1'b0;
    if (accepted - delivered != DEPTH || expected.size() != DEPTH) begin
      fail($sformatf("%0d results held in a full queue", expected.size()));
    end
    if (result_ready) begin
      fail("result_ready high with the queue full");
    end
    if (!result_valid) begin
      fail("no result waiting at the full queue");
    end
    taken = delivered;
    drain();
    if (delivered - taken != DEPTH + 1) begin
      fail("a full queue did not give back its eight results and the waiting one");
    end
  endtask

  // Random traffic on both sides
  task automatic test_traffic(input int cycles, input int valid_chance, input int ready_chance);
    $display("results_tb: traffic, valid %0d%%, ready %0d%%", valid_chance, ready_chance);
    valid_percent = valid_chance;
    ready_percent = ready_chance;
    producer_on = 1'b1;
    consumer_on = 1'b1;
    wait_clk(cycles);
    drain();
  endtask

  // Core reset with results queued and offered
  task automatic test_reset();
    $display("results_tb: reset in traffic");
    for (int iteration = 0; iteration < 6; iteration++) begin
      valid_percent = 80;
      ready_percent = 20;
      producer_on = 1'b1;
      consumer_on = 1'b1;
      wait_clk($urandom_range(5, 60));
      #(DRIVE_DELAY);
      rst_n = 1'b0;
      producer_on = 1'b0;
      wait_clk($urandom_range(1, 4));
      #(DRIVE_DELAY);
      lost_in_reset += expected.size();
      expected.delete();
      directed_bits.push_back($urandom);
      directed_scramble.push_back($urandom);
      rst_n = 1'b1;
      if (res_valid) begin
        fail("res_valid high after reset");
      end
      if (!result_ready) begin
        fail("result_ready low after reset");
      end
      if ({res_payload, res_context, res_hypothesis, res_metric, res_crc_ok} != '0) begin
        fail("outputs not zero after reset");
      end
      @(posedge clk);
      if (!result_valid) begin
        fail("no offer in the first cycle after reset");
      end
      drain();
    end
  endtask

  initial begin
    #(200_000_000);
    $display("results_tb: ERROR watchdog expired");
    $fatal(1, "results_tb: BENCH FAIL");
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    wait_clk(4);
    reset_done = 1'b1;
    if (res_valid) begin
      fail("res_valid high during reset");
    end
    #(DRIVE_DELAY);
    rst_n = 1'b1;

    test_reorder();
    test_full();
    test_traffic(3000, 70, 60);
    test_traffic(3000, 30, 90);
    test_traffic(3000, 90, 20);
    test_traffic(2000, 100, 100);
    test_reset();

    $display("results_tb: %0d results in, %0d out, %0d emptied by resets", accepted, delivered, lost_in_reset);
    if (accepted != delivered + lost_in_reset || accepted < 1000) begin
      fail("results lost or too few moved");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("results_tb: %0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "results_tb failed");
    end
    $finish;
  end

endmodule
