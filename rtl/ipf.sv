// =============================================================================
// ipf.sv : Capoeira-IPF instruction prefetch engine, top level
// =============================================================================

module ipf
  import ipf_pkg::*;
(
  // Clock and resets
  input  logic         clk,
  input  logic         clk_phase,
  input  logic         rst_n,
  input  logic         rst_axi_n,
  // Core 0
  input  logic         core0_retire_valid,
  output logic         core0_retire_ready,
  input  logic [57:0]  core0_retire_addr,
  input  logic         core0_miss_valid,
  output logic         core0_miss_ready,
  input  logic [57:0]  core0_miss_addr,
  output logic         core0_prefetch_valid,
  output logic [57:0]  core0_prefetch_addr,
  input  logic         core0_prefetch_credit,
  output logic         core0_link_up,
  input  logic         core0_peer_up,
  // Core 1
  input  logic         core1_retire_valid,
  output logic         core1_retire_ready,
  input  logic [57:0]  core1_retire_addr,
  input  logic         core1_miss_valid,
  output logic         core1_miss_ready,
  input  logic [57:0]  core1_miss_addr,
  output logic         core1_prefetch_valid,
  output logic [57:0]  core1_prefetch_addr,
  input  logic         core1_prefetch_credit,
  output logic         core1_link_up,
  input  logic         core1_peer_up,
  // Core 2
  input  logic         core2_retire_valid,
  output logic         core2_retire_ready,
  input  logic [57:0]  core2_retire_addr,
  input  logic         core2_miss_valid,
  output logic         core2_miss_ready,
  input  logic [57:0]  core2_miss_addr,
  output logic         core2_prefetch_valid,
  output logic [57:0]  core2_prefetch_addr,
  input  logic         core2_prefetch_credit,
  output logic         core2_link_up,
  input  logic         core2_peer_up,
  // Core 3
  input  logic         core3_retire_valid,
  output logic         core3_retire_ready,
  input  logic [57:0]  core3_retire_addr,
  input  logic         core3_miss_valid,
  output logic         core3_miss_ready,
  input  logic [57:0]  core3_miss_addr,
  output logic         core3_prefetch_valid,
  output logic [57:0]  core3_prefetch_addr,
  input  logic         core3_prefetch_credit,
  output logic         core3_link_up,
  input  logic         core3_peer_up,
  // Cache port
  output logic         cache_req_valid,
  output logic [63:0]  cache_req,
  output logic [511:0] cache_wdata,
  input  logic         cache_req_credit,
  input  logic         cache_rsp_valid,
  input  logic [4:0]   cache_rsp_tag,
  input  logic [511:0] cache_rsp_data,
  output logic         cache_link_up,
  input  logic         cache_peer_up,

  // Response bus of the neighbouring slice
  input  logic [287:0] bus_in,
  output logic [287:0] bus_out,

  // AXI4-Lite
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // Test
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Port vectors
  // ---------------------------------------------------------------------------

  logic [3:0] retire_valid;
  logic [3:0] retire_ready;
  addr_t      retire_addr [4];
  logic [3:0] miss_valid;
  logic [3:0] miss_ready;
  addr_t      miss_addr [4];
  logic [3:0] prefetch_valid;
  addr_t      prefetch_addr [4];
  logic [3:0] prefetch_credit;
  logic [3:0] core_link_up;
  logic [3:0] core_peer_up;

  assign retire_valid    = {core3_retire_valid, core2_retire_valid, core1_retire_valid, core0_retire_valid};
  assign retire_addr     = '{core0_retire_addr, core1_retire_addr, core2_retire_addr, core3_retire_addr};
  assign miss_valid      = {core3_miss_valid, core2_miss_valid, core1_miss_valid, core0_miss_valid};
  assign miss_addr       = '{core0_miss_addr, core1_miss_addr, core2_miss_addr, core3_miss_addr};
  assign prefetch_credit = {core3_prefetch_credit, core2_prefetch_credit, core1_prefetch_credit,
                            core0_prefetch_credit};
  assign core_peer_up    = {core3_peer_up, core2_peer_up, core1_peer_up, core0_peer_up};

  assign core0_retire_ready   = retire_ready[0];
  assign core1_retire_ready   = retire_ready[1];
  assign core2_retire_ready   = retire_ready[2];
  assign core3_retire_ready   = retire_ready[3];
  assign core0_miss_ready     = miss_ready[0];
  assign core1_miss_ready     = miss_ready[1];
  assign core2_miss_ready     = miss_ready[2];
  assign core3_miss_ready     = miss_ready[3];
  assign core0_prefetch_valid = prefetch_valid[0];
  assign core1_prefetch_valid = prefetch_valid[1];
  assign core2_prefetch_valid = prefetch_valid[2];
  assign core3_prefetch_valid = prefetch_valid[3];
  assign core0_prefetch_addr  = prefetch_addr[0];
  assign core1_prefetch_addr  = prefetch_addr[1];
  assign core2_prefetch_addr  = prefetch_addr[2];
  assign core3_prefetch_addr  = prefetch_addr[3];
  assign core0_link_up        = core_link_up[0];
  assign core1_link_up        = core_link_up[1];
  assign core2_link_up        = core_link_up[2];
  assign core3_link_up        = core_link_up[3];

  // Scan chains are stitched after placement.
  assign scan_out = 16'd0;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic divided_clk;
  logic axi_clk;
  logic reset;
  logic axi_reset;

  ipf_clock_divider u_clock_divider (
    .clk         (clk),
    .clk_phase   (clk_phase),
    .divided_clk (divided_clk)
  );

  ipf_clock_mux u_clock_mux (
    .clk         (clk),
    .divided_clk (divided_clk),
    .scan_mode   (scan_mode),
    .clk_out     (axi_clk)
  );

  ipf_reset_sync u_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (reset)
  );

  ipf_reset_sync u_axi_reset_sync (
    .clk     (axi_clk),
    .reset_n (rst_axi_n),
    .reset   (axi_reset)
  );

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  logic [3:0]  config_core_enable;
  logic [15:0] config_timeout;
  logic        config_flush;
  logic [3:0]  config_lookahead;
  pointer_t    config_hist_mask;
  addr_t       config_hist_base [4];

  // ---------------------------------------------------------------------------
  // Record side, one slot per core
  // ---------------------------------------------------------------------------

  logic [3:0]            retire_event;
  logic [3:0]            miss_valid_q;
  addr_t                 miss_addr_q [4];
  logic [HEADER_LSB-1:0] line_records [4][2];
  logic [3:0]            candidate_valid;
  logic [3:0]            candidate_register;
  logic [2:0]            candidate_count [4];
  pointer_t              candidate_pointer [4];
  logic [3:0]            candidate_waited;
  logic [3:0]            candidate_release;
  logic [3:0]            current_closed;
  pointer_t              current_pointer [4];
  pointer_t              write_pointer [4];
  logic [3:0]            close_valid;
  logic [3:0]            index_write_valid;
  addr_t                 index_write_trigger [4];
  pointer_t              index_write_pointer [4];

  for (genvar c = 0; c < 4; c++) begin : core_slot
    logic    retire_hold;
    logic    retire_full_next;
    logic    retire_valid_q;
    addr_t   retire_addr_q;
    logic    record_valid;
    record_t record;
    logic    record_close;
    logic    record_accept;

    ipf_core_port u_core_port (
      .clk              (clk),
      .scan_en          (scan_en),
      .reset            (reset),
      .retire_valid     (retire_valid[c]),
      .retire_ready     (retire_ready[c]),
      .retire_addr      (retire_addr[c]),
      .miss_valid       (miss_valid[c]),
      .miss_ready       (miss_ready[c]),
      .miss_addr        (miss_addr[c]),
      .enable           (config_core_enable[c]),
      .retire_hold      (retire_hold),
      .retire_full_next (retire_full_next),
      .retire_valid_q   (retire_valid_q),
      .retire_addr_q    (retire_addr_q),
      .retire_event     (retire_event[c]),
      .miss_valid_q     (miss_valid_q[c]),
      .miss_addr_q      (miss_addr_q[c])
    );

    ipf_retire_compactor u_compactor (
      .clk           (clk),
      .scan_en       (scan_en),
      .reset         (reset),
      .retire_valid  (retire_valid_q),
      .retire_addr   (retire_addr_q),
      .retire_hold   (retire_hold),
      .timeout       (config_timeout),
      .flush         (config_flush),
      .record_accept (record_accept),
      .record_valid  (record_valid),
      .record        (record),
      .record_close  (record_close)
    );

    ipf_line_assembly u_line_assembly (
      .clk                 (clk),
      .reset               (reset),
      .scan_en             (scan_en),
      .record_valid        (record_valid),
      .record              (record),
      .record_close        (record_close),
      .record_accept       (record_accept),
      .full_next           (retire_full_next),
      .line_records        (line_records[c]),
      .candidate_valid     (candidate_valid[c]),
      .candidate_register  (candidate_register[c]),
      .candidate_count     (candidate_count[c]),
      .candidate_pointer   (candidate_pointer[c]),
      .candidate_waited    (candidate_waited[c]),
      .candidate_release   (candidate_release[c]),
      .current_closed      (current_closed[c]),
      .current_pointer     (current_pointer[c]),
      .close_valid         (close_valid[c]),
      .index_write_valid   (index_write_valid[c]),
      .index_write_trigger (index_write_trigger[c]),
      .index_write_pointer (index_write_pointer[c]),
      .write_pointer       (write_pointer[c])
    );
  end

  // ---------------------------------------------------------------------------
  // Write buffer
  // ---------------------------------------------------------------------------

  logic       link_active;
  logic       credit_zero;
  logic       write_offer;
  logic [1:0] write_core;
  pointer_t   write_line_pointer;
  logic       write_grant;
  line_t      write_line;
  logic [1:0] hold_core;
  pointer_t   hold_pointer;
  logic       read_hold;
  logic [7:0] lines_queued;
  logic [7:0] lines_dropped;

  ipf_write_buffer u_write_buffer (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .line_records       (line_records),
    .candidate_valid    (candidate_valid),
    .candidate_register (candidate_register),
    .candidate_count    (candidate_count),
    .candidate_pointer  (candidate_pointer),
    .candidate_waited   (candidate_waited),
    .candidate_release  (candidate_release),
    .current_closed     (current_closed),
    .current_pointer    (current_pointer),
    .hist_mask          (config_hist_mask),
    .link_active        (link_active),
    .credit_zero        (credit_zero),
    .write_offer        (write_offer),
    .write_core         (write_core),
    .write_line_pointer (write_line_pointer),
    .write_grant        (write_grant),
    .write_line         (write_line),
    .read_core          (hold_core),
    .read_pointer       (hold_pointer),
    .read_hold          (read_hold),
    .lines_queued       (lines_queued),
    .lines_dropped      (lines_dropped)
  );

  // ---------------------------------------------------------------------------
  // Cache port
  // ---------------------------------------------------------------------------

  logic       read_valid;
  logic       read_ready;
  logic [1:0] read_core;
  pointer_t   read_pointer;
  logic [2:0] read_engine;
  logic       return_valid;
  logic       return_discard;
  logic [2:0] return_engine;
  line_t      return_data;
  logic       event_line_written;
  logic       event_read;
  logic       event_write_lost;

  ipf_cache_port u_cache_port (
    .clk                (clk),
    .scan_en            (scan_en),
    .reset              (reset),
    .cache_req_valid    (cache_req_valid),
    .cache_req          (cache_req),
    .cache_wdata        (cache_wdata),
    .cache_req_credit   (cache_req_credit),
    .cache_rsp_valid    (cache_rsp_valid),
    .cache_rsp_tag      (cache_rsp_tag),
    .cache_rsp_data     (cache_rsp_data),
    .cache_link_up      (cache_link_up),
    .cache_peer_up      (cache_peer_up),
    .link_active        (link_active),
    .credit_zero        (credit_zero),
    .write_offer        (write_offer),
    .write_core         (write_core),
    .write_pointer      (write_line_pointer),
    .write_grant        (write_grant),
    .write_line         (write_line),
    .hold_core          (hold_core),
    .hold_pointer       (hold_pointer),
    .read_hold          (read_hold),
    .read_valid         (read_valid),
    .read_ready         (read_ready),
    .read_core          (read_core),
    .read_pointer       (read_pointer),
    .read_engine        (read_engine),
    .return_valid       (return_valid),
    .return_discard     (return_discard),
    .return_engine      (return_engine),
    .return_data        (return_data),
    .close_valid        (close_valid),
    .close_pointer      (write_pointer),
    .hist_base          (config_hist_base),
    .hist_mask          (config_hist_mask),
    .event_line_written (event_line_written),
    .event_read         (event_read),
    .event_write_lost   (event_write_lost)
  );

  // ---------------------------------------------------------------------------
  // Replay side
  // ---------------------------------------------------------------------------

  logic [3:0] event_prefetch;
  logic [3:0] event_duplicate;
  logic       event_line_cache_hit;
  logic [3:0] event_index_drop;

  ipf_replay u_replay (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .miss_valid           (miss_valid_q),
    .miss_addr            (miss_addr_q),
    .prefetch_valid       (prefetch_valid),
    .prefetch_addr        (prefetch_addr),
    .prefetch_credit      (prefetch_credit),
    .core_link_up         (core_link_up),
    .core_peer_up         (core_peer_up),
    .index_write_valid    (index_write_valid),
    .index_write_trigger  (index_write_trigger),
    .index_write_pointer  (index_write_pointer),
    .invalidate_valid     (index_write_valid),
    .invalidate_pointer   (index_write_pointer),
    .write_pointer        (write_pointer),
    .read_valid           (read_valid),
    .read_ready           (read_ready),
    .read_core            (read_core),
    .read_pointer         (read_pointer),
    .read_engine          (read_engine),
    .return_valid         (return_valid),
    .return_discard       (return_discard),
    .return_engine        (return_engine),
    .return_data          (return_data),
    .cache_link_active    (link_active),
    .config_core_enable   (config_core_enable),
    .config_lookahead     (config_lookahead),
    .event_prefetch       (event_prefetch),
    .event_duplicate      (event_duplicate),
    .event_line_cache_hit (event_line_cache_hit),
    .event_index_drop     (event_index_drop)
  );

  // ---------------------------------------------------------------------------
  // AXI4-Lite front end and registers
  // ---------------------------------------------------------------------------

  logic        request_toggle;
  logic        request_write;
  logic [9:0]  request_word;
  logic [31:0] request_wdata;
  logic [3:0]  request_wstrb;
  logic        ack_toggle;
  logic        ack_error;
  logic [31:0] ack_rdata;

  ipf_axi_slave u_axi_slave (
    .axi_clk         (axi_clk),
    .axi_reset       (axi_reset),
    .scan_en         (scan_en),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_word    (request_word),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .ack_toggle      (ack_toggle),
    .ack_error       (ack_error),
    .ack_rdata       (ack_rdata)
  );

  ipf_registers u_registers (
    .clk                  (clk),
    .scan_en              (scan_en),
    .clk_phase            (clk_phase),
    .reset                (reset),
    .axi_reset            (axi_reset),
    .request_toggle       (request_toggle),
    .request_write        (request_write),
    .request_word         (request_word),
    .request_wdata        (request_wdata),
    .request_wstrb        (request_wstrb),
    .ack_toggle           (ack_toggle),
    .ack_error            (ack_error),
    .ack_rdata            (ack_rdata),
    .config_core_enable   (config_core_enable),
    .config_timeout       (config_timeout),
    .config_flush         (config_flush),
    .config_lookahead     (config_lookahead),
    .config_hist_mask     (config_hist_mask),
    .config_hist_base     (config_hist_base),
    .cache_link_active    (link_active),
    .core_link_up         (core_link_up),
    .core_peer_up         (core_peer_up),
    .lines_queued         (lines_queued),
    .event_retire         (retire_event),
    .event_miss           (miss_valid_q),
    .event_prefetch       (event_prefetch),
    .event_line_written   (event_line_written),
    .event_lines_dropped  (lines_dropped),
    .event_write_lost     (event_write_lost),
    .event_read           (event_read),
    .event_line_cache_hit (event_line_cache_hit),
    .event_duplicate      (event_duplicate),
    .event_index_drop     (event_index_drop)
  );

  // ---------------------------------------------------------------------------
  // Response bus stages
  // ---------------------------------------------------------------------------

  ipf_bus_stages u_bus_stages (
    .clk     (clk),
    .bus_in  (bus_in),
    .bus_out (bus_out)
  );

endmodule
