// =============================================================================
// ipf_replay.sv : replay side, from misses to prefetches
// =============================================================================

module ipf_replay
  import ipf_pkg::addr_t, ipf_pkg::pointer_t, ipf_pkg::line_t, ipf_pkg::CORES, ipf_pkg::ENGINES, ipf_pkg::INDEX_BITS;
#(
  parameter int DEPTH = ipf_pkg::DEPTH
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Misses after the core port registers
  input  logic [3:0]   miss_valid,
  input  logic [57:0]  miss_addr [4],

  // Prefetch links
  output logic [3:0]   prefetch_valid,
  output logic [57:0]  prefetch_addr [4],
  input  logic [3:0]   prefetch_credit,
  output logic [3:0]   core_link_up,
  input  logic [3:0]   core_peer_up,

  // Index writes and line cache invalidates from line assembly
  input  logic [3:0]   index_write_valid,
  input  logic [57:0]  index_write_trigger [4],
  input  logic [19:0]  index_write_pointer [4],
  input  logic [3:0]   invalidate_valid,
  input  logic [19:0]  invalidate_pointer [4],
  input  logic [19:0]  write_pointer [4],

  // Reads to the cache port
  output logic         read_valid,
  input  logic         read_ready,
  output logic [1:0]   read_core,
  output logic [19:0]  read_pointer,
  output logic [2:0]   read_engine,

  // Returns from the cache port
  input  logic         return_valid,
  input  logic         return_discard,
  input  logic [2:0]   return_engine,
  input  logic [511:0] return_data,
  input  logic         cache_link_active,

  // Configuration and events
  input  logic [3:0]   config_core_enable,
  input  logic [3:0]   config_lookahead,
  output logic [3:0]   event_prefetch,
  output logic [3:0]   event_duplicate,
  output logic         event_line_cache_hit,
  output logic [3:0]   event_index_drop
);

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------

  logic [CORES-1:0]      miss_active;
  logic [CORES-1:0]      engine_choice;
  logic [CORES-1:0]      index_read_valid;
  logic [INDEX_BITS-1:0] index_read_index [CORES];
  logic [33:0]           index_read_data [CORES];
  logic [CORES-1:0]      index_write_dropped;
  logic [CORES-1:0]      miss_dropped;
  logic [CORES-1:0]      stream_request;
  pointer_t              stream_lookup_pointer [CORES];
  logic [CORES-1:0]      stream_grant;
  logic [CORES-1:0]      stream_busy;
  addr_t                 stream_addr [CORES];
  pointer_t              stream_pointer [CORES];
  logic [CORES-1:0]      stream_loaded;
  logic                  stream_loaded_engine;

  logic [ENGINES-1:0]    engine_hit;
  logic [ENGINES-1:0]    engine_stream_waiting;
  logic [ENGINES-1:0]    engine_owner;
  logic [ENGINES-1:0]    engine_more;
  logic [ENGINES-1:0]    engine_active;
  logic [ENGINES-1:0]    engine_pending;
  logic [ENGINES-1:0]    engine_wanted;
  pointer_t              engine_current [ENGINES];
  pointer_t              engine_next [ENGINES];
  logic [ENGINES-1:0]    lookup_request;
  pointer_t              lookup_pointer [ENGINES];
  logic [ENGINES-1:0]    lookup_grant;
  logic [ENGINES-1:0]    read_request;
  pointer_t              read_request_pointer [ENGINES];
  logic [ENGINES-1:0]    read_grant;
  logic [ENGINES-1:0]    read_wanted;
  pointer_t              engine_read_pointer [ENGINES];
  logic [ENGINES-1:0]    read_new_stream;
  logic [ENGINES-1:0]    result_valid;
  logic                  result_good;
  logic [2:0]            result_head;
  pointer_t              result_next_pointer;
  logic [ENGINES-1:0]    candidate_valid;
  logic [ENGINES-1:0]    candidate_valid_next;
  addr_t                 candidate_addr [ENGINES];
  logic [ENGINES-1:0]    candidate_taken;

  logic [CORES-1:0]      select_valid;
  addr_t                 select_addr [CORES];
  logic [CORES-1:0]      select_unique;
  logic [CORES-1:0]      queue_room;

  logic                  stage_valid_q3;
  logic                  stage_from_return_q3;
  logic                  stage_new_stream_q3;
  logic                  stage_line_hit_q3;
  logic [1:0]            stage_core_q3;
  logic [2:0]            stage_engine_q3;
  pointer_t              stage_pointer_q3;
  line_t                 stage_line_q3;
  logic                  stage_load;
  line_t                 stage_line_d;
  logic                  stage_new_stream_d;
  logic [1:0]            stage_core_d;
  pointer_t              stage_pointer_d;

  // ---------------------------------------------------------------------------
  // Per core: miss pipeline, engine arbiter, prefetch queue
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < CORES; c++) begin : core_slot

    ipf_miss_control u_miss_control (
      .clk                   (clk),
      .scan_en               (scan_en),
      .reset                 (reset),
      .miss_valid            (miss_valid[c]),
      .miss_addr             (miss_addr[c]),
      .core_enable           (config_core_enable[c]),
      .miss_active           (miss_active[c]),
      .engine_hit            (engine_hit[2*c +: 2]),
      .engine_stream_waiting (engine_stream_waiting[2*c +: 2]),
      .engine_owner          (engine_owner[2*c +: 2]),
      .engine_choice         (engine_choice[c]),
      .index_read_valid      (index_read_valid[c]),
      .index_read_index      (index_read_index[c]),
      .index_read_data       (index_read_data[c]),
      .lookup_request        (stream_request[c]),
      .lookup_pointer        (stream_lookup_pointer[c]),
      .lookup_grant          (stream_grant[c]),
      .lookup_busy           (stream_busy[c]),
      .stream_addr           (stream_addr[c]),
      .stream_pointer        (stream_pointer[c]),
      .stream_loaded         (stream_loaded[c]),
      .stream_loaded_engine  (stream_loaded_engine),
      .event_miss_dropped    (miss_dropped[c])
    );

    ipf_engine_arbiter u_arbiter (
      .clk                  (clk),
      .reset                (reset),
      .candidate_valid      (candidate_valid[2*c +: 2]),
      .candidate_valid_next (candidate_valid_next[2*c +: 2]),
      .candidate_addr       (candidate_addr[2*c : 2*c+1]),
      .candidate_taken      (candidate_taken[2*c +: 2]),
      .room                 (queue_room[c]),
      .select_valid         (select_valid[c]),
      .select_addr          (select_addr[c])
    );

    ipf_prefetch_queue u_prefetch_queue (
      .clk             (clk),
      .scan_en         (scan_en),
      .reset           (reset),
      .push            (select_unique[c]),
      .push_addr       (select_addr[c]),
      .room            (queue_room[c]),
      .prefetch_valid  (prefetch_valid[c]),
      .prefetch_addr   (prefetch_addr[c]),
      .prefetch_credit (prefetch_credit[c]),
      .link_up         (core_link_up[c]),
      .peer_up         (core_peer_up[c]),
      .event_prefetch  (event_prefetch[c])
    );

  end

  // ---------------------------------------------------------------------------
  // Index drop events
  // ---------------------------------------------------------------------------

  // The counter takes one drop per core and cycle, but a core can drop an
  // index write and a tag hit in the same cycle. The second drop is held and
  // counted in a later cycle.
  logic [1:0] drops_held_q [CORES];

  for (genvar c = 0; c < CORES; c++) begin : drop_slot

    logic [2:0] drops;

    assign drops               = 3'(miss_dropped[c]) + 3'(index_write_dropped[c]) + 3'(drops_held_q[c]);
    assign event_index_drop[c] = drops != '0;

    always_ff @(posedge clk) begin
      if (reset) begin
        drops_held_q[c] <= '0;
      end else begin
        drops_held_q[c] <= (drops == '0) ? 2'd0 : (drops >= 3'd4) ? 2'd3 : 2'(drops - 3'd1);
      end
    end

  end

  // ---------------------------------------------------------------------------
  // Replay engines, 2c and 2c+1 for core c
  // ---------------------------------------------------------------------------

  for (genvar e = 0; e < ENGINES; e++) begin : engine_slot

    ipf_replay_engine #(.DEPTH(DEPTH), .SECOND(e % 2 == 1)) u_engine (
      .clk                  (clk),
      .reset                (reset),
      .scan_en              (scan_en),
      .miss_valid           (miss_active[e/2]),
      .miss_addr            (miss_addr[e/2]),
      .miss_hit             (engine_hit[e]),
      .config_lookahead     (config_lookahead),
      .write_pointer        (write_pointer[e/2]),
      .cache_link_active    (cache_link_active),
      .lookup_request       (lookup_request[e]),
      .lookup_pointer       (lookup_pointer[e]),
      .lookup_grant         (lookup_grant[e]),
      .stream_more          (engine_more[e]),
      .line_active          (engine_active[e]),
      .next_pending         (engine_pending[e]),
      .next_wanted          (engine_wanted[e]),
      .current_pointer      (engine_current[e]),
      .next_pointer         (engine_next[e]),
      .other_more           (engine_more[e^1]),
      .other_active         (engine_active[e^1]),
      .other_pending        (engine_pending[e^1]),
      .other_wanted         (engine_wanted[e^1]),
      .other_stream_open    (engine_stream_waiting[e^1]),
      .other_current        (engine_current[e^1]),
      .other_next           (engine_next[e^1]),
      .stream_pointer       (stream_pointer[e/2]),
      .stream_owner         (engine_owner[e]),
      .stream_waiting       (engine_stream_waiting[e]),
      .read_request         (read_request[e]),
      .read_request_pointer (read_request_pointer[e]),
      .read_grant           (read_grant[e]),
      .read_wanted          (read_wanted[e]),
      .read_pointer         (engine_read_pointer[e]),
      .read_new_stream      (read_new_stream[e]),
      .return_arrived       (return_valid && (return_engine == 3'(e))),
      .return_discard       (return_discard),
      .result_valid         (result_valid[e]),
      .result_from_return   (stage_from_return_q3),
      .result_new_stream    (stage_new_stream_q3),
      .result_line_hit      (stage_line_hit_q3),
      .result_good          (result_good),
      .result_head          (result_head),
      .result_pointer       (stage_pointer_q3),
      .result_next_pointer  (result_next_pointer),
      .staged_line          (stage_line_q3),
      .prefetch_valid       (candidate_valid[e]),
      .prefetch_valid_next  (candidate_valid_next[e]),
      .prefetch_addr        (candidate_addr[e]),
      .prefetch_taken       (candidate_taken[e])
    );

  end

  // ---------------------------------------------------------------------------
  // Shared units
  // ---------------------------------------------------------------------------

  ipf_index_table u_index_table (
    .clk                 (clk),
    .scan_en             (scan_en),
    .reset               (reset),
    .write_valid         (index_write_valid),
    .write_trigger       (index_write_trigger),
    .write_pointer       (index_write_pointer),
    .read_valid          (index_read_valid),
    .read_index          (index_read_index),
    .read_data           (index_read_data),
    .event_write_dropped (index_write_dropped)
  );

  ipf_line_cache u_line_cache (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .return_valid           (return_valid),
    .return_discard         (return_discard),
    .return_engine          (return_engine),
    .return_data            (return_data),
    .engine_read_wanted     (read_wanted),
    .engine_read_pointer    (engine_read_pointer),
    .engine_read_new_stream (read_new_stream),
    .invalidate_valid       (invalidate_valid),
    .invalidate_pointer     (invalidate_pointer),
    .stream_request         (stream_request),
    .stream_pointer         (stream_lookup_pointer),
    .stream_grant           (stream_grant),
    .stream_busy            (stream_busy),
    .engine_request         (lookup_request),
    .engine_pointer         (lookup_pointer),
    .engine_grant           (lookup_grant),
    .stage_valid_q3         (stage_valid_q3),
    .stage_from_return_q3   (stage_from_return_q3),
    .stage_new_stream_q3    (stage_new_stream_q3),
    .stage_line_hit_q3      (stage_line_hit_q3),
    .stage_core_q3          (stage_core_q3),
    .stage_engine_q3        (stage_engine_q3),
    .stage_pointer_q3       (stage_pointer_q3),
    .stage_line_q3          (stage_line_q3),
    .stage_load             (stage_load),
    .stage_line_d           (stage_line_d),
    .stage_new_stream_d     (stage_new_stream_d),
    .stage_core_d           (stage_core_d),
    .stage_pointer_d        (stage_pointer_d)
  );

  ipf_line_check u_line_check (
    .clk                  (clk),
    .reset                (reset),
    .stage_load           (stage_load),
    .stage_line_d         (stage_line_d),
    .stage_new_stream_d   (stage_new_stream_d),
    .stage_core_d         (stage_core_d),
    .stage_pointer_d      (stage_pointer_d),
    .stage_valid          (stage_valid_q3),
    .stage_from_return    (stage_from_return_q3),
    .stage_new_stream     (stage_new_stream_q3),
    .stage_line_hit       (stage_line_hit_q3),
    .stage_core           (stage_core_q3),
    .stage_engine         (stage_engine_q3),
    .stage_pointer        (stage_pointer_q3),
    .stream_addr          (stream_addr),
    .stream_engine_choice (engine_choice),
    .result_valid         (result_valid),
    .result_good          (result_good),
    .result_head          (result_head),
    .result_next_pointer  (result_next_pointer),
    .stream_loaded        (stream_loaded),
    .stream_loaded_engine (stream_loaded_engine),
    .event_line_cache_hit (event_line_cache_hit)
  );

  ipf_read_arbiter u_read_arbiter (
    .clk               (clk),
    .scan_en           (scan_en),
    .reset             (reset),
    .cache_link_active (cache_link_active),
    .engine_request    (read_request),
    .engine_pointer    (read_request_pointer),
    .engine_grant      (read_grant),
    .read_valid        (read_valid),
    .read_ready        (read_ready),
    .read_core         (read_core),
    .read_pointer      (read_pointer),
    .read_engine       (read_engine)
  );

  ipf_dup_filter u_dup_filter (
    .clk              (clk),
    .scan_en          (scan_en),
    .reset            (reset),
    .candidate_valid  (select_valid),
    .candidate_addr   (select_addr),
    .candidate_unique (select_unique),
    .event_duplicate  (event_duplicate)
  );

endmodule
