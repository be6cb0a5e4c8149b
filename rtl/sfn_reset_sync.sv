// Reset synchronizer

module sfn_reset_sync #(
  // 0: the output falls after a rising edge of clk, like any register of the domain.
  // 1: the output falls at once when rst_n_in falls; only for gating the ready of the
  //    interface whose own reset rst_n_in is.
  parameter bit ASYNC_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic reset_stage;

  // The cells drive QN only. The first stage is cleared by the reset, so its QN is
  // high in reset and low one edge after release. The second stage takes it and
  // rst_n_out rises on the second edge after release.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (reset_stage)
  );

  // Edge-asserted: the second stage samples the first, so rst_n_out falls after the
  // first rising edge that follows the assertion (the second, if that edge meets the
  // first stage's change). Every register that takes this output as its synchronous
  // reset, and all logic behind it, then sees the reset from the same edge on.
  // Asynchronously asserted: the second stage is preset by the raw reset as well.
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (reset_stage),
    .RESETN (1'b1),
    .SETN   (ASYNC_ASSERT ? rst_n_in : 1'b1),
    .QN     (rst_n_out)
  );

endmodule
