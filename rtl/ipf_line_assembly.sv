// =============================================================================
// ipf_line_assembly.sv : two line registers and close control of one core
// =============================================================================

module ipf_line_assembly
  import ipf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Records from the compactor
  input  logic                  record_valid,
  input  record_t               record,
  input  logic                  record_close,
  output logic                  record_accept,
  output logic                  full_next,

  // Line registers towards the write buffer
  output logic [HEADER_LSB-1:0] line_records [2],
  output logic                  candidate_valid,
  output logic                  candidate_register,
  output logic [2:0]            candidate_count,
  output pointer_t              candidate_pointer,
  output logic                  candidate_waited,
  input  logic                  candidate_release,
  output logic                  current_closed,
  output pointer_t              current_pointer,

  // Close messages
  output logic                  close_valid,
  output logic                  index_write_valid,
  output addr_t                 index_write_trigger,
  output pointer_t              index_write_pointer,
  output pointer_t              write_pointer
);

  // The current register takes records. The candidate is the other register
  // once it holds a closed line. Both hold closed lines when full_q is set.
  logic       current_q;
  logic [2:0] current_count_q;
  pointer_t   current_pointer_q;
  logic       full_q;
  logic       candidate_valid_q;
  logic [2:0] candidate_count_q;
  pointer_t   candidate_pointer_q;
  logic       waited_q;
  pointer_t   write_pointer_q;
  logic       close_pulse_q;
  logic       close_register_q;
  pointer_t   close_pointer_q;

  // ---------------------------------------------------------------------------
  // Record entry and close
  // ---------------------------------------------------------------------------

  logic accept;
  logic close_now;
  logic switch_register;

  assign accept    = record_valid & ~full_q;
  assign close_now = accept & ((current_count_q == 3'd6) | record_close);

  // The closed current line moves to the candidate as soon as the candidate
  // is free, and the other register starts the next line.
  assign switch_register = (close_now & (~candidate_valid_q | candidate_release))
                         | (full_q & candidate_release);

  assign record_accept = ~full_q;

  // Retire ready is taken from the state without this cycle's release, so it
  // may fall one cycle early but never late.
  assign full_next = candidate_valid_q & (full_q | close_now);

  // ---------------------------------------------------------------------------
  // Record slots, one clock gate each
  // ---------------------------------------------------------------------------

  for (genvar r = 0; r < 2; r++) begin : line_slot
    for (genvar i = 0; i < LINE_RECORDS; i++) begin : record_slot
      logic    slot_write;
      logic    slot_clk;
      record_t slot_q;

      assign slot_write = accept & (current_q == r[0]) & (current_count_q == 3'(i));

      ipf_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (slot_write),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_q <= record;
      end

      assign line_records[r][RECORD_BITS*i +: RECORD_BITS] = slot_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Line register state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      current_q         <= 1'b0;
      current_count_q   <= 3'd0;
      full_q            <= 1'b0;
      candidate_valid_q <= 1'b0;
      waited_q          <= 1'b0;
    end else begin
      waited_q <= candidate_valid_q & ~candidate_release;
      if (switch_register) begin
        current_q         <= ~current_q;
        current_count_q   <= 3'd0;
        full_q            <= 1'b0;
        candidate_valid_q <= 1'b1;
      end else begin
        if (candidate_release) begin
          candidate_valid_q <= 1'b0;
        end
        if (accept) begin
          current_count_q <= current_count_q + 3'd1;
        end
        if (close_now) begin
          full_q <= 1'b1;
        end
      end
    end
  end

  // Candidate pointer and count
  logic candidate_clk;

  ipf_clock_gate u_candidate_pointer_gate (
    .clk         (clk),
    .enable      (switch_register),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_count_q   <= close_now ? current_count_q + 3'd1 : current_count_q;
    candidate_pointer_q <= close_now ? write_pointer_q : current_pointer_q;
  end

  // Current pointer
  logic current_clk;

  ipf_clock_gate u_current_pointer_gate (
    .clk         (clk),
    .enable      (close_now),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_pointer_q <= write_pointer_q;
  end

  // ---------------------------------------------------------------------------
  // Write pointer and close messages
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      close_pulse_q <= 1'b0;
    end else begin
      close_pulse_q <= close_now;
    end
  end

  logic write_clk;

  ipf_clock_gate u_write_pointer_gate (
    .clk         (clk),
    .enable      (reset | close_now),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (reset) begin
      write_pointer_q <= '0;
    end else begin
      write_pointer_q <= write_pointer_q + 20'd1;
    end
  end

  logic close_clk;

  ipf_clock_gate u_close_pointer_gate (
    .clk         (clk),
    .enable      (close_now),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk) begin
    close_register_q <= current_q;
    close_pointer_q  <= write_pointer_q;
  end

  assign close_valid         = close_now;
  assign index_write_valid   = close_pulse_q;
  assign index_write_trigger = line_records[close_register_q][ADDR_BITS-1:0];
  assign index_write_pointer = close_pointer_q;
  assign write_pointer       = write_pointer_q;

  // ---------------------------------------------------------------------------
  // Towards the write buffer
  // ---------------------------------------------------------------------------

  assign candidate_valid    = candidate_valid_q;
  assign candidate_register = ~current_q;
  assign candidate_count    = candidate_count_q;
  assign candidate_pointer  = candidate_pointer_q;
  assign candidate_waited   = waited_q;
  assign current_closed     = full_q;
  assign current_pointer    = current_pointer_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  full_means_candidate : assert property (
    @(posedge clk) disable iff (reset) !full_q || candidate_valid_q);

  release_only_candidate : assert property (
    @(posedge clk) disable iff (reset) !candidate_release || candidate_valid_q);

endmodule
