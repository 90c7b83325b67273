// ============================================================================
// regs_tb.sv : unit testbench for the AXI4-Lite register block
// ============================================================================

`timescale 1ns / 1ps

module regs_tb;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_clk = 1'b0;
  logic cfg_clk  = 1'b0;
  logic dfi_clk  = 1'b0;
  logic core_rst_n = 1'b0;
  logic dfi_rst_n  = 1'b0;
  logic cfg_rst_n  = 1'b0;
  logic core_rst;
  logic dfi_rst;
  logic cfg_rst;

  // cfg_clk rises with every other core_clk edge
  initial begin
    #0.5;
    forever begin
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #0.5;
      core_clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #0.21;
    forever #0.517 dfi_clk = ~dfi_clk;
  end

  lmb_reset_sync u_core_reset (.clk(core_clk), .rst_n_pin(core_rst_n), .rst(core_rst));
  lmb_reset_sync u_dfi_reset  (.clk(dfi_clk),  .rst_n_pin(dfi_rst_n),  .rst(dfi_rst));
  lmb_reset_sync u_cfg_reset  (.clk(cfg_clk),  .rst_n_pin(cfg_rst_n),  .rst(cfg_rst));

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [11:0] axi_awaddr = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [11:0] axi_araddr = '0;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic        rx_link_up = 1'b0;
  logic        fenced = 1'b1;
  logic        cnt_crc_error = 1'b0;
  logic        cnt_seq_error = 1'b0;
  logic        cnt_init_ignored = 1'b0;
  logic        cnt_cmd_overflow = 1'b0;
  logic        cnt_error_lost_rx = 1'b0;
  logic        cnt_error_lost_wb = 1'b0;
  logic        cnt_replay = 1'b0;
  logic        cnt_ack_ignored = 1'b0;
  logic        cnt_record_valid = 1'b0;
  logic [2:0]  cnt_record_kind = '0;
  logic [2:0]  cnt_rddata_dropped = '0;

  logic [4:0]  cfg_wrlat;
  logic [4:0]  cfg_rdlat;
  logic [2:0]  cfg_offset0;
  logic [2:0]  cfg_offset1;
  logic [4:0]  cfg_write_lead;
  logic [7:0]  cfg_read_drain;
  logic [11:0] cfg_replay_timeout;

  lmb_regs dut (.*);

  // ==========================================================================
  // AXI master
  // ==========================================================================

  int errors = 0;
  bit wrong_expectation = 1'b0;

  // Set when a dfi reset meets a dfi write transfer in flight
  bit reset_met_transfer = 1'b0;

  always @(posedge dfi_clk) begin
    if (dfi_rst && dut.write_q == dut.WRITE_WAIT_DFI) begin
      reset_met_transfer = 1'b1;
    end
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR %s at %0t", what, $time);
      errors = errors + 1;
    end
  endtask

  // Handshakes are sampled at the falling edge, so the bench sees each
  // cycle's ready and valid as the DUT will at the next rising edge
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    @(negedge cfg_clk);
    axi_awvalid = 1'b1;
    axi_awaddr  = addr;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strb;
    do @(negedge cfg_clk); while (!axi_awready);
    check(axi_wready, "wready with awready");
    @(negedge cfg_clk);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b1;
    while (!axi_bvalid) @(negedge cfg_clk);
    resp = axi_bresp;
    @(negedge cfg_clk);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    @(negedge cfg_clk);
    axi_arvalid = 1'b1;
    axi_araddr  = addr;
    do @(negedge cfg_clk); while (!axi_arready);
    @(negedge cfg_clk);
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    while (!axi_rvalid) @(negedge cfg_clk);
    data = axi_rdata;
    check(axi_rresp == 2'd0, "read response OKAY");
    @(negedge cfg_clk);
    axi_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] want);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp !== want) begin
      $display("ERROR write 0x%03h: response %0d, expected %0d", addr, resp, want);
      errors = errors + 1;
    end
  endtask

  task automatic read_expect(input logic [11:0] addr, input logic [31:0] want);
    logic [31:0] data;
    axi_read(addr, data);
    if (wrong_expectation && addr == 12'h000) begin
      want = ~want;
    end
    if (data !== want) begin
      $display("ERROR read 0x%03h: 0x%08h, expected 0x%08h at %0t", addr, data, want, $time);
      errors = errors + 1;
    end
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic core_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic pulse_core(ref logic signal_ref, input int n);
    repeat (n) begin
      @(negedge core_clk);
      signal_ref = 1'b1;
      @(negedge core_clk);
      signal_ref = 1'b0;
    end
  endtask

  task automatic records(input logic [2:0] kind, input int n);
    repeat (n) begin
      @(negedge core_clk);
      cnt_record_valid = 1'b1;
      cnt_record_kind  = kind;
      @(negedge core_clk);
      cnt_record_valid = 1'b0;
    end
  endtask

  // Working copies as seen by their own domains
  task automatic check_dfi_copies(input logic [4:0] wrlat, input logic [4:0] rdlat,
                                  input logic [2:0] offset0, input logic [2:0] offset1,
                                  input logic [4:0] lead, input logic [7:0] drain, input string when);
    check(cfg_wrlat == wrlat && cfg_rdlat == rdlat && cfg_offset0 == offset0 &&
          cfg_offset1 == offset1 && cfg_write_lead == lead && cfg_read_drain == drain,
          {"dfi working copies ", when});
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [1:0]  resp;
  logic [31:0] data;

  initial begin
    if ($test$plusargs("wrong_expectation")) begin
      wrong_expectation = 1'b1;
    end

    // Power-up: every domain in reset together
    core_cycles(10);
    check(!axi_awready && !axi_wready && !axi_arready && !axi_bvalid && !axi_rvalid,
          "AXI idle in reset");
    core_rst_n = 1'b1;
    dfi_rst_n  = 1'b1;
    cfg_rst_n  = 1'b1;
    core_cycles(20);

    // Defaults
    read_expect(12'h000, 32'h4C4D4201);
    read_expect(12'h004, 32'h0000_0002);
    read_expect(12'h010, 32'h0000_0F0D);
    read_expect(12'h014, 32'h0000_0000);
    read_expect(12'h018, 32'd10);
    read_expect(12'h01C, 32'd64);
    read_expect(12'h020, 32'd512);
    check_dfi_copies(5'd13, 5'd15, 3'd0, 3'd0, 5'd10, 8'd64, "after power-up");
    check(cfg_replay_timeout == 12'd512, "core working copy after power-up");

    // STATUS follows its inputs
    rx_link_up = 1'b1;
    fenced     = 1'b1;
    read_expect(12'h004, 32'h0000_0003);
    fenced = 1'b0;
    read_expect(12'h004, 32'h0000_0001);

    // Writes reach the working copy before the response
    axi_write(12'h010, 32'h0000_1211, 4'hF, resp);
    check(resp == 2'd0, "DFI_TIMING write OKAY");
    check(cfg_wrlat == 5'h11 && cfg_rdlat == 5'h12, "DFI_TIMING working copy at response");
    read_expect(12'h010, 32'h0000_1211);
    axi_write(12'h010, 32'h0000_0A09, 4'h1, resp);
    read_expect(12'h010, 32'h0000_1209);
    axi_write(12'h014, 32'h0000_0703, 4'hF, resp);
    check(cfg_offset0 == 3'd3 && cfg_offset1 == 3'd4, "PORT_OFFSET working copy, limit 4");
    read_expect(12'h014, 32'h0000_0403);
    write_expect(12'h018, 32'h0000_00F3, 2'd0);
    read_expect(12'h018, 32'h0000_0013);
    write_expect(12'h01C, 32'hFFFF_FF80, 2'd0);
    read_expect(12'h01C, 32'h0000_0080);
    axi_write(12'h020, 32'h0000_0ABC, 4'hF, resp);
    check(resp == 2'd0 && cfg_replay_timeout == 12'hABC, "REPLAY_TIMEOUT working copy at response");
    axi_write(12'h020, 32'h0000_0123, 4'h2, resp);
    read_expect(12'h020, 32'h0000_01BC);
    write_expect(12'h020, 32'h0000_0ABC, 2'd0);

    // Unlisted and read-only addresses
    write_expect(12'h100, 32'h1234_5678, 2'd0);
    read_expect(12'h100, 32'd0);
    read_expect(12'h068, 32'd0);
    write_expect(12'h000, 32'h0, 2'd0);
    read_expect(12'h000, 32'h4C4D4201);
    read_expect(12'h013, 32'h0000_1209);

    // Counters, with the pulses that share one counter
    pulse_core(cnt_crc_error, 3);
    pulse_core(cnt_seq_error, 2);
    pulse_core(cnt_replay, 4);
    @(negedge core_clk);
    cnt_ack_ignored  = 1'b1;
    cnt_init_ignored = 1'b1;
    @(negedge core_clk);
    cnt_ack_ignored  = 1'b0;
    cnt_init_ignored = 1'b0;
    pulse_core(cnt_init_ignored, 1);
    records(3'd2, 1);
    records(3'd3, 2);
    records(3'd6, 1);
    records(3'd4, 5);
    records(3'd1, 6);
    records(3'd0, 9);
    @(negedge core_clk);
    cnt_record_valid  = 1'b1;
    cnt_record_kind   = 3'd5;
    cnt_cmd_overflow  = 1'b1;
    cnt_error_lost_rx = 1'b1;
    cnt_error_lost_wb = 1'b1;
    @(negedge core_clk);
    cnt_record_valid  = 1'b0;
    cnt_cmd_overflow  = 1'b0;
    cnt_error_lost_rx = 1'b0;
    cnt_error_lost_wb = 1'b0;
    core_cycles(4);
    read_expect(12'h040, 32'd3);
    read_expect(12'h044, 32'd2);
    read_expect(12'h048, 32'd4);
    read_expect(12'h04C, 32'd3);
    read_expect(12'h050, 32'd4);
    read_expect(12'h054, 32'd5);
    read_expect(12'h058, 32'd6);
    read_expect(12'h05C, 32'd2);
    read_expect(12'h060, 32'd2);
    write_expect(12'h044, 32'h0, 2'd0);
    read_expect(12'h044, 32'd0);
    read_expect(12'h040, 32'd3);

    // Saturation
    @(negedge core_clk);
    cnt_crc_error = 1'b1;
    core_cycles(65540);
    @(negedge core_clk);
    cnt_crc_error = 1'b0;
    core_cycles(4);
    read_expect(12'h040, 32'h0000_FFFF);
    write_expect(12'h040, 32'hFFFF_FFFF, 2'd0);
    read_expect(12'h040, 32'd0);

    // dfi counter, one to four words a cycle
    repeat (7) begin
      @(negedge dfi_clk);
      cnt_rddata_dropped = 3'd1;
      @(negedge dfi_clk);
      cnt_rddata_dropped = 3'd0;
    end
    for (int words = 2; words <= 4; words++) begin
      @(negedge dfi_clk);
      cnt_rddata_dropped = 3'(words);
    end
    @(negedge dfi_clk);
    cnt_rddata_dropped = 3'd0;
    core_cycles(6);
    read_expect(12'h064, 32'd16);
    write_expect(12'h064, 32'd0, 2'd0);
    read_expect(12'h064, 32'd0);

    // dfi counter saturation, 65,536 words
    @(negedge dfi_clk);
    cnt_rddata_dropped = 3'd4;
    repeat (16384) @(negedge dfi_clk);
    cnt_rddata_dropped = 3'd0;
    core_cycles(6);
    read_expect(12'h064, 32'h0000_FFFF);
    write_expect(12'h064, 32'd0, 2'd0);
    read_expect(12'h064, 32'd0);

    // ------------------------------------------------------------------------
    // dfi reset alone: SLVERR for dfi writes, file value on reads, copies kept
    // ------------------------------------------------------------------------
    dfi_rst_n = 1'b0;
    core_cycles(12);
    read_expect(12'h004, 32'h0000_0009);
    write_expect(12'h014, 32'h0000_0101, 2'd2);
    write_expect(12'h064, 32'h0, 2'd2);
    read_expect(12'h014, 32'h0000_0403);
    read_expect(12'h010, 32'h0000_1209);
    write_expect(12'h020, 32'h0000_0ABD, 2'd0);
    dfi_rst_n = 1'b1;
    check_dfi_copies(5'h09, 5'h12, 3'd3, 3'd4, 5'h13, 8'h80, "during dfi reset");
    wait (!dfi_rst);
    check_dfi_copies(5'h09, 5'h12, 3'd3, 3'd4, 5'h13, 8'h80, "at the end of the dfi reset");
    core_cycles(8);
    read_expect(12'h014, 32'h0000_0403);
    read_expect(12'h01C, 32'h0000_0080);
    write_expect(12'h014, 32'h0000_0201, 2'd0);
    read_expect(12'h014, 32'h0000_0201);

    // dfi reset with a write in flight: the write lands in both copies
    fork
      write_expect(12'h018, 32'd12, 2'd0);
      begin
        @(posedge axi_awready);
        #1.3;
        dfi_rst_n = 1'b0;
        #6;
        dfi_rst_n = 1'b1;
      end
    join
    wait (!dfi_rst);
    core_cycles(20);
    check(reset_met_transfer, "dfi reset during a transfer");
    check(cfg_write_lead == 5'd12, "write in flight across a dfi reset");
    read_expect(12'h018, 32'd12);

    // ------------------------------------------------------------------------
    // core reset alone: SLVERR for core writes, reload from the file
    // ------------------------------------------------------------------------
    pulse_core(cnt_replay, 2);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_cycles(6);
    read_expect(12'h004, 32'h0000_0005);
    write_expect(12'h020, 32'h0000_0111, 2'd2);
    write_expect(12'h048, 32'h0000_0000, 2'd2);
    read_expect(12'h020, 32'h0000_0ABD);
    write_expect(12'h010, 32'h0000_0E0C, 2'd0);
    check(cfg_replay_timeout == 12'hABD, "core working copy during core reset");
    @(negedge cfg_clk);
    core_rst_n = 1'b1;
    wait (!core_rst);
    // Access in the first cfg cycle after the core reset ends
    write_expect(12'h020, 32'h0000_0222, 2'd0);
    check(cfg_replay_timeout == 12'h222, "core working copy after the core reset");
    read_expect(12'h048, 32'd0);
    read_expect(12'h010, 32'h0000_0E0C);

    // ------------------------------------------------------------------------
    // cfg reset alone: the file is restored from the working copies
    // ------------------------------------------------------------------------
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    core_cycles(4);
    fork
      begin
        core_cycles(10);
        check(!axi_awready && !axi_arready && !axi_bvalid && !axi_rvalid, "AXI closed in cfg reset");
        check_dfi_copies(5'h0C, 5'h0E, 3'd1, 3'd2, 5'd12, 8'h80, "during cfg reset");
        check(cfg_replay_timeout == 12'h222, "core working copy during cfg reset");
        cfg_rst_n = 1'b1;
      end
      begin
        // Read issued while the reset is still on, taken once restored
        core_cycles(6);
        read_expect(12'h014, 32'h0000_0201);
      end
    join
    read_expect(12'h010, 32'h0000_0E0C);
    read_expect(12'h018, 32'd12);
    read_expect(12'h01C, 32'h0000_0080);
    read_expect(12'h020, 32'h0000_0222);
    axi_read(12'h020, data);
    check(dut.file_replay_q == 12'h222 && dut.file_dfi_q.offset1 == 3'd2, "file restored");

    // cfg and dfi reset together: dfi values return to the defaults
    cfg_rst_n = 1'b0;
    dfi_rst_n = 1'b0;
    core_cycles(12);
    cfg_rst_n = 1'b1;
    core_cycles(20);
    dfi_rst_n = 1'b1;
    core_cycles(30);
    read_expect(12'h010, 32'h0000_0F0D);
    read_expect(12'h014, 32'h0000_0000);
    read_expect(12'h020, 32'h0000_0222);
    check_dfi_copies(5'd13, 5'd15, 3'd0, 3'd0, 5'd10, 8'd64, "after cfg and dfi reset");

    // cfg and core reset together: the replay timeout returns to its default
    write_expect(12'h014, 32'h0000_0304, 2'd0);
    cfg_rst_n  = 1'b0;
    core_rst_n = 1'b0;
    core_cycles(12);
    core_rst_n = 1'b1;
    core_cycles(6);
    cfg_rst_n = 1'b1;
    core_cycles(20);
    read_expect(12'h020, 32'd512);
    read_expect(12'h014, 32'h0000_0304);
    check(cfg_replay_timeout == 12'd512, "core copy after cfg and core reset");

    if (errors == 0) begin
      $display("PASS regs_tb");
    end else begin
      $display("FAIL regs_tb: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #400us;
    $display("FAIL regs_tb: timeout");
    $finish;
  end

endmodule
