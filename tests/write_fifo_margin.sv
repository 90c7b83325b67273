// ============================================================================
// write_fifo_margin.sv : spare entry check bound into each write FIFO
// ============================================================================

module write_fifo_margin #(
  parameter int DEPTH     = 6,
  parameter int PTR_WIDTH = 4
) (
  input logic                 core_clk,
  input logic                 core_rst,
  input logic                 core_flush,
  input logic                 dfi_flush,
  input logic                 push,
  input logic [PTR_WIDTH-1:0] write_ptr_q,
  input logic [PTR_WIDTH-1:0] read_ptr_q
);

  int most = 0;
  int held;

  // Entries held after a push, against the read side's own pointer
  always @(posedge core_clk) begin
    if (!core_rst && !core_flush && !dfi_flush && push) begin
      held = (int'(write_ptr_q) - int'(read_ptr_q) + 2 * DEPTH) % (2 * DEPTH) + 1;
      if (held > most) begin
        most = held;
      end
      assert (held <= DEPTH - 1)
        else $error("write FIFO margin: %m holds %0d of %0d entries after a push", held, DEPTH);
    end
  end

  final begin
    $display("write FIFO margin: %m held at most %0d of %0d entries", most, DEPTH);
  end

endmodule

bind lmb_write_fifo write_fifo_margin #(.DEPTH(DEPTH), .PTR_WIDTH(PTR_WIDTH)) u_margin (.*);
