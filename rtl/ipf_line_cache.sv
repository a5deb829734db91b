// =============================================================================
// ipf_line_cache.sv : history line cache, fills, lookups and staging
// =============================================================================

module ipf_line_cache
  import ipf_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // Cache returns
  input  logic               return_valid,
  input  logic               return_discard,
  input  logic [2:0]         return_engine,
  input  line_t              return_data,
  input  logic [ENGINES-1:0] engine_read_wanted,
  input  pointer_t           engine_read_pointer [ENGINES],
  input  logic [ENGINES-1:0] engine_read_new_stream,

  // Invalidates on line close
  input  logic [CORES-1:0]   invalidate_valid,
  input  pointer_t           invalidate_pointer [CORES],

  // New-stream reads, on an index tag hit
  input  logic [CORES-1:0]   stream_request,
  input  pointer_t           stream_pointer [CORES],
  output logic [CORES-1:0]   stream_grant,
  output logic [CORES-1:0]   stream_busy,

  // Next-line lookups of the engines
  input  logic [ENGINES-1:0] engine_request,
  input  pointer_t           engine_pointer [ENGINES],
  output logic [ENGINES-1:0] engine_grant,

  // Stage 3: staged line and what it answers
  output logic               stage_valid_q3,
  output logic               stage_from_return_q3,
  output logic               stage_new_stream_q3,
  output logic               stage_line_hit_q3,
  output logic [1:0]         stage_core_q3,
  output logic [2:0]         stage_engine_q3,
  output pointer_t           stage_pointer_q3,
  output line_t              stage_line_q3,

  // Line entering stage 3, for its check
  output logic               stage_load,
  output line_t              stage_line_d,
  output logic               stage_new_stream_d,
  output logic [1:0]         stage_core_d,
  output pointer_t           stage_pointer_d
);

  localparam int SETS     = 64;
  localparam int TAG_BITS_LC = POINTER_BITS - 4;

  // ---------------------------------------------------------------------------
  // Tags
  // ---------------------------------------------------------------------------

  // Each tag is written from its own gated clock.
  logic [SETS-1:0]        tag_valid_q;
  /* verilator lint_off MULTIDRIVEN */
  logic [SETS-1:0][TAG_BITS_LC-1:0] tag_q;
  /* verilator lint_on MULTIDRIVEN */

  // ---------------------------------------------------------------------------
  // Fill from a return that passes the header check
  // ---------------------------------------------------------------------------

  pointer_t   return_pointer;
  logic [1:0] return_core;
  logic       return_header_ok;
  logic       fill;
  logic       capture;
  logic [5:0] fill_set;

  always_comb begin
    return_pointer   = engine_read_pointer[return_engine];
    return_core      = return_engine[2:1];
    return_header_ok = (return_data[CORE_LSB +: 2] == return_core)
                     & (return_data[POINTER_LSB +: POINTER_BITS] == return_pointer)
                     & (return_data[COUNT_LSB +: 3] != 3'd0);
    fill             = return_valid & ~return_discard & return_header_ok;
    capture          = return_valid & ~return_discard & engine_read_wanted[return_engine];
    fill_set         = {return_core, return_pointer[3:0]};
  end

  // ---------------------------------------------------------------------------
  // Launch of a read, stage 2
  // ---------------------------------------------------------------------------

  // A read whose data cannot enter the staging register, because a return
  // takes it, is read again in the next free cycle.
  logic             read_q2;
  logic             reread_q2;
  logic             new_stream_q2;
  logic [1:0]       core_q2;
  logic [2:0]       engine_q2;
  pointer_t         pointer_q2;

  logic             port_free;
  logic             relaunch;
  logic             launch_allowed;
  logic             any_stream;
  logic             any_engine;
  logic             launch;
  logic [CORES-1:0] stream_choice;
  logic [ENGINES-1:0] engine_choice;
  logic             moves_q2;
  logic             new_stream_launch;
  logic [1:0]       launch_core;
  logic [2:0]       launch_engine;
  pointer_t         launch_pointer;
  logic [5:0]       read_set;

  always_comb begin
    port_free      = ~fill;
    relaunch       = port_free & read_q2 & reread_q2;
    launch_allowed = port_free & ~(read_q2 & (reread_q2 | capture));
    any_stream     = |stream_request;
    any_engine     = |engine_request;
    launch         = launch_allowed & (any_stream | any_engine);
    moves_q2       = read_q2 & ~reread_q2 & ~capture;
  end

  ipf_round_robin #(.WIDTH(CORES)) u_stream_choice (
    .clk     (clk),
    .reset   (reset),
    .request (stream_request),
    .enable  (launch_allowed),
    .advance (1'b1),
    .grant   (stream_choice)
  );

  // The engine choice is made as if no stream asked and only moves on when an
  // engine launches, so the engine side of the address is ready early and a
  // stream request, which comes from the index data, selects last.
  ipf_round_robin #(.WIDTH(ENGINES)) u_engine_choice (
    .clk     (clk),
    .reset   (reset),
    .request (engine_request),
    .enable  (launch_allowed),
    .advance (~any_stream),
    .grant   (engine_choice)
  );

  pointer_t   stream_launch_pointer;
  pointer_t   engine_launch_pointer;
  logic [1:0] stream_launch_core;
  logic [1:0] engine_launch_core;

  always_comb begin
    stream_grant      = stream_choice;
    engine_grant      = engine_choice & {ENGINES{~any_stream}};
    new_stream_launch = any_stream;

    stream_launch_core    = '0;
    stream_launch_pointer = '0;
    for (int c = 0; c < CORES; c++) begin
      stream_launch_core    = stream_launch_core | ({2{stream_choice[c]}} & 2'(c));
      stream_launch_pointer = stream_launch_pointer | ({POINTER_BITS{stream_choice[c]}} & stream_pointer[c]);
    end
    launch_engine         = '0;
    engine_launch_core    = '0;
    engine_launch_pointer = '0;
    for (int e = 0; e < ENGINES; e++) begin
      launch_engine         = launch_engine | ({3{engine_choice[e]}} & 3'(e));
      engine_launch_core    = engine_launch_core | ({2{engine_choice[e]}} & 2'(e / 2));
      engine_launch_pointer = engine_launch_pointer | ({POINTER_BITS{engine_choice[e]}} & engine_pointer[e]);
    end
    launch_core    = any_stream ? stream_launch_core : engine_launch_core;
    launch_pointer = any_stream ? stream_launch_pointer : engine_launch_pointer;

    read_set = (read_q2 & reread_q2) ? {core_q2, pointer_q2[3:0]} : {launch_core, launch_pointer[3:0]};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_q2   <= 1'b0;
      reread_q2 <= 1'b0;
    end else begin
      read_q2   <= relaunch | launch | (read_q2 & reread_q2 & ~port_free)
                 | (read_q2 & ~reread_q2 & capture);
      reread_q2 <= (read_q2 & reread_q2 & ~port_free) | (read_q2 & ~reread_q2 & capture);
    end
  end

  logic lookup_clk;

  ipf_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    new_stream_q2 <= new_stream_launch;
    core_q2       <= launch_core;
    engine_q2     <= launch_engine;
    pointer_q2    <= launch_pointer;
  end

  // ---------------------------------------------------------------------------
  // SRAM pair
  // ---------------------------------------------------------------------------

  logic       ram_enable;
  logic [5:0] ram_address;
  line_t      ram_read_data;

  assign ram_enable  = fill | relaunch | launch;
  assign ram_address = fill ? fill_set : read_set;

  ipf_sram_64x256 u_line_cache_ram0 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (fill),
    .address    (ram_address),
    .write_data (return_data[255:0]),
    .read_data  (ram_read_data[255:0])
  );

  ipf_sram_64x256 u_line_cache_ram1 (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (fill),
    .address    (ram_address),
    .write_data (return_data[511:256]),
    .read_data  (ram_read_data[511:256])
  );

  // ---------------------------------------------------------------------------
  // Hit of stage 2
  // ---------------------------------------------------------------------------

  logic [5:0] set_q2;
  logic       invalidate_same;
  logic       line_hit_q2;

  always_comb begin
    set_q2          = {core_q2, pointer_q2[3:0]};
    invalidate_same = invalidate_valid[core_q2] & (invalidate_pointer[core_q2] == pointer_q2);
    line_hit_q2     = tag_valid_q[set_q2] & (tag_q[set_q2] == pointer_q2[POINTER_BITS-1:4])
                    & ~invalidate_same;
  end

  // ---------------------------------------------------------------------------
  // Tag update: fill and invalidate
  // ---------------------------------------------------------------------------

  logic [CORES-1:0] invalidate_hit;
  logic [5:0]       invalidate_set [CORES];

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      invalidate_set[c] = {2'(c), invalidate_pointer[c][3:0]};
      invalidate_hit[c] = invalidate_valid[c] & tag_valid_q[invalidate_set[c]]
                        & (tag_q[invalidate_set[c]] == invalidate_pointer[c][POINTER_BITS-1:4]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid_q <= '0;
    end else begin
      for (int c = 0; c < CORES; c++) begin
        if (invalidate_hit[c]) begin
          tag_valid_q[invalidate_set[c]] <= 1'b0;
        end
      end
      // A fill of the line being closed in the same cycle is stale.
      if (fill) begin
        tag_valid_q[fill_set] <= ~(invalidate_valid[return_core]
                                  & (invalidate_pointer[return_core] == return_pointer));
      end
    end
  end

  for (genvar s = 0; s < SETS; s++) begin : tag_slot
    logic tag_write;
    logic tag_clk;

    assign tag_write = fill & (fill_set == 6'(s));

    ipf_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (tag_write),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_q[s] <= return_pointer[POINTER_BITS-1:4];
    end
  end

  // ---------------------------------------------------------------------------
  // Staging register, stage 3
  // ---------------------------------------------------------------------------

  logic stage_clk;

  always_comb begin
    stage_load         = capture | moves_q2;
    stage_line_d       = capture ? return_data : ram_read_data;
    stage_new_stream_d = capture ? engine_read_new_stream[return_engine] : new_stream_q2;
    stage_core_d       = capture ? return_core : core_q2;
    stage_pointer_d    = capture ? return_pointer : pointer_q2;
  end

  ipf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_line_q3 <= stage_line_d;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q3 <= 1'b0;
    end else begin
      stage_valid_q3 <= stage_load;
    end
  end

  logic stage_pointer_clk;

  ipf_clock_gate u_stage_pointer_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_pointer_clk)
  );

  always_ff @(posedge stage_pointer_clk) begin
    stage_from_return_q3 <= capture;
    stage_new_stream_q3  <= stage_new_stream_d;
    stage_line_hit_q3    <= ~capture & line_hit_q2;
    stage_core_q3        <= stage_core_d;
    stage_engine_q3      <= capture ? return_engine : engine_q2;
    stage_pointer_q3     <= stage_pointer_d;
  end

  // ---------------------------------------------------------------------------
  // New-stream slot occupancy
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      stream_busy[c] = (read_q2 & new_stream_q2 & (core_q2 == 2'(c)))
                     | (stage_valid_q3 & stage_new_stream_q3 & ~stage_from_return_q3
                        & (stage_core_q3 == 2'(c)));
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  one_launch_source : assert property (@(posedge clk) disable iff (reset)
    32'(stream_grant != '0) + 32'(engine_grant != '0) + 32'(relaunch) + 32'(fill) <= 1);

endmodule
