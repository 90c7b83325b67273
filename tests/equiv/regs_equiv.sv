// ============================================================================
// regs_equiv.sv : lmb_regs against its mutated copy, outputs compared
// ============================================================================

module regs_equiv (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        dfi_clk,
  input  logic        dfi_rst,
  input  logic        axi_awvalid,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_bready,
  input  logic        axi_arvalid,
  input  logic [11:0] axi_araddr,
  input  logic        axi_rready,
  input  logic        rx_link_up,
  input  logic        fenced,
  input  logic        cnt_crc_error,
  input  logic        cnt_seq_error,
  input  logic        cnt_init_ignored,
  input  logic        cnt_cmd_overflow,
  input  logic        cnt_error_lost_rx,
  input  logic        cnt_error_lost_wb,
  input  logic        cnt_replay,
  input  logic        cnt_ack_ignored,
  input  logic        cnt_record_valid,
  input  logic [2:0]  cnt_record_kind,
  input  logic        cnt_rddata_dropped
);

  // Outputs of both copies, in port order
  localparam int OUT_BITS = 1 + 1 + 1 + 2 + 1 + 1 + 32 + 2 + 5 + 5 + 3 + 3 + 5 + 8 + 12;

  wire [OUT_BITS-1:0] gold_out;
  wire [OUT_BITS-1:0] gate_out;

  lmb_regs gold (
    .cfg_clk            (cfg_clk),
    .cfg_rst            (cfg_rst),
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .dfi_clk            (dfi_clk),
    .dfi_rst            (dfi_rst),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (gold_out[0]),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (gold_out[1]),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (gold_out[2]),
    .axi_bready         (axi_bready),
    .axi_bresp          (gold_out[4:3]),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (gold_out[5]),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (gold_out[6]),
    .axi_rready         (axi_rready),
    .axi_rdata          (gold_out[38:7]),
    .axi_rresp          (gold_out[40:39]),
    .rx_link_up         (rx_link_up),
    .fenced             (fenced),
    .cnt_crc_error      (cnt_crc_error),
    .cnt_seq_error      (cnt_seq_error),
    .cnt_init_ignored   (cnt_init_ignored),
    .cnt_cmd_overflow   (cnt_cmd_overflow),
    .cnt_error_lost_rx  (cnt_error_lost_rx),
    .cnt_error_lost_wb  (cnt_error_lost_wb),
    .cnt_replay         (cnt_replay),
    .cnt_ack_ignored    (cnt_ack_ignored),
    .cnt_record_valid   (cnt_record_valid),
    .cnt_record_kind    (cnt_record_kind),
    .cnt_rddata_dropped (cnt_rddata_dropped),
    .cfg_wrlat          (gold_out[45:41]),
    .cfg_rdlat          (gold_out[50:46]),
    .cfg_offset0        (gold_out[53:51]),
    .cfg_offset1        (gold_out[56:54]),
    .cfg_write_lead     (gold_out[61:57]),
    .cfg_read_drain     (gold_out[69:62]),
    .cfg_replay_timeout (gold_out[81:70])
  );

  lmb_regs_mutant gate (
    .cfg_clk            (cfg_clk),
    .cfg_rst            (cfg_rst),
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .dfi_clk            (dfi_clk),
    .dfi_rst            (dfi_rst),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (gate_out[0]),
    .axi_awaddr         (axi_awaddr),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (gate_out[1]),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_bvalid         (gate_out[2]),
    .axi_bready         (axi_bready),
    .axi_bresp          (gate_out[4:3]),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (gate_out[5]),
    .axi_araddr         (axi_araddr),
    .axi_rvalid         (gate_out[6]),
    .axi_rready         (axi_rready),
    .axi_rdata          (gate_out[38:7]),
    .axi_rresp          (gate_out[40:39]),
    .rx_link_up         (rx_link_up),
    .fenced             (fenced),
    .cnt_crc_error      (cnt_crc_error),
    .cnt_seq_error      (cnt_seq_error),
    .cnt_init_ignored   (cnt_init_ignored),
    .cnt_cmd_overflow   (cnt_cmd_overflow),
    .cnt_error_lost_rx  (cnt_error_lost_rx),
    .cnt_error_lost_wb  (cnt_error_lost_wb),
    .cnt_replay         (cnt_replay),
    .cnt_ack_ignored    (cnt_ack_ignored),
    .cnt_record_valid   (cnt_record_valid),
    .cnt_record_kind    (cnt_record_kind),
    .cnt_rddata_dropped (cnt_rddata_dropped),
    .cfg_wrlat          (gate_out[45:41]),
    .cfg_rdlat          (gate_out[50:46]),
    .cfg_offset0        (gate_out[53:51]),
    .cfg_offset1        (gate_out[56:54]),
    .cfg_write_lead     (gate_out[61:57]),
    .cfg_read_drain     (gate_out[69:62]),
    .cfg_replay_timeout (gate_out[81:70])
  );

  always @* begin
    assert (gold_out == gate_out);
  end

  // --------------------------------------------------------------------------
  // Clocks and the cfg reset
  // --------------------------------------------------------------------------
  // Every step of the global clock is one instant. dfi_clk (1.0 GHz) rises at
  // least once strictly between two cfg_clk (500 MHz) rises, whatever their
  // phase. cfg_rst is a cfg_clk register, so it changes only with a cfg_clk
  // rise, and a reset pin held for 4 cycles keeps it high for 4 rises.
  logic       cfg_clk_last;
  logic       dfi_clk_last;
  logic       cfg_rst_last;
  logic       cfg_started;
  logic       dfi_between;
  logic [2:0] cfg_rst_rises;
  logic       cfg_rise;
  logic       dfi_rise;

  initial begin
    cfg_clk_last  = 1'b0;
    dfi_clk_last  = 1'b0;
    cfg_rst_last  = 1'b0;
    cfg_started   = 1'b0;
    dfi_between   = 1'b0;
    cfg_rst_rises = 3'd0;
  end

  assign cfg_rise = cfg_clk && !cfg_clk_last;
  assign dfi_rise = dfi_clk && !dfi_clk_last;

  always @($global_clock) begin
    cfg_clk_last <= cfg_clk;
    dfi_clk_last <= dfi_clk;
    cfg_rst_last <= cfg_rst;
    if (cfg_rise) begin
      cfg_started <= 1'b1;
      dfi_between <= 1'b0;
      if (cfg_rst_last) begin
        cfg_rst_rises <= (cfg_rst_rises == 3'd7) ? 3'd7 : cfg_rst_rises + 3'd1;
      end else begin
        cfg_rst_rises <= 3'd0;
      end
    end else if (dfi_rise) begin
      dfi_between <= 1'b1;
    end
  end

  always @* begin
    if (cfg_rise && cfg_started) begin
      assume (dfi_between);
    end
    if (!cfg_rise) begin
      assume (cfg_rst == cfg_rst_last);
    end
    if (cfg_rise && !cfg_rst_last) begin
      assume (cfg_rst_rises == 3'd0 || cfg_rst_rises >= 3'd4);
    end
  end

endmodule
