// ============================================================================
// lmb_write_fifo.sv : core to dfi write beat FIFO
// ============================================================================

module lmb_write_fifo #(
  parameter int DEPTH = 6
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         core_flush,
  input  logic         scan_en,
  input  logic         push,
  input  logic [159:0] push_data,

  input  logic         dfi_clk,
  input  logic         dfi_rst,
  input  logic         dfi_flush,
  input  logic         pop,
  output logic [159:0] head_data,
  output logic         empty
);

  // Pointers step through 2 x DEPTH codes taken from the middle of the
  // reflected Gray code of the next power of two, so the wrap changes one bit
  localparam int CODES      = 2 * DEPTH;
  localparam int PTR_WIDTH  = $clog2(CODES);
  localparam int SLOT_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int FIRST      = (1 << (PTR_WIDTH - 1)) - DEPTH;
  localparam int LAST       = (1 << (PTR_WIDTH - 1)) + DEPTH - 1;

  localparam logic [PTR_WIDTH-1:0]  PTR_FIRST = PTR_WIDTH'(FIRST);
  localparam logic [PTR_WIDTH-1:0]  PTR_LAST  = PTR_WIDTH'(LAST);
  localparam logic [PTR_WIDTH:0]    PTR_SPAN  = (PTR_WIDTH + 1)'(CODES);
  localparam logic [PTR_WIDTH:0]    PTR_FULL  = (PTR_WIDTH + 1)'(DEPTH);
  localparam logic [SLOT_WIDTH-1:0] SLOT_LAST = SLOT_WIDTH'(DEPTH - 1);

  // The sending pointer holds for the first cycles of a flush, until the
  // other side has flushed too, and only then returns to its first code
  localparam logic [2:0] FLUSH_HOLD = 3'd6;

  function automatic logic [PTR_WIDTH-1:0] gray_encode(input logic [PTR_WIDTH-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_WIDTH-1:0] gray_decode(input logic [PTR_WIDTH-1:0] code);
    logic [PTR_WIDTH-1:0] value;
    value[PTR_WIDTH-1] = code[PTR_WIDTH-1];
    for (int i = PTR_WIDTH - 2; i >= 0; i--) begin
      value[i] = value[i + 1] ^ code[i];
    end
    return value;
  endfunction

  function automatic logic [PTR_WIDTH-1:0] ptr_inc(input logic [PTR_WIDTH-1:0] value);
    return (value == PTR_LAST) ? PTR_FIRST : value + 1'b1;
  endfunction

  function automatic logic [SLOT_WIDTH-1:0] slot_inc(input logic [SLOT_WIDTH-1:0] value);
    return (value == SLOT_LAST) ? '0 : value + 1'b1;
  endfunction

  logic [159:0] storage [DEPTH];

  logic [PTR_WIDTH-1:0]  write_ptr_q;
  logic [PTR_WIDTH-1:0]  write_gray_q;
  logic [SLOT_WIDTH-1:0] write_slot_q;
  logic [PTR_WIDTH-1:0]  read_ptr_q;
  logic [SLOT_WIDTH-1:0] read_slot_q;

  // ==========================================================================
  // Core side: write
  // ==========================================================================

  logic [2:0]            core_flush_age_q;
  logic                  core_flush_settled;

  always_ff @(posedge core_clk) begin
    if (core_rst || !core_flush) begin
      core_flush_age_q <= 3'd0;
    end else if (!core_flush_settled) begin
      core_flush_age_q <= core_flush_age_q + 3'd1;
    end
  end

  assign core_flush_settled = (core_flush_age_q == FLUSH_HOLD);

  always_ff @(posedge core_clk) begin
    if (core_flush) begin
      if (core_flush_settled) begin
        write_ptr_q  <= PTR_FIRST;
        write_gray_q <= gray_encode(PTR_FIRST);
        write_slot_q <= '0;
      end
    end else if (push && !core_rst) begin
      write_ptr_q  <= ptr_inc(write_ptr_q);
      write_gray_q <= gray_encode(ptr_inc(write_ptr_q));
      write_slot_q <= slot_inc(write_slot_q);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clk;
    logic [159:0] entry_q;

    lmb_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (push && (write_slot_q == SLOT_WIDTH'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign storage[e] = entry_q;
  end

  // Occupancy in binary, modulo the code count. The overwrite check uses the
  // read side's own pointer: the synchronized copy lags by up to three
  // cycles, so it would flag entries that have already been read.
  function automatic logic [PTR_WIDTH:0] occupancy(input logic [PTR_WIDTH-1:0] head,
                                                   input logic [PTR_WIDTH-1:0] tail);
    return ({1'b0, head} >= {1'b0, tail}) ? {1'b0, head} - {1'b0, tail} :
                                            {1'b0, head} + PTR_SPAN - {1'b0, tail};
  endfunction

  always_ff @(posedge core_clk) begin
    if (!core_rst && !core_flush && !dfi_flush) begin
      assert (!(push && occupancy(write_ptr_q, read_ptr_q) >= PTR_FULL));
    end
  end

  // ==========================================================================
  // dfi side: read
  // ==========================================================================

  // A core reset does not cut the bursts of WRs issued before it, so the
  // read side keeps serving their beats through the flush from the write
  // pointer that it saw before the core side cleared it. It returns to its
  // first code only after the last such beat, which leaves 35 cycles into
  // the flush at the latest.
  localparam logic [5:0] DRAIN_AGE = 6'd36;

  logic [5:0]            dfi_flush_age_q;
  logic                  dfi_flush_settled;
  logic                  dfi_flush_drained;
  logic [PTR_WIDTH-1:0]  write_gray_sync;
  logic [PTR_WIDTH-1:0]  write_ptr_live;
  logic [PTR_WIDTH-1:0]  write_ptr_kept_q;
  logic [PTR_WIDTH-1:0]  write_ptr_seen;

  always_ff @(posedge dfi_clk) begin
    if (dfi_rst || !dfi_flush) begin
      dfi_flush_age_q <= 6'd0;
    end else if (!dfi_flush_drained) begin
      dfi_flush_age_q <= dfi_flush_age_q + 6'd1;
    end
  end

  assign dfi_flush_settled = dfi_flush && (dfi_flush_age_q >= {3'd0, FLUSH_HOLD});
  assign dfi_flush_drained = (dfi_flush_age_q == DRAIN_AGE);

  lmb_sync #(.WIDTH(PTR_WIDTH)) u_write_sync (
    .clk (dfi_clk),
    .d   (write_gray_q),
    .q   (write_gray_sync)
  );

  assign write_ptr_live = gray_decode(write_gray_sync);

  always_ff @(posedge dfi_clk) begin
    if (!dfi_flush_settled) begin
      write_ptr_kept_q <= write_ptr_live;
    end
  end

  assign write_ptr_seen = dfi_flush_settled ? write_ptr_kept_q : write_ptr_live;
  assign empty          = (write_ptr_seen == read_ptr_q);
  assign head_data      = storage[read_slot_q];

  always_ff @(posedge dfi_clk) begin
    if (dfi_flush && dfi_flush_drained) begin
      read_ptr_q  <= PTR_FIRST;
      read_slot_q <= '0;
    end else if (pop && !dfi_rst && !empty) begin
      read_ptr_q  <= ptr_inc(read_ptr_q);
      read_slot_q <= slot_inc(read_slot_q);
    end
  end

  always_ff @(posedge dfi_clk) begin
    if (!dfi_rst && !dfi_flush) begin
      assert (!(pop && empty));
    end
  end

endmodule
