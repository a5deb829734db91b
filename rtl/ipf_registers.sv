// =============================================================================
// ipf_registers.sv : control registers and event counters
// =============================================================================

module ipf_registers
  import ipf_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        clk_phase,
  input  logic        reset,
  input  logic        axi_reset,

  // Requests from the AXI front end
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [9:0]  request_word,
  input  logic [31:0] request_wdata,
  input  logic [3:0]  request_wstrb,
  output logic        ack_toggle,
  output logic        ack_error,
  output logic [31:0] ack_rdata,

  // Configuration
  output logic [3:0]  config_core_enable,
  output logic [15:0] config_timeout,
  output logic        config_flush,
  output logic [3:0]  config_lookahead,
  output pointer_t    config_hist_mask,
  output addr_t       config_hist_base [4],

  // Status
  input  logic        cache_link_active,
  input  logic [3:0]  core_link_up,
  input  logic [3:0]  core_peer_up,
  input  logic [7:0]  lines_queued,

  // Events
  input  logic [3:0]  event_retire,
  input  logic [3:0]  event_miss,
  input  logic [3:0]  event_prefetch,
  input  logic        event_line_written,
  input  logic [7:0]  event_lines_dropped,
  input  logic        event_write_lost,
  input  logic        event_read,
  input  logic        event_line_cache_hit,
  input  logic [3:0]  event_duplicate,
  input  logic [3:0]  event_index_drop
);

  localparam logic [31:0] ID_VALUE = 32'h4950_4601;
  localparam int          COUNTERS = 18;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic        enable_q;
  logic [3:0]  core_enable_q;
  logic        flush_q;
  logic [3:0]  lookahead_q;
  logic [4:0]  hist_size_q;
  pointer_t    hist_mask_q;

  // Bytes written from their own gated clocks
  /* verilator lint_off MULTIDRIVEN */
  logic [15:0] timeout_q;
  addr_t       hist_base_q [4];
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0]  peer_up_q;

  // ---------------------------------------------------------------------------
  // Phase of axi_clk
  // ---------------------------------------------------------------------------

  // This flop loads what the divider loads, so it is high while axi_clk is
  // high and the next clk edge does not raise axi_clk. The acknowledge
  // registers change only at such edges. In silicon axi_clk rises a little
  // after clk, so a clk register that changed at an axi_clk edge would be seen
  // a cycle earlier in simulation than in the chip. The flop has no reset and
  // must not be merged with the divider, which is a clock source.
  logic axi_clock_high_q;

  always_ff @(posedge clk) begin
    axi_clock_high_q <= ~clk_phase;
  end

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------

  // A new request is first copied into clk-domain registers and performed
  // from the next cycle, at the first edge that is not an axi_clk edge, so
  // the paths from the AXI domain end at plain registers.
  logic        capture;
  logic        pending_q;
  logic        perform;
  logic        write_q;
  logic [9:0]  word_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;

  assign capture = (request_toggle != ack_toggle) & ~pending_q & ~reset & ~axi_reset;
  assign perform = pending_q & axi_clock_high_q;

  always_ff @(posedge clk) begin
    if (reset || axi_reset) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= capture | (pending_q & ~perform);
    end
  end

  logic request_clk;

  ipf_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    write_q <= request_write;
    word_q  <= request_word;
    wdata_q <= request_wdata;
    wstrb_q <= request_wstrb;
  end

  // ---------------------------------------------------------------------------
  // Access decode
  // ---------------------------------------------------------------------------

  // Word addresses of the map
  localparam logic [9:0] WORD_ID        = 10'h000;
  localparam logic [9:0] WORD_CTRL      = 10'h001;
  localparam logic [9:0] WORD_STATUS    = 10'h002;
  localparam logic [9:0] WORD_TIMEOUT   = 10'h003;
  localparam logic [9:0] WORD_LOOKAHEAD = 10'h004;
  localparam logic [9:0] WORD_HIST_SIZE = 10'h005;
  localparam logic [9:0] WORD_BASE      = 10'h008;
  localparam logic [9:0] WORD_COUNTER   = 10'h040;

  logic [31:0] counter_read;
  logic        access;
  logic        hit_base;
  logic        hit_counter;
  logic [1:0]  base_core;
  logic        base_high;
  logic [4:0]  counter_index;
  logic        mapped;
  logic        writable;
  logic [31:0] read_data;

  assign access        = perform & ~axi_reset;
  assign hit_base      = (word_q[9:3] == WORD_BASE[9:3]);
  assign base_core     = word_q[2:1];
  assign base_high     = word_q[0];
  assign hit_counter   = (word_q >= WORD_COUNTER) & (word_q < WORD_COUNTER + 10'(COUNTERS));
  assign counter_index = 5'(word_q - WORD_COUNTER);

  always_comb begin
    mapped    = 1'b1;
    writable  = 1'b1;
    read_data = 32'd0;
    if (word_q == WORD_ID) begin
      writable  = 1'b0;
      read_data = ID_VALUE;
    end else if (word_q == WORD_CTRL) begin
      read_data = {24'd0, core_enable_q, 3'd0, enable_q};
    end else if (word_q == WORD_STATUS) begin
      writable  = 1'b0;
      read_data = {15'd0, 1'b1, lines_queued, core_link_up & peer_up_q, 3'd0, cache_link_active};
    end else if (word_q == WORD_TIMEOUT) begin
      read_data = {16'd0, timeout_q};
    end else if (word_q == WORD_LOOKAHEAD) begin
      read_data = {28'd0, config_lookahead};
    end else if (word_q == WORD_HIST_SIZE) begin
      read_data = {27'd0, hist_size_q};
    end else if (hit_base) begin
      read_data = base_high ? {6'd0, hist_base_q[base_core][57:32]} : hist_base_q[base_core][31:0];
    end else if (hit_counter) begin
      writable  = 1'b0;
      read_data = counter_read;
    end else begin
      mapped   = 1'b0;
      writable = 1'b0;
    end
  end

  logic write_enable;
  logic error;

  assign write_enable = access & write_q & writable;
  assign error        = ~mapped | (write_q & ~writable);

  // ---------------------------------------------------------------------------
  // Handshake with the AXI front end
  // ---------------------------------------------------------------------------

  // In reset the acknowledge follows the request with an error, so a request
  // that meets a reset is answered once with SLVERR. While the AXI domain is
  // in reset the request toggle is 0 and no request is taken.
  always_ff @(posedge clk) begin
    if (axi_clock_high_q) begin
      if (reset) begin
        ack_toggle <= request_toggle;
        ack_error  <= 1'b1;
      end else if (axi_reset) begin
        ack_toggle <= 1'b0;
      end else if (access) begin
        ack_toggle <= ~ack_toggle;
        ack_error  <= error;
      end
    end
  end

  // The read data is seen by the AXI domain. Its gate opens only with an
  // access, which falls at an edge at which axi_clk does not rise.
  logic read_data_clk;

  ipf_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    ack_rdata <= write_q ? 32'd0 : read_data;
  end

  // ---------------------------------------------------------------------------
  // Register writes
  // ---------------------------------------------------------------------------

  localparam logic [15:0] TIMEOUT_RESET = 16'd1024;

  logic [4:0] hist_size_clamped;

  assign hist_size_clamped = (wdata_q[4:0] < 5'd4)  ? 5'd4
                           : (wdata_q[4:0] > 5'd20) ? 5'd20
                           : wdata_q[4:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q      <= 1'b1;
      core_enable_q <= 4'hf;
      flush_q       <= 1'b0;
      lookahead_q   <= 4'd8;
      hist_size_q   <= 5'd12;
    end else begin
      flush_q <= write_enable & (word_q == WORD_CTRL) & wstrb_q[1] & wdata_q[8];
      if (write_enable) begin
        if (word_q == WORD_CTRL && wstrb_q[0]) begin
          enable_q      <= wdata_q[0];
          core_enable_q <= wdata_q[7:4];
        end
        if (word_q == WORD_LOOKAHEAD && wstrb_q[0]) begin
          lookahead_q <= wdata_q[3:0];
        end
        if (word_q == WORD_HIST_SIZE && wstrb_q[0]) begin
          hist_size_q <= hist_size_clamped;
        end
      end
    end
  end

  // Timeout bytes
  for (genvar b = 0; b < 2; b++) begin : timeout_byte
    logic byte_write;
    logic byte_clk;

    assign byte_write = reset | (write_enable & (word_q == WORD_TIMEOUT) & wstrb_q[b]);

    ipf_clock_gate u_timeout_gate (
      .clk         (clk),
      .enable      (byte_write),
      .test_enable (scan_en),
      .gated_clk   (byte_clk)
    );

    always_ff @(posedge byte_clk) begin
      if (reset) begin
        timeout_q[8*b +: 8] <= TIMEOUT_RESET[8*b +: 8];
      end else begin
        timeout_q[8*b +: 8] <= wdata_q[8*b +: 8];
      end
    end
  end

  // History bases
  // Each base takes one gate on a write of either of its words and keeps a
  // multiplexer for its byte strobes. Byte slices of one array word clocked
  // from several gates were not read alike by every simulator.
  for (genvar c = 0; c < 4; c++) begin : base_slot
    logic base_write;
    logic base_clk;

    assign base_write = reset | (write_enable & hit_base & (base_core == 2'(c)));

    ipf_clock_gate u_base_gate (
      .clk         (clk),
      .enable      (base_write),
      .test_enable (scan_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk) begin
      if (reset) begin
        hist_base_q[c] <= '0;
      end else begin
        for (int b = 0; b < 4; b++) begin
          if (!base_high && wstrb_q[b]) begin
            hist_base_q[c][8*b +: 8] <= wdata_q[8*b +: 8];
          end
        end
        for (int b = 0; b < 3; b++) begin
          if (base_high && wstrb_q[b]) begin
            hist_base_q[c][32 + 8*b +: 8] <= wdata_q[8*b +: 8];
          end
        end
        if (base_high && wstrb_q[3]) begin
          hist_base_q[c][57:56] <= wdata_q[25:24];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hist_mask_q <= 20'h00fff;
      peer_up_q   <= 4'd0;
    end else begin
      hist_mask_q <= ~(20'hfffff << hist_size_q);
      peer_up_q   <= core_peer_up;
    end
  end

  assign config_core_enable = {4{enable_q}} & core_enable_q;
  assign config_timeout     = timeout_q;
  assign config_flush       = flush_q;
  assign config_lookahead   = (lookahead_q == 4'd0) ? 4'd1 : lookahead_q;
  assign config_hist_mask   = hist_mask_q;
  assign config_hist_base   = hist_base_q;

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  // Events are registered first, as the number of events of the cycle, and
  // each counter adds its number.
  logic [3:0] retire_q;
  logic [3:0] miss_q;
  logic [3:0] prefetch_q;
  logic       written_q;
  logic [8:0] dropped_q;
  logic       read_q;
  logic       hit_q;
  logic [2:0] duplicate_q;
  logic [2:0] index_drop_q;

  function automatic logic [2:0] population(logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_q     <= 4'd0;
      miss_q       <= 4'd0;
      prefetch_q   <= 4'd0;
      written_q    <= 1'b0;
      dropped_q    <= 9'd0;
      read_q       <= 1'b0;
      hit_q        <= 1'b0;
      duplicate_q  <= 3'd0;
      index_drop_q <= 3'd0;
    end else begin
      retire_q     <= event_retire;
      miss_q       <= event_miss;
      prefetch_q   <= event_prefetch;
      written_q    <= event_line_written;
      dropped_q    <= 9'(event_lines_dropped) + 9'(event_write_lost);
      read_q       <= event_read;
      hit_q        <= event_line_cache_hit;
      duplicate_q  <= population(event_duplicate);
      index_drop_q <= population(event_index_drop);
    end
  end

  logic [8:0] counter_step [COUNTERS];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      counter_step[c]     = 9'(retire_q[c]);
      counter_step[4 + c] = 9'(miss_q[c]);
      counter_step[8 + c] = 9'(prefetch_q[c]);
    end
    counter_step[12] = 9'(written_q);
    counter_step[13] = dropped_q;
    counter_step[14] = 9'(read_q);
    counter_step[15] = 9'(hit_q);
    counter_step[16] = 9'(duplicate_q);
    counter_step[17] = 9'(index_drop_q);
  end

  // Each counter is split in halves with the carry between them registered,
  // to shorten the adder. The upper half lags by the carry of the last cycle,
  // which is added back on the read, so a read gives the exact count.
  // A counter's gate opens on a step or on a carry into its upper half. The
  // carry itself loads every cycle.
  /* verilator lint_off MULTIDRIVEN */
  logic [COUNTERS-1:0][15:0] count_low_q;
  logic [COUNTERS-1:0][15:0] count_high_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [COUNTERS-1:0] count_carry_q;
  logic [16:0]         count_sum [COUNTERS];

  always_comb begin
    for (int n = 0; n < COUNTERS; n++) begin
      count_sum[n] = {1'b0, count_low_q[n]} + 17'(counter_step[n]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count_carry_q <= '0;
    end else begin
      for (int n = 0; n < COUNTERS; n++) begin
        count_carry_q[n] <= count_sum[n][16];
      end
    end
  end

  for (genvar n = 0; n < COUNTERS; n++) begin : counter_slot
    logic count_enable;
    logic count_clk;

    assign count_enable = reset | (counter_step[n] != '0) | count_carry_q[n];

    ipf_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      if (reset) begin
        count_low_q[n]  <= 16'd0;
        count_high_q[n] <= 16'd0;
      end else begin
        count_low_q[n]  <= count_sum[n][15:0];
        count_high_q[n] <= count_high_q[n] + 16'(count_carry_q[n]);
      end
    end
  end

  // Read of the addressed counter
  logic [15:0] read_low;
  logic [15:0] read_high;
  logic        read_carry;

  always_comb begin
    read_low   = 16'd0;
    read_high  = 16'd0;
    read_carry = 1'b0;
    for (int n = 0; n < COUNTERS; n++) begin
      if (counter_index == 5'(n)) begin
        read_low   = count_low_q[n];
        read_high  = count_high_q[n];
        read_carry = count_carry_q[n];
      end
    end
  end

  assign counter_read = {read_high + 16'(read_carry), read_low};

endmodule
