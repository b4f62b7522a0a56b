// Simulation model of the kit's DFFHQNx1 cell for the project's own runs.
module DFFHQNx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic QN
);

  always_ff @(posedge CLK) begin
    QN <= ~D;
  end

endmodule
