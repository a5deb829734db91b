// =============================================================================
// ipf_cache_port.sv : cache request arbiter, credits, read tags and link
// =============================================================================

module ipf_cache_port
  import ipf_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        reset,

  // Cache link
  output logic        cache_req_valid,
  output logic [63:0] cache_req,
  output line_t       cache_wdata,
  input  logic        cache_req_credit,
  input  logic        cache_rsp_valid,
  input  logic [4:0]  cache_rsp_tag,
  input  line_t       cache_rsp_data,
  output logic        cache_link_up,
  input  logic        cache_peer_up,

  // Write buffer
  output logic        link_active,
  output logic        credit_zero,
  input  logic        write_offer,
  input  logic [1:0]  write_core,
  input  pointer_t    write_pointer,
  output logic        write_grant,
  input  line_t       write_line,
  output logic [1:0]  hold_core,
  output pointer_t    hold_pointer,
  input  logic        read_hold,

  // Reads and returns of the replay side
  input  logic        read_valid,
  output logic        read_ready,
  input  logic [1:0]  read_core,
  input  pointer_t    read_pointer,
  input  logic [2:0]  read_engine,
  output logic        return_valid,
  output logic        return_discard,
  output logic [2:0]  return_engine,
  output line_t       return_data,

  // Lines closing at the next edge, with their pointers
  input  logic [3:0]  close_valid,
  input  pointer_t    close_pointer [4],

  // Configuration and events
  input  addr_t       hist_base [4],
  input  pointer_t    hist_mask,
  output logic        event_line_written,
  output logic        event_read,
  output logic        event_write_lost
);

  // ---------------------------------------------------------------------------
  // Link state
  // ---------------------------------------------------------------------------

  logic link_up_q;
  logic peer_up_q;
  logic credit_pulse_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_up_q      <= 1'b0;
      peer_up_q      <= 1'b0;
      credit_pulse_q <= 1'b0;
    end else begin
      link_up_q      <= 1'b1;
      peer_up_q      <= cache_peer_up;
      credit_pulse_q <= cache_req_credit & link_active;
    end
  end

  // Both link registers leave reset together, so the link is active exactly
  // when the registered peer_up is high. A credit pulse is kept only if its
  // own cycle was active, which the registers show before the edge that
  // samples the pulse.
  assign link_active   = peer_up_q;
  assign cache_link_up = link_up_q;

  // ---------------------------------------------------------------------------
  // Read channel, two entries
  // ---------------------------------------------------------------------------

  logic [1:0]  read_queue_valid_q;
  /* verilator lint_off MULTIDRIVEN */
  logic [1:0][1:0] read_queue_core_q;
  pointer_t [1:0] read_queue_pointer_q;
  logic [1:0][2:0] read_queue_engine_q;
  /* verilator lint_on MULTIDRIVEN */
  logic        read_push;
  logic        read_grant;

  assign read_ready   = ~read_queue_valid_q[1];
  assign read_push    = read_valid & read_ready;
  assign hold_core    = read_queue_core_q[0];
  assign hold_pointer = read_queue_pointer_q[0];

  always_ff @(posedge clk) begin
    if (reset || !link_active) begin
      read_queue_valid_q <= 2'b00;
    end else if (read_grant) begin
      read_queue_valid_q <= read_queue_valid_q[1] ? 2'b01 : {1'b0, read_push};
    end else if (read_push) begin
      read_queue_valid_q <= read_queue_valid_q[0] ? 2'b11 : 2'b01;
    end
  end

  // Queue head
  logic head_shift;
  logic head_push;
  logic read_head_clk;

  assign head_shift = read_grant & read_queue_valid_q[1];
  assign head_push  = read_push & (read_grant | ~read_queue_valid_q[0]);

  ipf_clock_gate u_read_head_gate (
    .clk         (clk),
    .enable      (head_shift | head_push),
    .test_enable (scan_en),
    .gated_clk   (read_head_clk)
  );

  always_ff @(posedge read_head_clk) begin
    if (head_shift) begin
      read_queue_core_q[0]    <= read_queue_core_q[1];
      read_queue_pointer_q[0] <= read_queue_pointer_q[1];
      read_queue_engine_q[0]  <= read_queue_engine_q[1];
    end else begin
      read_queue_core_q[0]    <= read_core;
      read_queue_pointer_q[0] <= read_pointer;
      read_queue_engine_q[0]  <= read_engine;
    end
  end

  // Second entry
  logic tail_push;
  logic read_tail_clk;

  assign tail_push = read_push & read_queue_valid_q[0] & ~read_grant;

  ipf_clock_gate u_read_tail_gate (
    .clk         (clk),
    .enable      (tail_push),
    .test_enable (scan_en),
    .gated_clk   (read_tail_clk)
  );

  always_ff @(posedge read_tail_clk) begin
    read_queue_core_q[1]    <= read_core;
    read_queue_pointer_q[1] <= read_pointer;
    read_queue_engine_q[1]  <= read_engine;
  end

  // ---------------------------------------------------------------------------
  // Read tags
  // ---------------------------------------------------------------------------

  logic [READ_TAGS-1:0] tag_busy_q;
  logic [READ_TAGS-1:0] tag_stale_q;
  /* verilator lint_off MULTIDRIVEN */
  logic [READ_TAGS-1:0][2:0] tag_engine_q;
  logic [READ_TAGS-1:0][1:0] tag_core_q;
  pointer_t [READ_TAGS-1:0] tag_pointer_q;
  /* verilator lint_on MULTIDRIVEN */

  logic [2:0]           free_tag;
  logic                 tag_free;
  logic [READ_TAGS-1:0] stale_set;

  always_comb begin
    free_tag = 3'd0;
    for (int t = READ_TAGS - 1; t >= 0; t--) begin
      if (!tag_busy_q[t]) begin
        free_tag = 3'(t);
      end
    end
  end

  assign tag_free = ~&tag_busy_q;

  // A close marks every outstanding read of its core and pointer stale at the
  // edge where the line becomes closed, one cycle before its invalidate
  // reaches the replay side, so a return registered at that edge is already
  // discarded.
  always_comb begin
    for (int t = 0; t < READ_TAGS; t++) begin
      stale_set[t] = tag_busy_q[t] & close_valid[tag_core_q[t]]
                   & (close_pointer[tag_core_q[t]] == tag_pointer_q[t]);
    end
  end

  // A read granted in the cycle of a close of its line is stale from the start.
  logic stale_at_grant;

  assign stale_at_grant = close_valid[read_queue_core_q[0]]
                        & (close_pointer[read_queue_core_q[0]] == read_queue_pointer_q[0]);

  // ---------------------------------------------------------------------------
  // Request credits and arbitration
  // ---------------------------------------------------------------------------

  logic [4:0] credit_q;
  logic [4:0] credit_d;
  logic       credit_zero_q;
  logic       credit_ok;
  logic       request_sent;

  assign credit_zero  = credit_zero_q;
  assign credit_ok    = link_active & ~credit_zero_q;
  assign write_grant  = credit_ok & write_offer;
  assign read_grant   = credit_ok & ~write_offer & read_queue_valid_q[0] & ~read_hold & tag_free;
  assign request_sent = write_grant | read_grant;

  // Both outcomes of the count are formed ahead, and the grant only selects.
  logic [4:0] credit_kept;
  logic [4:0] credit_used;

  assign credit_kept = (credit_pulse_q && credit_q != 5'd31) ? credit_q + 5'd1 : credit_q;
  assign credit_used = credit_pulse_q ? credit_q : credit_q - 5'd1;
  assign credit_d    = !link_active ? 5'd0 : request_sent ? credit_used : credit_kept;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q      <= 5'd0;
      credit_zero_q <= 1'b1;
    end else begin
      credit_q      <= credit_d;
      credit_zero_q <= !link_active ? 1'b1
                     : request_sent ? (credit_used == 5'd0)
                     : (credit_kept == 5'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Tag table update
  // ---------------------------------------------------------------------------

  // A return is registered at the port, its tag is looked up in the next
  // cycle, and the result is registered again, so the replay side sees the
  // return straight from registers.
  logic       rsp_valid_q;
  logic [4:0] rsp_tag_q;
  line_t      rsp_data_q;
  logic       rsp_low_tag;
  logic [2:0] rsp_entry;
  logic       return_hit;

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= cache_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_tag_q  <= cache_rsp_tag;
    rsp_data_q <= cache_rsp_data;
  end

  // Reads use tags 0 to 7 only, so a return with bit 3 or 4 set matches no
  // entry and is ignored.
  assign rsp_low_tag = rsp_tag_q[4:3] == 2'b00;
  assign rsp_entry   = rsp_tag_q[2:0];
  assign return_hit  = rsp_valid_q & rsp_low_tag & tag_busy_q[rsp_entry] & link_active;

  always_ff @(posedge clk) begin
    if (reset || !link_active) begin
      tag_busy_q  <= '0;
      tag_stale_q <= '0;
    end else begin
      for (int t = 0; t < READ_TAGS; t++) begin
        if (read_grant && free_tag == 3'(t)) begin
          tag_busy_q[t]  <= 1'b1;
          tag_stale_q[t] <= stale_at_grant;
        end else begin
          if (rsp_valid_q && rsp_tag_q == 5'(t)) begin
            tag_busy_q[t] <= 1'b0;
          end
          if (stale_set[t]) begin
            tag_stale_q[t] <= 1'b1;
          end
        end
      end
    end
  end

  // Tag entries, one clock gate each
  for (genvar t = 0; t < READ_TAGS; t++) begin : tag_entry
    logic tag_clk;

    ipf_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (read_grant & (free_tag == 3'(t))),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_engine_q[t]  <= read_queue_engine_q[0];
      tag_core_q[t]    <= read_queue_core_q[0];
      tag_pointer_q[t] <= read_queue_pointer_q[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Return registers
  // ---------------------------------------------------------------------------

  logic       return_valid_q;
  logic       return_discard_q;
  logic [2:0] return_engine_q;
  line_t      return_data_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid_q <= 1'b0;
    end else begin
      return_valid_q <= return_hit;
    end
  end

  always_ff @(posedge clk) begin
    return_discard_q <= tag_stale_q[rsp_entry] | stale_set[rsp_entry];
    return_engine_q  <= tag_engine_q[rsp_entry];
    return_data_q    <= rsp_data_q;
  end

  assign return_valid   = return_valid_q & link_active;
  assign return_discard = return_discard_q;
  assign return_engine  = return_engine_q;
  assign return_data    = return_data_q;

  // ---------------------------------------------------------------------------
  // Request stage
  // ---------------------------------------------------------------------------

  logic       stage_valid_q;
  logic       stage_write_q;
  logic [4:0] stage_tag_q;
  addr_t      stage_base_q;
  pointer_t   stage_slot_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= request_sent;
    end
  end

  // The base and region slot of the offered request are taken every cycle,
  // so they do not wait for the grant. A write is granted whenever one is
  // offered with a credit.
  always_ff @(posedge clk) begin
    if (request_sent) begin
      stage_write_q <= write_grant;
      stage_tag_q   <= write_grant ? 5'd0 : {2'b00, free_tag};
    end
    stage_base_q <= write_offer ? hist_base[write_core] : hist_base[read_queue_core_q[0]];
    stage_slot_q <= (write_offer ? write_pointer : read_queue_pointer_q[0]) & hist_mask;
  end

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  // Line address: the low 20 bits are added, and the carry selects the upper
  // base bits or their increment, built as a prefix AND in log depth.
  logic [20:0] low_sum;
  logic [37:0] high_ones_below;
  logic [37:0] high_next;
  addr_t       stage_address;

  assign low_sum = {1'b0, stage_base_q[19:0]} + {1'b0, stage_slot_q};

  always_comb begin
    high_ones_below = stage_base_q[57:20];
    for (int span = 1; span < 38; span = span * 2) begin
      for (int i = 37; i >= span; i--) begin
        high_ones_below[i] = high_ones_below[i] & high_ones_below[i - span];
      end
    end
    high_next = stage_base_q[57:20] ^ {high_ones_below[36:0], 1'b1};
  end

  assign stage_address = {low_sum[20] ? high_next : stage_base_q[57:20], low_sum[19:0]};

  logic        request_valid_q;
  logic [63:0] request_q;
  line_t       wdata_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= stage_valid_q & link_active;
    end
  end

  always_ff @(posedge clk) begin
    request_q <= {stage_write_q, stage_tag_q, stage_address};
    wdata_q   <= write_line;
  end

  assign cache_req_valid = request_valid_q;
  assign cache_req       = request_q;
  assign cache_wdata     = wdata_q;

  assign event_line_written = request_valid_q & request_q[63];
  assign event_read         = request_valid_q & ~request_q[63];
  assign event_write_lost   = stage_valid_q & stage_write_q & ~link_active;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  grant_needs_credit : assert property (
    @(posedge clk) disable iff (reset) !request_sent || credit_q != 5'd0);

endmodule
