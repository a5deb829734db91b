// =============================================================================
// ipf_miss_control.sv : miss pipeline and new-stream slot of one core
// =============================================================================

module ipf_miss_control
  import ipf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // Miss port register
  input  logic                  miss_valid,
  input  addr_t                 miss_addr,
  input  logic                  core_enable,
  output logic                  miss_active,

  // Engines of the core
  input  logic [1:0]            engine_hit,
  input  logic [1:0]            engine_stream_waiting,
  output logic                  engine_choice,

  // Index lookup
  output logic                  index_read_valid,
  output logic [INDEX_BITS-1:0] index_read_index,
  input  logic [33:0]           index_read_data,

  // Line cache lookup
  output logic                  lookup_request,
  output pointer_t              lookup_pointer,
  output logic                  lookup_tag_hit,
  input  logic                  lookup_grant,
  input  logic                  lookup_busy,

  // New-stream slot
  output addr_t                 stream_addr,
  output pointer_t              stream_pointer,
  input  logic                  stream_loaded,
  input  logic                  stream_loaded_engine,

  output logic                  event_miss_dropped
);

  logic     lookup_q1;
  logic     miss_q1;
  logic     matched_q1;
  logic [1:0] hit_q1;
  logic     least_recent_q;
  addr_t    stream_addr_q;
  pointer_t stream_pointer_q;

  // ---------------------------------------------------------------------------
  // Stage 1: index read, launched while the slot is free
  // ---------------------------------------------------------------------------

  logic slot_busy;
  logic launch;

  always_comb begin
    miss_active = miss_valid & core_enable;
    slot_busy   = (lookup_q1 & ~matched_q1) | lookup_busy | (|engine_stream_waiting);
    launch      = miss_active & ~slot_busy;
  end

  assign index_read_valid = launch;
  assign index_read_index = index_of(miss_addr);

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_q1  <= 1'b0;
      miss_q1    <= 1'b0;
      matched_q1 <= 1'b0;
      hit_q1     <= '0;
    end else begin
      lookup_q1  <= launch;
      miss_q1    <= miss_active;
      matched_q1 <= |engine_hit;
      hit_q1     <= engine_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      stream_addr_q <= miss_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: tag compare, line cache read on the pointer
  // ---------------------------------------------------------------------------

  assign lookup_request = lookup_q1 & ~matched_q1;
  assign lookup_pointer = index_read_data[POINTER_BITS-1:0];
  assign lookup_tag_hit = index_read_data[33:POINTER_BITS] == tag_of(stream_addr_q);

  always_ff @(posedge clk) begin
    if (lookup_request & lookup_grant) begin
      stream_pointer_q <= lookup_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_miss_dropped <= 1'b0;
    end else begin
      event_miss_dropped <= miss_q1 & ~matched_q1 & ~(lookup_q1 & lookup_grant);
    end
  end

  // ---------------------------------------------------------------------------
  // Less recently used engine
  // ---------------------------------------------------------------------------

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

  assign engine_choice  = least_recent_q;
  assign stream_addr    = stream_addr_q;
  assign stream_pointer = stream_pointer_q;

endmodule
