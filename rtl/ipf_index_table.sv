// =============================================================================
// ipf_index_table.sv : mirrored index banks and their write queues
// =============================================================================

module ipf_index_table
  import ipf_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  reset,

  // Index writes from line assembly
  input  logic [CORES-1:0]      write_valid,
  input  addr_t                 write_trigger [CORES],
  input  pointer_t              write_pointer [CORES],

  // Lookups
  input  logic [CORES-1:0]      read_valid,
  input  logic [INDEX_BITS-1:0] read_index [CORES],
  output logic [33:0]           read_data [CORES],

  output logic [CORES-1:0]      event_write_dropped
);

  localparam int QUEUE_DEPTH = 4;
  localparam int ENTRY_BITS  = INDEX_BITS + TAG_BITS + POINTER_BITS;
  localparam int BANKS       = 2 * CORES;

  logic [BANKS-1:0]      bank_enable;
  logic [BANKS-1:0]      bank_write;
  logic [INDEX_BITS-1:0] bank_address [BANKS];
  logic [33:0]           bank_write_data [BANKS];
  logic [33:0]           bank_read_data [BANKS];

  for (genvar c = 0; c < CORES; c++) begin : core_slot

    // -------------------------------------------------------------------------
    // Write queue
    // -------------------------------------------------------------------------

    // Each entry is written from its own gated clock.
    /* verilator lint_off MULTIDRIVEN */
    logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] entry_q;
    /* verilator lint_on MULTIDRIVEN */
    logic [1:0]            head_q;
    logic [1:0]            tail_q;
    logic [2:0]            count_q;
    logic                  even_done_q;

    logic                  push;
    logic                  pop;
    logic                  write_even;
    logic                  write_odd;
    logic [ENTRY_BITS-1:0] head_entry;

    always_comb begin
      push       = write_valid[c] & (count_q != 3'(QUEUE_DEPTH));
      head_entry = entry_q[head_q];
      write_even = (count_q != '0) & ~even_done_q;
      write_odd  = (count_q != '0) & even_done_q;
      pop        = write_odd;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        head_q      <= '0;
        tail_q      <= '0;
        count_q     <= '0;
        even_done_q <= 1'b0;
      end else begin
        head_q      <= head_q + 2'(pop);
        tail_q      <= tail_q + 2'(push);
        count_q     <= count_q + 3'(push) - 3'(pop);
        even_done_q <= write_even;
      end
    end

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : entry_slot
      logic entry_write;
      logic entry_clk;

      assign entry_write = push & (tail_q == 2'(i));

      ipf_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_q[i] <= {index_of(write_trigger[c]), tag_of(write_trigger[c]), write_pointer[c]};
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        event_write_dropped[c] <= 1'b0;
      end else begin
        event_write_dropped[c] <= write_valid[c] & ~push;
      end
    end

    // -------------------------------------------------------------------------
    // Bank pair: the lookup takes the copy that is not written
    // -------------------------------------------------------------------------

    logic                  read_odd;
    logic                  read_odd_q1;
    logic [INDEX_BITS-1:0] head_index;

    assign head_index             = head_entry[ENTRY_BITS-1 -: INDEX_BITS];
    assign read_odd               = write_even;
    assign bank_enable[2*c]       = write_even | (read_valid[c] & ~read_odd);
    assign bank_enable[2*c+1]     = write_odd | (read_valid[c] & read_odd);
    assign bank_write[2*c]        = write_even;
    assign bank_write[2*c+1]      = write_odd;
    assign bank_address[2*c]      = write_even ? head_index : read_index[c];
    assign bank_address[2*c+1]    = write_odd ? head_index : read_index[c];
    assign bank_write_data[2*c]   = head_entry[33:0];
    assign bank_write_data[2*c+1] = head_entry[33:0];

    always_ff @(posedge clk) begin
      if (read_valid[c]) begin
        read_odd_q1 <= read_odd;
      end
    end

    assign read_data[c] = read_odd_q1 ? bank_read_data[2*c+1] : bank_read_data[2*c];

  end

  // ---------------------------------------------------------------------------
  // Banks 2c and 2c+1 of core c
  // ---------------------------------------------------------------------------

  ipf_sram_256x34 u_index_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0]),
    .read_data  (bank_read_data[0])
  );

  ipf_sram_256x34 u_index_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1]),
    .read_data  (bank_read_data[1])
  );

  ipf_sram_256x34 u_index_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_write_data[2]),
    .read_data  (bank_read_data[2])
  );

  ipf_sram_256x34 u_index_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_write_data[3]),
    .read_data  (bank_read_data[3])
  );

  ipf_sram_256x34 u_index_bank4 (
    .clk        (clk),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_write_data[4]),
    .read_data  (bank_read_data[4])
  );

  ipf_sram_256x34 u_index_bank5 (
    .clk        (clk),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_write_data[5]),
    .read_data  (bank_read_data[5])
  );

  ipf_sram_256x34 u_index_bank6 (
    .clk        (clk),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_write_data[6]),
    .read_data  (bank_read_data[6])
  );

  ipf_sram_256x34 u_index_bank7 (
    .clk        (clk),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (bank_write_data[7]),
    .read_data  (bank_read_data[7])
  );

endmodule
