// =============================================================================
// ipf_line_check.sv : header check and miss match of the staged line
// =============================================================================

module ipf_line_check
  import ipf_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  // Line entering the staging register
  input  logic               stage_load,
  input  line_t              stage_line_d,
  input  logic               stage_new_stream_d,
  input  logic [1:0]         stage_core_d,
  input  pointer_t           stage_pointer_d,

  // Line cache stage 3
  input  logic               stage_valid,
  input  logic               stage_from_return,
  input  logic               stage_new_stream,
  input  logic               stage_line_hit,
  input  logic [1:0]         stage_core,
  input  logic [2:0]         stage_engine,
  input  pointer_t           stage_pointer,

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

  // ---------------------------------------------------------------------------
  // Check of the line on its way into the staging register
  // ---------------------------------------------------------------------------

  // The compares run on the SRAM output or the return, one cycle ahead of the
  // engine load, to keep the load cycle short.
  logic [2:0]              line_count;
  logic                    header_ok;
  addr_t                   miss;
  logic [LINE_RECORDS-1:0] record_match;
  logic                    good_d;
  logic [2:0]              head_d;
  logic                    good_q3;
  logic [2:0]              head_q3;

  always_comb begin
    line_count = stage_line_d[COUNT_LSB +: 3];
    header_ok  = (stage_line_d[CORE_LSB +: 2] == stage_core_d)
               & (stage_line_d[POINTER_LSB +: POINTER_BITS] == stage_pointer_d)
               & (line_count != 3'd0);

    miss = stream_addr[stage_core_d];
    for (int k = 0; k < LINE_RECORDS; k++) begin
      record_match[k] = (3'(k) < line_count)
                      & (stage_line_d[k*RECORD_BITS +: ADDR_BITS] == miss);
    end
    head_d = '0;
    for (int k = LINE_RECORDS - 1; k >= 0; k--) begin
      if (record_match[k]) begin
        head_d = 3'(k);
      end
    end
    good_d = header_ok & (~stage_new_stream_d | (|record_match));
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      good_q3 <= good_d;
      head_q3 <= head_d;
    end
  end

  // ---------------------------------------------------------------------------
  // Result of stage 3
  // ---------------------------------------------------------------------------

  logic       stream_lookup;
  logic       deliver;
  logic [2:0] target;
  logic       loaded;

  always_comb begin
    result_good         = good_q3;
    result_head         = head_q3;
    result_next_pointer = stage_pointer + POINTER_BITS'(1);

    // A new-stream read goes to the engine chosen by its core, and only if
    // it brings a usable line or needs a cache read.
    stream_lookup = stage_new_stream & ~stage_from_return;
    deliver       = stage_valid & (~stream_lookup | ~stage_line_hit | good_q3);
    target        = stream_lookup ? {stage_core, stream_engine_choice[stage_core]} : stage_engine;
    for (int e = 0; e < ENGINES; e++) begin
      result_valid[e] = deliver & (target == 3'(e));
    end

    loaded = stage_valid & stage_new_stream & good_q3
           & (stage_from_return | stage_line_hit);
    for (int c = 0; c < CORES; c++) begin
      stream_loaded[c] = loaded & (stage_core == 2'(c));
    end
    stream_loaded_engine = target[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_line_cache_hit <= 1'b0;
    end else begin
      event_line_cache_hit <= stage_valid & ~stage_from_return & stage_line_hit;
    end
  end

endmodule
