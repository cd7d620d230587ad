// ============================================================================
// sfrm_clock_mux.sv    static clock multiplexer cell wrapper
// ============================================================================

module sfrm_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  // Select inverse
  INVx2_ASAP7_75t_SL u_inv (
    .A (sel),
    .Y (sel_n)
  );

  // ASAP7 has no MUX2 cell, so an AND-OR cell takes both select phases. It
  // has no glitch protection, so sel may only change while both clocks are low.
  AO22x2_ASAP7_75t_SL u_cell (
    .A1 (clk1),
    .A2 (sel),
    .B1 (clk0),
    .B2 (sel_n),
    .Y  (clk_out)
  );

endmodule
