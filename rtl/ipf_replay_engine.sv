// =============================================================================
// ipf_replay_engine.sv : record window, match and footprint expansion
// =============================================================================

module ipf_replay_engine
  import ipf_pkg::addr_t, ipf_pkg::pointer_t, ipf_pkg::line_t, ipf_pkg::record_t, ipf_pkg::LINE_RECORDS, ipf_pkg::RECORD_BITS, ipf_pkg::COUNT_LSB, ipf_pkg::FOOTPRINT_BITS, ipf_pkg::ADDR_BITS;
#(
  parameter int DEPTH  = ipf_pkg::DEPTH,
  parameter bit SECOND = 1'b0             // engine 2c+1, which waits on a tie
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  // Miss of the own core
  input  logic                 miss_valid,
  input  addr_t                miss_addr,
  output logic                 miss_hit,

  // Configuration and history state
  input  logic [3:0]           config_lookahead,
  input  pointer_t             write_pointer,
  input  logic                 cache_link_active,

  // Next line from the line cache
  output logic                 lookup_request,
  output pointer_t             lookup_pointer,
  input  logic                 lookup_grant,

  // State shared with the other engine of the core
  output logic                 stream_more,
  output logic                 line_active,
  output logic                 next_pending,
  output logic                 next_wanted,
  output pointer_t             current_pointer,
  output pointer_t             next_pointer,
  input  logic                 other_more,
  input  logic                 other_active,
  input  logic                 other_pending,
  input  logic                 other_wanted,
  input  logic                 other_stream_open,
  input  pointer_t             other_current,
  input  pointer_t             other_next,

  // Cache reads
  input  pointer_t             stream_pointer,
  output logic                 stream_owner,
  output logic                 stream_waiting,
  output logic                 read_request,
  output pointer_t             read_request_pointer,
  input  logic                 read_grant,
  output logic                 read_wanted,
  output pointer_t             read_pointer,
  output logic                 read_new_stream,
  input  logic                 return_arrived,
  input  logic                 return_discard,

  // Staged line and its check
  input  logic                 result_valid,
  input  logic                 result_from_return,
  input  logic                 result_new_stream,
  input  logic                 result_line_hit,
  input  logic                 result_good,
  input  logic [2:0]           result_head,
  input  pointer_t             result_pointer,
  input  pointer_t             result_next_pointer,
  input  line_t                staged_line,

  // Expansion output
  output logic                 prefetch_valid,
  output logic                 prefetch_valid_next,
  output addr_t                prefetch_addr,
  input  logic                 prefetch_taken
);

  localparam int POSITION_BITS    = 3;
  localparam int LOAD_LIMIT       = (DEPTH < LINE_RECORDS) ? DEPTH : LINE_RECORDS;
  localparam int UPPER_BITS       = ADDR_BITS - 3;
  localparam int PREFIX_LEVELS    = $clog2(UPPER_BITS);

  typedef logic [POSITION_BITS-1:0] position_t;

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_LOOKUP,
    FETCH_LOOKUP_WAIT,
    FETCH_READ,
    FETCH_READ_WAIT,
    FETCH_READ_LOAD
  } fetch_state_t;

  typedef enum logic [1:0] {
    STREAM_NONE,
    STREAM_REQUEST,
    STREAM_WAIT,
    STREAM_LOAD
  } stream_state_t;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Each window entry loads from its own gated clock.
  /* verilator lint_off MULTIDRIVEN */
  record_t [DEPTH-1:0]      window_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [DEPTH-1:0]         valid_q;
  logic [DEPTH-1:0]         head_q;
  record_t                  line_q [LINE_RECORDS];
  logic [2:0]               line_next_q;
  logic [2:0]               line_count_q;

  logic                     head_fresh_q;
  logic                     head_fetched_q;
  logic [FOOTPRINT_BITS-1:0] head_mask_q;
  logic [3:0]               completed_q;

  fetch_state_t             fetch_state_q;
  stream_state_t            stream_state_q;
  logic                     stream_more_q;
  logic                     stale_read_q;
  pointer_t                 fetch_pointer_q;
  pointer_t                 current_pointer_q;
  pointer_t                 read_pointer_q;

  logic                     out_valid_q;
  addr_t                    out_addr_q;

  // ---------------------------------------------------------------------------
  // Staged line records
  // ---------------------------------------------------------------------------

  record_t                  staged_record [LINE_RECORDS];
  logic [2:0]               staged_count;

  always_comb begin
    for (int k = 0; k < LINE_RECORDS; k++) begin
      staged_record[k] = staged_line[k*RECORD_BITS +: RECORD_BITS];
    end
    staged_count = staged_line[COUNT_LSB +: 3];
  end

  // ---------------------------------------------------------------------------
  // Results of the line cache pipeline
  // ---------------------------------------------------------------------------

  logic stream_lookup_result;
  logic lookup_result;
  logic own_return_result;
  logic stream_return_result;
  logic take_line;
  logic stream_start;
  logic stream_adopt;
  logic load_next;
  logic next_is_stream;

  // A new stream that misses the line cache on the line that the own read in
  // flight fetches sends no read of its own. It adopts that read, whose return
  // then loads as a new stream. A return discarded at this edge is not adopted.
  assign next_is_stream = fetch_pointer_q == stream_pointer;

  always_comb begin
    stream_lookup_result = result_valid & result_new_stream & ~result_from_return;
    lookup_result        = result_valid & ~result_new_stream & ~result_from_return
                         & (fetch_state_q == FETCH_LOOKUP_WAIT);
    own_return_result    = result_valid & result_from_return & (fetch_state_q == FETCH_READ_LOAD);
    stream_return_result = result_valid & result_from_return & (stream_state_q == STREAM_LOAD);

    take_line    = (stream_lookup_result & result_line_hit & result_good)
                 | (stream_return_result & result_good);
    stream_adopt = stream_lookup_result & ~result_line_hit & (fetch_state_q == FETCH_READ_WAIT)
                 & next_is_stream & cache_link_active & ~(return_arrived & return_discard);
    stream_start = stream_lookup_result & ~result_line_hit & ~stream_adopt;
    load_next    = (lookup_result & result_line_hit & result_good)
                 | (own_return_result & result_good);
  end

  // ---------------------------------------------------------------------------
  // Slot order from the head
  // ---------------------------------------------------------------------------

  // The window is circular: slot j holds stream position (j - head) mod DEPTH,
  // so a match or a removal moves the head and no record moves between slots.
  position_t        position [DEPTH];
  logic [DEPTH-1:0] earlier [DEPTH];
  logic [DEPTH-1:0] not_later [DEPTH];

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      position[j] = '0;
      for (int k = 0; k < DEPTH; k++) begin
        if (head_q[k]) begin
          position[j] = position[j] | position_t'((j - k + DEPTH) % DEPTH);
        end
      end
    end

    for (int j = 0; j < DEPTH; j++) begin
      for (int k = 0; k < DEPTH; k++) begin
        earlier[j][k]   = position[k] < position[j];
        not_later[j][k] = position[k] <= position[j];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Refill from the line register, one record per cycle
  // ---------------------------------------------------------------------------

  // The next record enters the first empty slot after the valid run, or the
  // head slot when a full window drops its head. Either slot is known from
  // registered state, so only the enable waits for the match.
  record_t          line_record;
  logic             line_holds;
  logic             window_full;
  logic [DEPTH-1:0] first_empty;

  always_comb begin
    line_record = line_q[0];
    for (int k = 1; k < LINE_RECORDS; k++) begin
      if (line_next_q == 3'(k)) begin
        line_record = line_q[k];
      end
    end
    line_holds  = line_next_q != line_count_q;
    window_full = &valid_q;
    for (int j = 0; j < DEPTH; j++) begin
      first_empty[j] = ~valid_q[j] & ((valid_q == '0) ? head_q[j] : valid_q[(j + DEPTH - 1) % DEPTH]);
    end
  end

  // ---------------------------------------------------------------------------
  // Match and advance
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0] hit;
  logic [DEPTH-1:0] winner;
  logic [DEPTH-1:0] drop_on_match;
  logic             any_hit;
  logic             head_hit;
  logic             head_dropped;

  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      hit[j] = miss_valid & valid_q[j] & (window_q[j].trigger == miss_addr);
    end
    any_hit      = |hit;
    head_hit     = |(hit & head_q);
    head_dropped = any_hit & ~head_hit;

    for (int j = 0; j < DEPTH; j++) begin
      winner[j]        = hit[j] & ~|(hit & earlier[j]);
      drop_on_match[j] = valid_q[j] & ~|(hit & not_later[j]);
    end
  end

  assign miss_hit = any_hit;

  // ---------------------------------------------------------------------------
  // Footprint expansion of the head record
  // ---------------------------------------------------------------------------

  record_t                   head_record;
  logic                      head_valid;
  logic [FOOTPRINT_BITS-1:0] head_mask;
  logic [FOOTPRINT_BITS-1:0] lowest_bit;
  logic [FOOTPRINT_BITS-1:0] mask_after;
  logic [3:0]                block_offset;
  logic                      head_fetched;
  logic                      head_has_work;
  logic                      head_last;
  logic                      lookahead_ok;
  logic                      expand_ok;
  logic                      out_free;
  logic                      emit;
  logic                      head_done;
  addr_t                     emit_addr;
  logic [3:0]                offset_sum;
  logic [UPPER_BITS-1:0]     upper_block;
  logic [UPPER_BITS-1:0]     upper_ones [PREFIX_LEVELS+1];
  logic [UPPER_BITS-1:0]     upper_next;
  logic [3:0]                lookahead_limit;

  always_comb begin
    head_record = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (head_q[j]) begin
        head_record = head_record | window_q[j];
      end
    end
    head_valid = |(head_q & valid_q);

    head_mask     = head_fresh_q ? head_record.footprint : head_mask_q;
    for (int b = 0; b < FOOTPRINT_BITS; b++) begin
      lowest_bit[b] = head_mask[b] & ~|(head_mask & FOOTPRINT_BITS'((1 << b) - 1));
    end
    mask_after    = head_mask & ~lowest_bit;
    block_offset  = 4'd1;
    for (int b = 0; b < FOOTPRINT_BITS; b++) begin
      if (lowest_bit[b]) begin
        block_offset = 4'(b + 1);
      end
    end
    // A miss on the head's trigger marks it fetched in the same cycle, so the
    // expansion that goes on skips the trigger the core has just missed on.
    head_fetched  = head_fetched_q | head_hit;
    head_has_work = ~head_fetched | (head_mask != '0);
    head_last     = head_fetched ? (mask_after == '0) : (head_mask == '0);

    lookahead_limit = (config_lookahead == 4'd0) ? 4'd1 : config_lookahead;
    lookahead_ok    = completed_q < lookahead_limit;
    expand_ok       = head_valid & lookahead_ok & ~head_dropped;
    out_free        = ~out_valid_q | prefetch_taken;
    emit            = expand_ok & head_has_work & out_free;
    head_done       = expand_ok & (~head_has_work | (emit & head_last));

    // Carry select: the offset is at most 8, so the upper bits add 0 or 1.
    // The increment is a Sklansky prefix of all-ones runs, six AND levels,
    // because a plain +1 was mapped as a ripple chain.
    offset_sum    = {1'b0, head_record.trigger[2:0]} + block_offset;
    upper_block   = head_record.trigger[ADDR_BITS-1:3];
    upper_ones[0] = upper_block;
    for (int level = 0; level < PREFIX_LEVELS; level++) begin
      for (int i = 0; i < UPPER_BITS; i++) begin
        if (((i >> level) & 1) == 1) begin
          upper_ones[level+1][i] = upper_ones[level][i] & upper_ones[level][((i >> level) << level) - 1];
        end else begin
          upper_ones[level+1][i] = upper_ones[level][i];
        end
      end
    end
    upper_next = upper_block ^ {upper_ones[PREFIX_LEVELS][UPPER_BITS-2:0], 1'b1};
    emit_addr  = head_fetched ? {offset_sum[3] ? upper_next : upper_block, offset_sum[2:0]}
                              : head_record.trigger;
  end

  // ---------------------------------------------------------------------------
  // Window update
  // ---------------------------------------------------------------------------

  logic [DEPTH-1:0] dropped;
  logic [DEPTH-1:0] insert_slot;
  logic             insert;
  logic [DEPTH-1:0] valid_d;
  logic [DEPTH-1:0] head_d;
  logic [2:0]       line_next_d;
  logic [2:0]       line_count_d;
  logic [DEPTH-1:0] load_valid;
  logic [DEPTH-1:0] load_head;
  logic [2:0]       load_next_record;
  logic             load_late;

  always_comb begin
    dropped     = head_dropped ? drop_on_match : (head_done ? head_q : '0);
    // A match on the head drops nothing, so a full window takes no record.
    insert_slot = window_full ? (head_q & {DEPTH{head_dropped | head_done}}) : first_empty;
    insert      = line_holds & (insert_slot != '0);

    // A match at record DEPTH or later loads records DEPTH onward, record
    // DEPTH + j into slot j, and the rest of the line fits in the window.
    load_late = int'(result_head) >= DEPTH;
    for (int j = 0; j < DEPTH; j++) begin
      if (load_late) begin
        load_valid[j] = (j + DEPTH >= int'(result_head)) && (j + DEPTH < int'(staged_count));
        load_head[j]  = j + DEPTH == int'(result_head);
      end else begin
        load_valid[j] = (j >= int'(result_head)) && (j < int'(staged_count));
        load_head[j]  = j == int'(result_head);
      end
    end
    if (load_late) begin
      load_next_record = staged_count;
    end else begin
      load_next_record = (int'(staged_count) > LOAD_LIMIT) ? 3'(LOAD_LIMIT) : staged_count;
    end

    valid_d      = (valid_q & ~dropped) | (insert_slot & {DEPTH{line_holds}});
    head_d       = head_dropped ? winner : (head_done ? {head_q[DEPTH-2:0], head_q[DEPTH-1]} : head_q);
    line_next_d  = line_next_q + 3'(insert);
    line_count_d = line_count_q;

    if (take_line) begin
      valid_d      = load_valid;
      head_d       = load_head;
      line_next_d  = load_next_record;
      line_count_d = staged_count;
    end else if (load_next) begin
      line_next_d  = '0;
      line_count_d = staged_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q      <= '0;
      head_q       <= DEPTH'(1);
      line_next_q  <= '0;
      line_count_q <= '0;
    end else begin
      valid_q      <= valid_d;
      head_q       <= head_d;
      line_next_q  <= line_next_d;
      line_count_q <= line_count_d;
    end
  end

  // ---------------------------------------------------------------------------
  // Window entries, one clock gate each
  // ---------------------------------------------------------------------------

  // The entry enables end the match-and-advance path through insert_slot, so
  // each entry has its own gate to keep the gate's load at 66 flops.
  for (genvar j = 0; j < DEPTH; j++) begin : window_entry
    logic entry_write;
    logic entry_clk;

    ipf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    if (j < LINE_RECORDS) begin : line_entry
      record_t load_record;

      if (j + DEPTH < LINE_RECORDS) begin : late_record
        assign load_record = load_late ? staged_record[j + DEPTH] : staged_record[j];
      end else begin : early_record
        assign load_record = staged_record[j];
      end

      assign entry_write = take_line | (insert_slot[j] & line_holds);

      always_ff @(posedge entry_clk) begin
        if (take_line) begin
          window_q[j] <= load_record;
        end else begin
          window_q[j] <= line_record;
        end
      end
    end else begin : insert_entry
      // A new line has no record for this entry and leaves it as it is.
      assign entry_write = ~take_line & insert_slot[j] & line_holds;

      always_ff @(posedge entry_clk) begin
        window_q[j] <= line_record;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line register
  // ---------------------------------------------------------------------------

  logic line_clk;

  ipf_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (take_line | load_next),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    line_q <= staged_record;
  end

  // ---------------------------------------------------------------------------
  // Head state and lookahead
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      head_fresh_q   <= 1'b1;
      head_fetched_q <= 1'b0;
      completed_q    <= '0;
    end else if (take_line) begin
      head_fresh_q   <= 1'b1;
      head_fetched_q <= 1'b1;
      completed_q    <= '0;
    end else if (head_done) begin
      // A head finished in the cycle of its own match is the first record
      // completed after that match.
      head_fresh_q   <= 1'b1;
      head_fetched_q <= 1'b0;
      if (head_hit) begin
        completed_q <= 4'd1;
      end else begin
        completed_q <= (completed_q == 4'd15) ? completed_q : completed_q + 4'd1;
      end
    end else if (any_hit) begin
      // A match on the head keeps its expansion where it was.
      head_fresh_q   <= (head_fresh_q & ~emit) | ~head_hit;
      head_fetched_q <= 1'b1;
      completed_q    <= '0;
    end else if (emit) begin
      head_fresh_q   <= 1'b0;
      head_fetched_q <= 1'b1;
    end
  end

  logic mask_clk;

  ipf_clock_gate u_mask_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    if (head_fetched) begin
      head_mask_q <= mask_after;
    end else begin
      head_mask_q <= head_mask;
    end
  end

  // ---------------------------------------------------------------------------
  // Expansion output register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= emit | (out_valid_q & ~prefetch_taken);
    end
  end

  logic address_clk;

  ipf_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (emit),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    out_addr_q <= emit_addr;
  end

  assign prefetch_valid      = out_valid_q;
  assign prefetch_valid_next = emit | (out_valid_q & ~prefetch_taken);
  assign prefetch_addr  = out_addr_q;

  // ---------------------------------------------------------------------------
  // Lines of the other engine
  // ---------------------------------------------------------------------------

  // The stream ends where the other engine's stream goes on and holds the
  // next line. While a request of that line is open, in either engine, the
  // engine waits and decides again at the next edge. Where both would ask at
  // one edge, engine 2c+1 waits.
  logic active;
  logic next_taken;
  logic next_open;

  always_comb begin
    active     = (valid_q != '0) | line_holds;
    next_taken = other_more & other_active & (other_current == fetch_pointer_q);
    next_open  = (other_pending & (other_next == fetch_pointer_q))
               | (SECOND & other_wanted & (other_next == fetch_pointer_q))
               | (((stream_state_q != STREAM_NONE) | other_stream_open) & next_is_stream);
  end

  assign stream_more     = stream_more_q;
  assign line_active     = active;
  assign next_pending    = fetch_state_q != FETCH_IDLE;
  assign next_wanted     = (fetch_state_q == FETCH_IDLE) & stream_more_q & ~line_holds;
  assign current_pointer = current_pointer_q;
  assign next_pointer    = fetch_pointer_q;

  // ---------------------------------------------------------------------------
  // Owner of the new stream's line
  // ---------------------------------------------------------------------------

  // The engine that holds or follows the line of its core's new stream takes
  // it. The pointers are compared from flops a cycle ahead of the choice.
  logic owner_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      owner_q <= 1'b0;
    end else begin
      owner_q <= ((current_pointer_q == stream_pointer) & (active | stream_more_q))
               | ((fetch_pointer_q == stream_pointer) & stream_more_q);
    end
  end

  assign stream_owner = owner_q;

  // ---------------------------------------------------------------------------
  // Next line and cache reads
  // ---------------------------------------------------------------------------

  logic          read_in_flight;
  logic          stream_read;
  logic          own_read;
  logic          own_granted;
  logic          stream_granted;
  fetch_state_t  fetch_state_d;
  stream_state_t stream_state_d;
  logic          stream_more_d;
  logic          stale_read_d;

  always_comb begin
    read_in_flight = (fetch_state_q == FETCH_READ_WAIT) | (stream_state_q == STREAM_WAIT)
                   | stale_read_q;
    stream_read    = (stream_state_q == STREAM_REQUEST) & ~read_in_flight & cache_link_active;
    own_read       = (fetch_state_q == FETCH_READ) & (stream_state_q == STREAM_NONE)
                   & ~read_in_flight & cache_link_active;
    stream_granted = stream_read & read_grant;
    own_granted    = own_read & read_grant;

    fetch_state_d  = fetch_state_q;
    stream_state_d = stream_state_q;
    stream_more_d  = stream_more_q;

    unique case (fetch_state_q)
      FETCH_IDLE: begin
        if (stream_more_q & ~line_holds) begin
          if ((fetch_pointer_q == write_pointer) || next_taken) begin
            stream_more_d = 1'b0;
          end else if (!next_open) begin
            fetch_state_d = FETCH_LOOKUP;
          end
        end
      end
      FETCH_LOOKUP: begin
        if (lookup_grant) begin
          fetch_state_d = FETCH_LOOKUP_WAIT;
        end
      end
      FETCH_LOOKUP_WAIT: begin
        if (lookup_result) begin
          if (!result_line_hit) begin
            fetch_state_d = FETCH_READ;
          end else begin
            fetch_state_d = FETCH_IDLE;
            stream_more_d = result_good;
          end
        end
      end
      FETCH_READ: begin
        if (!cache_link_active) begin
          fetch_state_d = FETCH_IDLE;
          stream_more_d = 1'b0;
        end else if (own_granted) begin
          fetch_state_d = FETCH_READ_WAIT;
        end
      end
      FETCH_READ_WAIT: begin
        if (!cache_link_active || (return_arrived && return_discard)) begin
          fetch_state_d = FETCH_IDLE;
          stream_more_d = 1'b0;
        end else if (return_arrived) begin
          fetch_state_d = FETCH_READ_LOAD;
        end
      end
      FETCH_READ_LOAD: begin
        fetch_state_d = FETCH_IDLE;
        stream_more_d = result_good;
      end
      default: begin
        fetch_state_d = FETCH_IDLE;
      end
    endcase

    unique case (stream_state_q)
      STREAM_NONE: ;
      STREAM_REQUEST: begin
        if (!cache_link_active) begin
          stream_state_d = STREAM_NONE;
        end else if (stream_granted) begin
          stream_state_d = STREAM_WAIT;
        end
      end
      STREAM_WAIT: begin
        if (!cache_link_active || (return_arrived && return_discard)) begin
          stream_state_d = STREAM_NONE;
        end else if (return_arrived) begin
          stream_state_d = STREAM_LOAD;
        end
      end
      STREAM_LOAD: begin
        stream_state_d = STREAM_NONE;
      end
      default: begin
        stream_state_d = STREAM_NONE;
      end
    endcase

    if (stream_start) begin
      stream_state_d = STREAM_REQUEST;
    end

    if (stream_adopt) begin
      fetch_state_d  = FETCH_IDLE;
      stream_state_d = return_arrived ? STREAM_LOAD : STREAM_WAIT;
    end

    if (take_line) begin
      fetch_state_d  = FETCH_IDLE;
      stream_state_d = STREAM_NONE;
      stream_more_d  = 1'b1;
    end

    // A new stream that replaces the window while the own read is in flight
    // leaves that read to be ignored on return, so at most one read per engine
    // is ever outstanding.
    stale_read_d = stale_read_q & ~return_arrived;
    if (take_line) begin
      stale_read_d = stale_read_d
                   | ((fetch_state_q == FETCH_READ_WAIT) & ~return_arrived)
                   | own_granted;
    end
    if (!cache_link_active) begin
      stale_read_d = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_state_q  <= FETCH_IDLE;
      stream_state_q <= STREAM_NONE;
      stream_more_q  <= 1'b0;
      stale_read_q   <= 1'b0;
    end else begin
      fetch_state_q  <= fetch_state_d;
      stream_state_q <= stream_state_d;
      stream_more_q  <= stream_more_d;
      stale_read_q   <= stale_read_d;
    end
  end

  // Pointer registers
  logic current_clk;
  logic fetch_clk;
  logic read_clk;

  ipf_clock_gate u_current_gate (
    .clk         (clk),
    .enable      (take_line | load_next),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_pointer_q <= result_pointer;
  end

  ipf_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (take_line | load_next),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_pointer_q <= result_next_pointer;
  end

  ipf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (stream_granted | own_granted),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (stream_granted) begin
      read_pointer_q <= stream_pointer;
    end else begin
      read_pointer_q <= fetch_pointer_q;
    end
  end

  assign lookup_request       = fetch_state_q == FETCH_LOOKUP;
  assign lookup_pointer       = fetch_pointer_q;
  assign stream_waiting       = stream_state_q != STREAM_NONE;
  assign read_request         = stream_read | own_read;
  assign read_request_pointer = stream_read ? stream_pointer : fetch_pointer_q;
  assign read_wanted          = ((fetch_state_q == FETCH_READ_WAIT) | (stream_state_q == STREAM_WAIT))
                              & ~stale_read_q;
  assign read_pointer         = read_pointer_q;
  assign read_new_stream      = (stream_state_q == STREAM_WAIT) | (stream_adopt & return_arrived);

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  head_one_hot : assert property (@(posedge clk) disable iff (reset)
    (head_q != '0) && ((head_q & (head_q - DEPTH'(1))) == '0));
  line_in_range : assert property (@(posedge clk) disable iff (reset) line_next_q <= line_count_q);
  valid_from_head : assert property (@(posedge clk) disable iff (reset)
    valid_q == '0 || |(valid_q & head_q));
  one_read_outstanding : assert property (@(posedge clk) disable iff (reset)
    !(stale_read_q && ((fetch_state_q == FETCH_READ_WAIT) || (stream_state_q == STREAM_WAIT))));
  return_result_expected : assert property (@(posedge clk) disable iff (reset)
    !(fetch_state_q == FETCH_READ_LOAD || stream_state_q == STREAM_LOAD)
    || (result_valid && result_from_return));

endmodule
