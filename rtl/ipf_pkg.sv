// =============================================================================
// ipf_pkg.sv : widths, line layout and index hash
// =============================================================================

package ipf_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  parameter int DEPTH          = 4;     // records in each engine window, 4 to 8
  parameter int CORES          = 4;
  parameter int ENGINES        = 8;
  parameter int ADDR_BITS      = 58;
  parameter int FOOTPRINT_BITS = 8;
  parameter int RECORD_BITS    = ADDR_BITS + FOOTPRINT_BITS;
  parameter int LINE_RECORDS   = 7;
  parameter int LINE_BITS      = 512;
  parameter int POINTER_BITS   = 20;
  parameter int TAG_BITS       = 14;
  parameter int INDEX_BITS     = 8;
  parameter int READ_TAGS      = 8;     // tags 0 to 7 of the five-bit field

  typedef logic [ADDR_BITS-1:0]    addr_t;
  typedef logic [POINTER_BITS-1:0] pointer_t;
  typedef logic [LINE_BITS-1:0]    line_t;

  typedef struct packed {
    logic [FOOTPRINT_BITS-1:0] footprint;
    addr_t                     trigger;
  } record_t;

  // ---------------------------------------------------------------------------
  // Line header, above the seven records
  // ---------------------------------------------------------------------------

  parameter int HEADER_LSB  = LINE_RECORDS * RECORD_BITS;   // 462
  parameter int POINTER_LSB = HEADER_LSB;                   // 481:462
  parameter int CORE_LSB    = HEADER_LSB + POINTER_BITS;    // 483:482
  parameter int COUNT_LSB   = CORE_LSB + 2;                 // 486:484

  // ---------------------------------------------------------------------------
  // Index hash
  // ---------------------------------------------------------------------------

  function automatic logic [INDEX_BITS-1:0] index_of(addr_t block);
    return block[7:0] ^ block[15:8] ^ block[23:16] ^ block[31:24]
         ^ block[39:32] ^ block[47:40] ^ block[55:48] ^ {6'b0, block[57:56]};
  endfunction

  function automatic logic [TAG_BITS-1:0] tag_of(addr_t block);
    return block[21:8] ^ block[35:22] ^ block[49:36] ^ {6'b0, block[57:50]};
  endfunction

endpackage
