// ============================================================================
// lmb_regs.sv : AXI4-Lite registers, working copies and counters
// ============================================================================

module lmb_regs (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        dfi_clk,
  input  logic        dfi_rst,

  // Address bits [1:0], data bits [31:13] and strobes [3:2] are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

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
  input  logic [2:0]  cnt_rddata_dropped,

  output logic [4:0]  cfg_wrlat,
  output logic [4:0]  cfg_rdlat,
  output logic [2:0]  cfg_offset0,
  output logic [2:0]  cfg_offset1,
  output logic [4:0]  cfg_write_lead,
  output logic [7:0]  cfg_read_drain,
  output logic [11:0] cfg_replay_timeout
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_STATUS         = 10'h001;
  localparam logic [9:0] ADDR_DFI_TIMING     = 10'h004;
  localparam logic [9:0] ADDR_PORT_OFFSET    = 10'h005;
  localparam logic [9:0] ADDR_WRITE_LEAD     = 10'h006;
  localparam logic [9:0] ADDR_READ_DRAIN     = 10'h007;
  localparam logic [9:0] ADDR_REPLAY_TIMEOUT = 10'h008;
  localparam logic [9:0] ADDR_COUNTER_FIRST  = 10'h010;
  localparam logic [9:0] ADDR_COUNTER_LAST   = 10'h018;
  localparam logic [9:0] ADDR_RDDATA_DROPPED = 10'h019;

  localparam logic [31:0] BLOCK_ID = 32'h4C4D_4201;

  localparam logic [4:0]  DEFAULT_WRLAT          = 5'd13;
  localparam logic [4:0]  DEFAULT_RDLAT          = 5'd15;
  localparam logic [2:0]  DEFAULT_OFFSET         = 3'd0;
  localparam logic [4:0]  DEFAULT_WRITE_LEAD     = 5'd10;
  localparam logic [7:0]  DEFAULT_READ_DRAIN     = 8'd64;
  localparam logic [11:0] DEFAULT_REPLAY_TIMEOUT = 12'd512;

  localparam logic [1:0] RESP_OKAY   = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  localparam int COUNTERS = 9;

  // Core counter order, from CRC_ERRORS at 0x040 up
  localparam int CNT_CRC_ERRORS     = 0;
  localparam int CNT_SEQ_ERRORS     = 1;
  localparam int CNT_REPLAYS        = 2;
  localparam int CNT_ACK_IGNORED    = 3;
  localparam int CNT_SLOT_ERRORS    = 4;
  localparam int CNT_WRITES_DROPPED = 5;
  localparam int CNT_READS_FAILED   = 6;
  localparam int CNT_CMD_REJECTED   = 7;
  localparam int CNT_ERROR_LOST     = 8;

  // dfi configuration carried as one word: wrlat, rdlat, offsets, lead, drain
  typedef struct packed {
    logic [4:0] wrlat;
    logic [4:0] rdlat;
    logic [2:0] offset0;
    logic [2:0] offset1;
    logic [4:0] write_lead;
    logic [7:0] read_drain;
  } dfi_config_t;

  localparam dfi_config_t DFI_DEFAULTS = {DEFAULT_WRLAT, DEFAULT_RDLAT, DEFAULT_OFFSET, DEFAULT_OFFSET,
                                          DEFAULT_WRITE_LEAD, DEFAULT_READ_DRAIN};

  function automatic logic [2:0] offset_limit(input logic [2:0] value);
    return (value > 3'd4) ? 3'd4 : value;
  endfunction

  // Signals shared by the three domains
  dfi_config_t file_dfi_q;
  logic [11:0] file_replay_q;
  logic        dfi_clear_q;
  logic [COUNTERS-1:0] core_clear_q;
  logic        dfi_write_req_q;
  logic        dfi_write_ack_q;
  logic        dfi_read_req_q;
  logic        dfi_read_ack_q;
  logic        core_write_req_q;
  logic        core_write_ack_q;
  dfi_config_t dfi_working_q;
  logic [15:0] dropped_count_q;
  logic [44:0] dfi_snapshot_q;
  dfi_config_t snapshot_config;
  logic [15:0] snapshot_count;
  logic        read_wait_q;
  logic [11:0] core_replay_q;
  logic [15:0] core_count_q [COUNTERS];

  // ==========================================================================
  // cfg side: domain state
  // ==========================================================================

  logic dfi_in_reset;
  logic dfi_write_ack_sync;
  logic dfi_read_ack_sync;

  lmb_sync #(.WIDTH(3)) u_cfg_sync (
    .clk (cfg_clk),
    .d   ({dfi_rst, dfi_write_ack_q, dfi_read_ack_q}),
    .q   ({dfi_in_reset, dfi_write_ack_sync, dfi_read_ack_sync})
  );

  logic dfi_write_idle;
  logic dfi_read_idle;
  logic core_write_idle;

  assign dfi_write_idle  = (dfi_write_req_q == dfi_write_ack_sync);
  assign dfi_read_idle   = (dfi_read_req_q == dfi_read_ack_sync);
  assign core_write_idle = (core_write_req_q == core_write_ack_q);

  // file_dfi_q and dfi_clear_q hold while a dfi transfer is open, even under
  // cfg_rst, because the running dfi side may copy them at any edge
  logic dfi_copy_open;

  assign dfi_copy_open = !dfi_write_idle && !dfi_in_reset;

  // After a cfg reset the file is restored from the working copies of every
  // domain that is not in reset, once a dfi transfer that the reset left open
  // has landed; AXI waits for it
  typedef enum logic [1:0] {
    RESTORE_START,
    RESTORE_WAIT,
    RESTORE_DONE
  } restore_state_t;

  restore_state_t restore_q;
  logic           restore_request;

  assign restore_request = (restore_q == RESTORE_START) && !cfg_rst && dfi_read_idle && dfi_write_idle &&
                           !dfi_in_reset;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      restore_q <= RESTORE_START;
    end else begin
      case (restore_q)
        RESTORE_START: begin
          if (dfi_in_reset) begin
            restore_q <= RESTORE_DONE;
          end else if (restore_request) begin
            restore_q <= RESTORE_WAIT;
          end
        end
        RESTORE_WAIT: begin
          if (dfi_read_idle) begin
            restore_q <= RESTORE_DONE;
          end
        end
        default: begin
          restore_q <= RESTORE_DONE;
        end
      endcase
    end
  end

  logic cfg_ready;

  assign cfg_ready = !cfg_rst && (restore_q == RESTORE_DONE);

  // ==========================================================================
  // cfg side: AXI write
  // ==========================================================================

  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_EXEC,
    WRITE_WAIT_DFI,
    WRITE_WAIT_CORE,
    WRITE_RESPOND
  } write_state_t;

  write_state_t write_q;
  logic         write_ready_q;
  logic [9:0]   write_addr_q;
  logic [12:0]  write_data_q;
  logic [1:0]   write_strb_q;
  logic         bvalid_q;
  logic [1:0]   bresp_q;
  logic         write_is_dfi;
  logic         write_is_core;
  logic         write_is_counter;

  assign write_is_counter = (write_addr_q >= ADDR_COUNTER_FIRST) && (write_addr_q <= ADDR_COUNTER_LAST);
  assign write_is_dfi     = (write_addr_q == ADDR_DFI_TIMING) || (write_addr_q == ADDR_PORT_OFFSET) ||
                            (write_addr_q == ADDR_WRITE_LEAD) || (write_addr_q == ADDR_READ_DRAIN) ||
                            (write_addr_q == ADDR_RDDATA_DROPPED);
  assign write_is_core    = (write_addr_q == ADDR_REPLAY_TIMEOUT) || write_is_counter;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      write_q       <= WRITE_IDLE;
      write_ready_q <= 1'b0;
      bvalid_q      <= 1'b0;
      bresp_q       <= RESP_OKAY;
    end else begin
      write_ready_q <= 1'b0;
      case (write_q)
        WRITE_IDLE: begin
          if (write_ready_q && axi_awvalid && axi_wvalid) begin
            write_q      <= WRITE_EXEC;
            write_addr_q <= axi_awaddr[11:2];
            write_data_q <= axi_wdata[12:0];
            write_strb_q <= axi_wstrb[1:0];
          end else if (cfg_ready && axi_awvalid && axi_wvalid) begin
            write_ready_q <= 1'b1;
          end
        end
        WRITE_EXEC: begin
          if ((write_is_dfi && dfi_in_reset) || (write_is_core && core_rst)) begin
            bresp_q  <= RESP_SLVERR;
            bvalid_q <= 1'b1;
            write_q  <= WRITE_RESPOND;
          end else if (write_is_dfi) begin
            if (dfi_write_idle) begin
              write_q <= WRITE_WAIT_DFI;
            end
          end else if (write_is_core) begin
            if (core_write_idle) begin
              write_q <= WRITE_WAIT_CORE;
            end
          end else begin
            bresp_q  <= RESP_OKAY;
            bvalid_q <= 1'b1;
            write_q  <= WRITE_RESPOND;
          end
        end
        WRITE_WAIT_DFI: begin
          if (dfi_write_idle) begin
            bresp_q  <= RESP_OKAY;
            bvalid_q <= 1'b1;
            write_q  <= WRITE_RESPOND;
          end
        end
        WRITE_WAIT_CORE: begin
          if (core_write_idle) begin
            bresp_q  <= RESP_OKAY;
            bvalid_q <= 1'b1;
            write_q  <= WRITE_RESPOND;
          end
        end
        default: begin
          if (axi_bready) begin
            bvalid_q <= 1'b0;
            write_q  <= WRITE_IDLE;
          end
        end
      endcase
    end
  end

  assign axi_awready = write_ready_q;
  assign axi_wready  = write_ready_q;
  assign axi_bvalid  = bvalid_q;
  assign axi_bresp   = bresp_q;

  // Register file update, byte strobes applied
  logic write_apply;
  logic write_apply_dfi;
  logic write_apply_core;

  // A transfer left open by a dfi reset is finished before the next one
  assign write_apply      = (write_q == WRITE_EXEC) &&
                            ((write_is_dfi && !dfi_in_reset && dfi_write_idle) ||
                             (write_is_core && !core_rst && core_write_idle));
  assign write_apply_dfi  = write_apply && write_is_dfi;
  assign write_apply_core = write_apply && write_is_core;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      if (!dfi_copy_open) begin
        file_dfi_q <= DFI_DEFAULTS;
      end
      file_replay_q <= DEFAULT_REPLAY_TIMEOUT;
    end else if (restore_q == RESTORE_START) begin
      if (!core_rst) begin
        file_replay_q <= core_replay_q;
      end
    end else if (restore_q == RESTORE_WAIT) begin
      if (dfi_read_idle) begin
        file_dfi_q <= snapshot_config;
      end
    end else if (write_apply) begin
      case (write_addr_q)
        ADDR_DFI_TIMING: begin
          if (write_strb_q[0]) file_dfi_q.wrlat <= write_data_q[4:0];
          if (write_strb_q[1]) file_dfi_q.rdlat <= write_data_q[12:8];
        end
        ADDR_PORT_OFFSET: begin
          if (write_strb_q[0]) file_dfi_q.offset0 <= offset_limit(write_data_q[2:0]);
          if (write_strb_q[1]) file_dfi_q.offset1 <= offset_limit(write_data_q[10:8]);
        end
        ADDR_WRITE_LEAD: begin
          if (write_strb_q[0]) file_dfi_q.write_lead <= write_data_q[4:0];
        end
        ADDR_READ_DRAIN: begin
          if (write_strb_q[0]) file_dfi_q.read_drain <= write_data_q[7:0];
        end
        ADDR_REPLAY_TIMEOUT: begin
          if (write_strb_q[0]) file_replay_q[7:0]  <= write_data_q[7:0];
          if (write_strb_q[1]) file_replay_q[11:8] <= write_data_q[11:8];
        end
        default: begin
        end
      endcase
    end
  end

  // Transfer requests; the clear flags ride with the held values
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      if (dfi_in_reset) begin
        dfi_write_req_q <= 1'b0;
      end
      if (core_rst) begin
        core_write_req_q <= 1'b0;
      end
      if (!dfi_copy_open) begin
        dfi_clear_q <= 1'b0;
      end
      core_clear_q <= '0;
    end else begin
      if (write_apply_dfi) begin
        dfi_write_req_q <= !dfi_write_req_q;
        dfi_clear_q     <= (write_addr_q == ADDR_RDDATA_DROPPED);
      end else if (dfi_write_idle) begin
        dfi_clear_q <= 1'b0;
      end
      if (write_apply_core) begin
        core_write_req_q <= !core_write_req_q;
        for (int c = 0; c < COUNTERS; c++) begin
          core_clear_q[c] <= (write_addr_q == ADDR_COUNTER_FIRST + 10'(c));
        end
      end else if (write_q == WRITE_WAIT_CORE && core_write_idle) begin
        core_clear_q <= '0;
      end
    end
  end

  // ==========================================================================
  // cfg side: AXI read
  // ==========================================================================

  typedef enum logic [1:0] {
    READ_IDLE,
    READ_EXEC,
    READ_WAIT_DFI,
    READ_RESPOND
  } read_state_t;

  read_state_t read_q;
  logic        read_ready_q;
  logic [9:0]  read_addr_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic        read_is_dfi;
  logic [31:0] read_local;
  logic [31:0] read_from_dfi;

  assign read_is_dfi = (read_addr_q == ADDR_DFI_TIMING) || (read_addr_q == ADDR_PORT_OFFSET) ||
                       (read_addr_q == ADDR_WRITE_LEAD) || (read_addr_q == ADDR_READ_DRAIN) ||
                       (read_addr_q == ADDR_RDDATA_DROPPED);

  function automatic logic [31:0] dfi_field(input logic [9:0] addr, input dfi_config_t config_word,
                                            input logic [15:0] count);
    logic [31:0] value;
    value = 32'd0;
    case (addr)
      ADDR_DFI_TIMING:     value = {19'd0, config_word.rdlat, 3'd0, config_word.wrlat};
      ADDR_PORT_OFFSET:    value = {21'd0, config_word.offset1, 5'd0, config_word.offset0};
      ADDR_WRITE_LEAD:     value = {27'd0, config_word.write_lead};
      ADDR_READ_DRAIN:     value = {24'd0, config_word.read_drain};
      ADDR_RDDATA_DROPPED: value = {16'd0, count};
      default:             value = 32'd0;
    endcase
    return value;
  endfunction

  // Core values are read directly: cfg_clk is core_clk divided by two
  always_comb begin
    read_local = 32'd0;
    if (read_addr_q == ADDR_ID) begin
      read_local = BLOCK_ID;
    end else if (read_addr_q == ADDR_STATUS) begin
      read_local = {28'd0, dfi_in_reset, core_rst, fenced, rx_link_up};
    end else if (read_addr_q == ADDR_REPLAY_TIMEOUT) begin
      read_local = {20'd0, core_rst ? file_replay_q : core_replay_q};
    end else if (read_is_dfi) begin
      read_local = dfi_field(read_addr_q, file_dfi_q, 16'd0);
    end else begin
      for (int c = 0; c < COUNTERS; c++) begin
        if (read_addr_q == ADDR_COUNTER_FIRST + 10'(c)) begin
          read_local = {16'd0, core_count_q[c]};
        end
      end
    end
  end

  assign snapshot_config = dfi_config_t'(dfi_snapshot_q[44:16]);
  assign snapshot_count  = dfi_snapshot_q[15:0];
  assign read_from_dfi   = dfi_field(read_addr_q, snapshot_config, snapshot_count);

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      read_q       <= READ_IDLE;
      read_ready_q <= 1'b0;
      rvalid_q     <= 1'b0;
    end else begin
      read_ready_q <= 1'b0;
      case (read_q)
        READ_IDLE: begin
          if (read_ready_q && axi_arvalid) begin
            read_q      <= READ_EXEC;
            read_addr_q <= axi_araddr[11:2];
          end else if (cfg_ready && axi_arvalid && !rvalid_q) begin
            read_ready_q <= 1'b1;
          end
        end
        READ_EXEC: begin
          if (read_is_dfi && !dfi_in_reset) begin
            read_q <= READ_WAIT_DFI;
          end else begin
            rdata_q  <= read_local;
            rvalid_q <= 1'b1;
            read_q   <= READ_RESPOND;
          end
        end
        READ_WAIT_DFI: begin
          if (read_wait_q && dfi_read_idle) begin
            rdata_q  <= read_from_dfi;
            rvalid_q <= 1'b1;
            read_q   <= READ_RESPOND;
          end
        end
        default: begin
          if (axi_rready) begin
            rvalid_q <= 1'b0;
            read_q   <= READ_IDLE;
          end
        end
      endcase
    end
  end

  // A dfi snapshot is requested on entry to the wait. An earlier request that
  // a dfi reset left open is answered first, so the toggles stay paired.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      read_wait_q <= 1'b0;
      if (dfi_in_reset) begin
        dfi_read_req_q <= 1'b0;
      end
    end else if (restore_request) begin
      dfi_read_req_q <= !dfi_read_req_q;
    end else if (read_q == READ_WAIT_DFI && !read_wait_q && dfi_read_idle) begin
      dfi_read_req_q <= !dfi_read_req_q;
      read_wait_q    <= 1'b1;
    end else if (read_q != READ_WAIT_DFI) begin
      read_wait_q <= 1'b0;
    end
  end

  assign axi_arready = read_ready_q;
  assign axi_rvalid  = rvalid_q;
  assign axi_rdata   = rdata_q;
  assign axi_rresp   = RESP_OKAY;

  // ==========================================================================
  // dfi side: working copies, snapshot and counter
  // ==========================================================================

  logic        dfi_write_req_sync;
  logic        dfi_read_req_sync;
  logic [2:0]  dropped_q;
  logic [16:0] dropped_sum;

  lmb_sync #(.WIDTH(2)) u_dfi_sync (
    .clk (dfi_clk),
    .d   ({dfi_write_req_q, dfi_read_req_q}),
    .q   ({dfi_write_req_sync, dfi_read_req_sync})
  );

  // A reset leaves a transfer pending, so the working copies are reloaded
  // from the file while the domain is still flushed
  always_ff @(posedge dfi_clk) begin
    if (dfi_rst) begin
      dfi_write_ack_q <= !dfi_write_req_sync;
    end else if (dfi_write_req_sync != dfi_write_ack_q) begin
      dfi_write_ack_q <= dfi_write_req_sync;
      dfi_working_q   <= file_dfi_q;
    end
  end

  assign dropped_sum = {1'b0, dropped_count_q} + {14'd0, dropped_q};

  always_ff @(posedge dfi_clk) begin
    if (dfi_rst) begin
      dropped_q <= 3'd0;
    end else begin
      dropped_q <= cnt_rddata_dropped;
    end

    if (dfi_rst) begin
      dropped_count_q <= 16'd0;
    end else if (!dfi_rst && (dfi_write_req_sync != dfi_write_ack_q) && dfi_clear_q) begin
      dropped_count_q <= 16'd0;
    end else if (dropped_sum[16]) begin
      dropped_count_q <= 16'hFFFF;
    end else begin
      dropped_count_q <= dropped_sum[15:0];
    end
  end

  // Snapshot for an open request only, so that it holds while the cfg side
  // reads it, in a dfi reset too
  always_ff @(posedge dfi_clk) begin
    if (dfi_rst || (dfi_read_req_sync != dfi_read_ack_q)) begin
      dfi_read_ack_q <= dfi_read_req_sync;
    end
    if (dfi_read_req_sync != dfi_read_ack_q) begin
      dfi_snapshot_q <= {dfi_working_q, dropped_count_q};
    end
  end

  // Snapshot held from its acknowledge until the cfg side takes it
  snapshot_held: assert property (@(posedge cfg_clk) disable iff (cfg_rst)
                                 !($past((read_wait_q || (restore_q == RESTORE_WAIT)) &&
                                         (dfi_read_ack_q == dfi_read_req_q) && !dfi_read_idle) &&
                                   (dfi_snapshot_q != $past(dfi_snapshot_q))));

  assign cfg_wrlat      = dfi_working_q.wrlat;
  assign cfg_rdlat      = dfi_working_q.rdlat;
  assign cfg_offset0    = dfi_working_q.offset0;
  assign cfg_offset1    = dfi_working_q.offset1;
  assign cfg_write_lead = dfi_working_q.write_lead;
  assign cfg_read_drain = dfi_working_q.read_drain;

  // ==========================================================================
  // Core side: working copy and counters
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_write_ack_q <= core_write_req_q;
      core_replay_q    <= file_replay_q;
    end else if (core_write_req_q != core_write_ack_q) begin
      core_write_ack_q <= core_write_req_q;
      core_replay_q    <= file_replay_q;
    end
  end

  assign cfg_replay_timeout = core_replay_q;

  // Counter pulses are registered at the unit boundary
  logic       crc_q;
  logic       seq_q;
  logic       init_ignored_q;
  logic       overflow_q;
  logic       lost_rx_q;
  logic       lost_wb_q;
  logic       replay_q;
  logic       ack_ignored_q;
  logic       record_q;
  logic [2:0] record_kind_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      crc_q          <= 1'b0;
      seq_q          <= 1'b0;
      init_ignored_q <= 1'b0;
      overflow_q     <= 1'b0;
      lost_rx_q      <= 1'b0;
      lost_wb_q      <= 1'b0;
      replay_q       <= 1'b0;
      ack_ignored_q  <= 1'b0;
      record_q       <= 1'b0;
    end else begin
      crc_q          <= cnt_crc_error;
      seq_q          <= cnt_seq_error;
      init_ignored_q <= cnt_init_ignored;
      overflow_q     <= cnt_cmd_overflow;
      lost_rx_q      <= cnt_error_lost_rx;
      lost_wb_q      <= cnt_error_lost_wb;
      replay_q       <= cnt_replay;
      ack_ignored_q  <= cnt_ack_ignored;
      record_q       <= cnt_record_valid;
    end
    record_kind_q <= cnt_record_kind;
  end

  logic [1:0] count_step [COUNTERS];

  always_comb begin
    count_step[CNT_CRC_ERRORS]     = {1'b0, crc_q};
    count_step[CNT_SEQ_ERRORS]     = {1'b0, seq_q};
    count_step[CNT_REPLAYS]        = {1'b0, replay_q};
    count_step[CNT_ACK_IGNORED]    = {1'b0, ack_ignored_q} + {1'b0, init_ignored_q};
    count_step[CNT_SLOT_ERRORS]    = {1'b0, record_q && ((record_kind_q == 3'd2) ||
                                                         (record_kind_q == 3'd3) ||
                                                         (record_kind_q == 3'd6))};
    count_step[CNT_WRITES_DROPPED] = {1'b0, record_q && (record_kind_q == 3'd4)};
    count_step[CNT_READS_FAILED]   = {1'b0, record_q && (record_kind_q == 3'd1)};
    count_step[CNT_CMD_REJECTED]   = {1'b0, record_q && ((record_kind_q == 3'd5) ||
                                                         (record_kind_q == 3'd7))} + {1'b0, overflow_q};
    count_step[CNT_ERROR_LOST]     = {1'b0, lost_rx_q} + {1'b0, lost_wb_q};
  end

  // A clear wins over a count in the same cycle
  logic core_clear_now;

  assign core_clear_now = (core_write_req_q != core_write_ack_q);

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic [16:0] sum;

    assign sum = {1'b0, core_count_q[c]} + {15'd0, count_step[c]};

    always_ff @(posedge core_clk) begin
      if (core_rst || (core_clear_now && core_clear_q[c])) begin
        core_count_q[c] <= 16'd0;
      end else if (sum[16]) begin
        core_count_q[c] <= 16'hFFFF;
      end else begin
        core_count_q[c] <= sum[15:0];
      end
    end
  end

endmodule
