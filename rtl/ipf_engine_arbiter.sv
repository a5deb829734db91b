// =============================================================================
// ipf_engine_arbiter.sv : one prefetch candidate per core and cycle
// =============================================================================

module ipf_engine_arbiter
  import ipf_pkg::*;
(
  input  logic       clk,
  input  logic       reset,

  input  logic [1:0] candidate_valid,
  input  addr_t      candidate_addr [2],
  output logic [1:0] candidate_taken,

  input  logic       room,
  output logic       select_valid,
  output addr_t      select_addr
);

  // The choice does not wait for queue room, so the duplicate compare can start
  // from registers; room only gates the take.
  logic [1:0] choice;

  ipf_round_robin #(.WIDTH(2)) u_choice (
    .clk     (clk),
    .reset   (reset),
    .request (candidate_valid),
    .enable  (1'b1),
    .advance (room),
    .grant   (choice)
  );

  assign candidate_taken = choice & {2{room}};
  assign select_valid    = |candidate_taken;
  assign select_addr     = choice[1] ? candidate_addr[1] : candidate_addr[0];

endmodule
