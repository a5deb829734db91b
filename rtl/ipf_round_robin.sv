// =============================================================================
// ipf_round_robin.sv : round-robin choice of one requester
// =============================================================================

module ipf_round_robin #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  input  logic             enable,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // One-hot pointer at the requester that comes first in the next choice
  logic [WIDTH-1:0] first_q;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_grant;
  logic [WIDTH-1:0] lower_grant;

  always_comb begin
    upper       = request & ~(first_q - WIDTH'(1));
    upper_grant = upper & (~upper + WIDTH'(1));
    lower_grant = request & (~request + WIDTH'(1));
    grant       = enable ? ((upper != '0) ? upper_grant : lower_grant) : '0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      first_q <= WIDTH'(1);
    end else if (advance && grant != '0) begin
      first_q <= {grant[WIDTH-2:0], grant[WIDTH-1]};
    end
  end

endmodule
