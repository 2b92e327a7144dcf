module ccp_clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  logic functional_select;

  assign functional_select = ~test_mode;

  // the select is static in each mode, so a plain and-or cell is glitch free
  AO22x2_ASAP7_75t_L u_mux (
    .A1 (functional_clk),
    .A2 (functional_select),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk)
  );

endmodule
