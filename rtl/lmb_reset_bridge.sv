// ============================================================================
// lmb_reset_bridge.sv : core/dfi reset handshake and flush control
// ============================================================================

module lmb_reset_bridge (
  input  logic core_clk,
  input  logic core_rst,
  input  logic dfi_clk,
  input  logic dfi_rst,
  output logic core_flush,
  output logic dfi_flush,
  output logic dfi_reset_event
);

  // A flush lasts at least this many cycles after its own reset has ended, so
  // that the units' crossing registers, which clear six cycles into a flush,
  // reach the other side before that side leaves its own flush.
  localparam logic [3:0] FLUSH_MIN = 4'd12;

  // The dfi side stays flushed longer, until the last write beat of a WR
  // issued just before the flush (WRLAT 31 and four beats) has left the
  // write FIFO, because a core reset does not cut bursts already issued.
  localparam logic [5:0] DFI_FLUSH_MIN = 6'd40;

  // ==========================================================================
  // Core side
  // ==========================================================================

  logic       core_req_q;
  logic       dfi_req_q;
  logic       dfi_ack_q;
  logic       dfi_hold_q;
  logic       core_hold_q;
  logic       core_ack_q;
  logic       core_flush_q;
  logic [3:0] core_age_q;
  logic       core_age_done;
  logic       dfi_req_sync;
  logic       dfi_ack_sync;
  logic       dfi_hold_sync;
  logic       dfi_req_seen_q;
  logic       dfi_event_q;
  logic       dfi_event_given_q;

  lmb_sync #(.WIDTH(3)) u_core_sync (
    .clk (core_clk),
    .d   ({dfi_req_q, dfi_ack_q, dfi_hold_q}),
    .q   ({dfi_req_sync, dfi_ack_sync, dfi_hold_sync})
  );

  assign core_age_done = (core_age_q == FLUSH_MIN);

  // Own reset: four-phase request, raised only while the acknowledge is low
  always_ff @(posedge core_clk) begin
    if (dfi_ack_sync && (core_rst || core_age_done)) begin
      core_req_q <= 1'b0;
    end else if (!dfi_ack_sync) begin
      core_req_q <= core_req_q || core_rst || core_hold_q;
    end

    if (core_rst) begin
      core_hold_q <= 1'b1;
    end else if (core_req_q && dfi_ack_sync && core_age_done) begin
      core_hold_q <= 1'b0;
    end
  end

  // Acknowledge of the dfi request, also given while the core is in reset
  always_ff @(posedge core_clk) begin
    core_ack_q <= core_rst || dfi_req_sync;
  end

  // The dfi hold keeps the core side flushed between the handshake rounds of
  // a long dfi reset, so no command is decoded until that reset is over.
  always_ff @(posedge core_clk) begin
    core_flush_q <= core_rst || core_hold_q || core_req_q || dfi_ack_sync || dfi_hold_sync ||
                    dfi_req_sync || core_ack_q || (core_flush_q && !core_age_done);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || !core_flush_q) begin
      core_age_q <= 4'd0;
    end else if (!core_age_done) begin
      core_age_q <= core_age_q + 4'd1;
    end
  end

  // dfi reset notice. The request rises again for every handshake round of a
  // long dfi reset, so only its first rise in a flush period gives the event,
  // and none in a flush that a core reset began.
  always_ff @(posedge core_clk) begin
    dfi_req_seen_q <= dfi_req_sync;
    dfi_event_q    <= dfi_req_sync && !dfi_req_seen_q && !dfi_event_given_q && !core_rst;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      dfi_event_given_q <= 1'b1;
    end else if (!core_flush_q) begin
      dfi_event_given_q <= 1'b0;
    end else if (dfi_event_q) begin
      dfi_event_given_q <= 1'b1;
    end
  end

  assign core_flush      = core_flush_q;
  assign dfi_reset_event = dfi_event_q;

  // ==========================================================================
  // dfi side
  // ==========================================================================

  logic       dfi_flush_q;
  logic [5:0] dfi_age_q;
  logic       dfi_age_done;
  logic       dfi_age_end;
  logic       core_req_sync;
  logic       core_ack_sync;
  logic       core_hold_sync;

  lmb_sync #(.WIDTH(3)) u_dfi_sync (
    .clk (dfi_clk),
    .d   ({core_req_q, core_ack_q, core_hold_q}),
    .q   ({core_req_sync, core_ack_sync, core_hold_sync})
  );

  assign dfi_age_done = (dfi_age_q >= {2'd0, FLUSH_MIN});
  assign dfi_age_end  = (dfi_age_q == DFI_FLUSH_MIN);

  always_ff @(posedge dfi_clk) begin
    if (core_ack_sync && (dfi_rst || dfi_age_done)) begin
      dfi_req_q <= 1'b0;
    end else if (!core_ack_sync) begin
      dfi_req_q <= dfi_req_q || dfi_rst || dfi_hold_q;
    end

    if (dfi_rst) begin
      dfi_hold_q <= 1'b1;
    end else if (dfi_req_q && core_ack_sync && dfi_age_done) begin
      dfi_hold_q <= 1'b0;
    end
  end

  always_ff @(posedge dfi_clk) begin
    dfi_ack_q <= dfi_rst || core_req_sync;
  end

  // The core hold keeps the dfi side flushed between the handshake rounds of
  // a core reset, until the core side has cleared its crossing registers.
  // Without it the dfi side could leave its flush between two rounds and
  // read a command FIFO write pointer from before the reset.
  always_ff @(posedge dfi_clk) begin
    dfi_flush_q <= dfi_rst || dfi_hold_q || dfi_req_q || core_ack_sync || core_hold_sync ||
                   core_req_sync || dfi_ack_q || (dfi_flush_q && !dfi_age_end);
  end

  always_ff @(posedge dfi_clk) begin
    if (dfi_rst || !dfi_flush_q) begin
      dfi_age_q <= 6'd0;
    end else if (!dfi_age_end) begin
      dfi_age_q <= dfi_age_q + 6'd1;
    end
  end

  assign dfi_flush = dfi_flush_q;

endmodule
