// Register block unit testbench

module regs_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int LIST_SIZE = 6;
  localparam int CONTEXTS = 4;
  localparam int CLK_HALF_PS = 625;
  localparam int ACCESS_TIMEOUT = 3000;
  localparam int DRIVE_DELAY = 1;

  localparam logic [15:0] ADDR_CAPABILITY = 16'h000;
  localparam logic [15:0] ADDR_COMMAND = 16'h004;
  localparam logic [15:0] ADDR_STATUS = 16'h008;
  localparam logic [15:0] ADDR_CYCLES = 16'h00C;

  // reg_clk half periods in ps, none a whole multiple of the clk half period
  localparam int PHASE_SETTINGS = 6;
  localparam int REG_HALF_PS [PHASE_SETTINGS] = '{5000, 4687, 5419, 3889, 6173, 5003};

  function automatic logic [15:0] config_addr(input int context_index);
    return 16'(16'h010 + 16 * context_index);
  endfunction

  function automatic logic [15:0] period_addr(input int context_index);
    return 16'(16'h014 + 16 * context_index);
  endfunction

  function automatic logic [15:0] state_addr(input int context_index);
    return 16'(16'h018 + 16 * context_index);
  endfunction

  // clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_pin_n = 1'b0;
  logic reg_rst_pin_n = 1'b0;
  logic core_rst_n;
  logic port_rst_n;
  int   reg_half_ps = 5000;

  always #(CLK_HALF_PS) clk = ~clk;

  initial begin
    forever begin
      #(reg_half_ps);
      reg_clk = ~reg_clk;
    end
  end

  pbch_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  pbch_reset_sync u_port_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_pin_n),
    .test_mode (1'b0),
    .rst_out_n (port_rst_n)
  );

  // register port
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  // core side
  logic [CONTEXTS-1:0][1:0] cfg_period;
  logic [CONTEXTS-1:0]      cfg_lmax8;
  logic [CONTEXTS-1:0]      cfg_sfn0_known;
  logic [CONTEXTS-1:0]      cfg_sfn0;
  logic [CONTEXTS-1:0]      cfg_half_frame_known;
  logic [CONTEXTS-1:0]      cfg_half_frame;
  logic                     start_request;
  logic [1:0]               start_context;
  logic                     start_accept = 1'b0;
  logic                     period_request;
  logic [1:0]               period_context;
  logic [3:0]               period_value;
  logic                     period_accept = 1'b0;
  logic                     decode_request;
  logic [1:0]               decode_context;
  logic [7:0]               decode_mask;
  logic                     decode_accept = 1'b0;
  logic                     decoder_busy;
  logic [15:0]              decode_cycles = 16'h2F3A;
  logic [CONTEXTS-1:0][9:0] ctx_cell_id;
  logic [CONTEXTS-1:0][2:0] ctx_ssb_index;
  logic [CONTEXTS-1:0]      ctx_captured;
  logic [CONTEXTS-1:0]      ctx_invalid;
  logic [CONTEXTS-1:0]      ctx_in_progress;
  logic [CONTEXTS-1:0][3:0] ctx_period;
  logic [CONTEXTS-1:0][7:0] ctx_take;
  logic                     clear_busy = 1'b0;

  // events, driven by tasks or aligned with a STATUS write
  logic [CONTEXTS-1:0] evt_mismatch_task = '0;
  logic [CONTEXTS-1:0] evt_out_of_range_task = '0;
  logic [CONTEXTS-1:0] evt_cut_short_task = '0;
  logic [CONTEXTS-1:0] evt_ssb_start_task = '0;
  logic [CONTEXTS-1:0] evt_clip_task = '0;
  logic                evt_stray_beat_task = 1'b0;
  logic [CONTEXTS-1:0] evt_mismatch_aligned = '0;
  logic                evt_stray_beat_aligned = 1'b0;
  logic [CONTEXTS-1:0] evt_mismatch;
  logic [CONTEXTS-1:0] evt_out_of_range;
  logic [CONTEXTS-1:0] evt_cut_short;
  logic [CONTEXTS-1:0] evt_ssb_start;
  logic [CONTEXTS-1:0] evt_clip;
  logic                evt_stray_beat;

  assign evt_mismatch     = evt_mismatch_task | evt_mismatch_aligned;
  assign evt_out_of_range = evt_out_of_range_task;
  assign evt_cut_short    = evt_cut_short_task;
  assign evt_ssb_start    = evt_ssb_start_task;
  assign evt_clip         = evt_clip_task;
  assign evt_stray_beat   = evt_stray_beat_task | evt_stray_beat_aligned;

  pbch_regs #(
    .LIST_SIZE (LIST_SIZE)
  ) dut (
    .reg_clk              (reg_clk),
    .reg_rst_n            (port_rst_n),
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

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("regs_tb: ERROR at %0t ps: %s", $time, message);
  endtask

  // Emulate the units that take commands
  bit         start_auto = 1'b1;
  int         start_delay = 3;
  int         start_wait = 0;
  int         start_accepts = 0;
  logic [1:0] start_log [$];

  always @(posedge clk) begin
    start_accept <= 1'b0;
    if (!core_rst_n) begin
      start_wait <= 0;
    end else if (start_request && !start_accept && start_auto) begin
      if (start_wait >= start_delay) begin
        start_accept <= 1'b1;
        start_wait <= 0;
        start_accepts++;
        start_log.push_back(start_context);
      end else begin
        start_wait <= start_wait + 1;
      end
    end
  end

  bit         period_auto = 1'b1;
  int         period_delay = 2;
  int         period_wait = 0;
  int         period_accepts = 0;
  logic [5:0] period_log [$];

  always @(posedge clk) begin
    period_accept <= 1'b0;
    if (!core_rst_n) begin
      period_wait <= 0;
    end else if (period_request && !period_accept && period_auto) begin
      if (period_wait >= period_delay) begin
        period_accept <= 1'b1;
        period_wait <= 0;
        period_accepts++;
        period_log.push_back({period_context, period_value});
      end else begin
        period_wait <= period_wait + 1;
      end
    end
  end

  bit         decode_auto = 1'b1;
  int         decode_delay = 2;
  int         decode_wait = 0;
  int         decode_busy_cycles = 40;
  int         decode_busy_count = 0;
  bit         decoder_hold = 1'b0;
  int         decode_accepts = 0;
  logic [9:0] decode_log [$];

  always @(posedge clk) begin
    decode_accept <= 1'b0;
    if (!core_rst_n) begin
      decode_wait <= 0;
      decode_busy_count <= 0;
    end else begin
      if (decode_busy_count > 0) begin
        decode_busy_count <= decode_busy_count - 1;
      end
      if (decode_request && !decode_accept && decode_auto) begin
        if (decode_wait >= decode_delay) begin
          decode_accept <= 1'b1;
          decode_wait <= 0;
          decode_busy_count <= decode_busy_cycles;
          decode_accepts++;
          decode_log.push_back({decode_context, decode_mask});
        end else begin
          decode_wait <= decode_wait + 1;
        end
      end
    end
  end

  assign decoder_busy = core_rst_n & (decoder_hold | (decode_busy_count != 0));

  // Check that command levels hold until accepted
  logic       held_start_request = 1'b0;
  logic [1:0] held_start_context = '0;
  logic       held_start_accept = 1'b0;
  logic       held_period_request = 1'b0;
  logic [5:0] held_period_args = '0;
  logic       held_period_accept = 1'b0;
  logic       held_decode_request = 1'b0;
  logic [9:0] held_decode_args = '0;
  logic       held_decode_accept = 1'b0;
  logic       held_core_rst_n = 1'b1;

  always @(posedge clk) begin
    if (held_core_rst_n) begin
      if (held_start_request && !held_start_accept && (!start_request || start_context != held_start_context)) begin
        fail("start_request dropped or changed before its accept");
      end
      if (held_period_request && !held_period_accept && (!period_request || {period_context, period_value} != held_period_args)) begin
        fail("period_request dropped or changed before its accept");
      end
      if (held_decode_request && !held_decode_accept && (!decode_request || {decode_context, decode_mask} != held_decode_args)) begin
        fail("decode_request dropped or changed before its accept");
      end
    end
    if (!core_rst_n && (start_request || period_request || decode_request) && !held_core_rst_n) begin
      fail("a command level survived the core reset");
    end
    held_start_request  <= start_request;
    held_start_context  <= start_context;
    held_start_accept   <= start_accept;
    held_period_request <= period_request;
    held_period_args    <= {period_context, period_value};
    held_period_accept  <= period_accept;
    held_decode_request <= decode_request;
    held_decode_args    <= {decode_context, decode_mask};
    held_decode_accept  <= decode_accept;
    held_core_rst_n     <= core_rst_n;
  end

  // Check the four-phase protocol at the port
  logic        seen_ack = 1'b0;
  logic        seen_req = 1'b0;
  logic [31:0] seen_rdata = '0;
  logic        seen_port_rst_n = 1'b0;
  bit          monitor_armed = 1'b0;

  // Judge nothing before the reset has acted
  always @(posedge reg_clk) begin
    if (monitor_armed) begin
      if (!seen_port_rst_n && reg_ack) begin
        fail("reg_ack high while the port is in reset");
      end
      // The request that counts is the one held at the edge where reg_ack rose
      if (reg_ack && !seen_ack && !seen_req) begin
        fail("reg_ack rose without a request");
      end
      if (!reg_ack && seen_ack && seen_req && seen_port_rst_n && port_rst_n) begin
        fail("reg_ack fell while reg_req was high");
      end
      if (reg_ack && seen_ack && reg_rdata != seen_rdata) begin
        fail("reg_rdata changed while reg_ack was high");
      end
    end
    seen_ack <= reg_ack;
    seen_req <= reg_req;
    seen_rdata <= reg_rdata;
    seen_port_rst_n <= port_rst_n;
  end

  // Check that no output is unknown once both resets have acted
  always @(negedge clk) begin
    if (monitor_armed && $isunknown({reg_ack, reg_rdata, cfg_period, cfg_lmax8, cfg_sfn0_known, cfg_sfn0,
                                     cfg_half_frame_known, cfg_half_frame, start_request, start_context,
                                     period_request, period_context, period_value, decode_request,
                                     decode_context, decode_mask})) begin
      fail("an output is unknown");
    end
  end

  // Pulse events in the cycle of a STATUS write, to test that a set wins
  logic [CONTEXTS-1:0] aligned_mismatch = '0;
  logic                aligned_stray_beat = 1'b0;

  always @(negedge clk) begin
    evt_mismatch_aligned <= '0;
    evt_stray_beat_aligned <= 1'b0;
    if (dut.status_write) begin
      evt_mismatch_aligned <= aligned_mismatch;
      evt_stray_beat_aligned <= aligned_stray_beat;
    end
  end

  // Record the kept clear strobes of the A1 flags
  int         sticky_pulses = 0;
  logic [3:0] sticky_last = '0;

  always @(posedge clk) begin
    if (dut.sticky_clear_strobe != 4'd0) begin
      sticky_pulses++;
      sticky_last = dut.sticky_clear_strobe;
    end
  end

  // Access the port as a four-phase master
  bit  port_abort = 1'b0;
  bit  start_now = 1'b0;
  time access_start_time;
  time access_end_time;
  bit  access_in_flight = 1'b0;
  bit  access_in_flight_write = 1'b0;
  logic [15:0] access_in_flight_addr;
  logic [31:0] access_in_flight_wdata;

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit aborted);
    int cycles;
    cycles = 0;
    aborted = 1'b0;
    rdata = '0;
    if (!start_now) begin
      @(posedge reg_clk);
      #(DRIVE_DELAY);
    end
    start_now = 1'b0;
    access_in_flight = 1'b1;
    access_in_flight_write = write;
    access_in_flight_addr = addr;
    access_in_flight_wdata = wdata;
    access_start_time = $time;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;

    // Wait for the acknowledge
    do begin
      @(posedge reg_clk);
      cycles++;
      if (port_abort) begin
        #(DRIVE_DELAY);
        reg_req = 1'b0;
        aborted = 1'b1;
        access_in_flight = 1'b0;
        return;
      end
      if (cycles > ACCESS_TIMEOUT) begin
        fail($sformatf("no acknowledge for address 0x%03h", addr));
        #(DRIVE_DELAY);
        reg_req = 1'b0;
        aborted = 1'b1;
        access_in_flight = 1'b0;
        return;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    access_end_time = $time;
    #(DRIVE_DELAY);
    reg_req = 1'b0;
    access_in_flight = 1'b0;

    // Wait for the acknowledge to fall
    do begin
      @(posedge reg_clk);
      if (port_abort) begin
        return;
      end
    end while (reg_ack);
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] rdata);
    bit aborted;
    reg_access(1'b0, addr, '0, rdata, aborted);
  endtask

  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit aborted;
    reg_access(1'b1, addr, wdata, rdata, aborted);
  endtask

  task automatic expect_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if (rdata !== expected) begin
      fail($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h", what, rdata, addr, expected));
    end
  endtask

  // Expected read values of the inputs
  function automatic logic [31:0] state_value(input int context_index);
    return {ctx_take[context_index], 5'd0, ctx_in_progress[context_index], ctx_invalid[context_index],
            ctx_captured[context_index], 3'd0, ctx_ssb_index[context_index], ctx_cell_id[context_index]};
  endfunction

  function automatic logic [31:0] capability_value();
    return 32'(LIST_SIZE) | (32'd4 << 4) | (32'd8 << 8);
  endfunction

  // Configuration model: the values a read may return
  logic [6:0] legal [CONTEXTS][$];

  task automatic model_set(input int context_index, input logic [6:0] value);
    legal[context_index].delete();
    legal[context_index].push_back(value);
  endtask

  task automatic model_add(input int context_index, input logic [6:0] value);
    legal[context_index].push_back(value);
  endtask

  function automatic bit model_allows(input int context_index, input logic [6:0] value);
    for (int index = 0; index < legal[context_index].size(); index++) begin
      if (legal[context_index][index] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic pulse_events(input logic [CONTEXTS-1:0] mismatch, input logic [CONTEXTS-1:0] out_of_range,
                              input logic [CONTEXTS-1:0] cut_short, input logic [CONTEXTS-1:0] clip,
                              input logic [CONTEXTS-1:0] ssb_start, input logic stray_beat);
    @(posedge clk);
    #(DRIVE_DELAY);
    evt_mismatch_task = mismatch;
    evt_out_of_range_task = out_of_range;
    evt_cut_short_task = cut_short;
    evt_clip_task = clip;
    evt_ssb_start_task = ssb_start;
    evt_stray_beat_task = stray_beat;
    @(posedge clk);
    #(DRIVE_DELAY);
    evt_mismatch_task = '0;
    evt_out_of_range_task = '0;
    evt_cut_short_task = '0;
    evt_clip_task = '0;
    evt_ssb_start_task = '0;
    evt_stray_beat_task = 1'b0;
    @(posedge clk);
  endtask

  // Reset values and plain access
  task automatic test_reset_values();
    $display("regs_tb: reset values");
    expect_read(ADDR_CAPABILITY, capability_value(), "CAPABILITY");
    expect_read(ADDR_COMMAND, 32'd0, "COMMAND");
    expect_read(ADDR_STATUS, 32'd0, "STATUS");
    expect_read(ADDR_CYCLES, {16'd0, decode_cycles}, "DECODE_CYCLES");
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      expect_read(config_addr(context_index), 32'd0, "CTX_CONFIG");
      expect_read(period_addr(context_index), {28'd0, ctx_period[context_index]}, "CTX_PERIOD");
      expect_read(state_addr(context_index), state_value(context_index), "CTX_STATE");
    end
    expect_read(16'h01C, 32'd0, "unmapped 0x01C");
    expect_read(16'h04C, 32'd0, "unmapped 0x04C");
    expect_read(16'h050, 32'd0, "unmapped 0x050");
    expect_read(16'h080, 32'd0, "unmapped 0x080");
    expect_read(16'h100, 32'd0, "unmapped 0x100");
    expect_read(16'hFFFC, 32'd0, "unmapped 0xFFFC");
    if (cfg_period !== '0 || cfg_lmax8 !== '0 || cfg_sfn0_known !== '0 || cfg_sfn0 !== '0 ||
        cfg_half_frame_known !== '0 || cfg_half_frame !== '0) begin
      fail("configuration outputs not zero after reset");
    end
    if (start_request || period_request || decode_request) begin
      fail("a command level is set after reset");
    end
  endtask

  task automatic test_read_write();
    logic [31:0] value;
    $display("regs_tb: configuration access");
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      value = $urandom;
      reg_write_word(config_addr(context_index), value);
      model_set(context_index, value[6:0]);
    end
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      expect_read(config_addr(context_index), {25'd0, legal[context_index][0]}, "CTX_CONFIG read back");
      expect_read(config_addr(context_index) | 16'h3, {25'd0, legal[context_index][0]}, "low address bits ignored");
      if ({cfg_half_frame[context_index], cfg_half_frame_known[context_index], cfg_sfn0[context_index],
           cfg_sfn0_known[context_index], cfg_lmax8[context_index], cfg_period[context_index]} != legal[context_index][0]) begin
        fail("configuration outputs differ from CTX_CONFIG");
      end
    end

    // Write read-only and unmapped words
    reg_write_word(ADDR_CAPABILITY, 32'hFFFF_FFFF);
    reg_write_word(ADDR_CYCLES, 32'hFFFF_FFFF);
    reg_write_word(16'h01C, 32'hFFFF_FFFF);
    reg_write_word(16'h050, 32'hFFFF_FFFF);
    reg_write_word(16'h110, 32'hFFFF_FFFF);
    reg_write_word(16'h8010, 32'hFFFF_FFFF);
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      reg_write_word(state_addr(context_index), 32'hFFFF_FFFF);
    end
    expect_read(ADDR_CAPABILITY, capability_value(), "CAPABILITY after write");
    expect_read(ADDR_CYCLES, {16'd0, decode_cycles}, "DECODE_CYCLES after write");
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      expect_read(config_addr(context_index), {25'd0, legal[context_index][0]}, "CTX_CONFIG after stray writes");
      expect_read(state_addr(context_index), state_value(context_index), "CTX_STATE after write");
    end
    if (start_accepts != 0 || period_accepts != 0 || decode_accepts != 0) begin
      fail("a stray write issued a command");
    end
    if (sticky_pulses != 0) begin
      fail("sticky_clear_strobe pulsed without a STATUS write");
    end

    // Change the inputs behind the read-only words
    decode_cycles = 16'hBEEF;
    ctx_period[2] = 4'hD;
    ctx_take[1] = 8'h5A;
    expect_read(ADDR_CYCLES, 32'h0000_BEEF, "DECODE_CYCLES follows its input");
    expect_read(period_addr(2), 32'h0000_000D, "CTX_PERIOD follows ctx_period");
    expect_read(state_addr(1), state_value(1), "CTX_STATE follows ctx_take");
  endtask

  // Commands and their accept handshakes
  task automatic test_commands();
    time         accept_time;
    time         done_time;
    $display("regs_tb: START");
    start_auto = 1'b0;
    reg_write_word(ADDR_COMMAND, 32'h0000_0006);
    wait_clk(4);
    if (!start_request || start_context != 2'd2) begin
      fail("START did not raise start_request for context 2");
    end
    expect_read(ADDR_STATUS, 32'h0000_0002, "clear_busy while a start is pending");
    expect_read(ADDR_COMMAND, 32'd0, "COMMAND reads 0");

    // Hold a second START until the first is taken
    fork
      begin
        reg_write_word(ADDR_COMMAND, 32'h0000_0005);
        done_time = $time;
      end
      begin
        repeat (60) @(posedge reg_clk);
        accept_time = $time;
        start_auto = 1'b1;
      end
    join
    if (done_time < accept_time) begin
      fail("a START was acknowledged while another was pending");
    end
    wait_clk(20);
    if (start_accepts != 2 || start_log.size() != 2 || start_log[0] != 2'd2 || start_log[1] != 2'd1) begin
      fail($sformatf("START sequence wrong: %0d accepts", start_accepts));
    end
    expect_read(ADDR_STATUS, 32'h0000_0000, "clear_busy after both starts");
    clear_busy = 1'b1;
    expect_read(ADDR_STATUS, 32'h0000_0002, "clear_busy follows the combiner");
    clear_busy = 1'b0;

    $display("regs_tb: CTX_PERIOD");
    period_auto = 1'b0;
    reg_write_word(period_addr(3), 32'hFFFF_FFF9);
    wait_clk(4);
    if (!period_request || period_context != 2'd3 || period_value != 4'h9) begin
      fail("CTX_PERIOD write did not raise period_request");
    end
    expect_read(period_addr(3), {28'd0, ctx_period[3]}, "CTX_PERIOD reads the input unit");
    fork
      begin
        reg_write_word(period_addr(0), 32'h0000_0004);
        done_time = $time;
      end
      begin
        repeat (40) @(posedge reg_clk);
        accept_time = $time;
        period_auto = 1'b1;
      end
    join
    if (done_time < accept_time) begin
      fail("a CTX_PERIOD write was acknowledged while another was pending");
    end
    wait_clk(20);
    if (period_log.size() != 2 || period_log[0] != {2'd3, 4'h9} || period_log[1] != {2'd0, 4'h4}) begin
      fail("CTX_PERIOD sequence wrong");
    end
    period_log.delete();

    $display("regs_tb: DECODE");
    decode_auto = 1'b0;
    reg_write_word(ADDR_COMMAND, 32'h0000_A50A);
    wait_clk(4);
    if (!decode_request || decode_context != 2'd2 || decode_mask != 8'hA5) begin
      fail("DECODE did not raise decode_request");
    end
    expect_read(ADDR_STATUS, 32'h0000_0001, "decoder_busy while a decode is pending");

    // Reject a DECODE while one is pending
    reg_write_word(ADDR_COMMAND, 32'h0000_0109);
    expect_read(ADDR_STATUS, 32'h0000_0005, "decode_rejected while pending");
    if (decode_context != 2'd2 || decode_mask != 8'hA5) begin
      fail("a rejected DECODE changed the pending one");
    end
    decoder_hold = 1'b1;
    decode_auto = 1'b1;
    wait_clk(10);
    if (decode_log.size() != 1 || decode_log[0] != {2'd2, 8'hA5}) begin
      fail("DECODE not accepted once");
    end
    reg_write_word(ADDR_STATUS, 32'h0000_0004);
    expect_read(ADDR_STATUS, 32'h0000_0001, "decode_rejected cleared, decoder busy");

    // Reject a DECODE while the decoder runs
    reg_write_word(ADDR_COMMAND, 32'h0000_0308);
    expect_read(ADDR_STATUS, 32'h0000_0005, "decode_rejected while busy");
    decoder_hold = 1'b0;
    wait_decoder_idle();
    expect_read(ADDR_STATUS, 32'h0000_0004, "decoder idle, flag kept");
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDR_STATUS, 32'h0000_0000, "all flags cleared");

    // A mask of 0 does nothing
    reg_write_word(ADDR_COMMAND, 32'h0000_0008);
    wait_clk(10);
    if (decode_request || decode_log.size() != 1) begin
      fail("DECODE with mask 0 raised a request");
    end
    expect_read(ADDR_STATUS, 32'h0000_0000, "mask 0 sets nothing");

    // START and DECODE together
    reg_write_word(ADDR_COMMAND, 32'h0000_FF0D);
    wait_clk(10);
    if (start_request || decode_request || start_log.size() != 2 || decode_log.size() != 1) begin
      fail("START with DECODE ran a command");
    end
    expect_read(ADDR_STATUS, 32'h0000_0008, "command_error");
    reg_write_word(ADDR_STATUS, 32'h0000_0008);
    expect_read(ADDR_STATUS, 32'h0000_0000, "command_error cleared");

    // A DECODE runs once the decoder is idle
    decode_busy_cycles = 30;
    reg_write_word(ADDR_COMMAND, 32'h0000_810B);
    wait_clk(10);
    if (decode_log.size() != 2 || decode_log[1] != {2'd3, 8'h81}) begin
      fail("DECODE on an idle decoder not accepted");
    end
    decoder_hold = 1'b1;
    expect_read(ADDR_STATUS, 32'h0000_0001, "decoder_busy follows the decoder");
    decoder_hold = 1'b0;
    wait_clk(40);
    expect_read(ADDR_STATUS, 32'h0000_0000, "decoder idle");
  endtask

  task automatic wait_decoder_idle();
    wait (decode_busy_count == 0 && !decode_request);
    wait_clk(2);
  endtask

  // Status flags, write-one-to-clear and set-wins
  task automatic test_status();
    logic [31:0] expected;
    $display("regs_tb: STATUS flags");
    pulse_events(4'b0101, 4'b1000, 4'b0010, 4'b1001, 4'b0000, 1'b1);
    expected = 32'h0000_0010 | (32'h5 << 8) | (32'h8 << 12) | (32'h2 << 16) | (32'h9 << 20);
    expect_read(ADDR_STATUS, expected, "flags set by events");

    // Clear some of them
    reg_write_word(ADDR_STATUS, (32'h1 << 8) | (32'h8 << 12) | (32'h9 << 20) | 32'h3);
    expected = 32'h0000_0010 | (32'h4 << 8) | (32'h2 << 16) | (32'h9 << 20);
    expect_read(ADDR_STATUS, expected, "W1C of some flags, clipped untouched");
    pulse_events(4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0001, 1'b0);
    expected = expected & ~(32'h1 << 20);
    expect_read(ADDR_STATUS, expected, "clipped cleared at its SSB start");
    pulse_events(4'b0000, 4'b0000, 4'b0000, 4'b0110, 4'b0110, 1'b0);
    expected = expected | (32'h6 << 20);
    expect_read(ADDR_STATUS, expected, "clip and SSB start together leave clipped set");
    pulse_events(4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b1111, 1'b0);
    expected = expected & ~(32'hF << 20);
    expect_read(ADDR_STATUS, expected, "clipped cleared for every context");

    // Pulse an event in the same cycle as its clear
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDR_STATUS, 32'h0000_0000, "flags cleared before the race");
    aligned_mismatch = 4'b0100;
    aligned_stray_beat = 1'b1;
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    aligned_mismatch = '0;
    aligned_stray_beat = 1'b0;
    expect_read(ADDR_STATUS, 32'h0000_0010 | (32'h4 << 8), "set wins over clear");
    reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_read(ADDR_STATUS, 32'h0000_0000, "cleared");

    // Check the kept A1 strobes and the reserved bits
    $display("regs_tb: A1 hooks");
    sticky_pulses = 0;
    reg_write_word(ADDR_STATUS, 32'h0A00_0000);
    if (sticky_pulses != 1 || sticky_last != 4'hA) begin
      fail($sformatf("sticky_clear_strobe: %0d pulses, last 0x%0h", sticky_pulses, sticky_last));
    end
    reg_write_word(config_addr(0), 32'h0F00_0000);
    expect_read(ADDR_STATUS, 32'h0000_0000, "reserved bits read 0");
    reg_write_word(ADDR_COMMAND, 32'h0F00_0000);
    if (sticky_pulses != 1) begin
      fail("sticky_clear_strobe pulsed on another register");
    end
    reg_write_word(ADDR_STATUS, 32'hF000_0000);
    if (sticky_pulses != 1) begin
      fail("sticky_clear_strobe pulsed without bits 27:24");
    end
    model_set(0, 7'd0);
  endtask

  // Random traffic against the model
  int period_issued_count = 0;
  logic [5:0] period_issued [$];

  int core_reset_overlaps = 0;

  task automatic random_access(input bit allow_commands);
    int          choice;
    int          context_index;
    logic [31:0] rdata;
    logic [31:0] wdata;
    bit          aborted;
    logic [6:0]  legal_before [$];
    choice = $urandom_range(0, 9);
    context_index = $urandom_range(0, CONTEXTS - 1);
    wdata = $urandom;
    if (choice <= 2) begin
      reg_access(1'b1, config_addr(context_index), wdata, rdata, aborted);
      if (!aborted) begin
        if (core_reset_seen_since(access_start_time)) begin
          model_add(context_index, wdata[6:0]);
        end else begin
          model_set(context_index, wdata[6:0]);
        end
      end
    end else if (choice <= 5) begin
      legal_before = legal[context_index];
      reg_access(1'b0, config_addr(context_index), '0, rdata, aborted);
      if (!aborted && (rdata[31:7] != '0 || !(model_allows(context_index, rdata[6:0]) || rdata[6:0] inside {legal_before}))) begin
        fail($sformatf("CTX_CONFIG(%0d) read 0x%08h, not a value it may hold", context_index, rdata));
      end
    end else if (choice == 6) begin
      reg_access(1'b0, ADDR_CAPABILITY, '0, rdata, aborted);
      if (!aborted && rdata != capability_value()) begin
        fail($sformatf("CAPABILITY read 0x%08h in traffic", rdata));
      end
    end else if (choice == 7) begin
      reg_access(1'b0, state_addr(context_index), '0, rdata, aborted);
      if (!aborted && rdata != state_value(context_index)) begin
        fail($sformatf("CTX_STATE(%0d) read 0x%08h in traffic", context_index, rdata));
      end
    end else if (choice == 8) begin
      reg_access(1'b0, ADDR_STATUS, '0, rdata, aborted);
      if (!aborted && (rdata & ~32'h3) != 32'd0) begin
        fail($sformatf("STATUS read 0x%08h in traffic", rdata));
      end
    end else if (allow_commands && wdata[0]) begin
      wdata = {26'd0, 2'(period_issued_count / 16), 4'(period_issued_count % 16)};
      period_issued_count++;
      period_issued.push_back(wdata[5:0]);
      reg_access(1'b1, period_addr(int'(wdata[5:4])), {28'd0, wdata[3:0]}, rdata, aborted);
    end else begin
      reg_access(1'b0, period_addr(context_index), '0, rdata, aborted);
      if (!aborted && rdata != {28'd0, ctx_period[context_index]}) begin
        fail("CTX_PERIOD read wrong in traffic");
      end
    end
    if (core_reset_seen_since(access_start_time)) begin
      core_reset_overlaps++;
    end
  endtask

  // Core reset record
  time core_reset_times [$];

  function automatic bit core_reset_seen_since(input time since);
    foreach (core_reset_times[index]) begin
      if (core_reset_times[index] >= since) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic check_period_log(input bit exact);
    int issued_index;
    issued_index = 0;
    wait_clk(20);
    if (exact && period_log.size() != period_issued.size()) begin
      fail($sformatf("%0d CTX_PERIOD writes, %0d accepted", period_issued.size(), period_log.size()));
    end
    foreach (period_log[index]) begin
      while (issued_index < period_issued.size() && period_issued[issued_index] != period_log[index]) begin
        if (exact) begin
          fail("CTX_PERIOD accepted out of order");
        end
        issued_index++;
      end
      if (issued_index >= period_issued.size()) begin
        fail("CTX_PERIOD accepted that was not written, or twice");
        break;
      end
      issued_index++;
    end
    period_log.delete();
    period_issued.delete();
  endtask

  task automatic test_traffic(input int accesses);
    $display("regs_tb: %0d random accesses, reg_clk half period %0d ps", accesses, reg_half_ps);
    period_delay = $urandom_range(0, 6);
    for (int index = 0; index < accesses; index++) begin
      random_access(1'b1);
    end
    check_period_log(1'b1);
  endtask

  // Core reset alone in mid-traffic
  task automatic core_reset_pulse(input int delay_ps, input int length_ps);
    #(delay_ps);
    rst_pin_n = 1'b0;
    core_reset_times.push_back($time);
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      model_set(context_index, 7'd0);
    end
    if (access_in_flight && access_in_flight_write && access_in_flight_addr[15:4] >= 12'h1 &&
        access_in_flight_addr[15:4] <= 12'h4 && access_in_flight_addr[3:2] == 2'd0) begin
      model_add(int'(access_in_flight_addr[6:4]) - 1, access_in_flight_wdata[6:0]);
    end
    #(length_ps);
    @(posedge clk);
    #(DRIVE_DELAY);
    rst_pin_n = 1'b1;
  endtask

  task automatic test_core_reset(input int iterations);
    logic [31:0] rdata;
    bit          aborted;
    time         release_time;
    $display("regs_tb: core reset in traffic, %0d times", iterations);
    for (int iteration = 0; iteration < iterations; iteration++) begin
      fork
        begin
          for (int index = 0; index < 12; index++) begin
            random_access(1'b1);
          end
        end
        core_reset_pulse($urandom_range(1000, 200000), (iteration % 3 == 0) ? $urandom_range(1000, 4000) : $urandom_range(5000, 300000));
      join
      check_period_log(1'b0);
    end

    // Hold a request that arrives during the reset until the reset ends
    $display("regs_tb: request during a core reset");
    pulse_events(4'b0011, 4'b0000, 4'b0000, 4'b0000, 4'b0000, 1'b1);
    rst_pin_n = 1'b0;
    core_reset_times.push_back($time);
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      model_set(context_index, 7'd0);
    end
    fork
      begin
        reg_access(1'b1, config_addr(2), 32'h0000_0055, rdata, aborted);
      end
      begin
        repeat (50) @(posedge reg_clk);
        @(posedge clk);
        #(DRIVE_DELAY);
        rst_pin_n = 1'b1;
        release_time = $time;
      end
    join
    if (access_end_time <= release_time) begin
      fail("a request was acknowledged during the core reset");
    end
    model_set(2, 7'h55);
    expect_read(config_addr(2), 32'h0000_0055, "write held over the core reset");
    expect_read(ADDR_STATUS, 32'h0000_0000, "STATUS cleared by the core reset");

    // Raise requests in the first cycles of a core reset, before the port
    // has seen it
    $display("regs_tb: requests early in a core reset");
    for (int iteration = 0; iteration < 16; iteration++) begin
      @(posedge reg_clk);
      #($urandom_range(0, 2 * reg_half_ps - 1));
      rst_pin_n = 1'b0;
      core_reset_times.push_back($time);
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        model_set(context_index, 7'd0);
      end
      fork
        begin
          #((iteration * 2311) % 36000);
          reg_access(1'b1, config_addr(0), 32'(iteration + 1), rdata, aborted);
        end
        begin
          #(250000);
          @(posedge clk);
          #(DRIVE_DELAY);
          rst_pin_n = 1'b1;
          release_time = $time;
        end
      join
      if (access_end_time <= release_time) begin
        fail("a request raised during the core reset was acknowledged before it ended");
      end
      model_set(0, 7'(iteration + 1));
      expect_read(config_addr(0), 32'(iteration + 1), "write raised early in a core reset");
    end

    // Access in the first reg_clk cycle after the core reset
    $display("regs_tb: access in the first cycle after a core reset");
    for (int iteration = 0; iteration < 8; iteration++) begin
      reg_write_word(config_addr(1), 32'h0000_0033);
      rst_pin_n = 1'b0;
      core_reset_times.push_back($time);
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        model_set(context_index, 7'd0);
      end
      #($urandom_range(3000, 40000));
      @(posedge clk);
      #(DRIVE_DELAY);
      rst_pin_n = 1'b1;
      if (iteration % 2 == 0) begin
        expect_read(config_addr(1), 32'h0000_0000, "first access after core reset");
      end else begin
        reg_write_word(config_addr(3), 32'h0000_0011 + iteration);
        model_set(3, 7'(32'h11 + iteration));
        expect_read(config_addr(3), 32'(32'h11 + iteration), "first write after core reset");
      end
    end
  endtask

  // Register-port reset alone in mid-traffic
  int port_dropped = 0;
  int port_completed = 0;

  task automatic test_port_reset(input int iterations);
    logic [31:0] rdata;
    logic [6:0]  old_value;
    logic [6:0]  new_value;
    bit          aborted;
    int          offset_ps;
    int          starts_before;
    $display("regs_tb: register-port reset in traffic, %0d times", iterations);
    wait_decoder_idle();
    for (int iteration = 0; iteration < iterations; iteration++) begin
      reg_read(config_addr(1), rdata);
      model_set(1, rdata[6:0]);
      old_value = rdata[6:0];
      new_value = old_value ^ 7'h5A;
      offset_ps = (iteration * 1733) % 70000;
      starts_before = start_accepts;

      // Keep a decode pending to see that the core runs on
      decode_auto = 1'b0;
      if (!decode_request) begin
        reg_write_word(ADDR_COMMAND, 32'h0000_0F08);
      end

      fork
        begin
          if (iteration % 2 == 0) begin
            reg_access(1'b1, config_addr(1), {25'd0, new_value}, rdata, aborted);
          end else begin
            reg_access(1'b1, ADDR_COMMAND, 32'h0000_0004 | 32'(iteration % 4), rdata, aborted);
          end
        end
        begin
          wait (reg_req);
          #(offset_ps);
          reg_rst_pin_n = 1'b0;
          port_abort = 1'b1;
        end
      join
      repeat (4) @(posedge reg_clk);
      port_abort = 1'b0;
      if (reg_ack) begin
        fail("reg_ack high during the register-port reset");
      end
      if (!decode_request || decode_mask != 8'h0F) begin
        fail("the register-port reset disturbed a pending decode");
      end

      // Release the reset with a request in its first cycle
      repeat ($urandom_range(0, 3)) @(posedge reg_clk);
      @(posedge reg_clk);
      #(DRIVE_DELAY);
      reg_rst_pin_n = 1'b1;
      start_now = 1'b1;
      reg_read(config_addr(1), rdata);
      if (iteration % 2 == 0) begin
        if (rdata[6:0] == new_value) begin
          port_completed++;
        end else if (rdata[6:0] == old_value) begin
          port_dropped++;
        end else begin
          fail($sformatf("CTX_CONFIG(1) read 0x%08h after a register-port reset", rdata));
        end
        model_set(1, rdata[6:0]);
      end else begin
        wait_clk(20);
        if (start_accepts - starts_before > 1) begin
          fail("a START was repeated by a register-port reset");
        end else if (start_accepts - starts_before == 1) begin
          port_completed++;
        end else begin
          port_dropped++;
        end
      end
      expect_read(ADDR_CAPABILITY, capability_value(), "read after register-port reset");
      for (int index = 0; index < 4; index++) begin
        random_access(1'b0);
      end
    end
    decode_auto = 1'b1;
    wait_decoder_idle();
  endtask

  // Register-port reset while an access waits in the core
  // kind 0: START behind a pending START, 1: CTX_PERIOD write behind a pending one,
  // 2: START behind a pending START, then a core reset that the port reset overlaps
  int waiting_kept = 0;

  task automatic test_waiting_through_port_reset(input int kind);
    logic [31:0] rdata;
    bit          aborted;
    int          starts_before;
    int          periods_before;
    time         release_time;
    $display("regs_tb: register-port reset with %s waiting in the core%s",
             kind == 1 ? "a CTX_PERIOD write" : "a START", kind == 2 ? ", overlapped by a core reset" : "");
    wait_decoder_idle();
    check_period_log(1'b0);
    starts_before = start_accepts;
    periods_before = period_accepts;

    // Hold the first command pending
    start_auto = 1'b0;
    period_auto = 1'b0;
    if (kind == 1) begin
      reg_write_word(period_addr(0), 32'h0000_0005);
      period_issued.push_back({2'd0, 4'd5});
      period_issued.push_back({2'd1, 4'd7});
    end else begin
      reg_write_word(ADDR_COMMAND, 32'h0000_0005);
    end

    // Raise the second one, which reaches the core and waits there
    @(posedge reg_clk);
    #(DRIVE_DELAY);
    reg_write = 1'b1;
    reg_addr = (kind == 1) ? period_addr(1) : ADDR_COMMAND;
    reg_wdata = (kind == 1) ? 32'h0000_0007 : 32'h0000_0006;
    reg_req = 1'b1;
    repeat (40) begin
      @(posedge reg_clk);
      if (reg_ack) begin
        fail("an access was acknowledged while the command before it was pending");
      end
    end
    if (!dut.access_pending) begin
      fail("the waiting access did not reach the core");
    end

    // Reset the port, dropping the request, with a core reset around it for kind 2
    if (kind == 2) begin
      rst_pin_n = 1'b0;
      core_reset_times.push_back($time);
      for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
        model_set(context_index, 7'd0);
      end
      wait_clk(8);
    end
    @(posedge reg_clk);
    #(reg_half_ps / 2);
    reg_rst_pin_n = 1'b0;
    reg_req = 1'b0;
    repeat (6) @(posedge reg_clk);
    #(reg_half_ps / 2);
    reg_rst_pin_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    if (kind == 2) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      rst_pin_n = 1'b1;
      wait_clk(8);
    end

    // A new request must wait for the kept access and take its own acknowledge and data
    fork
      begin
        reg_read(ADDR_CAPABILITY, rdata);
      end
      begin
        repeat (60) @(posedge reg_clk);
        release_time = $time;
        start_auto = 1'b1;
        period_auto = 1'b1;
      end
    join
    if (rdata !== capability_value()) begin
      fail($sformatf("read after the kept access returned 0x%08h", rdata));
    end
    if (kind != 2 && access_end_time <= release_time) begin
      fail("a request raised after the port reset was acknowledged before the kept access ran");
    end
    wait_clk(20);

    // Check which commands ran
    if (kind == 1) begin
      if (period_accepts - periods_before != 2 || period_log[period_log.size() - 1] != {2'd1, 4'd7}) begin
        fail("the CTX_PERIOD write that waited in the core was lost in the register-port reset");
      end else begin
        waiting_kept++;
      end
    end else if (kind == 0) begin
      if (start_accepts - starts_before != 2 || start_log[start_log.size() - 1] != 2'd2) begin
        fail("the START that waited in the core was lost in the register-port reset");
      end else begin
        waiting_kept++;
      end
    end else begin
      if (start_accepts != starts_before) begin
        fail("a START ran after both resets overlapped");
      end
    end
    check_period_log(1'b0);
    expect_read(ADDR_CAPABILITY, capability_value(), "read after the waiting-access phase");
  endtask

  // Watchdog
  initial begin
    #(2_000_000_000);
    $display("regs_tb: ERROR watchdog expired");
    $fatal(1, "regs_tb: BENCH FAIL");
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      ctx_cell_id[context_index] = 10'($urandom);
      ctx_ssb_index[context_index] = 3'($urandom);
      ctx_captured[context_index] = 1'($urandom);
      ctx_invalid[context_index] = 1'($urandom);
      ctx_in_progress[context_index] = 1'($urandom);
      ctx_period[context_index] = 4'($urandom);
      ctx_take[context_index] = 8'($urandom);
      model_set(context_index, 7'd0);
    end

    // Release both resets
    repeat (3) @(posedge reg_clk);
    monitor_armed = 1'b1;
    repeat (2) @(posedge reg_clk);
    rst_pin_n = 1'b1;
    reg_rst_pin_n = 1'b1;
    repeat (3) @(posedge reg_clk);

    test_reset_values();
    test_read_write();
    test_commands();
    test_status();

    for (int setting = 0; setting < PHASE_SETTINGS; setting++) begin
      reg_half_ps = REG_HALF_PS[setting];
      #($urandom_range(0, 9999));
      test_traffic(150);
      test_core_reset(10);
      test_port_reset(40);
      test_waiting_through_port_reset(setting % 3);
    end

    $display("regs_tb: %0d accesses met a core reset in traffic", core_reset_overlaps);
    $display("regs_tb: register-port reset outcomes: %0d dropped, %0d completed in the core", port_dropped, port_completed);
    if (port_dropped == 0 || port_completed == 0) begin
      fail("the register-port reset sweep did not reach both outcomes");
    end
    if (waiting_kept != 4) begin
      fail($sformatf("%0d of 4 accesses that waited in the core survived the register-port reset", waiting_kept));
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("regs_tb: %0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "regs_tb failed");
    end
    $finish;
  end

endmodule
