// =============================================================================
// ipf_core_port.sv : retire and miss port registers of one core
// =============================================================================

module ipf_core_port
  import ipf_pkg::*;
(
  input  logic  clk,
  input  logic  scan_en,
  input  logic  reset,

  // Core side
  input  logic  retire_valid,
  output logic  retire_ready,
  input  addr_t retire_addr,
  input  logic  miss_valid,
  output logic  miss_ready,
  input  addr_t miss_addr,

  // Towards the compactor
  input  logic  enable,
  input  logic  retire_hold,
  input  logic  retire_full_next,
  output logic  retire_valid_q,
  output addr_t retire_addr_q,
  output logic  retire_event,

  // Towards the replay side
  output logic  miss_valid_q,
  output addr_t miss_addr_q
);

  logic retire_ready_q;
  logic retire_accept;
  logic retire_accept_q;

  // ---------------------------------------------------------------------------
  // Port gates
  // ---------------------------------------------------------------------------

  // Misses are always accepted, so the miss ready is the inverted domain reset
  // and needs no register of its own. A disabled core's retires are taken
  // and dropped, so a stall never holds them back.
  assign retire_ready  = (retire_ready_q | ~enable) & ~reset;
  assign miss_ready    = ~reset;
  assign retire_accept = retire_valid & retire_ready;

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  // The port register keeps its retire while the compactor is stalled. The
  // ready register falls the cycle before a stall can start, so no enabled
  // retire is accepted into a held register. The enable is taken when the
  // retire is accepted, so a held retire is kept whatever the enable does
  // during the stall.
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_ready_q  <= 1'b1;
      retire_valid_q  <= 1'b0;
      retire_accept_q <= 1'b0;
      miss_valid_q    <= 1'b0;
    end else begin
      retire_ready_q  <= ~retire_full_next;
      retire_accept_q <= retire_accept;
      miss_valid_q    <= miss_valid;
      if (!retire_hold) begin
        retire_valid_q <= retire_accept & enable;
      end
    end
  end

  assign retire_event = retire_accept_q;

  // ---------------------------------------------------------------------------
  // Address registers
  // ---------------------------------------------------------------------------

  logic retire_address_clk;

  ipf_clock_gate u_retire_address_gate (
    .clk         (clk),
    .enable      (~retire_hold),
    .test_enable (scan_en),
    .gated_clk   (retire_address_clk)
  );

  always_ff @(posedge retire_address_clk) begin
    retire_addr_q <= retire_addr;
  end

  always_ff @(posedge clk) begin
    miss_addr_q <= miss_addr;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  no_accept_while_held : assert property (
    @(posedge clk) disable iff (reset) !retire_hold || !(retire_accept & enable));

endmodule
