// Reset synchronizer: asserts asynchronously, releases two clock edges after the pin.
module mee_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic stage1_n;
  logic stage2_n;
  logic scan_mode_n;

  // Stage 1 clears and stage 2 sets while the pin is low, so no inverter sits between them
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n_pin),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (rst_n_pin),
    .QN     (stage2_n)
  );

  // SCAN BYPASS
  // Built from cells so that synthesis cannot add the consensus term (pin AND stage 2),
  // which would let the raw pin reach every register in functional mode.
  INVx1_ASAP7_75t_R u_scan_mode_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  OA22x2_ASAP7_75t_R u_bypass (
    .A1 (rst_n_pin),
    .A2 (scan_mode_n),
    .B1 (stage2_n),
    .B2 (scan_mode),
    .Y  (rst_n_sync)
  );

endmodule
