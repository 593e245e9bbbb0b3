// Test clock mux at the clock root, built from kit cells so that synthesis leaves it alone
module rop_clock_mux (
  input  logic clk,
  input  logic test_clk,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx2_ASAP7_75t_R u_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk),
    .A2 (select_n),
    .B1 (test_clk),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
