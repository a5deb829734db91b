// =============================================================================
// ipf_clock_mux.sv : test bypass of the divided clock
// =============================================================================

module ipf_clock_mux (
  input  logic clk,
  input  logic divided_clk,
  input  logic scan_mode,
  output logic clk_out
);

  assign clk_out = scan_mode ? clk : divided_clk;

endmodule
