// ============================================================================
// lmb_link_rx.sv : link receive, flit staging and CRC check
// ============================================================================

module lmb_link_rx
  import lmb_crc_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         link_rx_valid,
  input  logic         link_rx_first,
  input  logic [255:0] link_rx_data,

  output logic         rx_link_up,
  output logic [5:0]   rx_init_count,
  output logic [7:0]   rx_ack_seq,
  output logic         rx_ack_new,
  output logic         rx_nak_req,
  output logic         peer_ack_valid,
  output logic [7:0]   peer_ack_seq,
  output logic         peer_nak,

  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [63:0]  cmd_data,

  output logic         row_valid,
  input  logic         row_ready,
  output logic         row_abort,
  output logic [4:0]   row_slot,
  output logic [2:0]   row_index,
  output logic [255:0] row_data,

  output logic         err_rx_valid,
  input  logic         err_rx_ready,
  output logic [2:0]   err_rx_kind,
  output logic [5:0]   err_rx_id,

  output logic         cnt_crc_error,
  output logic         cnt_seq_error,
  output logic         cnt_init_ignored,
  output logic         cnt_cmd_overflow,
  output logic         cnt_error_lost_rx
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [2:0] TYPE_CTRL  = 3'd0;
  localparam logic [2:0] TYPE_INIT  = 3'd1;
  localparam logic [2:0] TYPE_CMD   = 3'd2;
  localparam logic [2:0] TYPE_WDATA = 3'd3;
  localparam logic [2:0] TYPE_RDATA = 3'd4;

  localparam logic [1:0] PHASE_A = 2'd0;
  localparam logic [1:0] PHASE_B = 2'd1;
  localparam logic [1:0] PHASE_C = 2'd2;

  localparam logic [2:0] KIND_DATA        = 3'd0;
  localparam logic [2:0] KIND_BAD_COMMAND = 3'd6;
  localparam logic [5:0] LAST_SLOT        = 6'd24;

  localparam logic [2:0] PLAN_NONE = 3'd0;
  localparam logic [2:0] PLAN_CMD  = 3'd1;
  localparam logic [2:0] PLAN_A    = 3'd2;
  localparam logic [2:0] PLAN_B    = 3'd3;
  localparam logic [2:0] PLAN_C    = 3'd4;

  localparam logic [1:0] GROUP_IDLE   = 2'd0;
  localparam logic [1:0] GROUP_WAIT_B = 2'd1;
  localparam logic [1:0] GROUP_WAIT_C = 2'd2;

  typedef struct packed {
    logic [2:0] kind;
    logic       abort_record;
    logic [4:0] abort_slot;
    logic       err_break;
    logic       err_record;
    logic       live_a;
    logic [4:0] slot_a;
    logic       live_b;
    logic [4:0] slot_b;
    logic [3:0] cmd_count;
  } release_plan_t;

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic         in_valid;
  logic         in_first;
  logic [255:0] in_data;
  logic         in_clk;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
    end else begin
      in_valid <= link_rx_valid;
      in_first <= link_rx_first;
    end
  end

  lmb_clock_gate u_in_gate (
    .clk         (core_clk),
    .enable      (link_rx_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= link_rx_data;
  end

  // ==========================================================================
  // Framing
  // ==========================================================================

  logic       in_flit;
  logic [1:0] next_beat;
  logic       stray_run;
  logic       flit_start;
  logic       flit_cont;
  logic       flit_last;
  logic       flit_broken;
  logic       stray_beat;
  logic       beat_present;
  logic [1:0] beat_index;

  assign flit_start   = in_valid & in_first;
  assign flit_cont    = in_valid & ~in_first & in_flit;
  assign flit_last    = flit_cont & (next_beat == 2'd3);
  assign flit_broken  = in_flit & (~in_valid | in_first);
  assign stray_beat   = in_valid & ~in_first & ~in_flit;
  assign beat_present = flit_start | flit_cont;
  assign beat_index   = flit_start ? 2'd0 : next_beat;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      in_flit   <= 1'b0;
      stray_run <= 1'b0;
    end else begin
      in_flit   <= flit_start | (flit_cont & ~flit_last);
      stray_run <= stray_beat;
    end
  end

  always_ff @(posedge core_clk) begin
    if (beat_present) begin
      next_beat <= beat_index + 2'd1;
    end
  end

  // ==========================================================================
  // CRC and header capture
  // ==========================================================================

  logic [31:0] crc_state;
  logic [31:0] crc_field;
  logic [31:0] crc_start;
  logic [31:0] crc_beat_next;
  logic [31:0] crc_last_next;

  assign crc_start = flit_start ? CRC_INIT : crc_state;

  assign crc_beat_next = crc_next256(crc_start, in_data);
  assign crc_last_next = crc_next224(crc_state, in_data[223:0]);

  always_ff @(posedge core_clk) begin
    if (flit_last) begin
      crc_state <= crc_last_next;
      crc_field <= in_data[255:224];
    end else if (beat_present) begin
      crc_state <= crc_beat_next;
    end
  end

  logic [2:0] header_type;
  logic [7:0] header_seq;
  logic [7:0] header_ack_seq;
  logic       header_nak;
  logic [1:0] header_phase;
  logic       header_rec_start;
  logic [2:0] header_rec_kind;
  logic [5:0] header_rec_id;
  logic [3:0] header_cmd_count;

  always_ff @(posedge core_clk) begin
    if (flit_start) begin
      header_type      <= in_data[2:0];
      header_seq       <= in_data[10:3];
      header_ack_seq   <= in_data[18:11];
      header_nak       <= in_data[20];
      header_phase     <= in_data[22:21];
      header_rec_start <= in_data[23];
      header_rec_kind  <= in_data[26:24];
      header_rec_id    <= in_data[32:27];
      header_cmd_count <= in_data[36:33];
    end
  end

  // ==========================================================================
  // Staging buffers
  // ==========================================================================

  // A buffer is filling from its first beat until its check, or until the
  // break of a cut flit, and held from an accept until its release ends. A
  // new flit may fill a held buffer behind the release, beat by beat, once
  // the release has passed the beat.
  logic [1:0]   fill_busy;
  logic [1:0]   fill_cut;
  logic [1:0]   fill_taken;
  logic [1:0]   hold_busy;
  logic [3:0]   beat_freed [2];
  logic         release_head;
  logic         cur_buffer;
  logic         cur_has_buffer;
  logic         cur_overrun;
  logic         start_buffer;
  logic         start_none;
  logic         write_buffer;
  logic         write_allowed;
  logic         write_ok;
  logic [3:0]   beat_enable  [2];
  wire  [991:0] stage_flit   [2];

  // A flit that cuts the current one short may take its buffer
  assign fill_cut   = {in_flit & cur_has_buffer & cur_buffer, in_flit & cur_has_buffer & ~cur_buffer};
  assign fill_taken = fill_busy & ~fill_cut;

  always_comb begin
    start_none = 1'b0;
    if (~fill_taken[0] & ~fill_taken[1]) begin
      if (~hold_busy[0]) begin
        start_buffer = 1'b0;
      end else if (~hold_busy[1]) begin
        start_buffer = 1'b1;
      end else begin
        start_buffer = release_head;
      end
    end else if (~fill_taken[0]) begin
      start_buffer = 1'b0;
    end else if (~fill_taken[1]) begin
      start_buffer = 1'b1;
    end else begin
      start_buffer = 1'b0;
      start_none   = 1'b1;
    end
  end

  assign write_buffer  = flit_start ? start_buffer : cur_buffer;
  assign write_allowed = flit_start ? ~start_none : cur_has_buffer;
  assign write_ok      = write_allowed &
                         (~hold_busy[write_buffer] |
                          beat_freed[write_buffer][beat_index]);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 4; k++) begin
        beat_enable[b][k] = beat_present & write_ok & (write_buffer == b[0]) & (beat_index == k[1:0]);
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_stage
    for (genvar k = 0; k < 4; k++) begin : g_beat
      localparam int WIDTH = (k == 3) ? 224 : 256;

      logic             beat_clk;
      logic [WIDTH-1:0] beat_q;

      lmb_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (beat_enable[b][k]),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        beat_q <= in_data[WIDTH-1:0];
      end

      assign stage_flit[b][256*k +: WIDTH] = beat_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (flit_start) begin
      cur_buffer     <= start_buffer;
      cur_has_buffer <= ~start_none;
      cur_overrun    <= ~write_ok;
    end else if (flit_cont) begin
      cur_overrun    <= cur_overrun | ~write_ok;
    end
  end

  // ==========================================================================
  // Flit end events
  // ==========================================================================

  logic event_valid;
  logic event_broken;
  logic event_has_buffer;
  logic event_buffer;
  logic event_overrun;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= flit_last | flit_broken | (stray_beat & ~stray_run);
    end
    event_broken     <= ~flit_last;
    event_has_buffer <= flit_last & cur_has_buffer;
    event_buffer     <= cur_buffer;
    event_overrun    <= cur_overrun | ~write_ok;
  end

  // ==========================================================================
  // Check: CRC, initialization, sequence
  // ==========================================================================

  logic       link_up;
  logic [5:0] init_count;
  logic [7:0] expect_seq;
  logic [7:0] accept_seq;
  logic       nak_sent;
  logic       crc_good;
  logic       flit_good;
  logic       type_sequenced;
  logic       seq_match;
  logic       seq_duplicate;
  logic [7:0] seq_distance;
  logic       accept;
  logic       nak_needed;

  assign crc_good       = crc_final(crc_state) == crc_field;
  assign flit_good      = event_valid & ~event_broken & crc_good;
  assign type_sequenced = (header_type == TYPE_CMD) | (header_type == TYPE_WDATA) |
                          (header_type == TYPE_RDATA);
  assign seq_match      = header_seq == expect_seq;
  assign seq_distance   = expect_seq - header_seq - 8'd1;
  assign seq_duplicate  = seq_distance < 8'd64;

  assign accept     = link_up & flit_good & type_sequenced & seq_match & ~event_overrun;
  assign nak_needed = link_up & event_valid &
                      (~flit_good | (type_sequenced & ~seq_duplicate & (~seq_match | event_overrun)));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      link_up          <= 1'b0;
      expect_seq       <= 8'd0;
      accept_seq       <= 8'd255;
      nak_sent         <= 1'b0;
      rx_ack_new       <= 1'b0;
      rx_nak_req       <= 1'b0;
      peer_ack_valid   <= 1'b0;
      cnt_crc_error    <= 1'b0;
      cnt_seq_error    <= 1'b0;
      cnt_init_ignored <= 1'b0;
    end else begin
      // A duplicate means the sender missed our ack, so the ack is owed again
      rx_ack_new       <= accept | (link_up & flit_good & type_sequenced & ~seq_match & seq_duplicate);
      rx_nak_req       <= nak_needed & ~nak_sent;
      peer_ack_valid   <= link_up & flit_good & (type_sequenced | (header_type == TYPE_CTRL));
      cnt_crc_error    <= event_valid & ~flit_good;
      cnt_seq_error    <= link_up & flit_good & type_sequenced & ~seq_match & ~seq_duplicate;
      cnt_init_ignored <= link_up & flit_good & (header_type == TYPE_INIT);

      if (~link_up & flit_good & (header_type == TYPE_INIT)) begin
        link_up    <= 1'b1;
        init_count <= header_rec_id;
        expect_seq <= 8'd0;
        accept_seq <= 8'd255;
        nak_sent   <= 1'b0;
      end else if (accept) begin
        expect_seq <= header_seq + 8'd1;
        accept_seq <= header_seq;
        nak_sent   <= 1'b0;
      end else if (nak_needed) begin
        nak_sent   <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (flit_good) begin
      peer_ack_seq <= header_ack_seq;
      peer_nak     <= header_nak;
    end
  end

  assign rx_link_up    = link_up;
  assign rx_init_count = init_count;
  assign rx_ack_seq = accept_seq;

  // ==========================================================================
  // Group parsing and release plan
  // ==========================================================================

  logic          [1:0] group_state;
  logic                group_live;
  logic          [4:0] group_slot;
  logic                header_wdata;
  logic                group_continues;
  logic                group_breaks;
  logic                phase_stray;
  logic                record_ok;
  logic                starts_a;
  logic                starts_b;
  release_plan_t       plan;
  release_plan_t       buffer_plan [2];

  assign header_wdata    = header_type == TYPE_WDATA;
  assign group_continues = header_wdata &
                           (((header_phase == PHASE_B) & (group_state == GROUP_WAIT_B)) |
                            ((header_phase == PHASE_C) & (group_state == GROUP_WAIT_C)));
  assign group_breaks    = (group_state != GROUP_IDLE) & ~group_continues;
  assign phase_stray     = header_wdata & ~group_continues & (header_phase != PHASE_A);
  assign record_ok       = (header_rec_kind == KIND_DATA) & (header_rec_id <= LAST_SLOT);
  assign starts_a        = header_wdata & (header_phase == PHASE_A);
  assign starts_b        = group_continues & (header_phase == PHASE_B) & header_rec_start;

  always_comb begin
    if (header_type == TYPE_CMD) begin
      plan.kind = PLAN_CMD;
    end else if (starts_a) begin
      plan.kind = PLAN_A;
    end else if (group_continues & (header_phase == PHASE_B)) begin
      plan.kind = PLAN_B;
    end else if (header_wdata & (header_phase == PHASE_C)) begin
      plan.kind = PLAN_C;
    end else begin
      plan.kind = PLAN_NONE;
    end

    plan.abort_record = group_breaks & group_live;
    plan.abort_slot = group_slot;
    plan.err_break  = group_breaks | phase_stray;
    plan.err_record = (starts_a & ~(header_rec_start & record_ok)) | (starts_b & ~record_ok);
    plan.live_a     = starts_a ? (header_rec_start & record_ok) : (group_continues & group_live);
    plan.slot_a     = starts_a ? header_rec_id[4:0] : group_slot;
    plan.live_b     = starts_b & record_ok;
    plan.slot_b     = header_rec_id[4:0];

    // A CMD flit has room for 14 commands and phase C for 3
    if (header_type == TYPE_CMD) begin
      plan.cmd_count = (header_cmd_count > 4'd14) ? 4'd14 : header_cmd_count;
    end else begin
      plan.cmd_count = (header_cmd_count > 4'd3) ? 4'd3 : header_cmd_count;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      group_state <= GROUP_IDLE;
      group_live  <= 1'b0;
    end else if (accept) begin
      if (starts_a) begin
        group_state <= GROUP_WAIT_B;
        group_live  <= header_rec_start & record_ok;
      end else if (starts_b) begin
        group_state <= GROUP_WAIT_C;
        group_live  <= record_ok;
      end else begin
        group_state <= GROUP_IDLE;
        group_live  <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      group_slot                <= header_rec_id[4:0];
      buffer_plan[event_buffer] <= plan;
    end
  end

  // ==========================================================================
  // Release engine
  // ==========================================================================

  logic           [1:0]    release_step;
  logic                    release_aborted;
  logic                    release_active;
  release_plan_t           release_plan;
  logic           [991:0]  release_flit;
  logic           [1087:0] release_wide;
  logic           [159:0]  carry;
  logic                    do_abort;
  logic                    out_free;
  logic                    advance;
  logic                    release_done;

  assign release_active = hold_busy[release_head];
  assign release_plan   = buffer_plan[release_head];
  assign release_flit   = stage_flit[release_head];
  assign release_wide   = {96'd0, release_flit};
  assign do_abort       = release_active & release_plan.abort_record & ~release_aborted;

  // Step outputs
  logic         step_row;
  logic         step_live;
  logic [4:0]   step_slot;
  logic [2:0]   step_index;
  logic [255:0] step_data;
  logic [255:0] step_window;
  logic [3:0]   step_lane_valid;
  logic [255:0] step_lanes;
  logic         step_err;
  logic         step_carry_a;
  logic         step_carry_b;
  logic [4:0]   lane_first;

  assign step_window = release_wide[64 + 256*release_step +: 256];
  assign lane_first  = {1'b0, release_step, 2'b00};

  always_comb begin
    step_row        = 1'b0;
    step_live       = 1'b0;
    step_slot       = release_plan.slot_a;
    step_index      = 3'd0;
    step_data       = step_window;
    step_lane_valid = 4'd0;
    step_lanes      = step_window;
    step_carry_a    = 1'b0;
    step_carry_b    = 1'b0;
    step_err        = ((release_step == 2'd0) & release_plan.err_break) |
                      ((release_step == 2'd1) & release_plan.err_record);

    case (release_plan.kind)
      PLAN_CMD: begin
        for (int j = 0; j < 4; j++) begin
          step_lane_valid[j] = ({1'b0, lane_first} + 6'(j)) < {2'b00, release_plan.cmd_count};
        end
      end

      PLAN_A: begin
        step_row     = release_step != 2'd3;
        step_live    = release_plan.live_a;
        step_index   = {1'b0, release_step};
        step_carry_a = release_step == 2'd3;
      end

      PLAN_B: begin
        step_row     = 1'b1;
        step_live    = release_step[1] ? release_plan.live_b : release_plan.live_a;
        step_slot    = release_step[1] ? release_plan.slot_b : release_plan.slot_a;
        step_carry_b = release_step == 2'd3;
        case (release_step)
          2'd0: begin
            step_index = 3'd3;
            step_data  = {release_flit[159:64], carry[159:0]};
          end
          2'd1: begin
            step_index = 3'd4;
            step_data  = release_flit[415:160];
          end
          2'd2: begin
            step_index = 3'd0;
            step_data  = release_flit[671:416];
          end
          default: begin
            step_index = 3'd1;
            step_data  = release_flit[927:672];
          end
        endcase
      end

      PLAN_C: begin
        step_row   = release_step != 2'd3;
        step_live  = release_plan.live_a;
        step_index = {1'b0, release_step} + 3'd2;
        step_lanes = {64'd0, release_flit[959:768]};
        case (release_step)
          2'd0: begin
            step_data = {release_flit[255:64], carry[63:0]};
          end
          2'd1: begin
            step_data = release_flit[511:256];
          end
          2'd2: begin
            step_data = release_flit[767:512];
          end
          default: begin
            for (int j = 0; j < 4; j++) begin
              step_lane_valid[j] = 4'(j) < release_plan.cmd_count;
            end
          end
        endcase
      end

      default: begin
      end
    endcase
  end

  assign out_free     = ~row_valid | row_ready;
  assign advance      = release_active & (out_free | ~(do_abort | (step_row & step_live)));
  assign release_done = advance & ~do_abort & (release_step == 2'd3);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      release_step    <= 2'd0;
      release_aborted <= 1'b0;
    end else if (advance) begin
      if (do_abort) begin
        release_aborted <= 1'b1;
      end else begin
        release_step <= release_step + 2'd1;
        if (release_step == 2'd3) begin
          release_aborted <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance & ~do_abort & step_carry_a) begin
      carry <= release_flit[991:832];
    end else if (advance & ~do_abort & step_carry_b) begin
      carry[63:0] <= release_flit[991:928];
    end
  end

  // ==========================================================================
  // Buffer ownership
  // ==========================================================================

  logic accept_into_empty;

  assign accept_into_empty = accept & ~hold_busy[0] & ~hold_busy[1];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fill_busy    <= 2'b00;
      hold_busy    <= 2'b00;
      release_head <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (flit_start & ~start_none & (start_buffer == b[0])) begin
          fill_busy[b] <= 1'b1;
        end else if ((flit_broken & fill_cut[b]) | (event_valid & event_has_buffer & (event_buffer == b[0]))) begin
          fill_busy[b] <= 1'b0;
        end

        if (accept & (event_buffer == b[0])) begin
          hold_busy[b] <= 1'b1;
        end else if (release_done & (release_head == b[0])) begin
          hold_busy[b] <= 1'b0;
        end
      end

      if (release_done) begin
        release_head <= ~release_head;
      end else if (accept_into_empty) begin
        release_head <= event_buffer;
      end
    end
  end

  // Phase B reads beat k in steps k and k + 1, every other kind in step k
  // only. Beat 3 is never freed early: it is free once the buffer is.
  always_ff @(posedge core_clk) begin
    for (int b = 0; b < 2; b++) begin
      if (accept & (event_buffer == b[0])) begin
        beat_freed[b] <= 4'b0000;
      end else if (advance & ~do_abort & (release_head == b[0])) begin
        if (release_plan.kind == PLAN_B) begin
          case (release_step)
            2'd1:    beat_freed[b][0] <= 1'b1;
            2'd2:    beat_freed[b][1] <= 1'b1;
            default: ;
          endcase
        end else begin
          case (release_step)
            2'd0:    beat_freed[b][0] <= 1'b1;
            2'd1:    beat_freed[b][1] <= 1'b1;
            2'd2:    beat_freed[b][2] <= 1'b1;
            default: ;
          endcase
        end
      end
    end
  end

  // ==========================================================================
  // Row output to the write buffer
  // ==========================================================================

  logic row_load;
  logic row_clk;

  assign row_load = advance & (do_abort | (step_row & step_live));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      row_valid <= 1'b0;
    end else if (row_load) begin
      row_valid <= 1'b1;
    end else if (row_ready) begin
      row_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (row_load) begin
      row_abort <= do_abort;
      row_slot  <= do_abort ? release_plan.abort_slot : step_slot;
      row_index <= step_index;
    end
  end

  lmb_clock_gate u_row_gate (
    .clk         (core_clk),
    .enable      (row_load & ~do_abort),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= step_data;
  end

  // ==========================================================================
  // Error records
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      err_rx_valid      <= 1'b0;
      cnt_error_lost_rx <= 1'b0;
    end else begin
      err_rx_valid      <= advance & ~do_abort & step_err;
      cnt_error_lost_rx <= err_rx_valid & ~err_rx_ready;
    end
  end

  assign err_rx_kind = KIND_BAD_COMMAND;
  assign err_rx_id   = 6'd0;

  // ==========================================================================
  // Command lanes
  // ==========================================================================

  logic [3:0]   lane_valid;
  logic [255:0] lane_data;
  logic         lane_load;
  logic         lane_clk;

  assign lane_load = advance & ~do_abort & (|step_lane_valid);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lane_valid <= 4'd0;
    end else begin
      lane_valid <= lane_load ? step_lane_valid : 4'd0;
    end
  end

  lmb_clock_gate u_lane_gate (
    .clk         (core_clk),
    .enable      (lane_load),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_data <= step_lanes;
  end

  // ==========================================================================
  // Command queue
  // ==========================================================================

  logic [3:0]  queue_write_ptr;
  logic [3:0]  queue_read_ptr;
  logic [4:0]  queue_count;
  logic [2:0]  lanes_offered;
  logic [4:0]  queue_room;
  logic [2:0]  lanes_written;
  logic [2:0]  lanes_dropped;
  logic        queue_pop;
  logic [15:0] entry_enable;
  logic [1:0]  entry_lane [16];
  wire  [63:0] queue_entry [16];

  // Lanes are valid as a prefix, so the count is the position of the first gap
  always_comb begin
    case (lane_valid)
      4'b0001: lanes_offered = 3'd1;
      4'b0011: lanes_offered = 3'd2;
      4'b0111: lanes_offered = 3'd3;
      4'b1111: lanes_offered = 3'd4;
      default: lanes_offered = 3'd0;
    endcase
  end

  assign queue_room    = 5'd16 - queue_count;
  assign lanes_written = ({2'b00, lanes_offered} > queue_room) ? queue_room[2:0] : lanes_offered;
  assign lanes_dropped = lanes_offered - lanes_written;
  assign queue_pop     = cmd_valid & cmd_ready;

  always_comb begin
    for (int e = 0; e < 16; e++) begin
      logic [3:0] offset;
      offset          = 4'(e) - queue_write_ptr;
      entry_lane[e]   = offset[1:0];
      entry_enable[e] = {1'b0, offset} < {2'b00, lanes_written};
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_queue
    logic        entry_clk;
    logic [63:0] entry_q;

    lmb_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (entry_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= lane_data[64*entry_lane[e] +: 64];
    end

    assign queue_entry[e] = entry_q;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      queue_write_ptr <= 4'd0;
      queue_read_ptr  <= 4'd0;
      queue_count     <= 5'd0;
    end else begin
      queue_write_ptr <= queue_write_ptr + {1'b0, lanes_written};
      queue_read_ptr  <= queue_read_ptr + {3'd0, queue_pop};
      queue_count     <= queue_count + {2'b00, lanes_written} - {4'd0, queue_pop};
    end
  end

  assign cmd_valid = queue_count != 5'd0;
  assign cmd_data  = queue_entry[queue_read_ptr];

  // ==========================================================================
  // Command overflow pulses
  // ==========================================================================

  // Up to four commands can be dropped in a cycle, so the drops are counted
  // here and paid out one pulse a cycle.
  logic [4:0] overflow_owed;
  logic [5:0] overflow_sum;

  assign overflow_sum = {1'b0, overflow_owed} + {3'd0, lanes_dropped} - {5'd0, overflow_owed != 5'd0};

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      overflow_owed    <= 5'd0;
      cnt_cmd_overflow <= 1'b0;
    end else begin
      overflow_owed    <= overflow_sum[5] ? 5'd31 : overflow_sum[4:0];
      cnt_cmd_overflow <= overflow_owed != 5'd0;
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  assert property (@(posedge core_clk) disable iff (core_rst) queue_count <= 5'd16);
  assert property (@(posedge core_clk) disable iff (core_rst) ~(accept & hold_busy[event_buffer]));

endmodule
