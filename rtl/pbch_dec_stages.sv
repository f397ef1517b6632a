// Flip-flop LLR stages of one decoder slot

module pbch_dec_stages (
  input  logic            clk,

  input  logic [5:1]      read_level,
  input  logic            read_advance,
  input  logic [1:0]      read_quarter,
  output logic [7:0]      head_first,
  output logic [7:0]      head_second,

  input  logic [4:1]      write_level,
  input  logic            write_second,
  input  logic [7:0]      write_llr,

  input  logic            load_enable,
  input  logic            load_second,
  input  logic [3:0][7:0] load_llr
);

  logic [5:1][7:0] level_head_first;
  logic [5:1][7:0] level_head_second;

  // Keep each half of a node of size 2, 4, 8 or 16 as a shift register.
  // A read pass rotates it once around, and a write shifts in at the tail.
  for (genvar level = 1; level <= 4; level++) begin : small_level
    localparam int LENGTH = 1 << (level - 1);

    logic [LENGTH-1:0][7:0] first_half;
    logic [LENGTH-1:0][7:0] second_half;
    logic                   rotate;
    logic                   shift_first;
    logic                   shift_second;

    assign rotate = read_advance & read_level[level];
    assign shift_first = rotate | (write_level[level] & ~write_second);
    assign shift_second = rotate | (write_level[level] & write_second);

    always_ff @(posedge clk) begin
      if (shift_first) begin
        for (int entry = 0; entry < LENGTH - 1; entry++) begin
          first_half[entry] <= first_half[entry + 1];
        end
        first_half[LENGTH-1] <= rotate ? first_half[0] : write_llr;
      end
      if (shift_second) begin
        for (int entry = 0; entry < LENGTH - 1; entry++) begin
          second_half[entry] <= second_half[entry + 1];
        end
        second_half[LENGTH-1] <= rotate ? second_half[0] : write_llr;
      end
    end

    assign level_head_first[level] = first_half[0];
    assign level_head_second[level] = second_half[0];
  end

  // Split the 32-stage into four interleaved quarters so that the SRAM step
  // can load four LLRs a cycle while a read pass still takes one a cycle.
  // Quarter q holds LLRs q, q + 4, q + 8 and q + 12 of its half.
  logic [3:0][3:0][7:0] first_quarter;
  logic [3:0][3:0][7:0] second_quarter;

  for (genvar quarter = 0; quarter < 4; quarter++) begin : large_level
    logic rotate;
    logic shift_first;
    logic shift_second;

    assign rotate = read_advance & read_level[5] & (read_quarter == quarter);
    assign shift_first = rotate | (load_enable & ~load_second);
    assign shift_second = rotate | (load_enable & load_second);

    always_ff @(posedge clk) begin
      if (shift_first) begin
        for (int entry = 0; entry < 3; entry++) begin
          first_quarter[quarter][entry] <= first_quarter[quarter][entry + 1];
        end
        first_quarter[quarter][3] <= rotate ? first_quarter[quarter][0] : load_llr[quarter];
      end
      if (shift_second) begin
        for (int entry = 0; entry < 3; entry++) begin
          second_quarter[quarter][entry] <= second_quarter[quarter][entry + 1];
        end
        second_quarter[quarter][3] <= rotate ? second_quarter[quarter][0] : load_llr[quarter];
      end
    end
  end

  assign level_head_first[5] = first_quarter[read_quarter][0];
  assign level_head_second[5] = second_quarter[read_quarter][0];

  // Select the head pair of the level being read
  always_comb begin
    head_first = '0;
    head_second = '0;
    for (int level = 1; level <= 5; level++) begin
      head_first |= level_head_first[level] & {8{read_level[level]}};
      head_second |= level_head_second[level] & {8{read_level[level]}};
    end
  end

endmodule
