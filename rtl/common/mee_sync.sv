// Two-flop synchronizer for a level signal from another clock domain.
module mee_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage1_n;

  // Both stages invert, so the output has the input's polarity
  DFFHQNx1_ASAP7_75t_R u_stage1 (
    .CLK (clk),
    .D   (async_in),
    .QN  (stage1_n)
  );

  DFFHQNx1_ASAP7_75t_R u_stage2 (
    .CLK (clk),
    .D   (stage1_n),
    .QN  (sync_out)
  );

endmodule
