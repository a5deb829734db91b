// =============================================================================
// ipf_write_buffer.sv : history line queues, bypass and write staging
// =============================================================================

module ipf_write_buffer
  import ipf_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Line registers of the four cores
  input  logic [HEADER_LSB-1:0] line_records [4][2],
  input  logic [3:0]            candidate_valid,
  input  logic [3:0]            candidate_register,
  input  logic [2:0]            candidate_count [4],
  input  pointer_t              candidate_pointer [4],
  input  logic [3:0]            candidate_waited,
  output logic [3:0]            candidate_release,
  input  logic [3:0]            current_closed,
  input  pointer_t              current_pointer [4],
  input  pointer_t              hist_mask,

  // Cache port
  input  logic                  link_active,
  input  logic                  credit_zero,
  output logic                  write_offer,
  output logic [1:0]            write_core,
  output pointer_t              write_line_pointer,
  input  logic                  write_grant,
  output line_t                 write_line,

  // Read hold
  input  logic [1:0]            read_core,
  input  pointer_t              read_pointer,
  output logic                  read_hold,

  // Status and events
  output logic [7:0]            lines_queued,
  output logic [7:0]            lines_dropped
);

  localparam int ROWS = 64;

  // Round robin over four requests, starting at the given core
  function automatic logic [1:0] pick_round_robin(logic [3:0] request, logic [1:0] start);
    logic [3:0] upper;
    logic [1:0] choice;
    upper  = request & ~((4'b0001 << start) - 4'b0001);
    choice = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (request[k]) begin
        choice = 2'(k);
      end
    end
    for (int k = 3; k >= 0; k--) begin
      if (upper[k]) begin
        choice = 2'(k);
      end
    end
    return choice;
  endfunction

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Queue of core c in rows 16c to 16c+15. The order queue keeps the core of
  // every queued line in the order in which the lines were queued.
  logic [3:0]      head_q [4];
  logic [3:0]      tail_q [4];
  logic [4:0]      count_q [4];
  logic [ROWS-1:0] entry_valid_q;
  /* verilator lint_off MULTIDRIVEN */
  pointer_t [ROWS-1:0] entry_pointer_q;
  /* verilator lint_on MULTIDRIVEN */

  logic [1:0]      order_core_q [ROWS];
  logic [5:0]      order_head_q;
  logic [5:0]      order_tail_q;
  logic [6:0]      order_count_q;
  logic [5:0]      oldest_row_q;

  logic            staging_busy_q;
  logic            staging_load_q;
  logic            staging_loaded_q;
  logic [1:0]      staging_core_q;
  pointer_t        staging_pointer_q;
  line_t           staging_line_q;

  logic [3:0]      slot_hold_q;
  logic [2:0]      share_count_q;
  logic [1:0]      bypass_next_q;
  logic [1:0]      queue_next_q;

  // ---------------------------------------------------------------------------
  // Buffer access: write of a waiting line, else read of the oldest queued line
  // ---------------------------------------------------------------------------

  // A closed line is offered from its second cycle on, once its slot hold is
  // known. It goes into its queue only when there is no request credit. A line
  // held by an older line of its region slot waits in its line register, since
  // queueing it behind that line would double its buffer accesses.
  logic [3:0] queue_request;
  logic       queue_write;
  logic [1:0] queue_core;
  logic [3:0] queue_select;
  logic [5:0] queue_row;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      queue_request[c] = candidate_valid[c] & candidate_waited[c] & ~slot_hold_q[c]
                       & credit_zero & (count_q[c] != 5'd16) & link_active;
    end
  end

  assign queue_write  = |queue_request;
  assign queue_core   = pick_round_robin(queue_request, queue_next_q);
  assign queue_select = queue_write ? (4'b0001 << queue_core) : 4'b0000;
  assign queue_row    = {queue_core, tail_q[queue_core]};

  // The write of a queued line reaches the buffer one cycle after the
  // decision, through the same line mux as the writes to the cache. A write
  // decision needs a cycle without request credit and a grant needs a credit,
  // so the two never share the mux in one cycle.
  logic       buffer_write_q;
  logic [5:0] buffer_row_q;
  logic       drain_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_write_q <= 1'b0;
    end else begin
      buffer_write_q <= queue_write;
    end
  end

  always_ff @(posedge clk) begin
    buffer_row_q <= queue_row;
  end

  assign drain_read = ~buffer_write_q & ~staging_busy_q & (order_count_q != 7'd0) & link_active;

  logic         sram_enable;
  logic [5:0]   sram_address;
  logic [255:0] sram_read_low;
  logic [255:0] sram_read_high;

  line_t        out_line;

  assign sram_enable  = buffer_write_q | drain_read;
  assign sram_address = buffer_write_q ? buffer_row_q : oldest_row_q;

  ipf_sram_64x256 u_write_buffer_ram0 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (buffer_write_q),
    .address    (sram_address),
    .write_data (out_line[255:0]),
    .read_data  (sram_read_low)
  );

  ipf_sram_64x256 u_write_buffer_ram1 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (buffer_write_q),
    .address    (sram_address),
    .write_data (out_line[511:256]),
    .read_data  (sram_read_high)
  );

  // ---------------------------------------------------------------------------
  // Write offer to the cache port
  // ---------------------------------------------------------------------------

  logic [3:0] bypass_request;
  logic       bypass_any;
  logic [1:0] bypass_core;
  logic       share_due;
  logic       offer_staging;
  logic       offer_bypass;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      bypass_request[c] = candidate_valid[c] & candidate_waited[c] & ~slot_hold_q[c] & link_active;
    end
  end

  assign bypass_any  = |bypass_request;
  assign bypass_core = pick_round_robin(bypass_request, bypass_next_q);
  assign share_due   = (share_count_q == 3'd7) & staging_loaded_q;

  assign offer_staging = share_due | (~bypass_any & staging_loaded_q);
  assign offer_bypass  = ~share_due & bypass_any;
  assign write_offer   = offer_staging | offer_bypass;

  assign write_core         = offer_staging ? staging_core_q : bypass_core;
  assign write_line_pointer = offer_staging ? staging_pointer_q : candidate_pointer[bypass_core];

  logic       grant_bypass;
  logic       grant_staging;
  logic [3:0] bypass_release;

  assign grant_bypass   = write_grant & offer_bypass;
  assign grant_staging  = write_grant & offer_staging;
  assign bypass_release = grant_bypass ? (4'b0001 << bypass_core) : 4'b0000;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      candidate_release[c] = bypass_release[c] | queue_select[c] | (candidate_valid[c] & ~link_active);
    end
  end

  // ---------------------------------------------------------------------------
  // Line out, one cycle after the grant or the queue decision
  // ---------------------------------------------------------------------------

  // The sources stay untouched for the cycle after the decision: a freed line
  // register takes its next record at the following edge at the earliest, and
  // the staging register reloads two edges later. Unused record slots are
  // masked to zero.
  logic [LINE_RECORDS-1:0] out_slot_q [4][2];
  logic                    out_staging_q;
  logic [49:0]             out_header_q;
  logic [3:0]              line_taken;
  logic [1:0]              taken_core;

  assign line_taken = bypass_release | queue_select;
  assign taken_core = queue_write ? queue_core : bypass_core;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < LINE_RECORDS; i++) begin
          out_slot_q[c][r][i] <= line_taken[c] & (candidate_register[c] == r[0])
                               & (3'(i) < candidate_count[c]);
        end
      end
    end
    out_staging_q <= grant_staging;
    out_header_q  <= (grant_bypass || queue_write)
                   ? {25'd0, candidate_count[taken_core], taken_core, candidate_pointer[taken_core]}
                   : 50'd0;
  end

  always_comb begin
    out_line = {out_header_q, {HEADER_LSB{1'b0}}};
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < 2; r++) begin
        for (int i = 0; i < LINE_RECORDS; i++) begin
          if (out_slot_q[c][r][i]) begin
            out_line[RECORD_BITS*i +: RECORD_BITS] = out_line[RECORD_BITS*i +: RECORD_BITS]
                                                   | line_records[c][r][RECORD_BITS*i +: RECORD_BITS];
          end
        end
      end
    end
    if (out_staging_q) begin
      out_line = out_line | staging_line_q;
    end
  end

  assign write_line = out_line;

  // ---------------------------------------------------------------------------
  // Queues
  // ---------------------------------------------------------------------------

  logic [3:0] drain_select;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      drain_select[c] = drain_read & (oldest_row_q[5:4] == 2'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !link_active) begin
      for (int c = 0; c < 4; c++) begin
        head_q[c]  <= 4'd0;
        tail_q[c]  <= 4'd0;
        count_q[c] <= 5'd0;
      end
      entry_valid_q <= '0;
      order_head_q  <= 6'd0;
      order_tail_q  <= 6'd0;
      order_count_q <= 7'd0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        if (queue_select[c]) begin
          tail_q[c] <= tail_q[c] + 4'd1;
        end
        if (drain_select[c]) begin
          head_q[c] <= head_q[c] + 4'd1;
        end
        count_q[c] <= count_q[c] + 5'(queue_select[c]) - 5'(drain_select[c]);
        for (int i = 0; i < 16; i++) begin
          if (queue_select[c] && tail_q[c] == 4'(i)) begin
            entry_valid_q[16*c + i] <= 1'b1;
          end
          if (drain_select[c] && head_q[c] == 4'(i)) begin
            entry_valid_q[16*c + i] <= 1'b0;
          end
        end
      end
      if (queue_write) begin
        order_tail_q <= order_tail_q + 6'd1;
      end
      if (drain_read) begin
        order_head_q <= order_head_q + 6'd1;
      end
      order_count_q <= order_count_q + 7'(queue_write) - 7'(drain_read);
    end
  end

  // Entry pointers, one clock gate per row
  for (genvar c = 0; c < 4; c++) begin : core_queue
    for (genvar i = 0; i < 16; i++) begin : row
      logic entry_clk;

      ipf_clock_gate u_entry_pointer_gate (
        .clk         (clk),
        .enable      (queue_select[c] & (tail_q[c] == 4'(i))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_pointer_q[16*c + i] <= candidate_pointer[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_write) begin
      order_core_q[order_tail_q] <= queue_core;
    end
  end

  // The row of the oldest queued line is kept in a register, so that the
  // buffer read starts from a flop. When the last queued line is read out,
  // the next oldest is the line queued in that cycle, whose order entry is
  // only written at the edge, so its row is taken from the queue decision.
  logic [5:0] order_head_next;
  logic [1:0] next_core;
  logic [3:0] next_index;
  logic       order_empties;

  assign order_head_next = order_head_q + 6'd1;
  assign next_core       = order_core_q[order_head_next];
  assign next_index      = head_q[next_core] + 4'(next_core == oldest_row_q[5:4]);
  assign order_empties   = (order_count_q == 7'd0) | (drain_read & (order_count_q == 7'd1));

  always_ff @(posedge clk) begin
    if (order_empties) begin
      oldest_row_q <= queue_row;
    end else if (drain_read) begin
      oldest_row_q <= {next_core, next_index};
    end
  end

  // ---------------------------------------------------------------------------
  // Staging register
  // ---------------------------------------------------------------------------

  logic staging_clk;

  ipf_clock_gate u_staging_clock_gate (
    .clk         (clk),
    .enable      (staging_load_q),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging_line_q <= {sram_read_high, sram_read_low};
  end

  always_ff @(posedge clk) begin
    if (reset || !link_active) begin
      staging_busy_q   <= 1'b0;
      staging_load_q   <= 1'b0;
      staging_loaded_q <= 1'b0;
    end else begin
      staging_load_q <= drain_read;
      if (drain_read) begin
        staging_busy_q <= 1'b1;
      end else if (grant_staging) begin
        staging_busy_q <= 1'b0;
      end
      if (staging_load_q) begin
        staging_loaded_q <= 1'b1;
      end else if (grant_staging) begin
        staging_loaded_q <= 1'b0;
      end
    end
  end

  logic staging_pointer_clk;

  ipf_clock_gate u_staging_pointer_gate (
    .clk         (clk),
    .enable      (drain_read),
    .test_enable (scan_en),
    .gated_clk   (staging_pointer_clk)
  );

  always_ff @(posedge staging_pointer_clk) begin
    staging_core_q    <= oldest_row_q[5:4];
    staging_pointer_q <= entry_pointer_q[oldest_row_q];
  end

  // ---------------------------------------------------------------------------
  // Arbitration state
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      share_count_q <= 3'd0;
      bypass_next_q <= 2'd0;
      queue_next_q  <= 2'd0;
    end else begin
      if (lines_queued == 8'd0 || grant_staging) begin
        share_count_q <= 3'd0;
      end else if (grant_bypass && share_count_q != 3'd7) begin
        share_count_q <= share_count_q + 3'd1;
      end
      if (grant_bypass) begin
        bypass_next_q <= bypass_core + 2'd1;
      end
      if (queue_write) begin
        queue_next_q <= queue_core + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot hold of each candidate, and the read hold
  // ---------------------------------------------------------------------------

  // The hold is registered. It is exact from the candidate's second cycle,
  // because no other line of the core can join its queue meanwhile.
  logic [3:0] slot_match;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      slot_match[c] = staging_busy_q & (staging_core_q == 2'(c))
                    & (((staging_pointer_q ^ candidate_pointer[c]) & hist_mask) == '0);
      for (int i = 0; i < 16; i++) begin
        if (entry_valid_q[16*c + i]
            && ((entry_pointer_q[16*c + i] ^ candidate_pointer[c]) & hist_mask) == '0) begin
          slot_match[c] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    slot_hold_q <= slot_match;
  end

  always_comb begin
    read_hold = staging_busy_q & (staging_core_q == read_core) & (staging_pointer_q == read_pointer);
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < 16; i++) begin
        if (entry_valid_q[16*c + i] && 2'(c) == read_core && entry_pointer_q[16*c + i] == read_pointer) begin
          read_hold = 1'b1;
        end
      end
      if (2'(c) == read_core
          && ((candidate_valid[c] && candidate_pointer[c] == read_pointer)
              || (current_closed[c] && current_pointer[c] == read_pointer))) begin
        read_hold = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status and events
  // ---------------------------------------------------------------------------

  logic [2:0] candidates_dropped;

  assign candidates_dropped = 3'(candidate_valid[0]) + 3'(candidate_valid[1])
                            + 3'(candidate_valid[2]) + 3'(candidate_valid[3]);

  assign lines_queued  = 8'(order_count_q) + 8'(staging_busy_q);
  assign lines_dropped = link_active ? 8'd0 : lines_queued + 8'(candidates_dropped);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  staging_after_load : assert property (
    @(posedge clk) disable iff (reset) !staging_loaded_q || staging_busy_q);

  drain_from_queued_core : assert property (
    @(posedge clk) disable iff (reset) !drain_read || count_q[oldest_row_q[5:4]] != 5'd0);

endmodule
