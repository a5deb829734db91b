// =============================================================================
// ipf_dup_filter.sv : duplicate filter of the four prefetch streams
// =============================================================================

module ipf_dup_filter
  import ipf_pkg::*;
(
  input  logic             clk,
  input  logic             scan_en,
  input  logic             reset,

  input  logic [CORES-1:0] candidate_valid,
  input  addr_t            candidate_addr [CORES],
  output logic [CORES-1:0] candidate_unique,

  output logic [CORES-1:0] event_duplicate
);

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0] valid_q;
  // Each entry is written from its own gated clock.
  /* verilator lint_off MULTIDRIVEN */
  logic [ENTRIES-1:0][1:0] core_q;
  addr_t [ENTRIES-1:0] block_q;
  /* verilator lint_on MULTIDRIVEN */
  logic [3:0]         next_entry_q;

  // ---------------------------------------------------------------------------
  // Lookup against the entries as they stood at the start of the cycle
  // ---------------------------------------------------------------------------

  logic [CORES-1:0] duplicate;
  logic [CORES-1:0] insert;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      duplicate[c] = 1'b0;
      for (int k = 0; k < ENTRIES; k++) begin
        duplicate[c] = duplicate[c]
                     | (valid_q[k] & (core_q[k] == 2'(c)) & (block_q[k] == candidate_addr[c]));
      end
      insert[c] = candidate_valid[c] & ~duplicate[c];
    end
  end

  assign candidate_unique = insert;

  // ---------------------------------------------------------------------------
  // Insert in core order at the next entries
  // ---------------------------------------------------------------------------

  // Ranks and offsets are kept one-hot, so the write selects are two gates
  // behind the duplicate compare.
  logic [CORES-1:0] rank [CORES];
  logic [2:0]       insert_count;
  logic [CORES-1:0] offset [ENTRIES];
  logic [CORES-1:0] write_select [ENTRIES];

  always_comb begin
    insert_count = '0;
    for (int c = 0; c < CORES; c++) begin
      rank[c]      = CORES'(1) << insert_count;
      insert_count = insert_count + 3'(insert[c]);
    end

    for (int k = 0; k < ENTRIES; k++) begin
      for (int n = 0; n < CORES; n++) begin
        offset[k][n] = 4'(k) == next_entry_q + 4'(n);
      end
      for (int c = 0; c < CORES; c++) begin
        write_select[k][c] = insert[c] & |(rank[c] & offset[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q  <= '0;
      next_entry_q <= '0;
    end else begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (write_select[k] != '0) begin
          valid_q[k] <= 1'b1;
        end
      end
      next_entry_q <= next_entry_q + 4'(insert_count);
    end
  end

  // The entry's gate enable ends the duplicate compare and the ranking, a
  // long path into the early clock of the gate.
  for (genvar k = 0; k < ENTRIES; k++) begin : entry_slot
    logic entry_write;
    logic entry_clk;

    assign entry_write = |write_select[k];

    ipf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // Core 0 is the default, since the gate opens only when a core selects
    // the entry.
    always_ff @(posedge entry_clk) begin
      core_q[k]  <= 2'd0;
      block_q[k] <= candidate_addr[0];
      for (int c = 1; c < CORES; c++) begin
        if (write_select[k][c]) begin
          core_q[k]  <= 2'(c);
          block_q[k] <= candidate_addr[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_duplicate <= '0;
    end else begin
      event_duplicate <= candidate_valid & duplicate;
    end
  end

endmodule
