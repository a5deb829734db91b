// =============================================================================
// ipf_clock_divider.sv : divide-by-two register following clk_phase
// =============================================================================

module ipf_clock_divider (
  input  logic clk,
  input  logic clk_phase,
  output logic divided_clk
);

  // No reset and no scan: the register takes the inverse of the chip divider's
  // level at every edge, so the divided clock keeps the chip's phase through
  // every reset and after scan.
  always_ff @(posedge clk) begin
    divided_clk <= ~clk_phase;
  end

endmodule
