// =============================================================================
// ipf_axi_slave.sv : AXI4-Lite front end on the divided clock
// =============================================================================

module ipf_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        scan_en,

  // AXI4-Lite
  input  logic        axi_awvalid,
  output logic        axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // Requests to the clk domain
  output logic        request_toggle,
  output logic        request_write,
  output logic [9:0]  request_word,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        ack_toggle,
  input  logic        ack_error,
  input  logic [31:0] ack_rdata
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        aw_held_q;
  logic        w_held_q;
  logic        ar_held_q;
  logic [9:0]  aw_word_q;
  logic [9:0]  ar_word_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strobe_q;
  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        busy_q;
  logic        toggle_q;
  logic        write_q;
  logic [9:0]  word_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  // ---------------------------------------------------------------------------
  // Port gates and handshakes
  // ---------------------------------------------------------------------------

  assign axi_awready = awready_q & ~axi_reset;
  assign axi_wready  = wready_q & ~axi_reset;
  assign axi_arready = arready_q & ~axi_reset;
  assign axi_bvalid  = bvalid_q & ~axi_reset;
  assign axi_rvalid  = rvalid_q & ~axi_reset;
  assign axi_bresp   = bresp_q;
  assign axi_rresp   = rresp_q;
  assign axi_rdata   = rdata_q;

  logic aw_fire;
  logic w_fire;
  logic ar_fire;
  logic b_fire;
  logic r_fire;

  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire  = axi_wvalid & axi_wready;
  assign ar_fire = axi_arvalid & axi_arready;
  assign b_fire  = axi_bvalid & axi_bready;
  assign r_fire  = axi_rvalid & axi_rready;

  // ---------------------------------------------------------------------------
  // Transaction control
  // ---------------------------------------------------------------------------

  // One transaction at a time. A write goes first when both are ready.
  logic idle;
  logic start_write;
  logic start_read;
  logic done;

  assign idle        = ~busy_q & ~bvalid_q & ~rvalid_q;
  assign start_write = idle & aw_held_q & w_held_q;
  assign start_read  = idle & ~start_write & ar_held_q;
  assign done        = busy_q & (ack_toggle == toggle_q);

  logic aw_held_d;
  logic w_held_d;
  logic ar_held_d;

  assign aw_held_d = (aw_held_q | aw_fire) & ~b_fire;
  assign w_held_d  = (w_held_q | w_fire) & ~b_fire;
  assign ar_held_d = (ar_held_q | ar_fire) & ~r_fire;

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      aw_held_q <= 1'b0;
      w_held_q  <= 1'b0;
      ar_held_q <= 1'b0;
      awready_q <= 1'b1;
      wready_q  <= 1'b1;
      arready_q <= 1'b1;
      busy_q    <= 1'b0;
      toggle_q  <= 1'b0;
      bvalid_q  <= 1'b0;
      rvalid_q  <= 1'b0;
      bresp_q   <= RESP_OKAY;
      rresp_q   <= RESP_OKAY;
    end else begin
      aw_held_q <= aw_held_d;
      w_held_q  <= w_held_d;
      ar_held_q <= ar_held_d;
      awready_q <= ~aw_held_d;
      wready_q  <= ~w_held_d;
      arready_q <= ~ar_held_d;
      if (start_write || start_read) begin
        busy_q   <= 1'b1;
        toggle_q <= ~toggle_q;
      end else if (done) begin
        busy_q <= 1'b0;
      end
      if (done) begin
        bresp_q <= ack_error ? RESP_SLVERR : RESP_OKAY;
        rresp_q <= ack_error ? RESP_SLVERR : RESP_OKAY;
      end
      if (done && write_q) begin
        bvalid_q <= 1'b1;
      end else if (b_fire) begin
        bvalid_q <= 1'b0;
      end
      if (done && !write_q) begin
        rvalid_q <= 1'b1;
      end else if (r_fire) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------

  logic aw_clk;
  logic w_clk;
  logic ar_clk;
  logic request_clk;
  logic rdata_clk;

  ipf_clock_gate u_aw_gate (
    .clk         (axi_clk),
    .enable      (aw_fire),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  ipf_clock_gate u_w_gate (
    .clk         (axi_clk),
    .enable      (w_fire),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  ipf_clock_gate u_ar_gate (
    .clk         (axi_clk),
    .enable      (ar_fire),
    .test_enable (scan_en),
    .gated_clk   (ar_clk)
  );

  ipf_clock_gate u_request_gate (
    .clk         (axi_clk),
    .enable      (start_write | start_read),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  ipf_clock_gate u_rdata_gate (
    .clk         (axi_clk),
    .enable      (done),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_word_q <= axi_awaddr[11:2];
  end

  always_ff @(posedge w_clk) begin
    w_data_q   <= axi_wdata;
    w_strobe_q <= axi_wstrb;
  end

  always_ff @(posedge ar_clk) begin
    ar_word_q <= axi_araddr[11:2];
  end

  always_ff @(posedge request_clk) begin
    write_q <= start_write;
    word_q  <= start_write ? aw_word_q : ar_word_q;
  end

  always_ff @(posedge rdata_clk) begin
    rdata_q <= ack_error ? 32'd0 : ack_rdata;
  end

  assign request_toggle  = toggle_q;
  assign request_write   = write_q;
  assign request_word    = word_q;
  assign request_wdata   = w_data_q;
  assign request_wstrb   = w_strobe_q;

endmodule
