// =============================================================================
// ipf_line_check.sv : header check and miss match of the staged line
// =============================================================================

module ipf_line_check
  import ipf_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  // Line cache stage 3
  input  logic               stage_valid,
  input  logic               stage_from_return,
  input  logic               stage_new_stream,
  input  logic               stage_line_hit,
  input  logic               stage_tag_hit,
  input  logic [1:0]         stage_core,
  input  logic [2:0]         stage_engine,
  input  pointer_t           stage_pointer,
  input  line_t              stage_line,

  // New-stream slots
  input  addr_t              stream_addr [CORES],
  input  logic [CORES-1:0]   stream_engine_choice,

  // Result to the engines
  output logic [ENGINES-1:0] result_valid,
  output logic               result_good,
  output logic [2:0]         result_head,
  output pointer_t           result_next_pointer,

  // Stream loads for the engine choice, and the hit event
  output logic [CORES-1:0]   stream_loaded,
  output logic               stream_loaded_engine,
  output logic               event_line_cache_hit
);

  logic [2:0]              line_count;
  logic                    header_ok;
  addr_t                   miss;
  logic [LINE_RECORDS-1:0] record_match;
  logic                    found;
  logic                    stream_lookup;
  logic                    deliver;
  logic [2:0]              target;
  logic                    loaded;

  always_comb begin
    line_count = stage_line[COUNT_LSB +: 3];
    header_ok  = (stage_line[CORE_LSB +: 2] == stage_core)
               & (stage_line[POINTER_LSB +: POINTER_BITS] == stage_pointer)
               & (line_count != 3'd0);

    // Miss match of a new stream, first matching record wins
    miss = stream_addr[stage_core];
    for (int k = 0; k < LINE_RECORDS; k++) begin
      record_match[k] = (3'(k) < line_count)
                      & (stage_line[k*RECORD_BITS +: ADDR_BITS] == miss);
    end
    found       = |record_match;
    result_head = '0;
    for (int k = LINE_RECORDS - 1; k >= 0; k--) begin
      if (record_match[k]) begin
        result_head = 3'(k);
      end
    end

    result_good         = header_ok & (~stage_new_stream | found);
    result_next_pointer = stage_pointer + POINTER_BITS'(1);

    // A new-stream lookup goes to the less recently used engine of its core,
    // and only if it brings a usable line or needs a cache read.
    stream_lookup = stage_new_stream & ~stage_from_return;
    deliver       = stage_valid & (~stream_lookup | (stage_tag_hit & (~stage_line_hit | result_good)));
    target        = stream_lookup ? {stage_core, stream_engine_choice[stage_core]} : stage_engine;
    for (int e = 0; e < ENGINES; e++) begin
      result_valid[e] = deliver & (target == 3'(e));
    end

    loaded = stage_valid & stage_new_stream & result_good
           & (stage_from_return | (stage_tag_hit & stage_line_hit));
    for (int c = 0; c < CORES; c++) begin
      stream_loaded[c] = loaded & (stage_core == 2'(c));
    end
    stream_loaded_engine = target[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_line_cache_hit <= 1'b0;
    end else begin
      event_line_cache_hit <= stage_valid & ~stage_from_return & stage_line_hit
                            & (~stage_new_stream | stage_tag_hit);
    end
  end

endmodule
