// =============================================================================
// ipf_prefetch_queue.sv : prefetch queue, link credits and port register
// =============================================================================

module ipf_prefetch_queue
  import ipf_pkg::*;
(
  input  logic  clk,
  input  logic  scan_en,
  input  logic  reset,

  // From the duplicate filter
  input  logic  push,
  input  addr_t push_addr,
  output logic  room,

  // Prefetch link of the core
  output logic  prefetch_valid,
  output addr_t prefetch_addr,
  input  logic  prefetch_credit,
  output logic  link_up,
  input  logic  peer_up,

  output logic  event_prefetch
);

  localparam int QUEUE_DEPTH = 4;

  logic       link_up_q;
  logic       peer_up_q;
  logic       credit_q;
  logic [3:0] credits_q;
  /* verilator lint_off MULTIDRIVEN */
  addr_t [QUEUE_DEPTH-1:0] entry_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [1:0] head_q;
  logic [1:0] tail_q;
  logic [2:0] count_q;
  logic       prefetch_valid_q;
  addr_t      prefetch_addr_q;

  // ---------------------------------------------------------------------------
  // Link state
  // ---------------------------------------------------------------------------

  logic link_ok;

  // A credit pulse is kept only if its own cycle was active.
  always_ff @(posedge clk) begin
    if (reset) begin
      link_up_q <= 1'b0;
      peer_up_q <= 1'b0;
      credit_q  <= 1'b0;
    end else begin
      link_up_q <= 1'b1;
      peer_up_q <= peer_up;
      credit_q  <= prefetch_credit & link_ok;
    end
  end

  assign link_ok = link_up_q & peer_up_q;
  assign link_up = link_up_q;

  // ---------------------------------------------------------------------------
  // Queue and credits
  // ---------------------------------------------------------------------------

  // While the link is down the queue is held empty and candidates are taken
  // and dropped, so the engines keep running.
  logic       send;
  logic       enqueue;
  logic [4:0] credits_sum;

  always_comb begin
    send        = link_ok & (count_q != '0) & (credits_q != '0);
    enqueue     = link_ok & push;
    room        = ~link_ok | (count_q != 3'(QUEUE_DEPTH)) | send;
    credits_sum = {1'b0, credits_q} + 5'(credit_q) - 5'(send);
  end

  always_ff @(posedge clk) begin
    if (reset || !link_ok) begin
      head_q    <= '0;
      tail_q    <= '0;
      count_q   <= '0;
      credits_q <= '0;
    end else begin
      head_q    <= head_q + 2'(send);
      tail_q    <= tail_q + 2'(enqueue);
      count_q   <= count_q + 3'(enqueue) - 3'(send);
      credits_q <= (credits_sum > 5'd15) ? 4'd15 : credits_sum[3:0];
    end
  end

  // Each entry is written from its own gated clock. The enable follows the
  // duplicate filter's insert, a long path into the early clock of the gate.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : entry_slot
    logic entry_write;
    logic entry_clk;

    assign entry_write = enqueue & (tail_q == 2'(i));

    ipf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q[i] <= push_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_valid_q <= 1'b0;
    end else begin
      prefetch_valid_q <= send;
    end
  end

  // The address is loaded every cycle, and only means something with the valid.
  always_ff @(posedge clk) begin
    prefetch_addr_q <= entry_q[head_q];
  end

  assign prefetch_valid = prefetch_valid_q;
  assign prefetch_addr  = prefetch_addr_q;
  assign event_prefetch = prefetch_valid_q;

  no_overflow : assert property (@(posedge clk) disable iff (reset) count_q <= 3'(QUEUE_DEPTH));

endmodule
