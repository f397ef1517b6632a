// Register port, reg_clk side

module pbch_regs_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic        core_rst_n,

  output logic        cross_req,
  output logic        cross_write,
  output logic [13:0] cross_addr,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata
);

  logic request_sampled;
  logic request_armed;
  logic reset_delayed;
  logic reset_start;
  logic core_ready;
  logic ack_seen;
  logic launch;
  logic complete;

  // Bring the core reset and the core's acknowledge into reg_clk
  pbch_bit_sync u_core_reset_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (core_rst_n),
    .sync_out (core_ready)
  );

  pbch_bit_sync u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (cross_ack),
    .sync_out (ack_seen)
  );

  // Register the request, in reset too
  always_ff @(posedge reg_clk) begin
    request_sampled <= reg_req;
  end

  // Drop a request that is high when the port reset asserts, and take the
  // next one only after reg_req has been seen low. A request raised once the
  // reset pin is released is served, even while the synchronized reset still
  // holds the port.
  always_ff @(posedge reg_clk) begin
    reset_delayed <= reg_rst_n;
  end

  assign reset_start = ~reg_rst_n & reset_delayed;

  always_ff @(posedge reg_clk) begin
    if (!request_sampled) begin
      request_armed <= 1'b1;
    end else if (reset_start) begin
      request_armed <= 1'b0;
    end
  end

  // A new request waits while the core is in reset or the last crossing has
  // not yet returned to zero.
  assign launch = request_sampled & request_armed & ~reg_ack & ~cross_req & ~ack_seen & core_ready;
  assign complete = cross_req & ack_seen;

  // Hold the access for the core
  always_ff @(posedge reg_clk) begin
    if (launch) begin
      cross_write <= reg_write;
      cross_addr  <= reg_addr[15:2];
      cross_wdata <= reg_wdata;
    end
  end

  // Run the four-phase handshake on both sides
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      cross_req <= 1'b0;
      reg_ack   <= 1'b0;
    end else begin
      if (launch) begin
        cross_req <= 1'b1;
      end
      // Acknowledge only a request that is still held. The initiator drops
      // its request when the port reset asserts, and the synchronized reset
      // reaches the port two or three edges later.
      if (complete) begin
        cross_req <= 1'b0;
        reg_ack   <= reg_req;
      end
      if (reg_ack && !request_sampled) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // Capture the read data
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else if (complete) begin
      reg_rdata <= cross_rdata;
    end
  end

endmodule
