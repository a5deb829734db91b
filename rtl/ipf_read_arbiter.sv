// =============================================================================
// ipf_read_arbiter.sv : engine reads to the cache port register
// =============================================================================

module ipf_read_arbiter
  import ipf_pkg::*;
(
  input  logic               clk,
  input  logic               scan_en,
  input  logic               reset,
  input  logic               cache_link_active,

  input  logic [ENGINES-1:0] engine_request,
  input  pointer_t           engine_pointer [ENGINES],
  output logic [ENGINES-1:0] engine_grant,

  output logic               read_valid,
  input  logic               read_ready,
  output logic [1:0]         read_core,
  output pointer_t           read_pointer,
  output logic [2:0]         read_engine
);

  logic     read_valid_q;
  logic [2:0] read_engine_q;
  pointer_t read_pointer_q;
  logic     load;
  logic [2:0] chosen_engine;
  pointer_t chosen_pointer;

  assign load = ~read_valid_q | read_ready;

  ipf_round_robin #(.WIDTH(ENGINES)) u_choice (
    .clk     (clk),
    .reset   (reset),
    .request (engine_request),
    .enable  (load),
    .advance (1'b1),
    .grant   (engine_grant)
  );

  always_comb begin
    chosen_engine  = '0;
    chosen_pointer = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_grant[e]) begin
        chosen_engine  = 3'(e);
        chosen_pointer = engine_pointer[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !cache_link_active) begin
      read_valid_q <= 1'b0;
    end else if (load) begin
      read_valid_q <= |engine_grant;
    end
  end

  // Read register
  logic read_clk;

  ipf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (|engine_grant),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_engine_q  <= chosen_engine;
    read_pointer_q <= chosen_pointer;
  end

  assign read_valid   = read_valid_q;
  assign read_core    = read_engine_q[2:1];
  assign read_pointer = read_pointer_q;
  assign read_engine  = read_engine_q;

endmodule
