// =============================================================================
// fakeram7_256x34.sv : simulation model of the kit's 256x34 SRAM macro
// =============================================================================

// A write stores the word as given, and the read port shows the old word in that
// cycle. With the enable low the read port keeps its last value.
module fakeram7_256x34 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);

  logic [33:0] memory [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
