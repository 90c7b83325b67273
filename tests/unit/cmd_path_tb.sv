// ============================================================================
// cmd_path_tb.sv : unit testbench for command decode and DFI issue
// ============================================================================

`timescale 1ns / 1ps

module cmd_path_tb #(
  parameter int FIFO_DEPTH = 6
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  dfi_half = 0.509;
  logic core_clk = 1'b0;
  logic dfi_clk  = 1'b0;
  logic core_rst_n = 1'b0;
  logic dfi_rst_n  = 1'b0;
  logic core_rst;
  logic dfi_rst;
  logic core_flush;
  logic dfi_flush;
  logic dfi_reset_event;

  always #0.5 core_clk = ~core_clk;

  initial begin
    #0.17;
    forever #(dfi_half) dfi_clk = ~dfi_clk;
  end

  lmb_reset_sync u_core_reset (.clk(core_clk), .rst_n_pin(core_rst_n), .rst(core_rst));
  lmb_reset_sync u_dfi_reset  (.clk(dfi_clk),  .rst_n_pin(dfi_rst_n),  .rst(dfi_rst));

  lmb_reset_bridge u_bridge (
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .dfi_clk         (dfi_clk),
    .dfi_rst         (dfi_rst),
    .core_flush      (core_flush),
    .dfi_flush       (dfi_flush),
    .dfi_reset_event (dfi_reset_event)
  );

  // ==========================================================================
  // Device under test and write FIFOs
  // ==========================================================================

  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [63:0]  cmd_data = '0;
  logic [24:0]  slot_full = '1;
  logic         wr_accept;
  logic [4:0]   wr_accept_slot;
  logic         wr_drop;
  logic [4:0]   wr_drop_slot;
  logic         fetch_valid;
  logic [4:0]   fetch_slot;
  logic         burst_done;
  logic         tag_push;
  logic [5:0]   tag_id;
  logic [5:0]   rd_outstanding = '0;
  logic         err_cmd_valid;
  logic         err_cmd_ready = 1'b1;
  logic [2:0]   err_cmd_kind;
  logic [5:0]   err_cmd_id;
  logic [5:0]   credit;
  logic         fenced;
  logic [5:0]   reset_count;
  logic         rx_link_up = 1'b0;
  logic [5:0]   rx_init_count = 6'd0;
  logic [4:0]   cfg_wrlat = 5'd9;
  logic [4:0]   cfg_rdlat = 5'd15;
  logic [2:0]   cfg_offset0 = 3'd0;
  logic [2:0]   cfg_offset1 = 3'd0;
  logic [4:0]   cfg_write_lead = 5'd10;
  logic [7:0]   cfg_read_drain = 8'd64;
  logic         wf_pop;
  logic [159:0] wf0_data;
  logic [159:0] wf1_data;
  logic         wf0_empty;
  logic         wf1_empty;
  logic         rd_issue;
  logic [27:0]  dfi0_address;
  logic [1:0]   dfi0_cs_n;
  logic [1:0]   dfi0_wrdata_en;
  logic [159:0] dfi0_wrdata;
  logic [1:0]   dfi0_rddata_en;
  logic [27:0]  dfi1_address;
  logic [1:0]   dfi1_cs_n;
  logic [1:0]   dfi1_wrdata_en;
  logic [159:0] dfi1_wrdata;
  logic [1:0]   dfi1_rddata_en;
  logic         wf_push = 1'b0;
  logic [319:0] wf_data = '0;
  logic         scan_en = 1'b0;

  initial begin
    if ($test$plusargs("trace")) begin
      forever begin
        @(posedge core_clk);
        if (fetch_valid) $display("%0t core fetch_valid slot %0d", $time, fetch_slot);
        if (wf_push) $display("%0t core push", $time);
      end
    end
  end

  initial begin
    if ($test$plusargs("trace")) begin
      forever begin
        @(posedge dfi_clk);
        if (dut.issue) $display("%0t dfi issue class %0d", $time, dut.head_class_q);
        if (dut.fetch_event) $display("%0t dfi fetch", $time);
        if (wf_pop) $display("%0t dfi pop", $time);
      end
    end
  end

  lmb_cmd_path dut (.*);

  lmb_write_fifo #(.DEPTH(FIFO_DEPTH)) u_fifo0 (
    .core_clk (core_clk), .core_rst (core_rst), .core_flush (core_flush), .scan_en (1'b0),
    .push (wf_push), .push_data (wf_data[159:0]),
    .dfi_clk (dfi_clk), .dfi_rst (dfi_rst), .dfi_flush (dfi_flush),
    .pop (wf_pop), .head_data (wf0_data), .empty (wf0_empty)
  );

  lmb_write_fifo #(.DEPTH(FIFO_DEPTH)) u_fifo1 (
    .core_clk (core_clk), .core_rst (core_rst), .core_flush (core_flush), .scan_en (1'b0),
    .push (wf_push), .push_data (wf_data[319:160]),
    .dfi_clk (dfi_clk), .dfi_rst (dfi_rst), .dfi_flush (dfi_flush),
    .pop (wf_pop), .head_data (wf1_data), .empty (wf1_empty)
  );

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  int errors = 0;
  bit wrong_expectation = 1'b0;
  bit wrong_timing = 1'b0;
  bit wrong_offset = 1'b0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("ERROR %s at %0t", what, $time);
      errors = errors + 1;
    end
  endtask

  longint core_cycle = 0;
  longint dfi_cycle = 0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge dfi_clk)  dfi_cycle  <= dfi_cycle + 1;

  function automatic logic [63:0] command(input logic [2:0] op, input int spacing, input logic [1:0] cs,
                                          input logic [13:0] ca0, input logic [13:0] ca1,
                                          input logic [5:0] id);
    return {16'hDEAD, id, ca1, ca0, cs, 9'(spacing), op};
  endfunction

  // ==========================================================================
  // Command source
  // ==========================================================================

  logic [63:0] source [$];
  int          sent = 0;

  always @(negedge core_clk) begin
    cmd_valid = (source.size() != 0);
    cmd_data  = (source.size() != 0) ? source[0] : 64'd0;
  end

  always @(posedge core_clk) begin
    if (cmd_valid && cmd_ready) begin
      void'(source.pop_front());
      sent = sent + 1;
    end
  end

  // ==========================================================================
  // Write buffer model: beat b enters the FIFOs at the end of core cycle
  // S + wb_delay + b, where S is the cycle of fetch_valid. The write buffer
  // does it at S + 4 + b.
  // ==========================================================================

  int wb_delay = 4;
  int lead = 10;

  longint beat_due [$];
  int     beat_fetch [$];
  int     beat_index [$];
  int     fetches = 0;

  function automatic logic [159:0] beat_half(input int fetch, input int beat, input int port);
    return {5{16'(fetch), 8'(beat), 8'(port)}};
  endfunction

  always @(posedge core_clk) begin
    if (fetch_valid) begin
      for (int b = 0; b < 4; b++) begin
        beat_due.push_back(core_cycle + wb_delay + b);
        beat_fetch.push_back(fetches);
        beat_index.push_back(b);
      end
      fetches = fetches + 1;
    end
    if (core_flush) begin
      beat_due.delete();
      beat_fetch.delete();
      beat_index.delete();
    end
  end

  always @(negedge core_clk) begin
    wf_push = 1'b0;
    if (beat_due.size() != 0 && beat_due[0] <= core_cycle && !core_flush) begin
      wf_push = 1'b1;
      wf_data = {beat_half(beat_fetch[0], beat_index[0], 1), beat_half(beat_fetch[0], beat_index[0], 0)};
      void'(beat_due.pop_front());
      void'(beat_fetch.pop_front());
      void'(beat_index.pop_front());
    end
  end

  // ==========================================================================
  // Burst end: each burst_done follows a burst whose words have all left
  // ==========================================================================

  int words_left [2] = '{0, 0};
  int burst_dones = 0;

  always @(posedge dfi_clk) begin
    words_left[0] += int'(dfi0_wrdata_en[0]) + int'(dfi0_wrdata_en[1]);
    words_left[1] += int'(dfi1_wrdata_en[0]) + int'(dfi1_wrdata_en[1]);
  end

  always @(posedge core_clk) begin
    if (burst_done) begin
      check(burst_dones < ((words_left[0] < words_left[1]) ? words_left[0] : words_left[1]) / 8,
            "burst_done before the burst left both ports");
      burst_dones = burst_dones + 1;
    end
  end

  // ==========================================================================
  // Core outputs
  // ==========================================================================

  logic [2:0] record_kind [$];
  logic [5:0] record_id [$];
  int         records = 0;
  int         tag_pushes = 0;
  int         accepts = 0;
  int         drops = 0;
  logic [5:0] last_tag;
  logic [4:0] last_drop_slot;

  always @(posedge core_clk) begin
    if (err_cmd_valid && err_cmd_ready) begin
      record_kind.push_back(err_cmd_kind);
      record_id.push_back(err_cmd_id);
      records = records + 1;
    end
    if (tag_push) begin
      tag_pushes = tag_pushes + 1;
      last_tag   = tag_id;
    end
    if (wr_accept) accepts = accepts + 1;
    if (wr_drop) begin
      drops = drops + 1;
      last_drop_slot = wr_drop_slot;
    end
  end

  task automatic expect_record(input logic [2:0] kind, input logic [5:0] id, input string what);
    int waited = 0;
    while (record_kind.size() == 0 && waited < 40) begin
      @(posedge core_clk);
      waited++;
    end
    if (record_kind.size() == 0) begin
      $display("ERROR no record for %s", what);
      errors = errors + 1;
    end else begin
      logic [2:0] got_kind;
      logic [5:0] got_id;
      got_kind = record_kind.pop_front();
      got_id   = record_id.pop_front();
      if (wrong_expectation) kind = kind ^ 3'd1;
      if (got_kind !== kind || got_id !== id) begin
        $display("ERROR %s: record kind %0d id %0d, expected kind %0d id %0d",
                 what, got_kind, got_id, kind, id);
        errors = errors + 1;
      end
    end
  endtask

  // ==========================================================================
  // DFI issue and pin checks
  // ==========================================================================

  // Issue log, in dfi cycles of the issue decision
  typedef struct {
    longint     cycle;
    logic [1:0] op_class;
    logic [8:0] spacing;
    longint     fetch_cycle;
  } issue_t;

  issue_t issues [$];
  longint fetch_cycles [$];
  int     issued_total = 0;
  int     issued_dram = 0;
  bit     pending_fill = 1'b0;
  logic [1:0]  pending_class;
  logic [1:0]  pending_cs;
  logic [27:0] pending_ca;
  longint      pending_cycle;

  // Expected pin contents by phase slot (2 x cycle + lane)
  logic [15:0]  expect_ca   [2][longint];
  logic [79:0]  expect_data [2][longint];
  bit           expect_ren  [2][longint];
  bit           expect_wen  [2][longint];
  int           writes_issued = 0;
  bit           check_pins = 1'b0;
  int           pin_checks = 0;

  always @(posedge dfi_clk) begin
    if (dut.fetch_event && !dut.dfi_idle) begin
      fetch_cycles.push_back(dfi_cycle);
    end

    // Offsets are read one cycle after the issue, once a change at the issue
    // edge has landed
    if (pending_fill) begin
      longint base;
      int     k;
      for (int p = 0; p < 2; p++) begin
        k    = (p == 0) ? int'(dut.g_port[0].offset_q) : int'(dut.g_port[1].offset_q) + int'(wrong_offset);
        base = 2 * (pending_cycle + 3) + k;
        for (int h = 0; h < 2; h++) begin
          expect_ca[p][base + h] = {1'b1, pending_cs[h], pending_ca[14 * h +: 14]};
        end
        if (pending_class == 2'd1) begin
          for (int b = 0; b < 8; b++) begin
            expect_ren[p][2 * (pending_cycle + 3 + cfg_rdlat) + k + b] = 1'b1;
          end
        end
        if (pending_class == 2'd2) begin
          for (int b = 0; b < 8; b++) begin
            longint s;
            s = 2 * (pending_cycle + 3 + cfg_wrlat) + k + b;
            expect_wen[p][s]  = 1'b1;
            expect_data[p][s] = beat_half(writes_issued, b / 2, p)[80 * (b % 2) +: 80];
          end
        end
      end
      if (pending_class == 2'd2) writes_issued = writes_issued + 1;
      pending_fill = 1'b0;
    end

    if (dut.issue) begin
      issue_t entry;
      entry.cycle    = dfi_cycle;
      entry.op_class = dut.head_class_q;
      entry.spacing  = dut.head_spacing_q;
      entry.fetch_cycle = -1;
      issues.push_back(entry);
      issued_total  = issued_total + 1;
      if (dut.head_class_q == 2'd0) issued_dram = issued_dram + 1;
      pending_fill  = 1'b1;
      pending_class = dut.head_class_q;
      pending_cs    = dut.head_cs_q;
      pending_ca    = dut.head_ca_q;
      pending_cycle = dfi_cycle;
    end
  end

  bit dfi_idle_seen = 1'b0;

  // Pins against the expectation, lane by lane
  always @(posedge dfi_clk) begin
    if (check_pins && !dfi_rst && !dfi_flush) begin
      for (int p = 0; p < 2; p++) begin
        logic [27:0]  address;
        logic [1:0]   cs_n;
        logic [1:0]   wen;
        logic [1:0]   ren;
        logic [159:0] wdata;
        address = (p == 0) ? dfi0_address   : dfi1_address;
        cs_n    = (p == 0) ? dfi0_cs_n      : dfi1_cs_n;
        wen     = (p == 0) ? dfi0_wrdata_en : dfi1_wrdata_en;
        ren     = (p == 0) ? dfi0_rddata_en : dfi1_rddata_en;
        wdata   = (p == 0) ? dfi0_wrdata    : dfi1_wrdata;
        for (int l = 0; l < 2; l++) begin
          longint s;
          bit     want_cs;
          bit     want_ren;
          bit     want_wen;
          s        = 2 * dfi_cycle + l;
          want_cs  = expect_ca[p].exists(s) ? expect_ca[p][s][14] : 1'b0;
          want_ren = expect_ren[p].exists(s);
          want_wen = expect_wen[p].exists(s);
          if (cs_n[l] !== !want_cs || ren[l] !== want_ren || wen[l] !== want_wen) begin
            $display("ERROR port %0d lane %0d cycle %0d: cs_n %b ren %b wen %b, expected %b %b %b",
                     p, l, dfi_cycle, cs_n[l], ren[l], wen[l], !want_cs, want_ren, want_wen);
            errors = errors + 1;
          end
          if (expect_ca[p].exists(s) && address[14 * l +: 14] !== expect_ca[p][s][13:0]) begin
            $display("ERROR port %0d lane %0d cycle %0d: address %h, expected %h",
                     p, l, dfi_cycle, address[14 * l +: 14], expect_ca[p][s][13:0]);
            errors = errors + 1;
          end
          if (want_wen && wdata[80 * l +: 80] !== expect_data[p][s]) begin
            $display("ERROR port %0d lane %0d cycle %0d: write data %h, expected %h",
                     p, l, dfi_cycle, wdata[80 * l +: 80], expect_data[p][s]);
            errors = errors + 1;
          end
          pin_checks = pin_checks + 1;
        end
      end
    end
    if (dfi_idle_seen) begin
      check(dfi0_cs_n == 2'b11 && dfi1_cs_n == 2'b11 && dfi0_wrdata_en == 2'b00 &&
            dfi1_wrdata_en == 2'b00 && dfi0_rddata_en == 2'b00 && dfi1_rddata_en == 2'b00,
            "DFI outputs idle in reset and flush");
    end
    dfi_idle_seen = dfi_rst || dfi_flush;
  end

  // ==========================================================================
  // Issue timing model
  // ==========================================================================

  // Each batch starts after an idle gap with two DRAM commands, the second
  // 40 cycles after the first, so that every later command is waiting at the
  // head when its turn comes
  task automatic check_batch(input int first, input int count, input string what);
    longint last_write;
    int     write_gap;
    int     gap;
    bit     early;
    int     fetch_index;
    early       = (cfg_wrlat < cfg_write_lead);
    gap         = int'(cfg_write_lead) - int'(cfg_wrlat);
    last_write  = -100;
    write_gap   = wrong_timing ? 7 : 6;
    fetch_index = 0;
    for (int i = first; i < first + count; i++) begin
      longint want;
      longint want_fetch;
      longint base;
      base = (i == first) ? issues[i].cycle : issues[i - 1].cycle + issues[i].spacing;
      want = base;
      want_fetch = -1;
      if (issues[i].op_class == 2'd2) begin
        if (!early) begin
          want       = (base > last_write + write_gap) ? base : last_write + write_gap;
          want_fetch = want + int'(cfg_wrlat) - int'(cfg_write_lead);
        end else begin
          longint fetch;
          fetch = issues[i - 1].cycle + 1;
          if (base - gap > fetch) fetch = base - gap;
          if (last_write + write_gap - gap > fetch) fetch = last_write + write_gap - gap;
          want       = fetch + gap;
          want_fetch = fetch;
        end
        last_write = want;
      end
      if (i != first && issues[i].cycle != want) begin
        $display("ERROR %s: command %0d issued at %0d, expected %0d", what, i - first,
                 issues[i].cycle - issues[first].cycle, want - issues[first].cycle);
        errors = errors + 1;
      end
      if (issues[i].op_class == 2'd2 && i != first) begin
        if (!fetch_cycles_has(want_fetch)) begin
          $display("ERROR %s: no fetch at %0d for the WR issued at %0d", what,
                   want_fetch - issues[first].cycle, want - issues[first].cycle);
          errors = errors + 1;
        end
      end
    end
  endtask

  function automatic bit fetch_cycles_has(input longint cycle);
    foreach (fetch_cycles[i]) begin
      if (fetch_cycles[i] == cycle) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic core_cycles(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  task automatic wait_quiet();
    int quiet = 0;
    while (quiet < 80) begin
      @(posedge dfi_clk);
      if (source.size() != 0 || dut.head_valid_q || dut.schedule_busy || dut.g_port[0].line_busy ||
          dut.g_port[1].line_busy || dut.line_valid_q != '0 || beat_due.size() != 0) begin
        quiet = 0;
      end else begin
        quiet = quiet + 1;
      end
    end
  endtask

  // One batch of mixed commands; returns after all have issued
  task automatic run_batch(input string what);
    int first;
    logic [63:0] batch [$];
    batch.push_back(command(3'd1, 1,  2'b11, 14'h2E01, 14'h1E02, 6'd0));
    batch.push_back(command(3'd1, 40, 2'b11, 14'h2001, 14'h1002, 6'd0));
    batch.push_back(command(3'd1, 1,  2'b11, 14'h2011, 14'h1012, 6'd0));
    batch.push_back(command(3'd2, 4,  2'b11, 14'h2021, 14'h1022, 6'd7));
    batch.push_back(command(3'd3, 4,  2'b11, 14'h2031, 14'h1032, 6'd1));
    batch.push_back(command(3'd3, 0,  2'b01, 14'h2041, 14'h1042, 6'd2));
    batch.push_back(command(3'd2, 1,  2'b11, 14'h2051, 14'h1052, 6'd8));
    batch.push_back(command(3'd1, 3,  2'b10, 14'h2061, 14'h1062, 6'd0));
    batch.push_back(command(3'd3, 7,  2'b11, 14'h2071, 14'h1072, 6'd3));
    batch.push_back(command(3'd3, 6,  2'b11, 14'h2081, 14'h1082, 6'd4));
    batch.push_back(command(3'd2, 2,  2'b11, 14'h2091, 14'h1092, 6'd9));
    batch.push_back(command(3'd1, 9,  2'b11, 14'h20A1, 14'h10A2, 6'd0));
    batch.push_back(command(3'd3, 1,  2'b11, 14'h20B1, 14'h10B2, 6'd5));
    batch.push_back(command(3'd2, 5,  2'b11, 14'h20C1, 14'h10C2, 6'd10));
    batch.push_back(command(3'd1, 1,  2'b11, 14'h20D1, 14'h10D2, 6'd0));
    first = issues.size();
    foreach (batch[i]) source.push_back(batch[i]);
    wait_quiet();
    if (issues.size() != first + batch.size()) begin
      $display("ERROR %s: %0d of %0d commands issued", what, issues.size() - first, batch.size());
      errors = errors + 1;
    end else begin
      check_batch(first, batch.size(), what);
    end
  endtask

  task automatic set_offsets(input logic [2:0] k0, input logic [2:0] k1);
    @(negedge dfi_clk);
    cfg_offset0 = k0;
    cfg_offset1 = k1;
    repeat (4) @(posedge dfi_clk);
    check(dut.g_port[0].offset_q == ((k0 > 4) ? 3'd4 : k0) &&
          dut.g_port[1].offset_q == ((k1 > 4) ? 3'd4 : k1), "offsets taken while idle");
  endtask

  task automatic set_latencies(input int wrlat, input int rdlat, input int lead);
    @(negedge dfi_clk);
    cfg_wrlat      = 5'(wrlat);
    cfg_rdlat      = 5'(rdlat);
    cfg_write_lead = 5'(lead);
    repeat (4) @(posedge dfi_clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int base_records;
    if ($test$plusargs("wrong_expectation")) begin
      wrong_expectation = 1'b1;
    end
    if ($test$plusargs("dfi_fast")) begin
      dfi_half = 0.47;
    end
    wrong_timing = $test$plusargs("wrong_timing");
    wrong_offset = $test$plusargs("wrong_offset");
    void'($value$plusargs("lead=%d", lead));
    void'($value$plusargs("wb_delay=%d", wb_delay));
    $display("cmd_path_tb: FIFO depth %0d, WRITE_LEAD %0d, write buffer delay %0d",
             FIFO_DEPTH, lead, wb_delay);

    core_cycles(10);
    core_rst_n = 1'b1;
    dfi_rst_n  = 1'b1;
    while (core_flush || dfi_flush) core_cycles(1);
    core_cycles(200);
    check_pins = 1'b1;
    check(fenced, "fenced after reset");
    check(credit == 6'd0, "credit zero after reset");
    check(reset_count == 6'd0, "reset count zero after reset");

    // Link up with the INIT's count
    @(negedge core_clk);
    rx_init_count = 6'd37;
    rx_link_up    = 1'b1;
    core_cycles(2);
    check(reset_count == 6'd37, "reset count loaded from the INIT");

    // ------------------------------------------------------------------------
    // Decode while fenced, then after RESTART
    // ------------------------------------------------------------------------
    @(negedge core_clk);
    slot_full = '1;
    slot_full[4] = 1'b0;
    slot_full[6] = 1'b0;
    source.push_back(command(3'd2, 1, 2'b11, 14'h1, 14'h2, 6'd5));
    source.push_back(command(3'd3, 1, 2'b11, 14'h1, 14'h2, 6'd3));
    source.push_back(command(3'd3, 1, 2'b11, 14'h1, 14'h2, 6'd4));
    source.push_back(command(3'd1, 1, 2'b11, 14'h1, 14'h2, 6'd0));
    source.push_back(command(3'd0, 1, 2'b11, 14'h1, 14'h2, 6'd0));
    source.push_back(command(3'd7, 1, 2'b11, 14'h1, 14'h2, 6'd0));
    source.push_back(command(3'd4, 1, 2'b11, 14'h1, 14'h2, 6'd36));
    source.push_back(command(3'd4, 1, 2'b11, 14'h1, 14'h2, 6'd37));
    source.push_back(command(3'd3, 1, 2'b11, 14'h1, 14'h2, 6'd6));
    expect_record(3'd1, 6'd5, "fenced RD");
    expect_record(3'd4, 6'd3, "fenced WR to a full slot");
    check(drops == 1 && last_drop_slot == 5'd3, "wr_drop for the fenced WR");
    expect_record(3'd2, 6'd4, "fenced WR to an empty slot");
    expect_record(3'd5, 6'd0, "fenced DRAM");
    expect_record(3'd6, 6'd0, "reserved opcode 0");
    expect_record(3'd6, 6'd0, "reserved opcode 7");
    expect_record(3'd7, 6'd37, "RESTART with an old count");
    expect_record(3'd2, 6'd6, "WR to an empty slot");
    check(!fenced, "RESTART ends the fence");
    @(negedge core_clk);
    rd_outstanding = 6'd32;
    source.push_back(command(3'd2, 1, 2'b11, 14'h1, 14'h2, 6'd9));
    source.push_back(command(3'd3, 1, 2'b11, 14'h1, 14'h2, 6'd31));
    expect_record(3'd1, 6'd9, "RD with 32 outstanding");
    expect_record(3'd2, 6'd31, "WR to slot 31");
    @(negedge core_clk);
    rd_outstanding = 6'd0;
    slot_full = '1;
    check(tag_pushes == 0 && accepts == 0, "nothing accepted so far");
    core_cycles(30);
    check(credit == 6'(sent), "credits of rejected commands");

    // Records wait for err_cmd_ready
    @(negedge core_clk);
    err_cmd_ready = 1'b0;
    source.push_back(command(3'd0, 1, 2'b11, 14'h1, 14'h2, 6'd0));
    source.push_back(command(3'd5, 1, 2'b11, 14'h1, 14'h2, 6'd0));
    source.push_back(command(3'd6, 1, 2'b11, 14'h1, 14'h2, 6'd0));
    source.push_back(command(3'd0, 1, 2'b11, 14'h1, 14'h2, 6'd0));
    source.push_back(command(3'd5, 1, 2'b11, 14'h1, 14'h2, 6'd0));
    source.push_back(command(3'd7, 1, 2'b11, 14'h1, 14'h2, 6'd0));
    core_cycles(20);
    check(source.size() == 2 && !cmd_ready && records == 10, "decode waits for record room");
    @(negedge core_clk);
    err_cmd_ready = 1'b1;
    repeat (6) expect_record(3'd6, 6'd0, "held BAD_COMMAND");
    core_cycles(10);
    check(credit == 6'(sent), "credits after held records");

    // ------------------------------------------------------------------------
    // Issue timing: early fetch, late fetch, fetch at issue, every offset
    // ------------------------------------------------------------------------
    for (int k = 0; k <= 4; k++) begin
      set_offsets(3'(k), 3'(4 - k));
      set_latencies(lead - 1, 15, lead);
      run_batch($sformatf("early fetch, offsets %0d/%0d", k, 4 - k));
      set_latencies(lead + 6, 17, lead);
      run_batch($sformatf("late fetch, offsets %0d/%0d", k, 4 - k));
      set_latencies(lead, 13, lead);
      run_batch($sformatf("fetch at issue, offsets %0d/%0d", k, 4 - k));
      set_latencies(lead - 9, 9, lead);
      run_batch($sformatf("long early fetch, offsets %0d/%0d", k, 4 - k));
    end
    set_offsets(3'd7, 3'd5);
    set_latencies(lead - 1, 15, lead);

    // Offset change in traffic: it waits for an empty line on its own port
    begin
      logic [63:0] stream [$];
      longint      asked;
      longint      taken;
      set_offsets(3'd1, 3'd4);
      for (int i = 0; i < 30; i++) begin
        stream.push_back(command(3'd1, 2, 2'b11, 14'(16'h3000 + i), 14'(16'h1000 + i), 6'd0));
        stream.push_back(command(3'd2, 4, 2'b11, 14'(16'h3100 + i), 14'(16'h1100 + i), 6'(i)));
        stream.push_back(command(3'd3, 3, 2'b11, 14'(16'h3200 + i), 14'(16'h1200 + i), 6'(i % 25)));
      end
      foreach (stream[i]) source.push_back(stream[i]);
      repeat (60) @(posedge dfi_clk);
      @(negedge dfi_clk);
      cfg_offset1 = 3'd0;
      asked = dfi_cycle;
      while (dut.g_port[1].offset_q != 3'd0) @(posedge dfi_clk);
      taken = dfi_cycle;
      check(taken > asked + 4, "offset change deferred while the line is busy");
      check(dut.g_port[0].offset_q == 3'd1, "other port keeps its offset");
      wait_quiet();
      $display("offset change asked at %0d, taken at %0d", asked, taken);
    end

    check(credit == 6'(sent), "credits after issue");
    check(burst_dones == writes_issued, "one burst_done per WR");

    // ------------------------------------------------------------------------
    // dfi reset in mid-traffic: unissued commands are retired without records
    // ------------------------------------------------------------------------
    begin
      int before_dram;
      int before_records;
      int lost_dram;
      longint flush_end;
      before_dram    = issued_dram;
      before_records = records;
      record_kind.delete();
      record_id.delete();
      for (int i = 0; i < 12; i++) begin
        source.push_back(command(3'd1, 30, 2'b11, 14'(16'h3300 + i), 14'h1, 6'd0));
      end
      core_cycles(100);
      check_pins = 1'b0;
      @(negedge dfi_clk);
      dfi_rst_n = 1'b0;
      repeat (5) @(negedge dfi_clk);
      dfi_rst_n = 1'b1;
      while (!core_flush) core_cycles(1);
      while (core_flush || dfi_flush) core_cycles(1);
      flush_end = dfi_cycle;
      core_cycles(40);
      lost_dram = 12 - (issued_dram - before_dram);
      check(lost_dram > 0, "some DRAM commands were pending at the dfi reset");
      check(records == before_records, "no record for a dropped command");
      check(fenced, "fenced after dfi reset");
      check(reset_count == 6'd38, "reset count advanced once by the dfi reset");
      check(credit == 6'(sent), "credits after dfi reset");
      $display("dfi reset dropped %0d DRAM commands", lost_dram);

      // RESTART, then a RD waits for the drain
      expect_ca[0].delete();
      expect_ca[1].delete();
      expect_ren[0].delete();
      expect_ren[1].delete();
      expect_wen[0].delete();
      expect_wen[1].delete();
      check_pins = 1'b1;
      source.push_back(command(3'd4, 1, 2'b00, 14'h0, 14'h0, 6'd38));
      source.push_back(command(3'd2, 1, 2'b11, 14'h3401, 14'h3402, 6'd11));
      wait_quiet();
      check(issues[issues.size() - 1].op_class == 2'd1 &&
            issues[issues.size() - 1].cycle >= flush_end + 64, "RD held for the drain time");
      check(!fenced, "RESTART after the dfi reset");
    end

    // ------------------------------------------------------------------------
    // core reset in mid-traffic: credit restarts from zero
    // ------------------------------------------------------------------------
    for (int i = 0; i < 12; i++) begin
      source.push_back(command(3'd1, 30, 2'b11, 14'(16'h3500 + i), 14'h1, 6'd0));
    end
    core_cycles(60);
    check_pins = 1'b0;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    rx_link_up = 1'b0;
    source.delete();
    core_cycles(5);
    core_rst_n = 1'b1;
    while (!dfi_flush) core_cycles(1);
    while (core_flush || dfi_flush) core_cycles(1);
    core_cycles(100);
    check(credit == 6'd0 && fenced, "credit zero and fenced after core reset");
    check(reset_count == 6'd0, "reset count zero after core reset");
    @(negedge core_clk);
    rx_init_count = 6'd5;
    rx_link_up    = 1'b1;
    check(dfi0_cs_n == 2'b11 && dfi1_cs_n == 2'b11, "ports idle after core reset");
    sent = 0;
    expect_ca[0].delete();
    expect_ca[1].delete();
    expect_ren[0].delete();
    expect_ren[1].delete();
    expect_wen[0].delete();
    expect_wen[1].delete();
    check_pins = 1'b1;
    source.push_back(command(3'd4, 1, 2'b00, 14'h0, 14'h0, 6'd5));
    run_batch("after core reset");
    check(credit == 6'(sent), "credits after core reset");

    $display("%0d commands issued, %0d fetches, %0d records, %0d pin lane checks",
             issues.size(), fetches, records, pin_checks);
    if (errors == 0) begin
      $display("PASS cmd_path_tb");
    end else begin
      $display("FAIL cmd_path_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL cmd_path_tb: timeout");
    $finish;
  end

endmodule
