// Simulation model of the kit's INVx1 cell for the project's own runs.
module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
