// Result queue

module pbch_results (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        result_valid,
  output logic        result_ready,
  input  logic [31:0] result_bits,
  input  logic [31:0] result_scramble,
  input  logic [1:0]  result_context,
  input  logic [2:0]  result_hypothesis,
  input  logic [15:0] result_metric,
  input  logic        result_crc_ok,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [31:0] res_payload,
  output logic [1:0]  res_context,
  output logic [2:0]  res_hypothesis,
  output logic [15:0] res_metric,
  output logic        res_crc_ok
);

  import pbch_pkg::*;

  localparam int STORE_DEPTH = 7;
  localparam int ENTRY_BITS = PAYLOAD_BITS + 2 + 3 + METRIC_BITS + 1;

  // Index j of the payload interleaver for each bit of the payload in
  // generation order, TS 38.212 section 7.1.1 with Lmax 4 or 8.
  localparam int GENERATION_J [32] = '{
    14, 0, 1, 2, 3, 4, 5, 15, 16, 17, 18, 19, 20, 21, 22, 23,
    24, 25, 26, 27, 28, 29, 30, 31, 6, 7, 8, 9, 10, 11, 12, 13
  };

  logic [31:0]           interleaved;
  logic [31:0]           payload;
  logic [ENTRY_BITS-1:0] incoming;
  logic [ENTRY_BITS-1:0] head;
  logic                  head_valid;
  logic [ENTRY_BITS-1:0] store [STORE_DEPTH];
  logic [ENTRY_BITS-1:0] store_head;
  logic [2:0]            read_pointer;
  logic [2:0]            write_pointer;
  logic [2:0]            stored;
  logic                  store_empty;
  logic                  push;
  logic                  pop;
  logic                  head_load;
  logic                  store_write;
  logic                  store_keep;
  logic                  store_take;

  // Descramble and put the payload in generation order
  assign interleaved = result_bits ^ result_scramble;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_reorder
    assign payload[bit_index] = interleaved[PAYLOAD_G[GENERATION_J[bit_index]]];
  end

  assign incoming = {payload, result_context, result_hypothesis, result_metric, result_crc_ok};

  // The head register drives the outputs and the store holds the other
  // seven entries. Only the head and the pointers depend on res_ready, which
  // arrives late.
  assign store_empty  = (stored == 3'd0);
  assign result_ready = ~(head_valid & (stored == 3'(STORE_DEPTH)));
  assign push         = result_valid & result_ready;
  assign pop          = head_valid & res_ready;
  assign head_load    = (pop | ~head_valid) & (push | ~store_empty);

  // A result is written to the store whenever the head is occupied, and kept
  // there unless the head takes it in the same cycle, so that the store's
  // write enable does not wait for res_ready.
  assign store_write = push & (head_valid | ~store_empty);
  assign store_keep  = store_write & ~(store_empty & pop);
  assign store_take  = head_load & ~store_empty;

  always_ff @(posedge clk) begin
    if (store_write) begin
      store[write_pointer] <= incoming;
    end
  end

  // Step the pointers and the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      stored        <= '0;
    end else begin
      if (store_keep) begin
        write_pointer <= (write_pointer == 3'(STORE_DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (store_take) begin
        read_pointer <= (read_pointer == 3'(STORE_DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      stored <= stored + 3'(store_keep) - 3'(store_take);
    end
  end

  // Read the oldest stored entry. The pointer never holds 7, and row 0
  // stands in for it so that no read falls outside the store.
  always_comb begin
    store_head = store[0];
    for (int row = 1; row < STORE_DEPTH; row++) begin
      if (read_pointer == 3'(row)) begin
        store_head = store[row];
      end
    end
  end

  // Load the head from the store, or from the decoder when the store is empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head       <= '0;
    end else begin
      if (head_load) begin
        head_valid <= 1'b1;
        head       <= store_empty ? incoming : store_head;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  assign res_valid = head_valid;
  assign {res_payload, res_context, res_hypothesis, res_metric, res_crc_ok} = head;

endmodule
