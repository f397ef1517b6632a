// Reset check testbench

module reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real REG_PERIOD = 10.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  IDLE_CYCLES = 400;
  localparam int  ACK_LIMIT = 100;
  localparam int  REPORT_LIMIT = 10;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b1;

  logic        llr_valid = 1'b0;
  logic        llr_ready;
  logic [63:0] llr_data = '0;
  logic        llr_first = 1'b0;
  logic [9:0]  llr_cell_id = '0;
  logic [2:0]  llr_ssb_index = '0;
  logic [1:0]  llr_context = '0;

  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [31:0] res_payload;
  logic [1:0]  res_context;
  logic [2:0]  res_hypothesis;
  logic [15:0] res_metric;
  logic        res_crc_ok;

  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  pbch_decoder dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .llr_valid      (llr_valid),
    .llr_ready      (llr_ready),
    .llr_data       (llr_data),
    .llr_first      (llr_first),
    .llr_cell_id    (llr_cell_id),
    .llr_ssb_index  (llr_ssb_index),
    .llr_context    (llr_context),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_payload    (res_payload),
    .res_context    (res_context),
    .res_hypothesis (res_hypothesis),
    .res_metric     (res_metric),
    .res_crc_ok     (res_crc_ok),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  string design_name = "rtl";
  real   clk_period = 1.25;
  logic  checking = 1'b0;
  int    samples = 0;
  int    unknowns = 0;
  int    reported = 0;

  task automatic unknown(input string what);
    unknowns++;
    if (reported < REPORT_LIMIT) begin
      reported++;
      $display("reset: %s unknown at %0.2f ns", what, $realtime);
    end
  endtask

  // Run both clocks
  // The clk period is read here rather than with the other settings, so that it is known
  // before the first edge is scheduled.
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) $display("reset: clk period %0.3f ns", clk_period);
    #(clk_period / 2);
    forever begin
      clk = 1'b1;
      #(clk_period / 2);
      clk = 1'b0;
      #(clk_period / 2);
    end
  end

  initial begin
    #0.3;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD / 2);
      reg_clk = 1'b0;
      #(REG_PERIOD / 2);
    end
  end

  // Sample the core outputs at the falling clk edge
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(llr_ready)) unknown("llr_ready");
      if ($isunknown(res_valid)) unknown("res_valid");
      if (res_valid === 1'b1 && $isunknown({res_payload, res_context, res_hypothesis, res_metric, res_crc_ok}))
        unknown("a res_* field with res_valid high");
    end
  end

  // Sample the register port at the falling reg_clk edge
  always @(negedge reg_clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(reg_ack)) unknown("reg_ack");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata)) unknown("reg_rdata with reg_ack high");
    end
  end

  // Read one register through the four-phase handshake
  task automatic read_register(input logic [15:0] address);
    int waited;
    @(negedge reg_clk);
    reg_addr = address;
    reg_write = 1'b0;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) unknown($sformatf("reg_ack after a read of 0x%03h (%b)", address, reg_ack));
    else $display("reset: read 0x%03h gives 0x%08h", address, reg_rdata);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_LIMIT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  initial begin
    void'($value$plusargs("design=%s", design_name));
    $display("reset: %s from an unknown start", design_name);

    // Assert both resets from the unknown start
    #2;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    repeat (3) @(posedge reg_clk);

    // Release and sample from the next edges on
    #(clk_period / 4);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("reset: released at %0.2f ns, %0d idle clk cycles follow", $realtime, IDLE_CYCLES);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    // Read the capability and status registers
    read_register(16'h000);
    read_register(16'h008);
    checking = 1'b0;

    $display("reset: %s, %0d samples", design_name, samples);
    if (unknowns == 0) begin
      $display("reset: unknown control outputs after reset %0d, limit 0: PASS", unknowns);
    end else begin
      $display("reset: unknown control outputs after reset %0d, limit 0: FAIL", unknowns);
      $error("reset: %0d unknown samples", unknowns);
    end
    $finish;
  end

endmodule
