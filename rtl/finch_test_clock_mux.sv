// Test clock onto a functional clock root
module finch_test_clock_mux (
  input  logic clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_mode;

  INVx2_ASAP7_75t_SL u_mode_inv (
    .A (test_mode),
    .Y (functional_mode)
  );

  // test_mode is static, so a plain AND-OR select is glitch-free here
  AO22x2_ASAP7_75t_SL u_select (
    .A1 (clk),
    .A2 (functional_mode),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
