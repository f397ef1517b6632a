// Sequential cells for activity runs

// Scan flip-flop: QN takes the inverse of SI in shift and of D otherwise
`define PBCH_SCAN_FLOP(name) \
  module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
    always_ff @(posedge CLK) QN <= ~(SE ? SI : D); \
  endmodule

// Flip-flop with asynchronous reset and set, both active low
`define PBCH_RESET_FLOP(name) \
  module name (output logic QN, input logic D, input logic RESETN, input logic SETN, input logic CLK); \
    always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin \
      if (!RESETN) QN <= 1'b1; \
      else if (!SETN) QN <= 1'b0; \
      else QN <= ~D; \
    end \
  endmodule

// Clock gate with its enable latched while the clock is low
`define PBCH_CLOCK_GATE(name) \
  module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
    logic enable_latched; \
    always_latch if (!CLK) enable_latched = ENA | SE; \
    assign GCLK = CLK & enable_latched; \
  endmodule

`PBCH_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`PBCH_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`PBCH_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`PBCH_SCAN_FLOP(SDFHx4_ASAP7_75t_R)
`PBCH_SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`PBCH_SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`PBCH_SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`PBCH_SCAN_FLOP(SDFHx4_ASAP7_75t_L)
`PBCH_SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`PBCH_SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`PBCH_SCAN_FLOP(SDFHx3_ASAP7_75t_SL)
`PBCH_SCAN_FLOP(SDFHx4_ASAP7_75t_SL)
`PBCH_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_R)
`PBCH_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_L)
`PBCH_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_SL)
`PBCH_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`PBCH_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`PBCH_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
