// Scan shift check testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS = 8;
  localparam int  PORT_CHAIN = 7;
  localparam int  WINDOW = 300;
  localparam int  MAX_CYCLES = 8192;
  localparam real PERIOD = 10.0;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  logic        llr_ready;
  logic        res_valid;
  logic [31:0] res_payload;
  logic [1:0]  res_context;
  logic [2:0]  res_hypothesis;
  logic [15:0] res_metric;
  logic        res_crc_ok;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Functional inputs stay low, so every functional clock enable is low too
  pbch_decoder dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .reg_clk        (reg_clk),
    .reg_rst_n      (1'b1),
    .llr_valid      (1'b0),
    .llr_ready      (llr_ready),
    .llr_data       (64'd0),
    .llr_first      (1'b0),
    .llr_cell_id    (10'd0),
    .llr_ssb_index  (3'd0),
    .llr_context    (2'd0),
    .res_valid      (res_valid),
    .res_ready      (1'b0),
    .res_payload    (res_payload),
    .res_context    (res_context),
    .res_hypothesis (res_hypothesis),
    .res_metric     (res_metric),
    .res_crc_ok     (res_crc_ok),
    .reg_req        (1'b0),
    .reg_ack        (reg_ack),
    .reg_write      (1'b0),
    .reg_addr       (16'd0),
    .reg_wdata      (32'd0),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int   expected [CHAINS];
  int   cycles = 0;
  logic shifting = 1'b0;
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int   core_edges = 0;
  int   port_edges = 0;

  // Run both clocks at the shift rate, reg_clk a quarter period behind
  initial begin
    #(PERIOD / 2);
    forever begin
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  initial begin
    #(PERIOD * 3 / 4);
    forever begin
      reg_clk = 1'b1;
      #(PERIOD / 2);
      reg_clk = 1'b0;
      #(PERIOD / 2);
    end
  end

  // Record what came out after the last edge, then drive the next bit
  task automatic shift_step(input int chain, input int edges);
    if (edges > 0 && edges <= cycles) seen[chain][edges - 1] = scan_out[chain];
    if (edges < cycles) begin
      sent[chain][edges] = 1'($urandom_range(0, 1));
      scan_in[chain] = sent[chain][edges];
    end
  endtask

  always @(negedge clk) begin
    if (shifting) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != PORT_CHAIN) shift_step(chain, core_edges);
      end
    end
  end

  always @(posedge clk) begin
    if (shifting) core_edges++;
  end

  always @(negedge reg_clk) begin
    if (shifting) shift_step(PORT_CHAIN, port_edges);
  end

  always @(posedge reg_clk) begin
    if (shifting) port_edges++;
  end

  // Count the samples that a chain of this length and polarity would explain
  function automatic int explained(input int chain, input int length, input logic invert);
    int count = 0;
    for (int n = length - 1; n < cycles; n++) begin
      if (seen[chain][n] === (sent[chain][n - length + 1] ^ invert)) count++;
    end
    return count;
  endfunction

  initial begin
    automatic int passing = 0;
    automatic int failed_setup = 0;
    string domain;

    // Read the chain lengths that stitching reported
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_%0d=%%d", chain), expected[chain]) || expected[chain] < 1) begin
        $display("scan_shift: chain %0d has no expected length", chain);
        failed_setup++;
      end else if (expected[chain] + WINDOW > cycles) begin
        cycles = expected[chain] + WINDOW;
      end
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: %0d shift cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      failed_setup++;
    end
    if (failed_setup > 0) begin
      $display("scan_shift: chains passing 0 of %0d, limit %0d: FAIL", CHAINS, CHAINS);
      $error("scan_shift: the bench could not start");
      $finish;
    end

    // Shift with scan_en high from both clocks' high phase, so each domain starts on a falling edge
    $display("scan_shift: shifting %0d cycles at %0.1f ns", cycles, PERIOD);
    #(PERIOD * 0.9);
    shifting = 1'b1;
    wait (core_edges > cycles && port_edges > cycles);
    #(PERIOD);
    shifting = 1'b0;

    // Judge each chain at its stitched length, then look for the length it really has
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int   length = expected[chain];
      automatic logic invert = 1'(length % 2);
      automatic int   window = cycles - length + 1;
      automatic int   found = 0;
      automatic logic found_invert = 1'b0;
      domain = chain == PORT_CHAIN ? "reg_clk" : "clk";
      if (explained(chain, length, invert) == window) begin
        passing++;
        $display("scan_shift: chain %0d on %s: %0d stages measured, %0d stitched, %s: PASS",
                 chain, domain, length, length, invert ? "inverting" : "not inverting");
        continue;
      end
      for (int candidate = 1; candidate < cycles - WINDOW / 2 && found == 0; candidate++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (found == 0 && explained(chain, candidate, 1'(polarity)) == cycles - candidate + 1) begin
            found = candidate;
            found_invert = 1'(polarity);
          end
        end
      end
      if (found > 0) begin
        $display("scan_shift: chain %0d on %s: %0d stages measured, %0d stitched, %s: FAIL",
                 chain, domain, found, length, found_invert ? "inverting" : "not inverting");
      end else begin
        $display("scan_shift: chain %0d on %s: no length explains scan_out (%0d of %0d bits right at %0d), %0d stitched: FAIL",
                 chain, domain, explained(chain, length, invert), window, length, length);
      end
    end

    if (passing == CHAINS) begin
      $display("scan_shift: chains passing %0d of %0d, limit %0d: PASS", passing, CHAINS, CHAINS);
    end else begin
      $display("scan_shift: chains passing %0d of %0d, limit %0d: FAIL", passing, CHAINS, CHAINS);
      $error("scan_shift: %0d chains failed", CHAINS - passing);
    end
    $finish;
  end

endmodule
