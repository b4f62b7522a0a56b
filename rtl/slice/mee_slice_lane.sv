// One AES round lane: state register, prewhitening load and one round a cycle.
module mee_slice_lane (
  input  logic         clk,
  input  logic         test_en,
  input  logic         load,             // prewhitening
  input  logic         advance,          // rounds 1 to 9
  input  logic         final_round,      // round 10, result leaves the lane
  input  logic [127:0] counter,
  input  logic [127:0] round_key_zero,
  input  logic [127:0] round_key,
  output logic [127:0] result
);

  logic         state_clk;
  logic [127:0] state_q;

  // The state register is clock-gated, so the round output reaches it through a single 2:1 mux.
  mee_clock_gate u_gate (
    .clk       (clk),
    .enable    (load || advance),
    .test_en   (test_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    state_q <= load ? counter ^ round_key_zero : result;
  end

  mee_aes_round u_round (
    .state       (state_q),
    .round_key   (round_key),
    .final_round (final_round),
    .result      (result)
  );

endmodule
