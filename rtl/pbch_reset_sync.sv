// Reset synchronizer

module pbch_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage_1;
  logic stage_2;
  logic test_mode_n;

  // Sample the pin on every edge, so that the synchronized reset asserts and
  // releases on clock edges. An asynchronous assertion would change the
  // synchronous-reset inputs of running registers inside their setup window.
  always_ff @(posedge clk) begin
    stage_1 <= rst_in_n;
    stage_2 <= stage_1;
  end

  // Take the reset from its pin in test mode. The bypass is built from kit
  // cells so that synthesis keeps it a plain mux, which case analysis on
  // test_mode can cut; a merged gate left a path from the pin to the ports.
  INVx1_ASAP7_75t_R u_select (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (rst_in_n),
    .A2 (test_mode),
    .B1 (stage_2),
    .B2 (test_mode_n),
    .Y  (rst_out_n)
  );

endmodule
