// =============================================================================
// ipf_bus_stages.sv : two flop stages of the neighbour's response bus
// =============================================================================

module ipf_bus_stages (
  input  logic         clk,
  input  logic [287:0] bus_in,
  output logic [287:0] bus_out
);

  logic [287:0] bus_stage1_q;
  logic [287:0] bus_stage2_q;

  always_ff @(posedge clk) begin
    bus_stage1_q <= bus_in;
    bus_stage2_q <= bus_stage1_q;
  end

  assign bus_out = bus_stage2_q;

endmodule
