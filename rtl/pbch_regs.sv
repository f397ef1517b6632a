// Register block

module pbch_regs #(
  parameter int LIST_SIZE = 8
) (
  input  logic                          reg_clk,
  input  logic                          reg_rst_n,
  input  logic                          reg_req,
  output logic                          reg_ack,
  input  logic                          reg_write,
  input  logic [15:0]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic [31:0]                   reg_rdata,

  input  logic                          clk,
  input  logic                          rst_n,

  output logic [pbch_pkg::CONTEXTS-1:0][1:0] cfg_period,
  output logic [pbch_pkg::CONTEXTS-1:0] cfg_lmax8,
  output logic [pbch_pkg::CONTEXTS-1:0] cfg_sfn0_known,
  output logic [pbch_pkg::CONTEXTS-1:0] cfg_sfn0,
  output logic [pbch_pkg::CONTEXTS-1:0] cfg_half_frame_known,
  output logic [pbch_pkg::CONTEXTS-1:0] cfg_half_frame,

  output logic                          start_request,
  output logic [1:0]                    start_context,
  input  logic                          start_accept,
  output logic                          period_request,
  output logic [1:0]                    period_context,
  output logic [3:0]                    period_value,
  input  logic                          period_accept,
  output logic                          decode_request,
  output logic [1:0]                    decode_context,
  output logic [7:0]                    decode_mask,
  input  logic                          decode_accept,
  input  logic                          decoder_busy,
  input  logic [15:0]                   decode_cycles,

  input  logic [pbch_pkg::CONTEXTS-1:0][9:0] ctx_cell_id,
  input  logic [pbch_pkg::CONTEXTS-1:0][2:0] ctx_ssb_index,
  input  logic [pbch_pkg::CONTEXTS-1:0] ctx_captured,
  input  logic [pbch_pkg::CONTEXTS-1:0] ctx_invalid,
  input  logic [pbch_pkg::CONTEXTS-1:0] ctx_in_progress,
  input  logic [pbch_pkg::CONTEXTS-1:0][3:0] ctx_period,
  input  logic [pbch_pkg::CONTEXTS-1:0][7:0] ctx_take,
  input  logic                          clear_busy,

  input  logic [pbch_pkg::CONTEXTS-1:0] evt_mismatch,
  input  logic [pbch_pkg::CONTEXTS-1:0] evt_out_of_range,
  input  logic [pbch_pkg::CONTEXTS-1:0] evt_cut_short,
  input  logic [pbch_pkg::CONTEXTS-1:0] evt_ssb_start,
  input  logic [pbch_pkg::CONTEXTS-1:0] evt_clip,
  input  logic                          evt_stray_beat
);

  import pbch_pkg::*;

  // port side to core side
  logic        cross_req;
  logic        cross_write;
  logic [13:0] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;

  // core side of the handshake
  logic        port_rst_clk_n;
  logic        request_seen;
  logic        access_pending;
  logic        access_orphan;
  logic        access_write;
  logic [13:0] access_addr;
  logic [31:0] access_wdata;
  logic        capture;
  logic        perform;
  logic        command_wait;

  // address decode
  logic                global_select;
  logic                capability_select;
  logic                command_select;
  logic                status_select;
  logic                cycles_select;
  logic [CONTEXTS-1:0] context_select;
  logic [CONTEXTS-1:0] config_select;
  logic [CONTEXTS-1:0] period_select;
  logic [CONTEXTS-1:0] state_select;
  logic                write_strobe;

  // commands
  logic       command_write;
  logic       start_bit;
  logic       decode_bit;
  logic       decode_busy_view;
  logic       decode_command;
  logic       start_issue;
  logic       decode_issue;
  logic       decode_reject;
  logic       command_clash;
  logic       period_issue;
  logic [1:0] period_write_context;

  // status flags
  logic                status_write;
  logic                decode_rejected;
  logic                command_error;
  logic                stray_beat;
  logic [CONTEXTS-1:0] mismatch;
  logic [CONTEXTS-1:0] out_of_range;
  logic [CONTEXTS-1:0] cut_short;
  logic [CONTEXTS-1:0] clipped;
  logic [31:0]         status_value;

  // read data
  logic [31:0]               capability_value;
  logic [CONTEXTS-1:0][31:0] config_value;
  logic [CONTEXTS-1:0][31:0] period_read_value;
  logic [CONTEXTS-1:0][31:0] state_value;
  logic [31:0]               read_data;

  // Kept for the A1 saturation flags: the W1C strobes of STATUS[27:24] and the
  // STATUS read select, into which A1 ORs its four flags on bits 27:24.
  (* keep *) logic [3:0] sticky_clear_strobe;
  (* keep *) logic       status_read_select;

  pbch_regs_port u_port (
    .reg_clk     (reg_clk),
    .reg_rst_n   (reg_rst_n),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .core_rst_n  (rst_n),
    .cross_req   (cross_req),
    .cross_write (cross_write),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata)
  );

  // The core side of the handshake is reset by the register-port reset
  // alone, so a core reset never repeats or drops an access in flight.
  pbch_bit_sync u_port_reset_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (reg_rst_n),
    .sync_out (port_rst_clk_n)
  );

  pbch_bit_sync u_request_sync (
    .clk      (clk),
    .rst_n    (port_rst_clk_n),
    .async_in (cross_req),
    .sync_out (request_seen)
  );

  // Take the held access once the request is seen
  assign capture = request_seen & ~access_pending & ~cross_ack;

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= cross_write;
      access_addr  <= cross_addr;
      access_wdata <= cross_wdata;
    end
  end

  // An access waits while the core is in reset, so that it is served
  // afterwards rather than lost in the register file's reset.
  assign perform = access_pending & rst_n & ~command_wait;

  // A captured access outlives a register-port reset and is then performed
  // without an acknowledge, so that a later request gets neither its
  // acknowledge nor its read data. Only both resets together drop it, which
  // gives an empty port after power-up.
  always_ff @(posedge clk) begin
    if (!port_rst_clk_n && !rst_n) begin
      access_pending <= 1'b0;
      access_orphan  <= 1'b0;
      cross_ack      <= 1'b0;
    end else if (!port_rst_clk_n) begin
      cross_ack <= 1'b0;
      if (perform) begin
        access_pending <= 1'b0;
        access_orphan  <= 1'b0;
      end else if (access_pending) begin
        access_orphan <= 1'b1;
      end
    end else begin
      if (capture) begin
        access_pending <= 1'b1;
      end
      if (perform) begin
        access_pending <= 1'b0;
        access_orphan  <= 1'b0;
        cross_ack      <= ~access_orphan;
      end
      if (cross_ack && !request_seen) begin
        cross_ack <= 1'b0;
      end
    end
  end

  // Hold the read data for the port
  always_ff @(posedge clk) begin
    if (!port_rst_clk_n) begin
      cross_rdata <= '0;
    end else if (perform && !access_orphan) begin
      cross_rdata <= read_data;
    end
  end

  // Decode the word address
  assign global_select     = (access_addr[13:2] == 12'd0);
  assign capability_select = global_select & (access_addr[1:0] == 2'd0);
  assign command_select    = global_select & (access_addr[1:0] == 2'd1);
  assign status_select     = global_select & (access_addr[1:0] == 2'd2);
  assign cycles_select     = global_select & (access_addr[1:0] == 2'd3);

  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_context_decode
    assign context_select[context_index] = (access_addr[13:5] == 9'd0) & (access_addr[4:2] == 3'(context_index + 1));
    assign config_select[context_index]  = context_select[context_index] & (access_addr[1:0] == 2'd0);
    assign period_select[context_index]  = context_select[context_index] & (access_addr[1:0] == 2'd1);
    assign state_select[context_index]   = context_select[context_index] & (access_addr[1:0] == 2'd2);
  end

  assign status_read_select = status_select & ~access_write;
  assign write_strobe       = perform & access_write;

  // Split the command word
  assign command_write    = write_strobe & command_select;
  assign start_bit        = access_wdata[2];
  assign decode_bit       = access_wdata[3];
  assign decode_busy_view = decoder_busy | decode_request;

  assign command_clash = command_write & start_bit & decode_bit;
  assign start_issue   = command_write & start_bit & ~decode_bit;

  // A DECODE with an empty mask is neither run nor rejected
  assign decode_command = command_write & decode_bit & ~start_bit & (access_wdata[15:8] != 8'd0);
  assign decode_issue   = decode_command & ~decode_busy_view;
  assign decode_reject  = decode_command & decode_busy_view;

  assign period_issue = write_strobe & (|period_select);

  assign period_write_context = 2'(access_addr[4:2] - 3'd1);

  // A START or CTX_PERIOD write is not acknowledged while the previous one is
  // still pending, so that no command is lost.
  assign command_wait = access_write & ((command_select & start_bit & ~decode_bit & start_request) |
                                        ((|period_select) & period_request));

  // Hold commands until the unit accepts them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request  <= 1'b0;
      start_context  <= '0;
      period_request <= 1'b0;
      period_context <= '0;
      period_value   <= '0;
      decode_request <= 1'b0;
      decode_context <= '0;
      decode_mask    <= '0;
    end else begin
      if (start_accept) begin
        start_request <= 1'b0;
      end
      if (start_issue) begin
        start_request <= 1'b1;
        start_context <= access_wdata[1:0];
      end

      if (period_accept) begin
        period_request <= 1'b0;
      end
      if (period_issue) begin
        period_request <= 1'b1;
        period_context <= period_write_context;
        period_value   <= access_wdata[3:0];
      end

      if (decode_accept) begin
        decode_request <= 1'b0;
      end
      if (decode_issue) begin
        decode_request <= 1'b1;
        decode_context <= access_wdata[1:0];
        decode_mask    <= access_wdata[15:8];
      end
    end
  end

  // Write the context configuration
  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_config
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cfg_period[context_index]           <= '0;
        cfg_lmax8[context_index]            <= 1'b0;
        cfg_sfn0_known[context_index]       <= 1'b0;
        cfg_sfn0[context_index]             <= 1'b0;
        cfg_half_frame_known[context_index] <= 1'b0;
        cfg_half_frame[context_index]       <= 1'b0;
      end else if (write_strobe && config_select[context_index]) begin
        cfg_period[context_index]           <= access_wdata[1:0];
        cfg_lmax8[context_index]            <= access_wdata[2];
        cfg_sfn0_known[context_index]       <= access_wdata[3];
        cfg_sfn0[context_index]             <= access_wdata[4];
        cfg_half_frame_known[context_index] <= access_wdata[5];
        cfg_half_frame[context_index]       <= access_wdata[6];
      end
    end
  end

  // Clear on write of one, with a set in the same cycle winning
  assign status_write        = write_strobe & status_select;
  assign sticky_clear_strobe = {4{status_write}} & access_wdata[27:24];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_rejected <= 1'b0;
      command_error   <= 1'b0;
      stray_beat      <= 1'b0;
      mismatch        <= '0;
      out_of_range    <= '0;
      cut_short       <= '0;
      clipped         <= '0;
    end else begin
      decode_rejected <= (decode_rejected & ~(status_write & access_wdata[2])) | decode_reject;
      command_error   <= (command_error & ~(status_write & access_wdata[3])) | command_clash;
      stray_beat      <= (stray_beat & ~(status_write & access_wdata[4])) | evt_stray_beat;
      mismatch        <= (mismatch & ~({4{status_write}} & access_wdata[11:8])) | evt_mismatch;
      out_of_range    <= (out_of_range & ~({4{status_write}} & access_wdata[15:12])) | evt_out_of_range;
      cut_short       <= (cut_short & ~({4{status_write}} & access_wdata[19:16])) | evt_cut_short;
      clipped         <= (clipped & ~evt_ssb_start) | evt_clip;
    end
  end

  // Assemble the read values
  assign capability_value = {20'd0, 4'(HYPOTHESES), 4'(CONTEXTS), 4'(LIST_SIZE)};

  assign status_value = {8'd0,
                         clipped,
                         cut_short,
                         out_of_range,
                         mismatch,
                         3'd0,
                         stray_beat,
                         command_error,
                         decode_rejected,
                         clear_busy | start_request,
                         decode_busy_view};

  for (genvar context_index = 0; context_index < CONTEXTS; context_index++) begin : g_context_read
    assign config_value[context_index] = {25'd0,
                                          cfg_half_frame[context_index],
                                          cfg_half_frame_known[context_index],
                                          cfg_sfn0[context_index],
                                          cfg_sfn0_known[context_index],
                                          cfg_lmax8[context_index],
                                          cfg_period[context_index]};
    assign period_read_value[context_index] = {28'd0, ctx_period[context_index]};
    assign state_value[context_index] = {ctx_take[context_index],
                                         5'd0,
                                         ctx_in_progress[context_index],
                                         ctx_invalid[context_index],
                                         ctx_captured[context_index],
                                         3'd0,
                                         ctx_ssb_index[context_index],
                                         ctx_cell_id[context_index]};
  end

  // Select the read data as an AND-OR tree, so that bits can be ORed in later
  always_comb begin
    read_data = ({32{capability_select}} & capability_value) |
                ({32{status_read_select}} & status_value) |
                ({32{cycles_select}} & {16'd0, decode_cycles});
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      read_data = read_data |
                  ({32{config_select[context_index]}} & config_value[context_index]) |
                  ({32{period_select[context_index]}} & period_read_value[context_index]) |
                  ({32{state_select[context_index]}} & state_value[context_index]);
    end
  end

endmodule
