// A second definition of a kit buffer, appended to a netlist copy in the scan check's fault run
module BUFx2_ASAP7_75t_R (A, Y);
  input A;
  output Y;
  assign Y = A;
endmodule
