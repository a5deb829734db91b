// =============================================================================
// ipf_miss_control.sv : miss pipeline and new-stream slot of one core
// =============================================================================

module ipf_miss_control
  import ipf_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  reset,

  // Miss port register
  input  logic                  miss_valid,
  input  addr_t                 miss_addr,
  input  logic                  core_enable,
  output logic                  miss_active,

  // Engines of the core
  input  logic [1:0]            engine_hit,
  input  logic [1:0]            engine_stream_waiting,
  input  logic [1:0]            engine_owner,
  output logic                  engine_choice,

  // Index lookup
  output logic                  index_read_valid,
  output logic [INDEX_BITS-1:0] index_read_index,
  input  logic [33:0]           index_read_data,

  // Line cache read of the new-stream slot
  output logic                  lookup_request,
  output pointer_t              lookup_pointer,
  input  logic                  lookup_grant,
  input  logic                  lookup_busy,

  // New-stream slot
  output addr_t                 stream_addr,
  output pointer_t              stream_pointer,
  input  logic                  stream_loaded,
  input  logic                  stream_loaded_engine,

  output logic                  event_miss_dropped
);

  logic       lookup_q1;
  logic       matched_q1;
  logic [1:0] hit_q1;
  addr_t      lookup_addr_q1;
  logic       slot_waiting_q;
  logic       least_recent_q;
  addr_t      stream_addr_q;
  pointer_t   stream_pointer_q;

  // ---------------------------------------------------------------------------
  // Stage 1: index read on every miss
  // ---------------------------------------------------------------------------

  // The read is launched beside the engine compare, so a miss that an engine
  // matches also reads the index. Its result is dropped in stage 2.
  assign miss_active      = miss_valid & core_enable;
  assign index_read_valid = miss_active;
  assign index_read_index = index_of(miss_addr);

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_q1  <= 1'b0;
      matched_q1 <= 1'b0;
      hit_q1     <= '0;
    end else begin
      lookup_q1  <= miss_active;
      matched_q1 <= |engine_hit;
      hit_q1     <= engine_hit;
    end
  end

  logic lookup_clk;

  ipf_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (miss_active),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_addr_q1 <= miss_addr;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: tag compare and the new-stream slot
  // ---------------------------------------------------------------------------

  // The slot is taken only on a tag hit and stays busy until its line is
  // loaded or given up: while its read waits for the line cache port, while
  // the line cache answers it, and while an engine waits for its cache read.
  logic     tag_hit;
  logic     slot_busy;
  logic     take;
  pointer_t index_pointer;

  always_comb begin
    index_pointer  = index_read_data[POINTER_BITS-1:0];
    tag_hit        = lookup_q1 & ~matched_q1
                   & (index_read_data[33:POINTER_BITS] == tag_of(lookup_addr_q1));
    slot_busy      = slot_waiting_q | lookup_busy | (|engine_stream_waiting);
    take           = tag_hit & ~slot_busy;
    lookup_request = slot_waiting_q | take;
    lookup_pointer = slot_waiting_q ? stream_pointer_q : index_pointer;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_waiting_q     <= 1'b0;
      event_miss_dropped <= 1'b0;
    end else begin
      slot_waiting_q     <= lookup_request & ~lookup_grant;
      event_miss_dropped <= tag_hit & slot_busy;
    end
  end

  // The slot's 78 bits are split over two gates, each within the fanout of
  // one gate cell.
  logic stream_address_clk;
  logic stream_pointer_clk;

  ipf_clock_gate u_stream_address_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (stream_address_clk)
  );

  ipf_clock_gate u_stream_pointer_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (stream_pointer_clk)
  );

  always_ff @(posedge stream_address_clk) begin
    stream_addr_q <= lookup_addr_q1;
  end

  always_ff @(posedge stream_pointer_clk) begin
    stream_pointer_q <= index_pointer;
  end

  // ---------------------------------------------------------------------------
  // Engine choice
  // ---------------------------------------------------------------------------

  // An engine that alone holds or follows the new stream's line takes it, so
  // that the other keeps its own stream. Otherwise the less recently used
  // engine is chosen.
  always_ff @(posedge clk) begin
    if (reset) begin
      least_recent_q <= 1'b0;
    end else if (stream_loaded) begin
      least_recent_q <= ~stream_loaded_engine;
    end else if (hit_q1 == 2'b01) begin
      least_recent_q <= 1'b1;
    end else if (hit_q1 == 2'b10) begin
      least_recent_q <= 1'b0;
    end
  end

  assign engine_choice  = (engine_owner[0] ^ engine_owner[1]) ? engine_owner[1] : least_recent_q;
  assign stream_addr    = stream_addr_q;
  assign stream_pointer = stream_pointer_q;

endmodule
