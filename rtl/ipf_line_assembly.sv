// =============================================================================
// ipf_line_assembly.sv : two line registers and close control of one core
// =============================================================================

module ipf_line_assembly
  import ipf_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Records from the compactor
  input  logic                 record_valid,
  input  record_t              record,
  input  logic                 record_close,
  output logic                 record_accept,
  output logic                 full_next,

  // Line registers towards the write buffer
  output logic [HEADER_LSB-1:0] line_records [2],
  output logic [2:0]            line_count [2],
  output pointer_t              line_pointer [2],
  output logic [1:0]            line_closed,
  output logic                  candidate_valid,
  output logic                  candidate_register,
  output logic                  candidate_waited,
  input  logic                  candidate_release,

  // Close messages towards the replay side
  output logic                 index_write_valid,
  output addr_t                index_write_trigger,
  output pointer_t             index_write_pointer,
  output pointer_t             write_pointer
);

  logic       current_q;
  logic [1:0] closed_q;
  logic [2:0] count_q [2];
  pointer_t   pointer_q [2];
  pointer_t   write_pointer_q;
  logic       waited_q;
  logic       close_pulse_q;
  logic       close_register_q;
  pointer_t   close_pointer_q;

  // ---------------------------------------------------------------------------
  // Record entry and close
  // ---------------------------------------------------------------------------

  logic accept;
  logic close_now;

  assign accept    = record_valid & ~closed_q[current_q];
  assign close_now = accept & ((count_q[current_q] == 3'd6) | record_close);

  assign record_accept = ~closed_q[current_q];

  // Retire ready is taken from the state without this cycle's release, so it
  // may fall one cycle early but never late.
  assign full_next = closed_q[~current_q] & (closed_q[current_q] | close_now);

  // ---------------------------------------------------------------------------
  // Record slots, one clock gate each
  // ---------------------------------------------------------------------------

  for (genvar r = 0; r < 2; r++) begin : line_slot
    for (genvar i = 0; i < LINE_RECORDS; i++) begin : record_slot
      logic    slot_write;
      logic    slot_clk;
      record_t slot_q;

      assign slot_write = accept & (current_q == r[0]) & (count_q[r] == 3'(i));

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

  logic [1:0] closed_d;
  logic       switch_register;

  always_comb begin
    closed_d = closed_q;
    if (candidate_release) begin
      closed_d[~current_q] = 1'b0;
    end
    if (close_now) begin
      closed_d[current_q] = 1'b1;
    end
  end

  // The next line goes into the other register as soon as it is free.
  assign switch_register = closed_d[current_q] & ~closed_d[~current_q];

  always_ff @(posedge clk) begin
    if (reset) begin
      current_q  <= 1'b0;
      closed_q   <= 2'b00;
      count_q[0] <= 3'd0;
      count_q[1] <= 3'd0;
      waited_q   <= 1'b0;
    end else begin
      closed_q <= closed_d;
      waited_q <= closed_q[~current_q] & ~candidate_release;
      if (accept) begin
        count_q[current_q] <= count_q[current_q] + 3'd1;
      end
      if (switch_register) begin
        current_q           <= ~current_q;
        count_q[~current_q] <= 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_now) begin
      pointer_q[current_q] <= write_pointer_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Write pointer and close messages
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      close_pulse_q   <= 1'b0;
    end else begin
      close_pulse_q <= close_now;
      if (close_now) begin
        write_pointer_q <= write_pointer_q + 20'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_now) begin
      close_register_q <= current_q;
      close_pointer_q  <= write_pointer_q;
    end
  end

  assign index_write_valid   = close_pulse_q;
  assign index_write_trigger = line_records[close_register_q][ADDR_BITS-1:0];
  assign index_write_pointer = close_pointer_q;
  assign write_pointer       = write_pointer_q;

  // ---------------------------------------------------------------------------
  // Towards the write buffer
  // ---------------------------------------------------------------------------

  assign line_count         = count_q;
  assign line_pointer       = pointer_q;
  assign line_closed        = closed_q;
  assign candidate_valid    = closed_q[~current_q];
  assign candidate_register = ~current_q;
  assign candidate_waited   = waited_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // A closed current register implies a closed candidate (both full).
  property closed_current_means_full;
    @(posedge clk) disable iff (reset) closed_q[current_q] |-> closed_q[~current_q];
  endproperty
  assert property (closed_current_means_full);

  property release_only_candidate;
    @(posedge clk) disable iff (reset) candidate_release |-> candidate_valid;
  endproperty
  assert property (release_only_candidate);

endmodule
