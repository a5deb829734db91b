// =============================================================================
// ipf_retire_compactor.sv : folds one core's retires into records
// =============================================================================

module ipf_retire_compactor
  import ipf_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,

  // Retires from the port register
  input  logic        retire_valid,
  input  addr_t       retire_addr,
  output logic        retire_hold,

  // Configuration
  input  logic [15:0] timeout,
  input  logic        flush,

  // Records towards line assembly
  input  logic        record_accept,
  output logic        record_valid,
  output record_t     record,
  output logic        record_close
);

  logic        open_q;
  addr_t       trigger_q;
  logic [7:0]  footprint_q;
  logic [53:0] trigger_next_high_q;
  logic [15:0] timer_q;
  logic        flush_pending_q;
  logic        flush_after_q;
  logic        stall_q;
  logic        record_valid_q;
  record_t     record_q;
  logic        record_close_q;

  // ---------------------------------------------------------------------------
  // Distance of the retire from the open trigger
  // ---------------------------------------------------------------------------

  // A-T is formed from two 54-bit compares of the upper bits (equal, or one
  // above) and a 5-bit difference of the lower bits, which avoids a 58-bit
  // subtraction in the loop.
  logic       high_same;
  logic       high_next;
  logic [4:0] distance;
  logic       fold;
  logic [7:0] footprint_set;

  assign high_same = (retire_addr[57:4] == trigger_q[57:4]);
  assign high_next = (retire_addr[57:4] == trigger_next_high_q);
  assign distance  = {high_next, retire_addr[3:0]} - {1'b0, trigger_q[3:0]};
  assign fold      = open_q & (high_same | high_next) & (distance <= 5'd8);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      footprint_set[j] = (distance == 5'(j + 1));
    end
  end

  // ---------------------------------------------------------------------------
  // Events of this cycle
  // ---------------------------------------------------------------------------

  logic stall;
  logic retire;
  logic held;
  logic flush_now;
  logic flush_after;
  logic timeout_now;
  logic emit;
  logic open_new;

  // A retire that waited through a stall was accepted before every flush of
  // the stall and of the cycle in which it ends, so those flushes act one
  // cycle after it. A flush pending from before the stall still acts first.
  assign stall       = record_valid_q & ~record_accept;
  assign retire      = retire_valid;
  assign held        = stall_q & retire_valid;
  assign flush_now   = flush_pending_q | (flush & ~held);
  assign flush_after = flush_after_q | (flush & held);
  assign timeout_now = open_q & ~retire & (timeout != 16'd0) & (timer_q >= timeout);

  // A flush acts before a retire of the same cycle, which then opens a new
  // record even if it would have folded into the old one.
  assign emit     = open_q & (flush_now | timeout_now | (retire & ~fold));
  assign open_new = retire & (flush_now | ~fold);

  assign retire_hold = stall;

  // ---------------------------------------------------------------------------
  // Open record
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      open_q          <= 1'b0;
      flush_pending_q <= 1'b0;
      flush_after_q   <= 1'b0;
      stall_q         <= 1'b0;
    end else if (stall) begin
      stall_q <= 1'b1;
      if (retire_valid) begin
        flush_after_q <= flush_after_q | flush;
      end else begin
        flush_pending_q <= flush_pending_q | flush;
      end
    end else begin
      stall_q         <= 1'b0;
      flush_pending_q <= flush_after;
      flush_after_q   <= 1'b0;
      if (open_new) begin
        open_q <= 1'b1;
      end else if (flush_now || timeout_now) begin
        open_q <= 1'b0;
      end
    end
  end

  // Timer
  logic timer_clk;

  ipf_clock_gate u_timer_gate (
    .clk         (clk),
    .enable      (reset | (~stall & (retire | (open_q & (timer_q != 16'hffff))))),
    .test_enable (scan_en),
    .gated_clk   (timer_clk)
  );

  always_ff @(posedge timer_clk) begin
    if (reset) begin
      timer_q <= 16'd0;
    end else if (retire) begin
      timer_q <= 16'd1;
    end else begin
      timer_q <= timer_q + 16'd1;
    end
  end

  // Upper bits plus one, with the carries from a prefix AND of the lower
  // bits in log depth, so that the increment runs beside the fold decision.
  logic [53:0] carry_in;
  logic [53:0] retire_next_high;

  always_comb begin
    logic [53:0] ones_below;
    ones_below = retire_addr[57:4];
    for (int span = 1; span < 54; span = span * 2) begin
      for (int i = 53; i >= span; i--) begin
        ones_below[i] = ones_below[i] & ones_below[i - span];
      end
    end
    carry_in = {ones_below[52:0], 1'b1};
  end

  assign retire_next_high = retire_addr[57:4] ^ carry_in;

  // Trigger and its upper bits plus one
  // The two registers load together but take a gate each, so that every gate
  // drives its flops without a buffer level.
  logic trigger_load;
  logic trigger_clk;
  logic trigger_next_clk;

  assign trigger_load = ~stall & open_new;

  ipf_clock_gate u_trigger_gate (
    .clk         (clk),
    .enable      (trigger_load),
    .test_enable (scan_en),
    .gated_clk   (trigger_clk)
  );

  ipf_clock_gate u_trigger_next_gate (
    .clk         (clk),
    .enable      (trigger_load),
    .test_enable (scan_en),
    .gated_clk   (trigger_next_clk)
  );

  always_ff @(posedge trigger_clk) begin
    trigger_q <= retire_addr;
  end

  always_ff @(posedge trigger_next_clk) begin
    trigger_next_high_q <= retire_next_high;
  end

  // Footprint
  logic footprint_clk;

  ipf_clock_gate u_footprint_gate (
    .clk         (clk),
    .enable      (~stall & (open_new | (retire & fold))),
    .test_enable (scan_en),
    .gated_clk   (footprint_clk)
  );

  always_ff @(posedge footprint_clk) begin
    if (open_new) begin
      footprint_q <= 8'd0;
    end else begin
      footprint_q <= footprint_q | footprint_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Emitted record
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      record_valid_q <= 1'b0;
    end else if (!stall) begin
      record_valid_q <= emit;
    end
  end

  // The record register follows the open record whenever it is free, so that
  // only the valid bit waits for the fold decision.
  logic record_clk;

  ipf_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (~stall),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_q.trigger   <= trigger_q;
    record_q.footprint <= footprint_q;
    record_close_q     <= flush_now | timeout_now;
  end

  assign record_valid = record_valid_q;
  assign record       = record_q;
  assign record_close = record_close_q;

endmodule
