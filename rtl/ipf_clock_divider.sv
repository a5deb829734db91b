// =============================================================================
// ipf_clock_divider.sv : divide-by-two register following clk_phase
// =============================================================================

module ipf_clock_divider (
  input  logic clk,
  input  logic clk_phase,
  output logic divided_clk
);

  logic phase_q;

  // No reset and no scan in either register, so the divided clock keeps the
  // chip's phase through every reset and after scan. The divider register is
  // clocked from the trunk near the root, far ahead of the other registers,
  // so clk_phase is first taken by a port register on the register tree. Its
  // level one edge later equals the inverse of the level at that edge.
  always_ff @(posedge clk) begin
    phase_q     <= clk_phase;
    divided_clk <= phase_q;
  end

endmodule
