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

  // ---------------------------------------------------------------------------
  // Choice
  // ---------------------------------------------------------------------------

  // The order between every two requesters is decoded from the pointer alone,
  // so a request that arrives late passes two gates to its grant.
  logic [WIDTH-1:0] ahead [WIDTH];
  logic [WIDTH-1:0] pick;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      ahead[i] = '0;
      for (int j = 0; j < WIDTH; j++) begin
        for (int f = 0; f < WIDTH; f++) begin
          if ((j - f + WIDTH) % WIDTH < (i - f + WIDTH) % WIDTH) begin
            ahead[i][j] = ahead[i][j] | first_q[f];
          end
        end
      end
    end
  end

  for (genvar i = 0; i < WIDTH; i++) begin : pick_slot
    assign pick[i] = request[i] & ~|(request & ahead[i]);
  end

  assign grant = enable ? pick : '0;

  // ---------------------------------------------------------------------------
  // Pointer
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      first_q <= WIDTH'(1);
    end else if (advance && grant != '0) begin
      first_q <= {grant[WIDTH-2:0], grant[WIDTH-1]};
    end
  end

endmodule
