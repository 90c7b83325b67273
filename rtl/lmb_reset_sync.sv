// ============================================================================
// lmb_reset_sync.sv : reset pin synchronizer
// ============================================================================

module lmb_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic pin_synced;
  logic rst_q;

  lmb_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n_pin),
    .q   (pin_synced)
  );

  // Registered once more so the reset tree starts at one flop
  always_ff @(posedge clk) begin
    rst_q <= ~pin_synced;
  end

  assign rst = rst_q;

endmodule
