// Simulation model of the kit's inverter INVx2_ASAP7_75t_R
module INVx2_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  timeunit 1ns;
  timeprecision 1ps;

  assign Y = !A;

endmodule
