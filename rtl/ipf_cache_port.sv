// =============================================================================
// ipf_cache_port.sv : cache request arbiter, credits, read tags and link
// =============================================================================

module ipf_cache_port
  import ipf_pkg::*;
(
  input  logic        clk,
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

  // Line closes
  input  logic [3:0]  invalidate_valid,
  input  pointer_t    invalidate_pointer [4],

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
      credit_pulse_q <= cache_req_credit;
    end
  end

  assign link_active   = link_up_q & peer_up_q;
  assign cache_link_up = link_up_q;

  // ---------------------------------------------------------------------------
  // Read channel, two entries
  // ---------------------------------------------------------------------------

  logic [1:0]  read_queue_valid_q;
  logic [1:0]  read_queue_core_q [2];
  pointer_t    read_queue_pointer_q [2];
  logic [2:0]  read_queue_engine_q [2];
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

  always_ff @(posedge clk) begin
    if (read_grant ? read_queue_valid_q[1] : 1'b0) begin
      read_queue_core_q[0]    <= read_queue_core_q[1];
      read_queue_pointer_q[0] <= read_queue_pointer_q[1];
      read_queue_engine_q[0]  <= read_queue_engine_q[1];
    end else if (read_push && (read_grant || !read_queue_valid_q[0])) begin
      read_queue_core_q[0]    <= read_core;
      read_queue_pointer_q[0] <= read_pointer;
      read_queue_engine_q[0]  <= read_engine;
    end
    if (read_push && read_queue_valid_q[0] && !read_grant) begin
      read_queue_core_q[1]    <= read_core;
      read_queue_pointer_q[1] <= read_pointer;
      read_queue_engine_q[1]  <= read_engine;
    end
  end

  // ---------------------------------------------------------------------------
  // Return port registers
  // ---------------------------------------------------------------------------

  logic       rsp_valid_q;
  logic [4:0] rsp_tag_q;
  line_t      rsp_data_q;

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

  // ---------------------------------------------------------------------------
  // Read tags
  // ---------------------------------------------------------------------------

  logic [READ_TAGS-1:0] tag_busy_q;
  logic [READ_TAGS-1:0] tag_stale_q;
  logic [2:0]           tag_engine_q [READ_TAGS];
  logic [1:0]           tag_core_q [READ_TAGS];
  pointer_t             tag_pointer_q [READ_TAGS];

  logic [4:0]           free_tag;
  logic                 tag_free;
  logic [READ_TAGS-1:0] stale_set;

  always_comb begin
    free_tag = 5'd0;
    for (int t = READ_TAGS - 1; t >= 0; t--) begin
      if (!tag_busy_q[t]) begin
        free_tag = 5'(t);
      end
    end
  end

  assign tag_free = ~&tag_busy_q;

  // A close marks every outstanding read of its core and pointer stale.
  always_comb begin
    for (int t = 0; t < READ_TAGS; t++) begin
      stale_set[t] = tag_busy_q[t] & invalidate_valid[tag_core_q[t]]
                   & (invalidate_pointer[tag_core_q[t]] == tag_pointer_q[t]);
    end
  end

  // ---------------------------------------------------------------------------
  // Request credits and arbitration
  // ---------------------------------------------------------------------------

  logic [4:0] credit_q;
  logic       credit_ok;
  logic       request_sent;

  assign credit_zero  = (credit_q == 5'd0);
  assign credit_ok    = link_active & ~credit_zero;
  assign write_grant  = credit_ok & write_offer;
  assign read_grant   = credit_ok & ~write_offer & read_queue_valid_q[0] & ~read_hold & tag_free;
  assign request_sent = write_grant | read_grant;

  always_ff @(posedge clk) begin
    if (reset || !link_active) begin
      credit_q <= 5'd0;
    end else if (credit_pulse_q && !request_sent) begin
      if (credit_q != 5'd31) begin
        credit_q <= credit_q + 5'd1;
      end
    end else if (!credit_pulse_q && request_sent) begin
      credit_q <= credit_q - 5'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag table update
  // ---------------------------------------------------------------------------

  logic return_hit;

  assign return_hit = rsp_valid_q & tag_busy_q[rsp_tag_q] & link_active;

  always_ff @(posedge clk) begin
    if (reset || !link_active) begin
      tag_busy_q  <= '0;
      tag_stale_q <= '0;
    end else begin
      for (int t = 0; t < READ_TAGS; t++) begin
        if (read_grant && free_tag == 5'(t)) begin
          tag_busy_q[t]  <= 1'b1;
          tag_stale_q[t] <= 1'b0;
        end else begin
          if (return_hit && rsp_tag_q == 5'(t)) begin
            tag_busy_q[t] <= 1'b0;
          end
          if (stale_set[t]) begin
            tag_stale_q[t] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      tag_engine_q[free_tag]  <= read_queue_engine_q[0];
      tag_core_q[free_tag]    <= read_queue_core_q[0];
      tag_pointer_q[free_tag] <= read_queue_pointer_q[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Returns
  // ---------------------------------------------------------------------------

  // A close in the cycle of the return also discards it.
  assign return_valid   = return_hit;
  assign return_discard = tag_stale_q[rsp_tag_q] | stale_set[rsp_tag_q];
  assign return_engine  = tag_engine_q[rsp_tag_q];
  assign return_data    = rsp_data_q;

  // ---------------------------------------------------------------------------
  // Request stage
  // ---------------------------------------------------------------------------

  logic       stage_valid_q;
  logic       stage_write_q;
  logic [4:0] stage_tag_q;
  logic [1:0] stage_core_q;
  pointer_t   stage_pointer_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= request_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (request_sent) begin
      stage_write_q   <= write_grant;
      stage_tag_q     <= write_grant ? 5'd0 : free_tag;
      stage_core_q    <= write_grant ? write_core : read_queue_core_q[0];
      stage_pointer_q <= write_grant ? write_pointer : read_queue_pointer_q[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  pointer_t stage_slot;
  addr_t    stage_address;

  assign stage_slot    = stage_pointer_q & hist_mask;
  assign stage_address = hist_base[stage_core_q] + addr_t'(stage_slot);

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

  property grant_needs_credit;
    @(posedge clk) disable iff (reset) request_sent |-> credit_q != 5'd0;
  endproperty
  assert property (grant_needs_credit);

endmodule
