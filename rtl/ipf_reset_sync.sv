// =============================================================================
// ipf_reset_sync.sv : two-flop reset synchronizer, active high output
// =============================================================================

module ipf_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage1_q;
  logic stage2_q;

  // Both edges of the reset are taken through the two flops, so assertion and
  // release are synchronous to the domain's own clock.
  always_ff @(posedge clk) begin
    stage1_q <= ~reset_n;
    stage2_q <= stage1_q;
  end

  assign reset = stage2_q;

endmodule
