module clk_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // the library has no mux cell, so an and-or with an inverted select stands in
  INVx2_ASAP7_75t_L select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L mux (
    .A1 (clk_1),
    .A2 (select),
    .B1 (clk_0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
