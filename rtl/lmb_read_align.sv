// ============================================================================
// lmb_read_align.sv : read data queues, tag FIFO and release
// ============================================================================

module lmb_read_align (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         core_flush,
  input  logic         dfi_clk,
  input  logic         dfi_rst,
  input  logic         dfi_flush,
  input  logic         scan_en,

  input  logic [159:0] dfi0_rddata,
  input  logic [1:0]   dfi0_rddata_valid,
  input  logic [159:0] dfi1_rddata,
  input  logic [1:0]   dfi1_rddata_valid,

  input  logic         rd_issue,
  input  logic [7:0]   cfg_read_drain,
  output logic [2:0]   cnt_rddata_dropped,

  input  logic         dfi_reset_event,
  input  logic         tag_push,
  input  logic [5:0]   tag_id,
  output logic [5:0]   rd_outstanding,

  output logic         rel_valid,
  output logic         rel_first,
  output logic         rel_error,
  output logic [5:0]   rel_tag,
  output logic [319:0] rel_data,
  output logic         rel_next_start,
  output logic         rel_next_error,
  output logic [5:0]   rel_next_tag,
  input  logic         rel_ready
);

  // Ring of 360 words of 64 bits: word w is row w / 3 of RF w mod 3. A ring
  // position is kept as row, row + 1, word mod 3 and the beat's half-word
  // offset, so that no divider is needed.
  localparam int          RING_ROWS  = 120;
  localparam int          RING_BEATS = 144;
  localparam logic [8:0]  GRAY_FIRST = 9'd112;
  localparam logic [8:0]  GRAY_LAST  = 9'd399;
  localparam logic [9:0]  PTR_CODES  = 10'd288;

  function automatic logic [6:0] row_inc(input logic [6:0] row);
    return (row == 7'(RING_ROWS - 1)) ? 7'd0 : row + 7'd1;
  endfunction

  function automatic logic [8:0] gray_encode(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] gray_decode(input logic [8:0] code);
    logic [8:0] value;
    value[8] = code[8];
    for (int i = 7; i >= 0; i--) begin
      value[i] = value[i + 1] ^ code[i];
    end
    return value;
  endfunction

  // ==========================================================================
  // DFI side
  // ==========================================================================

  logic [159:0] pin_data  [2];
  logic [1:0]   pin_valid [2];

  assign pin_data[0]  = dfi0_rddata;
  assign pin_data[1]  = dfi1_rddata;
  assign pin_valid[0] = dfi0_rddata_valid;
  assign pin_valid[1] = dfi1_rddata_valid;

  // Read drain after flush
  logic [7:0] drain_count_q;
  logic       discard;

  always_ff @(posedge dfi_clk) begin
    if (dfi_rst || dfi_flush) begin
      drain_count_q <= cfg_read_drain;
    end else if (drain_count_q != 8'd0) begin
      drain_count_q <= drain_count_q - 8'd1;
    end
  end

  assign discard = dfi_rst || dfi_flush || (drain_count_q != 8'd0);

  // Flush age, for the crossing pointer and write position
  localparam logic [2:0] FLUSH_HOLD = 3'd6;

  logic [2:0] flush_age_q;
  logic       flush_settled;

  always_ff @(posedge dfi_clk) begin
    if (dfi_rst || !dfi_flush) begin
      flush_age_q <= 3'd0;
    end else if (!flush_settled) begin
      flush_age_q <= flush_age_q + 3'd1;
    end
  end

  assign flush_settled = (flush_age_q == FLUSH_HOLD);

  // Start of the next burst, kept by release
  logic [6:0] base_row_q;
  logic [6:0] base_row_next_q;
  logic [1:0] base_phase_q;

  logic [2:0] drop_words [2];
  logic [8:0] write_gray_q [2];

  // RF write ports, indexed [port][rf]
  logic        rf_wen   [2][3];
  logic [6:0]  rf_waddr [2][3];
  logic [63:0] rf_wdata [2][3];
  logic [63:0] rf_wmask [2][3];

  for (genvar p = 0; p < 2; p++) begin : g_capture

    // Input register at the pins
    logic [159:0] in_data_q;
    logic [1:0]   in_valid_q;

    always_ff @(posedge dfi_clk) begin
      in_data_q <= pin_data[p];
      if (dfi_rst) begin
        in_valid_q <= 2'b00;
      end else begin
        in_valid_q <= pin_valid[p];
      end
    end

    // Word acceptance, phase 0 word first
    logic [5:0]  expect_q;
    logic [2:0]  word_index_q;
    logic [79:0] hold_word_q;
    logic        accept0;
    logic        accept1;
    logic        done0;
    logic        done1;
    logic [5:0]  expect_mid;
    logic [2:0]  index_mid;
    logic [5:0]  expect_next;

    assign accept0    = in_valid_q[0] && !discard && (expect_q != 6'd0);
    assign done0      = accept0 && (word_index_q == 3'd7);
    assign expect_mid = expect_q - {5'd0, done0};
    assign index_mid  = word_index_q + {2'd0, accept0};
    assign accept1    = in_valid_q[1] && !discard && (expect_mid != 6'd0);
    assign done1      = accept1 && (index_mid == 3'd7);
    assign expect_next = expect_mid - {5'd0, done1} + {5'd0, rd_issue};

    assign drop_words[p] = {2'd0, in_valid_q[0] && !accept0} + {2'd0, in_valid_q[1] && !accept1};

    // Beat collection, two words a beat
    logic [79:0]  word0;
    logic [79:0]  word1;
    logic         beat_done;
    logic         hold_load;
    logic [159:0] beat;

    assign word0     = in_data_q[79:0];
    assign word1     = in_data_q[159:80];
    assign beat_done = (accept0 && accept1) || ((accept0 ^ accept1) && word_index_q[0]);
    assign hold_load = (accept0 && accept1 && word_index_q[0]) || ((accept0 ^ accept1) && !word_index_q[0]);

    always_comb begin
      if (word_index_q[0]) begin
        beat = {(accept0 ? word0 : word1), hold_word_q};
      end else begin
        beat = {word1, word0};
      end
    end

    logic         beat_valid_q;
    logic [159:0] beat_q;

    always_ff @(posedge dfi_clk) begin
      if (dfi_rst || dfi_flush) begin
        expect_q     <= 6'd0;
        word_index_q <= 3'd0;
        beat_valid_q <= 1'b0;
      end else begin
        expect_q     <= expect_next;
        word_index_q <= word_index_q + {2'd0, accept0} + {2'd0, accept1};
        beat_valid_q <= beat_done;
      end
    end

    always_ff @(posedge dfi_clk) begin
      if (hold_load) begin
        hold_word_q <= accept1 ? word1 : word0;
      end
      if (beat_done) begin
        beat_q <= beat;
      end
    end

    // Write position and pointer
    logic [6:0] write_row_q;
    logic [6:0] write_row_next_q;
    logic [1:0] write_phase_q;
    logic       write_odd_q;
    logic [8:0] write_count_q;

    // A flush restarts writing at the burst after the last one that release
    // started, because release may still be finishing that codeword from its
    // rows for as long as the packer holds it. The core side holds that
    // position through its own flush, so it is stable once ours has settled.
    always_ff @(posedge dfi_clk) begin
      if (dfi_rst) begin
        write_row_q      <= 7'd0;
        write_row_next_q <= 7'd1;
        write_phase_q    <= 2'd0;
        write_odd_q      <= 1'b0;
      end else if (dfi_flush) begin
        if (flush_settled) begin
          write_row_q      <= base_row_q;
          write_row_next_q <= base_row_next_q;
          write_phase_q    <= base_phase_q;
        end
        write_odd_q <= 1'b0;
      end else if (beat_valid_q) begin
        // Even beats advance two words, odd beats three
        if (write_odd_q || (write_phase_q == 2'd2) || (write_phase_q == 2'd1)) begin
          write_row_q      <= write_row_next_q;
          write_row_next_q <= row_inc(write_row_next_q);
        end
        if (!write_odd_q) begin
          write_phase_q <= (write_phase_q == 2'd0) ? 2'd2 : write_phase_q - 2'd1;
        end
        write_odd_q     <= !write_odd_q;
      end
    end

    // The pointer holds through the first cycles of a flush, until the core
    // side has flushed too, so a reset pointer never meets a stale one (R11)
    always_ff @(posedge dfi_clk) begin
      if (dfi_flush && flush_settled) begin
        write_count_q   <= GRAY_FIRST;
        write_gray_q[p] <= gray_encode(GRAY_FIRST);
      end else if (beat_valid_q && !dfi_flush) begin
        write_count_q   <= (write_count_q == GRAY_LAST) ? GRAY_FIRST : write_count_q + 9'd1;
        write_gray_q[p] <= gray_encode((write_count_q == GRAY_LAST) ? GRAY_FIRST : write_count_q + 9'd1);
      end
    end

    // Lane placement: the beat sits at half-word offset 0 or 1 of its three words
    logic [191:0] write_window;
    logic [191:0] write_window_mask;

    assign write_window      = write_odd_q ? {beat_q, 32'd0} : {32'd0, beat_q};
    assign write_window_mask = write_odd_q ? {{160{1'b1}}, 32'd0} : {32'd0, {160{1'b1}}};

    for (genvar k = 0; k < 3; k++) begin : g_write_rf
      logic [1:0] lane;

      always_comb begin
        case (write_phase_q)
          2'd0:    lane = 2'(k);
          2'd1:    lane = 2'((k + 2) % 3);
          default: lane = 2'((k + 1) % 3);
        endcase
      end

      assign rf_wen[p][k]   = beat_valid_q;
      assign rf_waddr[p][k] = (2'(k) < write_phase_q) ? write_row_next_q : write_row_q;
      assign rf_wdata[p][k] = write_window[64*lane +: 64];
      assign rf_wmask[p][k] = write_window_mask[64*lane +: 64];
    end

  end

  // Words dropped this cycle, 0 to 4
  always_ff @(posedge dfi_clk) begin
    if (dfi_rst) begin
      cnt_rddata_dropped <= 3'd0;
    end else begin
      cnt_rddata_dropped <= drop_words[0] + drop_words[1];
    end
  end

  // ==========================================================================
  // Queue macros
  // ==========================================================================

  logic        rf_ren;
  logic [6:0]  rf_raddr [3];
  logic [63:0] rf_rdata [2][3];

  for (genvar p = 0; p < 2; p++) begin : g_port_rf
    for (genvar k = 0; k < 3; k++) begin : g_rf
      lmb_rf_128x64 u_rf (
        .wclk  (dfi_clk),
        .wen   (rf_wen[p][k]),
        .waddr (rf_waddr[p][k]),
        .wdata (rf_wdata[p][k]),
        .wmask (rf_wmask[p][k]),
        .rclk  (core_clk),
        .ren   (rf_ren),
        .raddr (rf_raddr[k]),
        .rdata (rf_rdata[p][k])
      );
    end
  end

  // ==========================================================================
  // Core side: write pointers
  // ==========================================================================

  logic [8:0] read_count_q;
  logic       read_step_q;
  logic       ready4_q [2];
  logic       ready5_q [2];
  logic       present4 [2];

  for (genvar p = 0; p < 2; p++) begin : g_pointer
    logic [8:0] gray_synced;
    logic [8:0] write_count;
    logic [9:0] difference;
    logic [9:0] available;

    lmb_sync #(.WIDTH(9)) u_sync (
      .clk (core_clk),
      .d   (write_gray_q[p]),
      .q   (gray_synced)
    );

    assign write_count = gray_decode(gray_synced);
    assign difference  = {1'b0, write_count} - {1'b0, read_count_q};
    assign available   = difference[9] ? difference + PTR_CODES : difference;

    // Flags against the read pointer of this cycle; the next cycle corrects
    // them for a read taken at this edge
    always_ff @(posedge core_clk) begin
      if (core_rst || core_flush) begin
        ready4_q[p] <= 1'b0;
        ready5_q[p] <= 1'b0;
      end else begin
        ready4_q[p] <= (available >= 10'd4);
        ready5_q[p] <= (available >= 10'd5);
        assert (available <= 10'(RING_BEATS));
      end
    end

    assign present4[p] = read_step_q ? ready5_q[p] : ready4_q[p];
  end

  // ==========================================================================
  // Core side: tag FIFO
  // ==========================================================================

  logic [5:0]  tag_mem [32];
  logic [31:0] tag_failed_q;
  logic [4:0]  tag_write_q;
  logic [4:0]  tag_read_q;
  logic [5:0]  tag_count_q;
  logic        tag_pop;
  logic [5:0]  head_tag;
  logic        head_failed;

  assign head_tag    = tag_mem[tag_read_q];
  assign head_failed = tag_failed_q[tag_read_q];

  always_ff @(posedge core_clk) begin
    if (tag_push) begin
      tag_mem[tag_write_q] <= tag_id;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tag_failed_q <= 32'd0;
      tag_write_q  <= 5'd0;
      tag_read_q   <= 5'd0;
      tag_count_q  <= 6'd0;
    end else begin
      if (dfi_reset_event) begin
        tag_failed_q <= {32{1'b1}};
      end else if (tag_push) begin
        tag_failed_q[tag_write_q] <= 1'b0;
      end
      if (tag_push) begin
        tag_write_q <= tag_write_q + 5'd1;
      end
      if (tag_pop) begin
        tag_read_q <= tag_read_q + 5'd1;
      end
      tag_count_q <= tag_count_q + {5'd0, tag_push} - {5'd0, tag_pop};
      assert (!(tag_push && !tag_pop && (tag_count_q == 6'd32)));
    end
  end

  assign rd_outstanding = tag_count_q;

  // ==========================================================================
  // Core side: release
  // ==========================================================================

  // Stage 1 is the RF read, stage 2 the release register
  logic       s1_valid_q;
  logic       s1_first_q;
  logic       s1_error_q;
  logic [5:0] s1_tag_q;
  logic [1:0] s1_phase_q;
  logic       s1_odd_q;
  logic       s2_valid_q;
  logic       s2_first_q;
  logic       s2_error_q;
  logic [5:0] s2_tag_q;
  logic       s2_load;
  logic       s1_free;
  logic       s1_load;

  // Codeword being read
  logic       active_q;
  logic       orphan_q;
  logic [1:0] active_beat_q;
  logic [6:0] beat_row_q;
  logic [6:0] beat_row_next_q;
  logic [1:0] beat_phase_q;
  logic       beat_odd_q;

  logic       start_error;
  logic       start_data;
  logic       next_beat;
  logic [6:0] read_row;
  logic [6:0] read_row_next;
  logic [1:0] read_phase;
  logic       read_odd;

  assign s2_load = s1_valid_q && (!s2_valid_q || rel_ready);
  assign s1_free = !s1_valid_q || s2_load;

  // A codeword starts only with its whole burst present on both ports,
  // because the packer sends DATA in the flit's first beat and a dfi reset
  // must not cut short a codeword that has started. After a flush the
  // codeword in flight is finished from its own rows.
  assign next_beat   = active_q;
  assign start_error = !active_q && (tag_count_q != 6'd0) && head_failed;
  assign start_data  = !active_q && (tag_count_q != 6'd0) && !head_failed && !core_flush &&
                       present4[0] && present4[1];

  assign s1_load = s1_free && (next_beat || start_error || start_data);
  assign tag_pop = s1_free && (start_error || start_data);
  assign rf_ren  = s1_free && (next_beat || start_data);

  assign read_row      = active_q ? beat_row_q : base_row_q;
  assign read_row_next = active_q ? beat_row_next_q : base_row_next_q;
  assign read_phase    = active_q ? beat_phase_q : base_phase_q;
  assign read_odd      = active_q && beat_odd_q;

  for (genvar k = 0; k < 3; k++) begin : g_read_address
    assign rf_raddr[k] = (2'(k) < read_phase) ? read_row_next : read_row;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      active_q        <= 1'b0;
      orphan_q        <= 1'b0;
      active_beat_q   <= 2'd0;
      base_row_q      <= 7'd0;
      base_row_next_q <= 7'd1;
      base_phase_q    <= 2'd0;
      read_count_q    <= GRAY_FIRST;
      read_step_q     <= 1'b0;
    end else begin
      read_step_q <= rf_ren && !orphan_q && !core_flush;

      if (core_flush) begin
        read_count_q <= GRAY_FIRST;
      end else if (rf_ren && !orphan_q) begin
        read_count_q <= (read_count_q == GRAY_LAST) ? GRAY_FIRST : read_count_q + 9'd1;
      end

      if (s1_free && start_data) begin
        // A burst is ten words
        if (base_phase_q == 2'd2) begin
          base_row_q      <= (base_row_q > 7'd115) ? base_row_q - 7'd116 : base_row_q + 7'd4;
          base_row_next_q <= (base_row_q > 7'd114) ? base_row_q - 7'd115 : base_row_q + 7'd5;
          base_phase_q    <= 2'd0;
        end else begin
          base_row_q      <= (base_row_q > 7'd116) ? base_row_q - 7'd117 : base_row_q + 7'd3;
          base_row_next_q <= (base_row_q > 7'd115) ? base_row_q - 7'd116 : base_row_q + 7'd4;
          base_phase_q    <= base_phase_q + 2'd1;
        end
      end

      if (s1_free && start_data) begin
        active_q      <= 1'b1;
        active_beat_q <= 2'd1;
      end else if (s1_free && next_beat) begin
        active_q      <= (active_beat_q != 2'd3);
        active_beat_q <= active_beat_q + 2'd1;
      end

      if (!active_q) begin
        orphan_q <= 1'b0;
      end else if (core_flush) begin
        orphan_q <= 1'b1;
      end
    end
  end

  // Position of the next beat of the codeword in flight
  always_ff @(posedge core_clk) begin
    if (rf_ren) begin
      if (read_odd) begin
        beat_row_q      <= read_row_next;
        beat_row_next_q <= row_inc(read_row_next);
        beat_phase_q    <= read_phase;
      end else begin
        if (read_phase != 2'd0) begin
          beat_row_q      <= read_row_next;
          beat_row_next_q <= row_inc(read_row_next);
        end else begin
          beat_row_q      <= read_row;
          beat_row_next_q <= read_row_next;
        end
        beat_phase_q <= (read_phase == 2'd0) ? 2'd2 : read_phase - 2'd1;
      end
      beat_odd_q <= !read_odd;
    end
  end

  // Stage 1
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s1_valid_q <= 1'b0;
    end else if (s1_free) begin
      s1_valid_q <= s1_load;
    end
  end

  always_ff @(posedge core_clk) begin
    if (s1_free && s1_load) begin
      s1_first_q <= !active_q;
      s1_error_q <= start_error;
      s1_tag_q   <= active_q ? s1_tag_q : head_tag;
      s1_phase_q <= read_phase;
      s1_odd_q   <= read_odd;
    end
  end

  // Beat extraction from the three words of each port
  logic [159:0] read_beat [2];

  for (genvar p = 0; p < 2; p++) begin : g_extract
    logic [191:0] window;

    always_comb begin
      case (s1_phase_q)
        2'd0:    window = {rf_rdata[p][2], rf_rdata[p][1], rf_rdata[p][0]};
        2'd1:    window = {rf_rdata[p][0], rf_rdata[p][2], rf_rdata[p][1]};
        default: window = {rf_rdata[p][1], rf_rdata[p][0], rf_rdata[p][2]};
      endcase
    end

    assign read_beat[p] = s1_odd_q ? window[191:32] : window[159:0];
  end

  // Stage 2, the release register
  logic         release_clk;
  logic [319:0] release_q;

  lmb_clock_gate u_release_gate (
    .clk         (core_clk),
    .enable      (s2_load),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk) begin
    release_q <= {read_beat[1], read_beat[0]};
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      s2_valid_q <= 1'b0;
    end else if (s2_load) begin
      s2_valid_q <= 1'b1;
    end else if (rel_ready) begin
      s2_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (s2_load) begin
      s2_first_q <= s1_first_q;
      s2_error_q <= s1_error_q;
      s2_tag_q   <= s1_tag_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst) begin
      assert (!(rel_ready && !s2_valid_q));
    end
  end

  assign rel_valid      = s2_valid_q;
  assign rel_first      = s2_first_q;
  assign rel_error      = s2_error_q;
  assign rel_tag        = s2_tag_q;
  assign rel_data       = release_q;
  assign rel_next_start = s1_valid_q && s1_first_q;
  assign rel_next_error = s1_error_q;
  assign rel_next_tag   = s1_tag_q;

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge dfi_clk) begin
    if (!dfi_rst && !dfi_flush) begin
      assert (!(rd_issue && (drain_count_q != 8'd0)));
      assert (!(rd_issue && (g_capture[0].expect_q == 6'd63)));
      assert (!(rd_issue && (g_capture[1].expect_q == 6'd63)));
    end
  end

endmodule
