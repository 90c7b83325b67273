// ============================================================================
// xcheck_tb.v : four-state check of lmb control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module xcheck_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  reg core_clk = 1'b0;
  reg cfg_clk  = 1'b0;
  reg dfi_clk  = 1'b0;
  reg scan_clk = 1'b0;

  // cfg_clk is core_clk divided by 2, edges taken in the same step
  always begin
    #0.5;
    core_clk = 1'b1;
    cfg_clk  = ~cfg_clk;
    #0.5;
    core_clk = 1'b0;
  end

  always #0.503 dfi_clk = ~dfi_clk;
  always #5.0   scan_clk = ~scan_clk;

  reg core_rst_n = 1'b0;
  reg dfi_rst_n  = 1'b0;
  reg cfg_rst_n  = 1'b0;

  // --------------------------------------------------------------------------
  // Device under test, inputs quiet
  // --------------------------------------------------------------------------
  reg          axi_awvalid = 1'b0;
  reg  [11:0]  axi_awaddr  = 12'h0;
  reg          axi_wvalid  = 1'b0;
  reg  [31:0]  axi_wdata   = 32'h0;
  reg  [3:0]   axi_wstrb   = 4'h0;
  reg          axi_bready  = 1'b0;
  reg          axi_arvalid = 1'b0;
  reg  [11:0]  axi_araddr  = 12'h0;
  reg          axi_rready  = 1'b0;

  wire         link_tx_valid;
  wire         link_tx_first;
  wire [255:0] link_tx_data;
  wire [27:0]  dfi0_address;
  wire [1:0]   dfi0_cs_n;
  wire [1:0]   dfi0_wrdata_en;
  wire [159:0] dfi0_wrdata;
  wire [1:0]   dfi0_rddata_en;
  wire [27:0]  dfi1_address;
  wire [1:0]   dfi1_cs_n;
  wire [1:0]   dfi1_wrdata_en;
  wire [159:0] dfi1_wrdata;
  wire [1:0]   dfi1_rddata_en;
  wire         axi_awready;
  wire         axi_wready;
  wire         axi_bvalid;
  wire [1:0]   axi_bresp;
  wire         axi_arready;
  wire         axi_rvalid;
  wire [31:0]  axi_rdata;
  wire [1:0]   axi_rresp;
  wire [15:0]  scan_out;

  lmb dut (
    .core_clk          (core_clk),
    .dfi_clk           (dfi_clk),
    .cfg_clk           (cfg_clk),
    .scan_clk          (scan_clk),
    .core_rst_n        (core_rst_n),
    .dfi_rst_n         (dfi_rst_n),
    .cfg_rst_n         (cfg_rst_n),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (16'h0),
    .scan_out          (scan_out),
    .link_rx_valid     (1'b0),
    .link_rx_first     (1'b0),
    .link_rx_data      (256'h0),
    .link_tx_valid     (link_tx_valid),
    .link_tx_first     (link_tx_first),
    .link_tx_data      (link_tx_data),
    .dfi0_address      (dfi0_address),
    .dfi0_cs_n         (dfi0_cs_n),
    .dfi0_wrdata_en    (dfi0_wrdata_en),
    .dfi0_wrdata       (dfi0_wrdata),
    .dfi0_rddata_en    (dfi0_rddata_en),
    .dfi0_rddata       (160'h0),
    .dfi0_rddata_valid (2'b00),
    .dfi1_address      (dfi1_address),
    .dfi1_cs_n         (dfi1_cs_n),
    .dfi1_wrdata_en    (dfi1_wrdata_en),
    .dfi1_wrdata       (dfi1_wrdata),
    .dfi1_rddata_en    (dfi1_rddata_en),
    .dfi1_rddata       (160'h0),
    .dfi1_rddata_valid (2'b00),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp)
  );

  // --------------------------------------------------------------------------
  // Checks, sampled at the falling edge of each output's clock
  // --------------------------------------------------------------------------
  // A reset has acted once its pin has been low for four rising edges (two
  // synchronizer flops, the reset register, then the logic). With
  // +before_reset the check starts at time zero instead, which must fail.
  integer core_low = 0;
  integer dfi_low  = 0;
  integer cfg_low  = 0;
  integer errors   = 0;
  integer checks   = 0;
  reg     from_start;

  initial from_start = $test$plusargs("before_reset");

  always @(posedge core_clk) if (!core_rst_n) core_low = core_low + 1;
  always @(posedge dfi_clk)  if (!dfi_rst_n)  dfi_low  = dfi_low + 1;
  always @(posedge cfg_clk)  if (!cfg_rst_n)  cfg_low  = cfg_low + 1;

  task report_unknown(input [8*16-1:0] name, input [31:0] value);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("XCHECK FAIL t=%0.3f ns: %0s is %b", $realtime, name, value);
    end
  endtask

  always @(negedge core_clk) begin
    if (from_start || core_low >= 4) begin
      checks = checks + 1;
      if (^link_tx_valid === 1'bx) report_unknown("link_tx_valid", link_tx_valid);
      if (^link_tx_first === 1'bx) report_unknown("link_tx_first", link_tx_first);
    end
  end

  always @(negedge dfi_clk) begin
    if (from_start || dfi_low >= 4) begin
      checks = checks + 1;
      if (^dfi0_cs_n === 1'bx)      report_unknown("dfi0_cs_n", dfi0_cs_n);
      if (^dfi1_cs_n === 1'bx)      report_unknown("dfi1_cs_n", dfi1_cs_n);
      if (^dfi0_wrdata_en === 1'bx) report_unknown("dfi0_wrdata_en", dfi0_wrdata_en);
      if (^dfi1_wrdata_en === 1'bx) report_unknown("dfi1_wrdata_en", dfi1_wrdata_en);
      if (^dfi0_rddata_en === 1'bx) report_unknown("dfi0_rddata_en", dfi0_rddata_en);
      if (^dfi1_rddata_en === 1'bx) report_unknown("dfi1_rddata_en", dfi1_rddata_en);
    end
  end

  always @(negedge cfg_clk) begin
    if (from_start || cfg_low >= 4) begin
      checks = checks + 1;
      if (^axi_awready === 1'bx) report_unknown("axi_awready", axi_awready);
      if (^axi_wready === 1'bx)  report_unknown("axi_wready", axi_wready);
      if (^axi_arready === 1'bx) report_unknown("axi_arready", axi_arready);
      if (^axi_bvalid === 1'bx)  report_unknown("axi_bvalid", axi_bvalid);
      if (^axi_rvalid === 1'bx)  report_unknown("axi_rvalid", axi_rvalid);
      if (^axi_bresp === 1'bx)   report_unknown("axi_bresp", axi_bresp);
      if (^axi_rresp === 1'bx)   report_unknown("axi_rresp", axi_rresp);
    end
  end

  // --------------------------------------------------------------------------
  // Sequence: resets, one register read and write, INIT flits
  // --------------------------------------------------------------------------
  initial begin
    repeat (16) @(posedge core_clk);
    #0.3;
    cfg_rst_n = 1'b1;
    #0.4;
    dfi_rst_n = 1'b1;
    #0.6;
    core_rst_n = 1'b1;
    repeat (40) @(posedge cfg_clk);

    // one read of ID and one write of READ_DRAIN
    @(negedge cfg_clk);
    axi_arvalid = 1'b1;
    axi_araddr  = 12'h000;
    axi_rready  = 1'b1;
    while (axi_arready !== 1'b1) @(negedge cfg_clk);
    @(negedge cfg_clk);
    axi_arvalid = 1'b0;
    while (axi_rvalid !== 1'b1) @(negedge cfg_clk);
    @(negedge cfg_clk);
    axi_rready  = 1'b0;
    axi_awvalid = 1'b1;
    axi_wvalid  = 1'b1;
    axi_awaddr  = 12'h01C;
    axi_wdata   = 32'd64;
    axi_wstrb   = 4'hF;
    axi_bready  = 1'b1;
    while (axi_awready !== 1'b1) @(negedge cfg_clk);
    @(negedge cfg_clk);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    while (axi_bvalid !== 1'b1) @(negedge cfg_clk);
    @(negedge cfg_clk);
    axi_bready = 1'b0;

    // long enough for the block's INIT flits to start
    repeat (600) @(posedge core_clk);
    if (errors == 0 && checks > 0)
      $display("XCHECK PASS %0d samples", checks);
    else
      $display("XCHECK FAIL %0d unknown control outputs in %0d samples", errors, checks);
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("XCHECK FAIL watchdog");
    $finish;
  end

endmodule
