// =============================================================================
// corner_tb.sv : stalls, disabled cores, early credits, aliases, shared blocks
// =============================================================================

`timescale 1ns/1ps

module corner_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int          CORES         = 4;
  localparam int          HIST_SIZE     = 12;
  localparam int          CACHE_GRANTS  = 16;
  localparam int          CORE_GRANTS   = 15;
  localparam int          READ_LATENCY  = 20;
  localparam int          LATENCY_LIMIT = 8;
  localparam int          DOWN_CYCLES   = 6;
  localparam logic [31:0] CTRL_DEFAULT  = 32'h0000_00F1;
  localparam logic [31:0] CTRL_FLUSH    = 32'h0000_0100;

  localparam logic [11:0] REG_CTRL            = 12'h004;
  localparam logic [11:0] REG_STATUS          = 12'h008;
  localparam logic [11:0] REG_TIMEOUT         = 12'h00C;
  localparam logic [11:0] REG_LOOKAHEAD       = 12'h010;
  localparam logic [11:0] REG_HIST_SIZE       = 12'h014;
  localparam logic [11:0] REG_HIST_BASE_LO    = 12'h020;
  localparam logic [11:0] REG_HIST_BASE_HI    = 12'h024;
  localparam logic [11:0] REG_RETIRES         = 12'h100;
  localparam logic [11:0] REG_PREFETCHES      = 12'h120;
  localparam logic [11:0] REG_LINES_WRITTEN   = 12'h130;
  localparam logic [11:0] REG_LINES_DROPPED   = 12'h134;
  localparam logic [11:0] REG_LINE_CACHE_HITS = 12'h13C;
  localparam logic [11:0] REG_DUPLICATES      = 12'h140;

  // A stalled core holds 136 retires. 133 fill 16 queued lines, the staging
  // register and both line registers, and the last three wait in the
  // compactor's output register, the open record and the port register.
  localparam int STALL_RETIRES = 136;
  localparam int STALL_QUEUED  = 17;
  localparam int STALL_LINES   = 20;
  localparam int STALL_STEP    = 64;
  localparam int STALL_CYCLES  = 32;

  // Early credit runs
  localparam int CORE_TRIES  = 8;
  localparam int CACHE_TRIES = 8;
  localparam int RESET_TRIES = 4;
  localparam int RESET_EDGES = 4;

  // Flipping bits 12, 14, 28 and 54 leaves both the index and the tag hash
  // unchanged, so a trigger and its flip share one index entry.
  localparam logic [57:0] ALIAS_FLIP = 58'h40_0000_1000_5000;
  localparam int          ALIAS_CORE = 1;

  // Each shared stream spans four lines, so that the next stream's first
  // record stays out of the window of the engine whose lookahead ran out.
  localparam int SHARED_STREAMS   = 6;
  localparam int SHARED_LINES     = 4;
  localparam int SHARED_LOOKAHEAD = 15;

  `include "ipf_ports.svh"

  ipf dut (.*);

  // ===========================================================================
  // Clock and run control
  // ===========================================================================

  real   period_ns;
  string test_name;
  int    cycle;
  int    errors;

  // The chip's AXI clock rises at every other clk edge, and the block
  // receives its level as clk_phase.
  logic chip_axi_clk;

  initial begin
    period_ns = 1.0;
    test_name = "held_flush";
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial chip_axi_clk = 1'b0;
  always @(posedge clk) chip_axi_clk <= ~chip_axi_clk;
  assign clk_phase = chip_axi_clk;

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %s cycle %0d time %0t: %s", test_name, cycle, $time, message);
    end
  endfunction

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    #(period_ns * 100000);
    fail("watchdog expired");
    finish_run();
  end

  // ===========================================================================
  // Expected history lines
  // ===========================================================================

  // Compactor and line assembly of each enabled core
  typedef logic [65:0] record_t;

  bit          record_on      [CORES];
  bit          open_valid     [CORES];
  logic [57:0] open_trigger   [CORES];
  logic [7:0]  open_footprint [CORES];
  record_t     line_records   [CORES][$];
  logic [19:0] write_pointer  [CORES];
  logic [57:0] hist_base      [CORES];

  logic [511:0] expected_line    [logic [21:0]];
  logic [57:0]  expected_address [logic [21:0]];

  function automatic logic [57:0] line_address(int core, logic [19:0] pointer);
    return hist_base[core] + 58'(pointer & 20'((1 << HIST_SIZE) - 1));
  endfunction

  function automatic void close_line(int core);
    logic [511:0] line;
    logic [21:0]  key;
    line = '0;
    foreach (line_records[core][i]) line[66 * i +: 66] = line_records[core][i];
    line[481:462] = write_pointer[core];
    line[483:482] = 2'(core);
    line[486:484] = 3'(line_records[core].size());
    key = {2'(core), write_pointer[core]};
    expected_line[key] = line;
    expected_address[key] = line_address(core, write_pointer[core]);
    line_records[core].delete();
    write_pointer[core]++;
  endfunction

  function automatic void emit_record(int core);
    line_records[core].push_back({open_footprint[core], open_trigger[core]});
    open_valid[core] = 1'b0;
    if (line_records[core].size() == 7) close_line(core);
  endfunction

  function automatic void model_retire(int core, logic [57:0] block);
    logic [57:0] distance;
    if (!record_on[core]) return;
    distance = block - open_trigger[core];
    if (open_valid[core] && distance == '0) return;
    if (open_valid[core] && distance >= 58'd1 && distance <= 58'd8) begin
      open_footprint[core][distance - 58'd1] = 1'b1;
      return;
    end
    if (open_valid[core]) emit_record(core);
    open_valid[core] = 1'b1;
    open_trigger[core] = block;
    open_footprint[core] = '0;
  endfunction

  function automatic void model_flush();
    for (int core = 0; core < CORES; core++) begin
      if (open_valid[core]) emit_record(core);
      if (line_records[core].size() != 0) close_line(core);
    end
  endfunction

  // Reset of the clk domain
  function automatic void model_reset();
    for (int core = 0; core < CORES; core++) begin
      open_valid[core] = 1'b0;
      line_records[core].delete();
      write_pointer[core] = '0;
    end
    expected_line.delete();
    expected_address.delete();
  endfunction

  // Records of the streams that the cores miss on
  logic [57:0] history_trigger   [CORES][$];
  logic [7:0]  history_footprint [CORES][$];

  function automatic logic [7:0] footprint_of(int record);
    return (8'd1 << (record % 4)) | (8'd1 << (4 + (record + 1) % 4));
  endfunction

  function automatic logic [57:0] first_block(int core, int record);
    for (int j = 0; j < 8; j++) begin
      if (history_footprint[core][record][j]) return history_trigger[core][record] + 58'(j + 1);
    end
    return 'x;
  endfunction

  // ===========================================================================
  // Core ports
  // ===========================================================================

  logic [3:0]  retire_valid;
  logic [3:0]  retire_ready;
  logic [57:0] retire_addr    [CORES];
  logic [3:0]  miss_valid;
  logic [3:0]  miss_ready;
  logic [57:0] miss_addr      [CORES];
  logic [3:0]  prefetch_valid;
  logic [57:0] prefetch_addr  [CORES];
  logic [3:0]  prefetch_credit;
  logic [3:0]  core_link_up;
  logic [3:0]  core_peer;

  assign retire_ready   = {core3_retire_ready, core2_retire_ready, core1_retire_ready, core0_retire_ready};
  assign miss_ready     = {core3_miss_ready, core2_miss_ready, core1_miss_ready, core0_miss_ready};
  assign prefetch_valid = {core3_prefetch_valid, core2_prefetch_valid, core1_prefetch_valid,
                           core0_prefetch_valid};
  assign core_link_up   = {core3_link_up, core2_link_up, core1_link_up, core0_link_up};
  assign prefetch_addr[0] = core0_prefetch_addr;
  assign prefetch_addr[1] = core1_prefetch_addr;
  assign prefetch_addr[2] = core2_prefetch_addr;
  assign prefetch_addr[3] = core3_prefetch_addr;

  task automatic drive_cores();
    {core3_retire_valid, core2_retire_valid, core1_retire_valid, core0_retire_valid} = retire_valid;
    core0_retire_addr = retire_addr[0];
    core1_retire_addr = retire_addr[1];
    core2_retire_addr = retire_addr[2];
    core3_retire_addr = retire_addr[3];
    {core3_miss_valid, core2_miss_valid, core1_miss_valid, core0_miss_valid} = miss_valid;
    core0_miss_addr = miss_addr[0];
    core1_miss_addr = miss_addr[1];
    core2_miss_addr = miss_addr[2];
    core3_miss_addr = miss_addr[3];
    {core3_prefetch_credit, core2_prefetch_credit, core1_prefetch_credit, core0_prefetch_credit} = prefetch_credit;
    {core3_peer_up, core2_peer_up, core1_peer_up, core0_peer_up} = core_peer;
  endtask

  // ---------------------------------------------------------------------------
  // Retire channel
  // ---------------------------------------------------------------------------

  // Flood until ready falls, offer in every cycle, or work through the list
  typedef struct {
    int cycle;
    bit ready;
  } offer_t;

  logic [57:0] retire_list   [CORES][$];
  bit          retire_flood  [CORES];
  logic [57:0] flood_next    [CORES];
  int          stall_cycle   [CORES];
  bit          offer_on      [CORES];
  logic [57:0] offer_next    [CORES];
  offer_t      offer_log     [CORES][$];
  int          retires_taken [CORES];

  task automatic retire_step(int core);
    bit          offer;
    logic [57:0] block;
    offer = 1'b0;
    block = '0;
    if (retire_flood[core]) begin
      if (retire_ready[core]) begin
        offer = 1'b1;
        block = flood_next[core];
      end else begin
        retire_flood[core] = 1'b0;
        stall_cycle[core] = cycle;
      end
    end else if (offer_on[core]) begin
      offer = 1'b1;
      block = offer_next[core];
      offer_log[core].push_back('{cycle: cycle, ready: retire_ready[core]});
    end else if (retire_list[core].size() != 0) begin
      offer = 1'b1;
      block = retire_list[core][0];
    end
    retire_valid[core] = offer;
    if (offer) retire_addr[core] = block;
    if (offer && retire_ready[core]) begin
      retires_taken[core]++;
      model_retire(core, block);
      if (retire_flood[core]) flood_next[core] += 58'(STALL_STEP);
      else if (offer_on[core]) offer_next[core] += 58'(STALL_STEP);
      else void'(retire_list[core].pop_front());
    end
  endtask

  function automatic bit retires_done();
    for (int core = 0; core < CORES; core++) if (retire_list[core].size() != 0) return 1'b0;
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Miss channel
  // ---------------------------------------------------------------------------

  bit          miss_forced      [CORES];
  logic [57:0] miss_forced_addr [CORES];
  int          miss_edge        [CORES];

  task automatic miss_step(int core);
    miss_valid[core] = miss_forced[core];
    miss_addr[core] = miss_forced_addr[core];
    if (miss_forced[core] && miss_ready[core]) begin
      miss_forced[core] = 1'b0;
      miss_edge[core] = cycle;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Prefetch link
  // ---------------------------------------------------------------------------

  // The core registers link_up once and takes prefetch_valid while its own
  // peer_up is high. Credits go out only in active cycles. A stray pulse
  // goes out in its given cycle whatever the link state and is never
  // counted, since the block must ignore it.
  typedef struct {
    int          cycle;
    logic [57:0] block;
  } prefetch_t;

  bit        core_link_seen   [CORES];
  bit        core_peer_before [CORES];
  bit        core_grants_on   [CORES];
  int        core_credits     [CORES];
  int        core_granted     [CORES];
  int        core_single      [CORES];
  int        core_stray_at    [CORES];
  int        credit_return    [CORES][$];
  int        prefetches_seen  [CORES];
  prefetch_t prefetch_log     [CORES][$];

  task automatic core_step(int core);
    bit pulse;
    prefetch_credit[core] = 1'b0;
    if (prefetch_valid[core] && core_peer[core]) begin
      if (core_credits[core] == 0) begin
        fail($sformatf("core %0d prefetch of %h with no credit granted", core, prefetch_addr[core]));
      end else begin
        core_credits[core]--;
      end
      prefetches_seen[core]++;
      prefetch_log[core].push_back('{cycle: cycle, block: prefetch_addr[core]});
      if (core_grants_on[core]) credit_return[core].push_back(cycle + 2);
    end

    if (!(core_link_seen[core] && core_peer[core])) begin
      core_credits[core] = 0;
      core_granted[core] = 0;
      credit_return[core].delete();
    end else if (core_peer_before[core]) begin
      pulse = 1'b0;
      if (core_grants_on[core] && core_granted[core] < CORE_GRANTS) begin
        core_granted[core]++;
        pulse = 1'b1;
      end else if (core_grants_on[core] && credit_return[core].size() != 0
                   && credit_return[core][0] <= cycle) begin
        void'(credit_return[core].pop_front());
        pulse = 1'b1;
      end else if (core_single[core] > 0 && core_credits[core] < CORE_GRANTS) begin
        core_single[core]--;
        pulse = 1'b1;
      end
      if (pulse) begin
        core_credits[core]++;
        prefetch_credit[core] = 1'b1;
      end
    end

    if (cycle == core_stray_at[core]) prefetch_credit[core] = 1'b1;
    core_link_seen[core] = core_link_up[core];
    core_peer_before[core] = core_peer[core];
  endtask

  // ===========================================================================
  // Cache model
  // ===========================================================================

  // Same link rules as the cores, with 16 credits and stored lines
  typedef struct {
    int           due;
    logic [4:0]   tag;
    logic [511:0] data;
  } read_t;

  bit           cache_peer;
  bit           cache_link_seen;
  bit           cache_peer_before;
  bit           cache_grants_on;
  int           cache_credits;
  int           cache_single;
  int           cache_stray_at;
  read_t        cache_pending   [$];
  logic [511:0] cache_memory    [logic [57:0]];
  logic [511:0] written_line    [logic [21:0]];
  logic [57:0]  written_address [logic [21:0]];
  int           writes_seen;
  int           reads_seen;
  int           requests_seen;
  int           last_write;

  task automatic cache_step();
    logic [21:0] key;
    bit          pulse;
    cache_req_credit = 1'b0;
    cache_rsp_valid = 1'b0;
    if (cache_req_valid && cache_peer) begin
      requests_seen++;
      if (cache_credits == 0) begin
        fail($sformatf("cache %s of line address %h with no credit granted",
                       cache_req[63] ? "write" : "read", cache_req[57:0]));
      end else begin
        cache_credits--;
      end
      if (cache_req[63]) begin
        key = cache_wdata[483:462];
        if (cache_req[62:58] != '0) fail($sformatf("write with tag %0d", cache_req[62:58]));
        if (written_line.exists(key)) begin
          fail($sformatf("line core %0d pointer %0d written twice", key[21:20], key[19:0]));
        end
        written_line[key] = cache_wdata;
        written_address[key] = cache_req[57:0];
        cache_memory[cache_req[57:0]] = cache_wdata;
        writes_seen++;
        last_write = cycle;
      end else begin
        read_t entry;
        entry.due = cycle + READ_LATENCY;
        entry.tag = cache_req[62:58];
        entry.data = cache_memory.exists(cache_req[57:0]) ? cache_memory[cache_req[57:0]] : '1;
        cache_pending.push_back(entry);
        reads_seen++;
      end
    end

    if (!(cache_link_seen && cache_peer)) begin
      cache_credits = 0;
      cache_pending.delete();
    end else if (cache_peer_before) begin
      pulse = 1'b0;
      if (cache_grants_on && cache_credits < CACHE_GRANTS) begin
        pulse = 1'b1;
      end else if (cache_single > 0 && cache_credits < CACHE_GRANTS) begin
        cache_single--;
        pulse = 1'b1;
      end
      if (pulse) begin
        cache_credits++;
        cache_req_credit = 1'b1;
      end
    end
    if (cycle == cache_stray_at) cache_req_credit = 1'b1;

    if (cache_pending.size() != 0 && cache_pending[0].due <= cycle) begin
      cache_rsp_valid = 1'b1;
      cache_rsp_tag = cache_pending[0].tag;
      cache_rsp_data = cache_pending[0].data;
      void'(cache_pending.pop_front());
    end
    cache_link_seen = cache_link_up;
    cache_peer_before = cache_peer;
    cache_peer_up = cache_peer;
  endtask

  // ===========================================================================
  // Per-cycle models
  // ===========================================================================

  // The models act on the falling edge before edge n, with cycle = n. They
  // see what the block presents at edge n and drive what edge n samples.
  // Sequences change the models' settings at rising edges only.
  bit links_checked;
  bit link_before      [CORES + 1];
  int link_rise_edge   [CORES + 1];

  task automatic link_step();
    logic [CORES:0] up;
    up = {cache_link_up, core_link_up};
    for (int link = 0; link <= CORES; link++) begin
      if (up[link] && !link_before[link]) link_rise_edge[link] = cycle - 1;
      if (links_checked && !up[link]) begin
        fail(link == CORES ? "cache_link_up fell outside a reset"
                           : $sformatf("core%0d_link_up fell outside a reset", link));
      end
      link_before[link] = up[link];
    end
  endtask

  always @(negedge clk) begin
    cycle++;
    for (int core = 0; core < CORES; core++) begin
      retire_step(core);
      miss_step(core);
      core_step(core);
    end
    drive_cores();
    cache_step();
    link_step();
  end

  // ===========================================================================
  // AXI master
  // ===========================================================================

  // Inputs change at falling clk edges in the cycle after an AXI clock rise,
  // and handshakes are taken at falling edges just before a rise. Each access
  // returns at a rising clk edge.
  int write_response_edge;

  task automatic before_axi_rise();
    do @(negedge clk); while (chip_axi_clk != 1'b0);
  endtask

  task automatic after_axi_rise();
    do @(negedge clk); while (chip_axi_clk != 1'b1);
  endtask

  task automatic axi_write(logic [11:0] addr, logic [31:0] data);
    bit aw_done;
    bit w_done;
    bit aw_taken;
    bit w_taken;
    int waited;
    after_axi_rise();
    axi_awvalid = 1'b1;
    axi_awaddr  = addr;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_bready  = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    for (waited = 0; waited < 100 && !(aw_done && w_done); waited++) begin
      before_axi_rise();
      aw_taken = axi_awvalid && axi_awready;
      w_taken = axi_wvalid && axi_wready;
      after_axi_rise();
      if (aw_taken) begin
        axi_awvalid = 1'b0;
        aw_done = 1'b1;
      end
      if (w_taken) begin
        axi_wvalid = 1'b0;
        w_done = 1'b1;
      end
    end
    for (waited = 0; waited < 100; waited++) begin
      before_axi_rise();
      if (axi_bvalid) break;
    end
    @(posedge clk);
    write_response_edge = cycle;
    after_axi_rise();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    if (waited == 100) fail($sformatf("no response to the write of %h", addr));
    else if (axi_bresp != 2'b00) fail($sformatf("write of %h to %h answered %0d", data, addr, axi_bresp));
    @(posedge clk);
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
    int waited;
    after_axi_rise();
    axi_arvalid = 1'b1;
    axi_araddr  = addr;
    axi_rready  = 1'b1;
    for (waited = 0; waited < 100; waited++) begin
      before_axi_rise();
      if (axi_arready) break;
    end
    after_axi_rise();
    axi_arvalid = 1'b0;
    for (waited = 0; waited < 100; waited++) begin
      before_axi_rise();
      if (axi_rvalid) break;
    end
    data = axi_rdata;
    after_axi_rise();
    axi_rready = 1'b0;
    if (waited == 100) begin
      fail($sformatf("no response to the read of %h", addr));
      data = 'x;
    end else if (axi_rresp != 2'b00) begin
      fail($sformatf("read of %h answered %0d", addr, axi_rresp));
    end
    @(posedge clk);
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    axi_read(addr, data);
    if ((data & mask) !== value) fail($sformatf("%s: read %h, expected %h", what, data & mask, value));
  endtask

  // ===========================================================================
  // Sequence helpers
  // ===========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_until(int edge_number);
    while (cycle < edge_number) @(posedge clk);
  endtask

  function automatic bit links_up();
    return cache_link_up && core_link_up == 4'hF;
  endfunction

  task automatic power_on();
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    wait_cycles(12);
    #(period_ns * 0.25) rst_axi_n = 1'b1;
    wait_cycles(1);
    #(period_ns * 0.25) rst_n = 1'b1;
    for (int i = 0; i < 64 && !links_up(); i++) wait_cycles(1);
    if (!links_up()) fail("links not up after reset");
    wait_cycles(4);
    links_checked = 1'b1;
    $asserton;
  endtask

  task automatic configure(int lookahead);
    for (int core = 0; core < CORES; core++) begin
      hist_base[core] = (58'(core + 1) << 40) | 58'h00_FFFF_FF00;
      axi_write(REG_HIST_BASE_LO + 12'(8 * core), hist_base[core][31:0]);
      axi_write(REG_HIST_BASE_HI + 12'(8 * core), 32'(hist_base[core][57:32]));
    end
    axi_write(REG_HIST_SIZE, 32'(HIST_SIZE));
    axi_write(REG_TIMEOUT, 32'd0);
    axi_write(REG_LOOKAHEAD, 32'(lookahead));
  endtask

  task automatic wait_retires(int limit);
    for (int i = 0; i < limit && !retires_done(); i++) wait_cycles(1);
    if (!retires_done()) fail("retires not accepted");
  endtask

  task automatic flush();
    model_flush();
    axi_write(REG_CTRL, CTRL_DEFAULT | CTRL_FLUSH);
  endtask

  // Expected lines written, then 200 quiet cycles
  task automatic wait_writes(int limit);
    int start;
    start = cycle;
    while (cycle - start < limit
           && !(writes_seen >= expected_line.size() && cycle - last_write >= 200)) begin
      wait_cycles(1);
    end
  endtask

  // No prefetch or read for gap cycles
  task automatic wait_quiet(int gap, int limit);
    int last;
    int quiet;
    int total;
    quiet = 0;
    last = -1;
    for (int i = 0; i < limit && quiet < gap; i++) begin
      wait_cycles(1);
      total = reads_seen + prefetches_seen.sum();
      if (total == last && cache_pending.size() == 0) quiet++;
      else quiet = 0;
      last = total;
    end
    if (quiet < gap) fail("prefetches and reads did not stop");
  endtask

  function automatic bit misses_pending();
    for (int core = 0; core < CORES; core++) if (miss_forced[core]) return 1'b1;
    return 1'b0;
  endfunction

  // One miss per listed core
  task automatic force_misses(logic [3:0] cores, logic [57:0] blocks [CORES]);
    for (int core = 0; core < CORES; core++) begin
      if (!cores[core]) continue;
      miss_forced_addr[core] = blocks[core];
      miss_forced[core] = 1'b1;
    end
    for (int i = 0; i < 100 && misses_pending(); i++) wait_cycles(1);
    for (int core = 0; core < CORES; core++) begin
      if (miss_forced[core]) fail($sformatf("core %0d miss not accepted", core));
      miss_forced[core] = 1'b0;
    end
  endtask

  // Retires of one record
  function automatic void add_record(int core, logic [57:0] trigger, logic [7:0] footprint);
    history_trigger[core].push_back(trigger);
    history_footprint[core].push_back(footprint);
    retire_list[core].push_back(trigger);
    for (int j = 0; j < 8; j++) if (footprint[j]) retire_list[core].push_back(trigger + 58'(j + 1));
  endfunction

  // ===========================================================================
  // Checks
  // ===========================================================================

  // Every line is written once, to its own region slot, as assembled.
  task automatic check_lines();
    int missing;
    missing = 0;
    foreach (expected_line[key]) begin
      if (!written_line.exists(key)) begin
        missing++;
        if (missing <= 5) fail($sformatf("line core %0d pointer %0d never written", key[21:20], key[19:0]));
      end else begin
        if (written_address[key] !== expected_address[key]) begin
          fail($sformatf("line core %0d pointer %0d written at %h, expected %h", key[21:20], key[19:0],
                         written_address[key], expected_address[key]));
        end
        if (written_line[key] !== expected_line[key]) begin
          fail($sformatf("line core %0d pointer %0d holds %0d records, expected %0d: %h, expected %h",
                         key[21:20], key[19:0], written_line[key][486:484], expected_line[key][486:484],
                         written_line[key], expected_line[key]));
        end
      end
    end
    foreach (written_line[key]) begin
      if (!expected_line.exists(key)) begin
        fail($sformatf("unexpected line core %0d pointer %0d at %h", key[21:20], key[19:0], written_address[key]));
      end
    end
    if (missing != 0) fail($sformatf("%0d of %0d lines never written", missing, expected_line.size()));
  endtask

  // Records in the written lines of one core
  function automatic int records_written(int core);
    int count;
    count = 0;
    foreach (written_line[key]) if (key[21:20] == 2'(core)) count += int'(written_line[key][486:484]);
    return count;
  endfunction

  // Records in the expected lines of one core
  function automatic int records_expected(int core);
    int count;
    count = 0;
    foreach (expected_line[key]) if (key[21:20] == 2'(core)) count += int'(expected_line[key][486:484]);
    return count;
  endfunction

  task automatic check_counters(int lines_dropped);
    expect_register(REG_LINES_WRITTEN, 32'hFFFF_FFFF, 32'(writes_seen), "LINES_WRITTEN");
    expect_register(REG_LINES_DROPPED, 32'hFFFF_FFFF, 32'(lines_dropped), "LINES_DROPPED");
    for (int core = 0; core < CORES; core++) begin
      expect_register(REG_RETIRES + 12'(4 * core), 32'hFFFF_FFFF, 32'(retires_taken[core]),
                      $sformatf("RETIRES[%0d]", core));
      expect_register(REG_PREFETCHES + 12'(4 * core), 32'hFFFF_FFFF, 32'(prefetches_seen[core]),
                      $sformatf("PREFETCHES[%0d]", core));
    end
  endtask

  // ===========================================================================
  // Held retire
  // ===========================================================================

  // Drops the cache's credits by a short link drop and lets one core flood
  // until it stalls with every line register and queue row full.
  task automatic stall(int core);
    cache_grants_on = 1'b0;
    cache_peer = 1'b0;
    wait_cycles(DOWN_CYCLES);
    cache_peer = 1'b1;
    wait_cycles(8);
    flood_next[core] = (58'(core + 1) << 44) + 58'h0055_0000;
    retire_flood[core] = 1'b1;
    for (int i = 0; i < 1000 && retire_flood[core]; i++) wait_cycles(1);
    if (retire_flood[core]) begin
      fail($sformatf("core %0d never stalled", core));
      retire_flood[core] = 1'b0;
    end
    $display("core %0d stalled at cycle %0d after %0d retires", core, stall_cycle[core], retires_taken[core]);
    if (retires_taken[core] != STALL_RETIRES) begin
      fail($sformatf("core %0d accepted %0d retires before it stalled, expected %0d",
                     core, retires_taken[core], STALL_RETIRES));
    end
    wait_cycles(STALL_CYCLES);
    if (retire_ready[core]) fail($sformatf("core %0d ready again with no request credit", core));
    expect_register(REG_STATUS, 32'h0000_FF00, 32'(STALL_QUEUED) << 8, "lines queued with the core stalled");
  endtask

  task automatic report_last_line(int core);
    logic [21:0] key;
    key = {2'(core), 20'(STALL_LINES - 1)};
    $display("core %0d: %0d lines written, %0d records of %0d; last line %0s",
             core, writes_seen, records_written(core), records_expected(core),
             written_line.exists(key) ? $sformatf("holds %0d records", written_line[key][486:484])
                                      : "never written");
    if (expected_line.size() != STALL_LINES) begin
      fail($sformatf("model closed %0d lines, expected %0d", expected_line.size(), STALL_LINES));
    end
  endtask

  task automatic run_held_flush();
    int core;
    core = 1;
    cache_grants_on = 1'b1;
    power_on();
    configure(8);
    stall(core);

    // flush while stalled, credits later
    wait_until(stall_cycle[core] + 50);
    flush();
    wait_cycles(100);
    cache_grants_on = 1'b1;
    wait_writes(2000);
    report_last_line(core);
    check_lines();
    expect_register(REG_STATUS, 32'h0000_FF00, 32'h0, "lines queued at the end");
    check_counters(0);
  endtask

  task automatic run_held_disable();
    int core;
    core = 2;
    cache_grants_on = 1'b1;
    power_on();
    configure(8);
    stall(core);

    // core 2 off while stalled, credits, then on again and a flush
    axi_write(REG_CTRL, 32'h0000_00B1);
    wait_cycles(50);
    cache_grants_on = 1'b1;
    wait_cycles(300);
    axi_write(REG_CTRL, CTRL_DEFAULT);
    flush();
    wait_writes(2000);
    report_last_line(core);
    check_lines();
    check_counters(0);
  endtask

  task automatic run_disabled_ready();
    int core;
    int taken;
    int late_low;
    int first_low;
    core = 0;
    cache_grants_on = 1'b1;
    power_on();
    configure(8);
    stall(core);

    // core 0 off, then a new retire offered in every cycle
    axi_write(REG_CTRL, 32'h0000_00E1);
    record_on[core] = 1'b0;
    offer_next[core] = flood_next[core] + 58'h0100_0000;
    taken = retires_taken[core];
    offer_on[core] = 1'b1;
    wait_cycles(100);
    offer_on[core] = 1'b0;
    taken = retires_taken[core] - taken;
    late_low = 0;
    first_low = -1;
    foreach (offer_log[core][i]) begin
      if (!offer_log[core][i].ready && offer_log[core][i].cycle > write_response_edge + 2) begin
        late_low++;
        if (first_low < 0) first_low = offer_log[core][i].cycle;
      end
    end
    $display("core %0d disabled: CTRL answered at edge %0d, %0d retires offered from edge %0d, %0d accepted",
             core, write_response_edge, offer_log[core].size(),
             offer_log[core].size() != 0 ? offer_log[core][0].cycle : -1, taken);
    if (offer_log[core].size() != 100) fail($sformatf("%0d retires offered, expected 100", offer_log[core].size()));
    if (late_low != 0) begin
      fail($sformatf("core %0d retire_ready low in %0d cycles while disabled, first at edge %0d",
                     core, late_low, first_low));
    end
    wait_cycles(20);
    expect_register(REG_RETIRES + 12'(4 * core), 32'hFFFF_FFFF, 32'(STALL_RETIRES + taken),
                    "RETIRES[0] after the retires of the disabled core");

    // on again, credits and a flush
    axi_write(REG_CTRL, CTRL_DEFAULT);
    record_on[core] = 1'b1;
    cache_grants_on = 1'b1;
    wait_cycles(100);
    flush();
    wait_writes(2000);
    report_last_line(core);
    check_lines();
    check_counters(0);
  endtask

  // ===========================================================================
  // Credits in cycles that are not active
  // ===========================================================================

  // Lines of seven records with two footprint blocks each
  function automatic void add_lines(int core, logic [57:0] start, int lines);
    for (int record = 0; record < 7 * lines; record++) begin
      add_record(core, start + 58'(64 * record), footprint_of(record));
    end
  endfunction

  function automatic logic [57:0] history_start(int core, int set);
    return (58'(core + 1) << 44) + (58'(set) << 28) + 58'h0123_4000;
  endfunction

  // Each core misses on record 0 of the given line while it holds no
  // credit, then gets one credit in an active cycle.
  task automatic miss_without_credit(string what, int line);
    logic [57:0] blocks [CORES];
    int          count_before [CORES];
    int          stray [CORES];
    int          granted [CORES];
    for (int core = 0; core < CORES; core++) begin
      blocks[core] = history_trigger[core][7 * line];
      count_before[core] = prefetches_seen[core];
    end
    force_misses(4'hF, blocks);
    wait_cycles(80);
    for (int core = 0; core < CORES; core++) begin
      stray[core] = prefetches_seen[core] - count_before[core];
      if (stray[core] != 0) begin
        fail($sformatf("%s: core %0d received %0d prefetches with no credit granted", what, core, stray[core]));
      end
    end

    // one credit in an active cycle
    for (int core = 0; core < CORES; core++) begin
      count_before[core] = prefetches_seen[core];
      core_single[core] = 1;
    end
    wait_cycles(40);
    for (int core = 0; core < CORES; core++) begin
      granted[core] = prefetches_seen[core] - count_before[core];
      if (granted[core] != 1) begin
        fail($sformatf("%s: core %0d received %0d prefetches on one credit, expected 1", what, core, granted[core]));
      end else if (stray[core] == 0 && prefetch_log[core][$].block !== first_block(core, 7 * line)) begin
        fail($sformatf("%s: core %0d prefetch of %h, expected %h", what, core,
                       prefetch_log[core][$].block, first_block(core, 7 * line)));
      end
      core_single[core] = 0;
    end
    $display("%s: prefetches with no credit %0d %0d %0d %0d, on one credit %0d %0d %0d %0d", what,
             stray[0], stray[1], stray[2], stray[3], granted[0], granted[1], granted[2], granted[3]);
  endtask

  task automatic run_credit_core();
    cache_grants_on = 1'b1;
    core_peer = 4'hF;
    power_on();
    configure(2);
    for (int core = 0; core < CORES; core++) add_lines(core, history_start(core, 1), CORE_TRIES);
    wait_retires(2000);
    flush();
    wait_writes(2000);
    check_lines();

    // Each try drops every core's link for six cycles and raises peer_up
    // with a credit pulse in the same cycle.
    for (int attempt = 0; attempt < CORE_TRIES; attempt++) begin
      core_peer = 4'h0;
      wait_cycles(DOWN_CYCLES);
      core_peer = 4'hF;
      for (int core = 0; core < CORES; core++) core_stray_at[core] = cycle + 1;
      wait_cycles(2);
      $display("try %0d: peer_up rises with a credit pulse in cycle %0d", attempt, core_stray_at[0]);
      miss_without_credit($sformatf("try %0d", attempt), attempt);
    end
    check_counters(0);
  endtask

  task automatic run_credit_cache();
    int count_before;
    int core;
    cache_grants_on = 1'b1;
    power_on();
    configure(8);

    // Each try drops the cache link for six cycles and raises cache_peer_up
    // with a credit pulse in the same cycle. A line of four records then
    // closes at a flush.
    cache_grants_on = 1'b0;
    for (int attempt = 0; attempt < CACHE_TRIES; attempt++) begin
      int stray;
      int granted;
      core = attempt % CORES;
      cache_peer = 1'b0;
      wait_cycles(DOWN_CYCLES);
      cache_peer = 1'b1;
      cache_stray_at = cycle + 1;
      wait_cycles(2);
      count_before = requests_seen;
      for (int record = 0; record < 4; record++) begin
        add_record(core, history_start(core, 2 + attempt) + 58'(64 * record), footprint_of(record));
      end
      wait_retires(200);
      flush();
      wait_cycles(60);
      stray = requests_seen - count_before;
      if (stray != 0) fail($sformatf("try %0d: %0d cache requests with no credit granted", attempt, stray));

      // one credit in an active cycle, which the closed line takes
      count_before = requests_seen;
      cache_single = 1;
      wait_cycles(40);
      granted = requests_seen - count_before;
      if (granted != 1 - stray) begin
        fail($sformatf("try %0d: %0d cache requests on one credit, expected %0d", attempt, granted, 1 - stray));
      end
      cache_single = 0;
      $display("try %0d: cache_peer_up rises with a credit pulse in cycle %0d, requests with no credit %0d, on one credit %0d",
               attempt, cache_stray_at, stray, granted);
    end
    check_lines();
    check_counters(0);
  endtask

  // Resets the clk domain for RESET_EDGES edges. Edge a is the first that
  // samples rst_n low and edge b the first that samples it high again.
  task automatic reset_clk_domain(output int edge_a, output int edge_b);
    links_checked = 1'b0;
    @(posedge clk);
    edge_a = cycle + 1;
    #(period_ns * 0.3) rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge clk);
    edge_b = cycle + 1;
    #(period_ns * 0.3) rst_n = 1'b1;
  endtask

  // A reset clears the engines, the line cache's valid bits and the write
  // pointers, so each try records its history again after the reset. The
  // cache grants credits for that only after the check that nothing went
  // out on its stray pulse, and the cores hold none.
  task automatic run_credit_reset();
    int edge_a;
    int edge_b;
    int count_before;
    core_peer = 4'hF;
    cache_grants_on = 1'b0;
    power_on();
    for (int attempt = 0; attempt < RESET_TRIES; attempt++) begin
      reset_clk_domain(edge_a, edge_b);
      for (int core = 0; core < CORES; core++) core_stray_at[core] = edge_b + 2;
      cache_stray_at = edge_b + 2;
      wait_until(edge_b + 6);
      if (!links_up()) fail($sformatf("try %0d: links not up after the reset", attempt));
      for (int link = 0; link <= CORES; link++) begin
        if (link_rise_edge[link] != edge_b + 2) begin
          fail($sformatf("try %0d: %s rose at edge b+%0d", attempt,
                         link == CORES ? "cache_link_up" : $sformatf("core%0d_link_up", link),
                         link_rise_edge[link] - edge_b));
        end
      end
      $display("try %0d: rst_n low at edges %0d to %0d, b = %0d; credit pulses in cycle %0d (b+2), link_up high from edge %0d and first sampled high by the peers at edge %0d, %0d edge after the pulse",
               attempt, edge_a, edge_b - 1, edge_b, cache_stray_at, link_rise_edge[CORES],
               link_rise_edge[CORES] + 1, link_rise_edge[CORES] + 1 - cache_stray_at);
      links_checked = 1'b1;

      // history after the reset, first with no cache credit
      model_reset();
      writes_seen = 0;
      for (int core = 0; core < CORES; core++) begin
        retires_taken[core] = 0;
        prefetches_seen[core] = 0;
      end
      written_line.delete();
      written_address.delete();
      for (int core = 0; core < CORES; core++) begin
        history_trigger[core].delete();
        history_footprint[core].delete();
      end
      configure(2);
      count_before = requests_seen;
      for (int core = 0; core < CORES; core++) add_lines(core, history_start(core, 16 + attempt), 1);
      wait_retires(200);
      flush();
      wait_cycles(60);
      $display("try %0d: cache requests with no credit %0d", attempt, requests_seen - count_before);
      if (requests_seen != count_before) begin
        fail($sformatf("try %0d: %0d cache requests with no credit granted since the reset",
                       attempt, requests_seen - count_before));
      end
      cache_grants_on = 1'b1;
      wait_writes(1000);
      check_lines();

      // misses with no core credit
      miss_without_credit($sformatf("try %0d", attempt), 0);
      cache_grants_on = 1'b0;
      check_counters(0);
    end
  endtask

  // ===========================================================================
  // Latency of a new stream matched past the window
  // ===========================================================================

  function automatic logic [7:0] index_hash(logic [57:0] block);
    return block[7:0] ^ block[15:8] ^ block[23:16] ^ block[31:24]
         ^ block[39:32] ^ block[47:40] ^ block[55:48] ^ {6'b0, block[57:56]};
  endfunction

  function automatic logic [13:0] tag_hash(logic [57:0] block);
    return block[21:8] ^ block[35:22] ^ block[49:36] ^ {6'b0, block[57:50]};
  endfunction

  function automatic bit was_prefetched(int core, logic [57:0] block);
    foreach (prefetch_log[core][i]) if (prefetch_log[core][i].block == block) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit record_prefetched(int core, int record, bit whole);
    int found;
    int blocks;
    found = int'(was_prefetched(core, history_trigger[core][record]));
    blocks = 1;
    for (int j = 0; j < 8; j++) begin
      if (!history_footprint[core][record][j]) continue;
      found += int'(was_prefetched(core, history_trigger[core][record] + 58'(j + 1)));
      blocks++;
    end
    return whole ? found == blocks : found != 0;
  endfunction

  // Edges from the miss on a record's trigger to its first prefetch
  task automatic measure_stream(int record, string what, output int latency);
    int          core;
    int          hits;
    int          reads;
    logic [31:0] hits_after;
    logic [57:0] blocks [CORES];
    core = ALIAS_CORE;
    axi_read(REG_LINE_CACHE_HITS, hits_after);
    hits = int'(hits_after);
    reads = reads_seen;
    prefetch_log[core].delete();
    blocks[core] = history_trigger[core][record];
    force_misses(4'(1 << core), blocks);
    for (int i = 0; i < 100 && prefetch_log[core].size() == 0; i++) wait_cycles(1);
    latency = -1;
    if (prefetch_log[core].size() == 0) begin
      fail($sformatf("%s: no prefetch after the miss", what));
    end else begin
      latency = prefetch_log[core][0].cycle - miss_edge[core];
      $display("%s: miss on record %0d accepted at edge %0d, first prefetch %h sampled at edge %0d, E0 + %0d",
               what, record, miss_edge[core], prefetch_log[core][0].block, prefetch_log[core][0].cycle, latency);
      if (prefetch_log[core][0].block !== first_block(core, record)) begin
        fail($sformatf("%s: first prefetch %h, expected %h", what, prefetch_log[core][0].block,
                       first_block(core, record)));
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("%s: first prefetch at E0 + %0d, limit E0 + %0d", what, latency, LATENCY_LIMIT));
      end
    end
    wait_quiet(100, 2000);
    axi_read(REG_LINE_CACHE_HITS, hits_after);
    if (reads_seen != reads) fail($sformatf("%s: %0d cache reads, expected a line cache hit", what, reads_seen - reads));
    if (int'(hits_after) == hits) fail($sformatf("%s: LINE_CACHE_HITS unchanged", what));
  endtask

  task automatic run_alias_depth();
    int          core;
    int          ordinary;
    int          alias_latency;
    logic [57:0] start;
    logic [57:0] blocks [CORES];
    core = ALIAS_CORE;
    cache_grants_on = 1'b1;
    core_grants_on = '{default: 1'b1};
    core_peer = 4'hF;
    power_on();
    configure(15);
    $display("engine window of %0d records", ipf_pkg::DEPTH);

    // Lines X, X+1 and X+2. Record 6 of X takes the index and tag of
    // record 0 at another address.
    start = history_start(core, 3);
    for (int record = 0; record < 21; record++) begin
      add_record(core, record == 6 ? start ^ ALIAS_FLIP : start + 58'(64 * record), footprint_of(record));
    end
    if (index_hash(history_trigger[core][6]) != index_hash(history_trigger[core][0])
        || tag_hash(history_trigger[core][6]) != tag_hash(history_trigger[core][0])
        || history_trigger[core][6] == history_trigger[core][0]) begin
      fail("record 6 does not alias record 0");
    end
    if (index_hash(history_trigger[core][7]) == index_hash(history_trigger[core][0])
        || index_hash(history_trigger[core][14]) == index_hash(history_trigger[core][0])) begin
      fail("a later line's index entry replaces that of line X");
    end
    if (ipf_pkg::DEPTH > 6) fail("record 6 lies inside the engine window");
    wait_retires(500);
    flush();
    wait_writes(1000);
    check_lines();

    // stream from the cache through 15 records
    blocks[core] = history_trigger[core][0];
    force_misses(4'(1 << core), blocks);
    wait_quiet(100, 2000);
    if (!record_prefetched(core, 14, 1'b1) || record_prefetched(core, 15, 1'b0)) begin
      fail("the first stream did not end with record 14");
    end
    $display("first stream: %0d prefetches, %0d reads", prefetch_log[core].size(), reads_seen);

    // ordinary new stream at record 0, then the alias at record 6
    measure_stream(0, "record 0 on a line cache hit", ordinary);
    measure_stream(6, "record 6 on a line cache hit", alias_latency);
    $display("FIGURE new_stream_latency_cycles %0d", ordinary);
    $display("FIGURE alias_latency_cycles %0d", alias_latency);
    check_counters(0);
  endtask

  // ===========================================================================
  // Same blocks on four cores
  // ===========================================================================

  function automatic logic [57:0] shared_start(int stream);
    return (58'h5 << 44) + (58'(stream) << 28) + 58'h0123_4000;
  endfunction

  // 8 to 5 footprint bits
  function automatic logic [7:0] wide_footprint(int record);
    return 8'hFF >> (record % 4);
  endfunction

  // Blocks of one stream from a miss on record 0, from the core's own history
  typedef logic [57:0] block_list_t [$];

  function automatic block_list_t stream_blocks(int core, int stream);
    block_list_t blocks;
    int          first;
    first = stream * 7 * SHARED_LINES;
    for (int record = first; record < first + SHARED_LOOKAHEAD; record++) begin
      if (record != first) blocks.push_back(history_trigger[core][record]);
      for (int j = 0; j < 8; j++) begin
        if (history_footprint[core][record][j]) blocks.push_back(history_trigger[core][record] + 58'(j + 1));
      end
    end
    return blocks;
  endfunction

  // Misses on one block, one core every stagger cycles, in the given order
  task automatic staggered_misses(int order [CORES], int stagger, logic [57:0] block);
    for (int step = 0; step < CORES; step++) begin
      miss_forced_addr[order[step]] = block;
      miss_forced[order[step]] = 1'b1;
      if (step < CORES - 1) wait_cycles(stagger);
    end
    for (int i = 0; i < 100 && misses_pending(); i++) wait_cycles(1);
    for (int step = 0; step < CORES; step++) begin
      if (miss_forced[order[step]]) fail($sformatf("core %0d miss not accepted", order[step]));
      miss_forced[order[step]] = 1'b0;
      if (miss_edge[order[step]] - miss_edge[order[0]] != step * stagger) begin
        fail($sformatf("core %0d miss accepted at edge %0d, %0d after core %0d, expected %0d", order[step],
                       miss_edge[order[step]], miss_edge[order[step]] - miss_edge[order[0]], order[0],
                       step * stagger));
      end
    end
  endtask

  // The four cores record the same blocks and miss on the same trigger a few
  // cycles apart, in rising and in falling core order, so that every core
  // looks up blocks that the filter holds for other cores. No core repeats a
  // block of its own, so nothing is a duplicate.
  task automatic run_shared_blocks();
    int          order [CORES];
    int          stagger;
    int          expected_total;
    block_list_t blocks [CORES];
    logic [57:0] trigger;
    logic [57:0] other;
    bit          seen [logic [57:0]];
    cache_grants_on = 1'b1;
    core_grants_on = '{default: 1'b1};
    core_peer = 4'hF;
    power_on();
    configure(SHARED_LOOKAHEAD);

    // identical histories
    for (int stream = 0; stream < SHARED_STREAMS; stream++) begin
      for (int record = 0; record < 7 * SHARED_LINES; record++) begin
        for (int core = 0; core < CORES; core++) begin
          add_record(core, shared_start(stream) + 58'(64 * record), wide_footprint(record));
        end
      end
    end
    for (int stream = 0; stream < SHARED_STREAMS; stream++) begin
      trigger = shared_start(stream);
      for (int line = 0; line < SHARED_STREAMS * SHARED_LINES; line++) begin
        other = history_trigger[0][7 * line];
        if (other != trigger && index_hash(other) == index_hash(trigger)) begin
          fail($sformatf("stream %0d shares its index entry with line %0d", stream, line));
        end
      end
    end
    wait_retires(3000);
    flush();
    wait_writes(3000);
    check_lines();

    // one stream per stagger and order
    expected_total = 0;
    seen.delete();
    for (int stream = 0; stream < SHARED_STREAMS; stream++) begin
      stagger = 1 + stream / 2;
      for (int step = 0; step < CORES; step++) order[step] = stream % 2 == 0 ? step : CORES - 1 - step;
      for (int core = 0; core < CORES; core++) begin
        blocks[core] = stream_blocks(core, stream);
        prefetch_log[core].delete();
      end
      foreach (blocks[0][i]) begin
        if (seen.exists(blocks[0][i])) fail($sformatf("stream %0d repeats block %h", stream, blocks[0][i]));
        seen[blocks[0][i]] = 1'b1;
      end
      expected_total += blocks[0].size();

      staggered_misses(order, stagger, shared_start(stream));
      wait_quiet(100, 3000);

      for (int core = 0; core < CORES; core++) begin
        int mismatch;
        mismatch = -1;
        foreach (blocks[core][i]) begin
          if (i >= prefetch_log[core].size() || prefetch_log[core][i].block !== blocks[core][i]) begin
            mismatch = i;
            break;
          end
        end
        if (mismatch >= 0) begin
          fail($sformatf("stream %0d: core %0d prefetch %0d is %s, expected %h", stream, core, mismatch,
                         mismatch < prefetch_log[core].size() ? $sformatf("%h", prefetch_log[core][mismatch].block)
                                                              : "missing",
                         blocks[core][mismatch]));
        end else if (prefetch_log[core].size() != blocks[core].size()) begin
          fail($sformatf("stream %0d: core %0d received %0d prefetches, expected %0d", stream, core,
                         prefetch_log[core].size(), blocks[core].size()));
        end
      end
      $display("stream %0d: cores %0d %0d %0d %0d miss %0d cycles apart, %0d %0d %0d %0d of %0d blocks",
               stream, order[0], order[1], order[2], order[3], stagger, prefetch_log[0].size(),
               prefetch_log[1].size(), prefetch_log[2].size(), prefetch_log[3].size(), blocks[0].size());
    end

    for (int core = 0; core < CORES; core++) begin
      if (prefetches_seen[core] != expected_total) begin
        fail($sformatf("core %0d received %0d prefetches in all, expected %0d", core, prefetches_seen[core],
                       expected_total));
      end
    end
    expect_register(REG_DUPLICATES, 32'hFFFF_FFFF, 32'h0, "DUPLICATES");
    check_counters(0);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    $assertoff;
    quiet_inputs();
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    cycle = 0;
    errors = 0;
    links_checked = 1'b0;
    retire_valid = '0;
    miss_valid = '0;
    prefetch_credit = '0;
    core_peer = '0;
    cache_peer = 1'b1;
    cache_link_seen = 1'b0;
    cache_peer_before = 1'b0;
    cache_grants_on = 1'b0;
    cache_credits = 0;
    cache_single = 0;
    cache_stray_at = -1;
    writes_seen = 0;
    reads_seen = 0;
    requests_seen = 0;
    last_write = 0;
    write_response_edge = -1;
    for (int link = 0; link <= CORES; link++) begin
      link_before[link] = 1'b0;
      link_rise_edge[link] = -1;
    end
    for (int core = 0; core < CORES; core++) begin
      record_on[core] = 1'b1;
      open_valid[core] = 1'b0;
      open_trigger[core] = '0;
      open_footprint[core] = '0;
      write_pointer[core] = '0;
      hist_base[core] = '0;
      retire_addr[core] = '0;
      miss_addr[core] = '0;
      retire_flood[core] = 1'b0;
      flood_next[core] = '0;
      stall_cycle[core] = -1;
      offer_on[core] = 1'b0;
      offer_next[core] = '0;
      retires_taken[core] = 0;
      miss_forced[core] = 1'b0;
      miss_forced_addr[core] = '0;
      miss_edge[core] = -1;
      core_link_seen[core] = 1'b0;
      core_peer_before[core] = 1'b0;
      core_grants_on[core] = 1'b0;
      core_credits[core] = 0;
      core_granted[core] = 0;
      core_single[core] = 0;
      core_stray_at[core] = -1;
      prefetches_seen[core] = 0;
    end

    wait_cycles(1);
    $display("run %s, clk period %0.3f ns", test_name, period_ns);
    case (test_name)
      "held_flush":     run_held_flush();
      "held_disable":   run_held_disable();
      "disabled_ready": run_disabled_ready();
      "credit_core":    run_credit_core();
      "credit_cache":   run_credit_cache();
      "credit_reset":   run_credit_reset();
      "alias_depth":    run_alias_depth();
      "shared_blocks":  run_shared_blocks();
      default:          fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
