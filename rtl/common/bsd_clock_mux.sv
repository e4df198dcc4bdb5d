// Test clock mux

module bsd_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // The kit has no 2:1 mux cell, so an AND-OR with an inverted select is used.
  // The select is static in each mode, so the cell never switches a running clock.
  INVx1_ASAP7_75t_R u_sel_inv (
    .A (sel),
    .Y (sel_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (sel),
    .A2 (clk1),
    .B1 (sel_n),
    .B2 (clk0),
    .Y  (clk_out)
  );

endmodule
