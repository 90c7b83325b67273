// ============================================================================
// link_tx_align_tb.sv : read release and link transmit unit testbench
// ============================================================================

`timescale 1ps / 1ps

module link_tx_align_tb;

  // ==========================================================================
  // Clocks and settings
  // ==========================================================================

  int dfi_half   = 500;
  int dfi_offset = 230;
  int break_check = 0;

  logic core_clk = 1'b0;
  logic dfi_clk  = 1'b0;

  always #500 core_clk = ~core_clk;

  initial begin
    void'($value$plusargs("dfi_half=%d", dfi_half));
    void'($value$plusargs("dfi_offset=%d", dfi_offset));
    void'($value$plusargs("break=%d", break_check));
    #(dfi_offset);
    forever #(dfi_half) dfi_clk = ~dfi_clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         core_rst = 1'b1;
  logic         core_flush = 1'b1;
  logic         dfi_rst = 1'b1;
  logic         dfi_flush = 1'b1;

  logic [159:0] dfi_rddata [2];
  logic [1:0]   dfi_rddata_valid [2];
  logic         rd_issue = 1'b0;
  logic [2:0]   cnt_rddata_dropped;
  logic         dfi_reset_event = 1'b0;
  logic         tag_push = 1'b0;
  logic [5:0]   tag_id = 6'd0;
  logic [5:0]   rd_outstanding;

  logic         rel_valid;
  logic         rel_first;
  logic         rel_error;
  logic [5:0]   rel_tag;
  logic [319:0] rel_data;
  logic         rel_next_start;
  logic         rel_next_error;
  logic [5:0]   rel_next_tag;
  logic         rel_ready;

  logic         link_tx_valid;
  logic         link_tx_first;
  logic [255:0] link_tx_data;
  logic         rx_link_up = 1'b0;
  logic [7:0]   rx_ack_seq = 8'hFF;
  logic         rx_ack_new = 1'b0;
  logic         rx_nak_req = 1'b0;
  logic         peer_ack_valid = 1'b0;
  logic [7:0]   peer_ack_seq = 8'd0;
  logic         peer_nak = 1'b0;
  logic         err_valid [3];
  logic         err_ready [3];
  logic [2:0]   err_kind [3];
  logic [5:0]   err_id [3];
  logic [5:0]   credit = 6'd0;
  logic         fenced = 1'b1;
  logic [24:0]  slot_toggle = 25'd0;
  logic [11:0]  cfg_replay_timeout = 12'd512;
  logic         cnt_replay;
  logic         cnt_ack_ignored;
  logic         cnt_record_valid;
  logic [2:0]   cnt_record_kind;

  initial begin
    for (int i = 0; i < 3; i++) begin
      err_valid[i] = 1'b0;
      err_kind[i]  = 3'd0;
      err_id[i]    = 6'd0;
    end
    for (int p = 0; p < 2; p++) begin
      dfi_rddata[p]       = '0;
      dfi_rddata_valid[p] = 2'b00;
    end
  end

  lmb_read_align u_read_align (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .core_flush         (core_flush),
    .dfi_clk            (dfi_clk),
    .dfi_rst            (dfi_rst),
    .dfi_flush          (dfi_flush),
    .scan_en            (1'b0),
    .dfi0_rddata        (dfi_rddata[0]),
    .dfi0_rddata_valid  (dfi_rddata_valid[0]),
    .dfi1_rddata        (dfi_rddata[1]),
    .dfi1_rddata_valid  (dfi_rddata_valid[1]),
    .rd_issue           (rd_issue),
    .cfg_read_drain     (8'd16),
    .cnt_rddata_dropped (cnt_rddata_dropped),
    .dfi_reset_event    (dfi_reset_event),
    .tag_push           (tag_push),
    .tag_id             (tag_id),
    .rd_outstanding     (rd_outstanding),
    .rel_valid          (rel_valid),
    .rel_first          (rel_first),
    .rel_error          (rel_error),
    .rel_tag            (rel_tag),
    .rel_data           (rel_data),
    .rel_next_start     (rel_next_start),
    .rel_next_error     (rel_next_error),
    .rel_next_tag       (rel_next_tag),
    .rel_ready          (rel_ready)
  );

  lmb_link_tx u_link_tx (
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .scan_en            (1'b0),
    .link_tx_valid      (link_tx_valid),
    .link_tx_first      (link_tx_first),
    .link_tx_data       (link_tx_data),
    .rx_link_up         (rx_link_up),
    .rx_ack_seq         (rx_ack_seq),
    .rx_ack_new         (rx_ack_new),
    .rx_nak_req         (rx_nak_req),
    .peer_ack_valid     (peer_ack_valid),
    .peer_ack_seq       (peer_ack_seq),
    .peer_nak           (peer_nak),
    .err_rx_valid       (err_valid[0]),
    .err_rx_ready       (err_ready[0]),
    .err_rx_kind        (err_kind[0]),
    .err_rx_id          (err_id[0]),
    .err_wb_valid       (err_valid[1]),
    .err_wb_ready       (err_ready[1]),
    .err_wb_kind        (err_kind[1]),
    .err_wb_id          (err_id[1]),
    .err_cmd_valid      (err_valid[2]),
    .err_cmd_ready      (err_ready[2]),
    .err_cmd_kind       (err_kind[2]),
    .err_cmd_id         (err_id[2]),
    .credit             (credit),
    .fenced             (fenced),
    .reset_count        (6'd0),
    .slot_toggle        (slot_toggle),
    .cfg_replay_timeout (cfg_replay_timeout),
    .cnt_replay         (cnt_replay),
    .cnt_ack_ignored    (cnt_ack_ignored),
    .cnt_record_valid   (cnt_record_valid),
    .cnt_record_kind    (cnt_record_kind),
    .rel_valid          (rel_valid),
    .rel_first          (rel_first),
    .rel_error          (rel_error),
    .rel_tag            (rel_tag),
    .rel_data           (rel_data),
    .rel_next_start     (rel_next_start),
    .rel_next_error     (rel_next_error),
    .rel_next_tag       (rel_next_tag),
    .rel_ready          (rel_ready)
  );

  // ==========================================================================
  // Checking helpers
  // ==========================================================================

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL at %0t ps: %s", $time, message);
  endfunction

  // Bit-serial CRC of the interface document
  function automatic logic [31:0] flit_crc(input logic [1023:0] flit);
    logic [31:0] state;
    logic        feedback;
    state = 32'hFFFFFFFF;
    for (int i = 0; i < 992; i++) begin
      feedback = state[31] ^ flit[i];
      state    = {state[30:0], 1'b0};
      if (feedback) begin
        state = state ^ 32'h04C11DB7;
      end
    end
    return ~state;
  endfunction

  typedef struct {
    logic [2:0]    kind;
    logic [5:0]    id;
    logic [1279:0] data;
  } record_t;

  record_t expect_reads [$];
  record_t expect_errors [$];
  int      records_checked = 0;

  // ==========================================================================
  // DFI read data drivers: one queue of phase slots per port
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic        mark;
    logic [79:0] word;
  } slot_t;

  slot_t  slots [2][$];
  logic   mark_on_pins [2];
  longint mark_time [2];

  initial begin
    mark_on_pins[0] = 1'b0;
    mark_on_pins[1] = 1'b0;
    mark_time[0]    = 0;
    mark_time[1]    = 0;
  end

  always @(posedge dfi_clk) begin
    for (int p = 0; p < 2; p++) begin
      slot_t phase_slot [2];
      if (mark_on_pins[p]) begin
        mark_time[p] = $time;
      end
      mark_on_pins[p] = 1'b0;
      for (int h = 0; h < 2; h++) begin
        // Indexed read and delete: pop_front of an array of queues loses the
        // last entry in this Verilator version
        if (slots[p].size() != 0) begin
          phase_slot[h] = slots[p][0];
          slots[p].delete(0);
        end else begin
          phase_slot[h] = '0;
        end
        mark_on_pins[p] = mark_on_pins[p] | phase_slot[h].mark;
      end
      dfi_rddata[p]       <= {phase_slot[1].word, phase_slot[0].word};
      dfi_rddata_valid[p] <= {phase_slot[1].valid, phase_slot[0].valid};
    end
  end

  task automatic queue_burst(input int port, input int idle_slots, input logic [1279:0] codeword,
                             input logic mark);
    slot_t        entry;
    logic [159:0] beat;
    for (int i = 0; i < idle_slots; i++) begin
      slots[port].push_back('0);
    end
    for (int b = 0; b < 4; b++) begin
      beat = codeword[320*b + 160*port +: 160];
      entry.valid = 1'b1;
      entry.mark  = mark && (b == 0);
      entry.word  = beat[79:0];
      slots[port].push_back(entry);
      entry.mark  = 1'b0;
      entry.word  = beat[159:80];
      slots[port].push_back(entry);
    end
  endtask

  function automatic logic [1279:0] random_codeword();
    logic [1279:0] value;
    for (int i = 0; i < 40; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // One RD: tag into the tag FIFO, rd_issue on the dfi side, then one burst
  // per port after the given idle phase slots
  task automatic read(input logic [5:0] tag, input int idle0, input int idle1, input logic mark);
    record_t entry;
    entry.kind = 3'd0;
    entry.id   = tag;
    entry.data = random_codeword();
    if (break_check != 0 && tag == 6'd7) begin
      entry.data[100] = ~entry.data[100];
    end
    expect_reads.push_back(entry);
    if (break_check != 0 && tag == 6'd7) begin
      entry.data[100] = ~entry.data[100];
    end
    @(posedge core_clk);
    tag_push <= 1'b1;
    tag_id   <= tag;
    @(posedge core_clk);
    tag_push <= 1'b0;
    @(posedge dfi_clk);
    rd_issue <= 1'b1;
    @(posedge dfi_clk);
    rd_issue <= 1'b0;
    repeat (3) @(posedge dfi_clk);
    queue_burst(0, idle0, entry.data, mark);
    queue_burst(1, idle1, entry.data, mark);
  endtask

  task automatic push_error(input int port, input logic [2:0] kind, input logic [5:0] id);
    record_t entry;
    logic    accepted;
    entry.kind = kind;
    entry.id   = id;
    entry.data = '0;
    @(posedge core_clk);
    err_valid[port] <= 1'b1;
    err_kind[port]  <= kind;
    err_id[port]    <= id;
    do begin
      @(negedge core_clk);
      accepted = err_ready[port];
      @(posedge core_clk);
    end while (!accepted);
    expect_errors.push_back(entry);
    err_valid[port] <= 1'b0;
  endtask

  // ==========================================================================
  // Host receiver model
  // ==========================================================================

  logic [1023:0] flit;
  int            beat_count = 0;
  logic [7:0]    host_expected = 8'd0;
  logic          acks_on = 1'b1;
  int            drop_seq = -1;
  logic          drop_with_nak = 1'b0;
  logic          dropping = 1'b0;
  logic          nak_due = 1'b0;
  int            init_flits = 0;
  longint        last_init_time = 0;
  int            ctrl_flits = 0;
  int            data_flits = 0;
  int            replays = 0;
  int            ignored_acks = 0;
  int            error_pulses = 0;
  longint        latency_tag_time = 0;
  int            latency_tag = -1;
  logic [63:0]   last_header;
  logic [927:0]  group_payload [3];
  int            group_phase = 0;
  logic          group_rec1 = 1'b0;
  logic [7:0]    acked_sent = 8'hFF;
  logic [2:0]    rec1_kind;
  logic [5:0]    rec1_id;
  logic [7:0]    manual_acks [$];
  int            ack_spacing = 0;

  function automatic void check_record(input logic [2:0] kind, input logic [5:0] id,
                                       input logic [1279:0] data);
    record_t want;
    if (kind == 3'd0 || kind == 3'd1) begin
      if (expect_reads.size() == 0) begin
        fail($sformatf("read record kind %0d tag %0d not expected", kind, id));
        return;
      end
      want = expect_reads.pop_front();
    end else begin
      if (expect_errors.size() == 0) begin
        fail($sformatf("error record kind %0d id %0d not expected", kind, id));
        return;
      end
      want = expect_errors.pop_front();
    end
    if (want.data != data) begin
      for (int b = 0; b < 40; b++) begin
        if (want.data[32*b +: 32] != data[32*b +: 32]) begin
          $display("  word %0d: got %h want %h", b, data[32*b +: 32], want.data[32*b +: 32]);
        end
      end
    end
    if (want.kind != kind || want.id != id || want.data != data) begin
      fail($sformatf("record kind %0d id %0d, expected kind %0d id %0d%s", kind, id, want.kind,
                     want.id, (want.data != data) ? ", data differs" : ""));
    end
    records_checked++;
  endfunction

  function automatic void take_group_flit(input logic [1023:0] value);
    logic [1:0]    phase;
    logic          start;
    logic [927:0]  payload;
    logic [1279:0] record0;
    logic [1279:0] record1;
    phase   = value[22:21];
    start   = value[23];
    payload = value[991:64];
    if (32'(phase) != group_phase) begin
      fail($sformatf("group phase %0d, expected %0d", phase, group_phase));
    end
    if (phase == 2'd0 && !start) begin
      fail("phase A flit without a record start");
    end
    if (phase == 2'd2 && start) begin
      fail("phase C flit with a record start");
    end
    if (phase == 2'd0) begin
      last_header = value[63:0];
    end
    group_payload[phase] = payload;
    if (phase == 2'd1) begin
      group_rec1 = start;
      if (!start && payload[927:352] != '0) begin
        fail("phase B flit without record 1 has payload beyond record 0");
      end
    end
    if (phase == 2'd2 && payload[927:704] != '0) begin
      fail("phase C flit carries data beyond record 1");
    end
    if ((phase == 2'd1 && !start) || phase == 2'd2) begin
      record0 = {group_payload[1][351:0], group_payload[0]};
      check_record(last_header[26:24], last_header[32:27], record0);
      if (phase == 2'd2) begin
        record1 = {group_payload[2][703:0], group_payload[1][927:352]};
        check_record(rec1_kind, rec1_id, record1);
      end
      group_phase = 0;
    end else begin
      group_phase = 32'(phase) + 1;
      if (phase == 2'd1) begin
        rec1_kind = value[26:24];
        rec1_id   = value[32:27];
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (cnt_replay) begin
      replays++;
    end
    if (cnt_ack_ignored) begin
      ignored_acks++;
    end
    if (cnt_record_valid) begin
      error_pulses++;
    end

    // Beat framing
    if (link_tx_valid) begin
      if (link_tx_first != (beat_count == 0)) begin
        fail($sformatf("link_tx_first %0d at beat %0d", link_tx_first, beat_count));
      end
      if (link_tx_first && latency_tag >= 0 && latency_tag_time == 0 &&
          link_tx_data[2:0] == 3'd4 && link_tx_data[23] && link_tx_data[32:27] == 6'(latency_tag)) begin
        latency_tag_time = $time;
      end
      flit[256*beat_count +: 256] = link_tx_data;
      beat_count++;
    end else if (beat_count != 0) begin
      fail("gap inside a flit");
      beat_count = 0;
    end

    // Whole flit
    if (beat_count == 4) begin
      beat_count = 0;
      if (flit[1023:992] != flit_crc(flit)) begin
        fail("bad CRC");
      end
      case (flit[2:0])
        3'd1: begin
          if (rx_link_up) begin
            fail("INIT flit after link up");
          end
          if (init_flits > 0 && ($time - last_init_time) != 256000) begin
            fail($sformatf("INIT spacing %0d ps", $time - last_init_time));
          end
          init_flits++;
          last_init_time = $time;
        end
        3'd0: begin
          ctrl_flits++;
        end
        3'd4: begin
          data_flits++;
          if (drop_seq >= 0 && flit[10:3] == 8'(drop_seq) && !dropping && !nak_due) begin
            dropping = 1'b1;
            nak_due  = drop_with_nak;
            drop_seq = -1;
          end else if (!dropping && flit[10:3] == host_expected) begin
            host_expected = host_expected + 8'd1;
            take_group_flit(flit);
          end else if (dropping && flit[10:3] == host_expected) begin
            dropping = 1'b0;
            host_expected = host_expected + 8'd1;
            take_group_flit(flit);
          end
        end
        default: begin
          fail($sformatf("flit type %0d", flit[2:0]));
        end
      endcase
    end

    // Peer acknowledgements and NAKs
    peer_ack_valid <= 1'b0;
    peer_nak       <= 1'b0;
    ack_spacing    = ack_spacing + 1;
    if (manual_acks.size() != 0) begin
      peer_ack_valid <= 1'b1;
      peer_ack_seq   <= manual_acks.pop_front();
    end else if (nak_due) begin
      nak_due        = 1'b0;
      peer_ack_valid <= 1'b1;
      peer_ack_seq   <= host_expected - 8'd1;
      peer_nak       <= 1'b1;
    end else if (acks_on && ack_spacing >= 8 && acked_sent != host_expected - 8'd1) begin
      ack_spacing    = 0;
      acked_sent     = host_expected - 8'd1;
      peer_ack_valid <= 1'b1;
      peer_ack_seq   <= host_expected - 8'd1;
    end
  end

  // Last CTRL or INIT header seen
  logic [63:0] control_header;

  always @(posedge core_clk) begin
    if (beat_count == 0 && link_tx_valid && link_tx_first) begin
      control_header = link_tx_data[63:0];
    end
  end

  task automatic wait_records(input int timeout_cycles);
    int cycles;
    cycles = 0;
    while ((expect_reads.size() != 0 || expect_errors.size() != 0) && cycles < timeout_cycles) begin
      @(posedge core_clk);
      cycles++;
    end
    if (cycles >= timeout_cycles) begin
      fail($sformatf("%0d read and %0d error records missing", expect_reads.size(),
                     expect_errors.size()));
      expect_reads.delete();
      expect_errors.delete();
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  real latency_cycles;

  initial begin
    int     tag;
    int     replays_before;
    int     ctrl_before;
    int     ignored_before;
    longint later_mark;

    // Reset, then the read drain
    repeat (8) @(posedge core_clk);
    core_rst <= 1'b0;
    @(posedge dfi_clk);
    dfi_rst <= 1'b0;
    // The reset bridge keeps each flush at least 12 cycles past its reset
    repeat (12) @(posedge dfi_clk);
    dfi_flush <= 1'b0;
    @(posedge core_clk);
    core_flush <= 1'b0;

    // Initialization: INIT every 256 cycles and nothing else
    repeat (700) @(posedge core_clk);
    if (init_flits < 3) begin
      fail($sformatf("%0d INIT flits in 700 cycles", init_flits));
    end
    if (ctrl_flits != 0 || data_flits != 0) begin
      fail("flits other than INIT before link up");
    end
    rx_link_up <= 1'b1;
    repeat (12) @(posedge core_clk);
    if (ctrl_flits != 1) begin
      fail($sformatf("%0d CTRL flits after link up, expected 1", ctrl_flits));
    end
    fenced <= 1'b0;
    repeat (20) @(posedge core_clk);

    // Isolated read with port 1 later by 5 phase slots: latency
    latency_tag = 5;
    read(6'd5, 0, 5, 1'b1);
    wait_records(200);
    later_mark = (mark_time[0] > mark_time[1]) ? mark_time[0] : mark_time[1];
    latency_cycles = real'(latency_tag_time - later_mark) / 1000.0;
    $display("read latency: %0.1f core cycles (later port word 0 at the pins to beat 0 at the TX pins)",
             latency_cycles);
    if (latency_tag_time == 0 || latency_cycles > 14.0) begin
      fail($sformatf("read latency %0.1f cycles, budget 14", latency_cycles));
    end

    // Port 1 starts on phase 1 and leads port 0 by 37 phase slots
    latency_tag = -1;
    for (int i = 0; i < 24; i++) begin
      read(6'(i), (i == 0) ? 37 : 0, (i == 0) ? 1 : 0, 1'b0);
    end
    wait_records(2000);

    // Port 0 leads by 500 phase slots, up to the 32-read limit of skew
    for (int i = 0; i < 32; i++) begin
      read(6'(32 + i), 0, (i == 0) ? 500 : 0, 1'b0);
    end
    wait_records(4000);

    // Error records from all three ports at once, between reads
    fork
      read(6'd40, 0, 3, 1'b0);
      push_error(0, 3'd3, 6'd17);
      push_error(1, 3'd4, 6'd9);
      push_error(2, 3'd5, 6'd0);
    join
    push_error(2, 3'd6, 6'd0);
    read(6'd41, 2, 0, 1'b0);
    push_error(1, 3'd2, 6'd24);
    wait_records(1000);
    if (error_pulses != 5) begin
      fail($sformatf("%0d error record pulses, expected 5", error_pulses));
    end

    // NAK replay: the host drops one flit and NAKs it
    replays_before = replays;
    drop_seq       = int'(host_expected) + 3;
    drop_with_nak  = 1'b1;
    for (int i = 0; i < 10; i++) begin
      read(6'(10 + i), 0, 1, 1'b0);
    end
    wait_records(2000);
    if (replays != replays_before + 1) begin
      fail($sformatf("%0d replays after a NAK, expected 1", replays - replays_before));
    end

    // Timeout replay: the host drops one flit silently
    cfg_replay_timeout <= 12'd150;
    replays_before = replays;
    drop_seq       = int'(host_expected) + 2;
    drop_with_nak  = 1'b0;
    for (int i = 0; i < 6; i++) begin
      read(6'(20 + i), 1, 0, 1'b0);
    end
    wait_records(2000);
    if (replays != replays_before + 1) begin
      fail($sformatf("%0d replays after a timeout, expected 1", replays - replays_before));
    end

    // Acks that name no unacknowledged flit
    repeat (50) @(posedge core_clk);
    acks_on = 1'b0;
    repeat (10) @(posedge core_clk);
    ignored_before = ignored_acks;
    manual_acks.push_back(host_expected + 8'd20);
    manual_acks.push_back(host_expected - 8'd1);
    repeat (8) @(posedge core_clk);
    if (ignored_acks != ignored_before + 1) begin
      fail($sformatf("%0d ignored acks, expected 1", ignored_acks - ignored_before));
    end
    acks_on = 1'b1;

    // Reads failed by a dfi reset come back as READ_ERROR in order
    for (int i = 0; i < 3; i++) begin
      record_t entry;
      entry.kind = 3'd1;
      entry.id   = 6'(50 + i);
      entry.data = '0;
      expect_reads.push_back(entry);
      @(posedge core_clk);
      tag_push <= 1'b1;
      tag_id   <= 6'(50 + i);
    end
    @(posedge core_clk);
    tag_push        <= 1'b0;
    dfi_reset_event <= 1'b1;
    @(posedge core_clk);
    dfi_reset_event <= 1'b0;
    wait_records(500);

    // Owed acknowledgement, NAK and field changes go out in CTRL flits
    repeat (30) @(posedge core_clk);
    ctrl_before = ctrl_flits;
    rx_ack_seq <= 8'd42;
    rx_ack_new <= 1'b1;
    @(posedge core_clk);
    rx_ack_new <= 1'b0;
    repeat (12) @(posedge core_clk);
    if (ctrl_flits != ctrl_before + 1 || control_header[18:11] != 8'd42) begin
      fail("no CTRL flit for an owed ack");
    end
    rx_nak_req <= 1'b1;
    @(posedge core_clk);
    rx_nak_req <= 1'b0;
    repeat (12) @(posedge core_clk);
    if (ctrl_flits != ctrl_before + 2 || !control_header[20]) begin
      fail("no CTRL flit for an owed NAK");
    end
    credit      <= 6'd3;
    slot_toggle <= 25'h0000100;
    repeat (12) @(posedge core_clk);
    if (ctrl_flits != ctrl_before + 3 || control_header[38:33] != 6'd3 ||
        control_header[63:39] != 25'h0000100 || control_header[20]) begin
      fail("no CTRL flit for changed credit and slot_toggle");
    end
    repeat (40) @(posedge core_clk);
    if (ctrl_flits != ctrl_before + 3) begin
      fail("CTRL flits with nothing owed");
    end

    if (rd_outstanding != 6'd0) begin
      fail($sformatf("rd_outstanding %0d at the end", rd_outstanding));
    end
    $display("records checked: %0d, data flits: %0d, replays: %0d", records_checked, data_flits, replays);
    if (errors == 0 && records_checked > 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
  end

  initial begin
    #(2_000_000_000);
    $display("FAIL: watchdog");
    $fatal(1);
  end

endmodule
