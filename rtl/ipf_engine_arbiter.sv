// =============================================================================
// ipf_engine_arbiter.sv : one prefetch candidate per core and cycle
// =============================================================================

module ipf_engine_arbiter
  import ipf_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  input  logic [1:0] candidate_valid,
  input  logic [1:0] candidate_valid_next,
  input  addr_t      candidate_addr [2],
  output logic [1:0] candidate_taken,

  input  logic       room,
  output logic       select_valid,
  output addr_t      select_addr
);

  // The choice for the next cycle is made from the engines' next output state
  // and registered, so the candidate mux and the duplicate compare start from
  // flops. Queue room only gates the take.
  logic [1:0] choice_q;
  logic [1:0] first_q;
  logic [1:0] first_next;
  logic [1:0] choice_next;

  always_comb begin
    candidate_taken = choice_q & candidate_valid & {2{room}};
    first_next      = (candidate_taken != '0) ? {candidate_taken[0], candidate_taken[1]} : first_q;
    if (candidate_valid_next == 2'b11) begin
      choice_next = first_next;
    end else begin
      choice_next = candidate_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_q  <= 2'b01;
      choice_q <= '0;
    end else begin
      first_q  <= first_next;
      choice_q <= choice_next;
    end
  end

  assign select_valid = |candidate_taken;
  assign select_addr  = choice_q[1] ? candidate_addr[1] : candidate_addr[0];

endmodule
