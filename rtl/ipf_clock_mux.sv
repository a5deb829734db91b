// =============================================================================
// ipf_clock_mux.sv : test bypass of the divided clock
// =============================================================================

module ipf_clock_mux (
  input  logic clk,
  input  logic divided_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // Kit cells are instantiated so that the cell driving axi_clk keeps its
  // name through synthesis. The constraints define axi_clk on the driver of
  // clk_out. The select is static in each mode, so the AND-OR glitch on a
  // select change does not matter.
  logic scan_mode_n;

  INVx2_ASAP7_75t_L u_select (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x2_ASAP7_75t_L u_cell (
    .A1 (scan_mode),
    .A2 (clk),
    .B1 (scan_mode_n),
    .B2 (divided_clk),
    .Y  (clk_out)
  );

endmodule
