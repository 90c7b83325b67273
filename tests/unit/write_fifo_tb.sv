// ============================================================================
// write_fifo_tb.sv : unit testbench for the write beat FIFO
// ============================================================================

`timescale 1ns / 1ps

module write_fifo_tb #(
  parameter int DEPTH = 6
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real  dfi_half = 0.531;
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
    #0.13;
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
  // Device under test
  // ==========================================================================

  logic         push = 1'b0;
  logic [159:0] push_data = '0;
  logic         pop;
  logic [159:0] head_data;
  logic         empty;

  lmb_write_fifo #(.DEPTH(DEPTH)) dut (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .core_flush (core_flush),
    .scan_en    (1'b0),
    .push       (push),
    .push_data  (push_data),
    .dfi_clk    (dfi_clk),
    .dfi_rst    (dfi_rst),
    .dfi_flush  (dfi_flush),
    .pop        (pop),
    .head_data  (head_data),
    .empty      (empty)
  );

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  logic [159:0] expected [$];
  int           errors = 0;
  int           pushes = 0;
  int           pops = 0;
  int           max_level = 0;
  int           push_percent = 50;
  int           pop_percent = 50;
  bit           writing = 1'b0;
  bit           reading = 1'b0;
  bit           wrong_expectation = 1'b0;
  logic [31:0]  serial = 32'd1;

  function automatic logic [159:0] beat_of(input logic [31:0] n);
    return {n ^ 32'hA5A5_0000, n * 32'd3, ~n, n + 32'd7, n};
  endfunction

  // The block relies on the timing proof instead of a full output, so the
  // writer throttles on the true occupancy, taken from both pointers
  int occupancy;

  always_comb begin
    occupancy = int'(dut.write_ptr_q) - int'(dut.read_ptr_q);
    if (occupancy < 0) begin
      occupancy = occupancy + 2 * DEPTH;
    end
  end

  always @(posedge core_clk) begin
    push <= 1'b0;
    if (writing && !core_rst && !core_flush && !dfi_flush && (occupancy < DEPTH) &&
        !(push && (occupancy == DEPTH - 1)) && ($urandom_range(99) < push_percent)) begin
      push      <= 1'b1;
      push_data <= beat_of(serial);
      expected.push_back(beat_of(serial));
      serial    <= serial + 1;
      pushes    <= pushes + 1;
    end
    if (core_flush || dfi_flush) begin
      expected.delete();
    end
  end

  // Reader
  logic pop_wish = 1'b0;

  assign pop = pop_wish && !empty && !dfi_rst;

  always @(posedge dfi_clk) begin
    pop_wish <= reading && ($urandom_range(99) < pop_percent);
    if (pop && !dfi_flush && !core_flush) begin
      if (expected.size() == 0) begin
        $display("ERROR pop from an empty model at %0t", $time);
        errors = errors + 1;
      end else begin
        logic [159:0] want;
        want = expected.pop_front();
        if (wrong_expectation && pops == 100) begin
          want = ~want;
        end
        if (head_data !== want) begin
          $display("ERROR beat %0d: got %h want %h", pops, head_data[31:0], want[31:0]);
          errors = errors + 1;
        end
      end
      pops = pops + 1;
    end
  end

  // Occupancy never passes the depth
  always @(posedge core_clk) begin
    if (!core_flush && !dfi_flush && occupancy > max_level) begin
      max_level = occupancy;
    end
    if (!core_flush && !dfi_flush && occupancy > DEPTH) begin
      $display("ERROR occupancy %0d above depth", occupancy);
      errors = errors + 1;
    end
  end

  // Every pointer step changes one bit, the wrap included
  logic [$bits(dut.write_gray_q)-1:0] write_gray_last;

  always @(posedge core_clk) begin
    write_gray_last <= dut.write_gray_q;
    if (!core_flush && $countones(write_gray_last ^ dut.write_gray_q) > 1) begin
      $display("ERROR write pointer code jumped %b to %b", write_gray_last, dut.write_gray_q);
      errors = errors + 1;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic run_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_idle();
    writing     = 1'b0;
    pop_percent = 100;
    run_core(40);
    if (expected.size() != 0 || !empty) begin
      $display("ERROR FIFO not drained: model %0d, empty %0b", expected.size(), empty);
      errors = errors + 1;
    end
  endtask

  task automatic phase(input int cycles, input int push_rate, input int pop_rate);
    push_percent = push_rate;
    pop_percent  = pop_rate;
    writing      = 1'b1;
    reading      = 1'b1;
    run_core(cycles);
  endtask

  // Reset one domain for five cycles. After the flush the FIFO must be empty
  // on both sides before traffic resumes.
  task automatic reset_pulse(input bit core_side);
    if (core_side) core_rst_n = 1'b0;
    else           dfi_rst_n  = 1'b0;
    run_core(5);
    core_rst_n = 1'b1;
    dfi_rst_n  = 1'b1;
    while (!core_flush || !dfi_flush) run_core(1);
    writing = 1'b0;
    while (core_flush || dfi_flush) run_core(1);
    run_core(6);
    if (!empty || occupancy != 0 || expected.size() != 0) begin
      $display("ERROR FIFO not empty after the %s reset", core_side ? "core" : "dfi");
      errors = errors + 1;
    end
  endtask

  initial begin
    if ($test$plusargs("wrong_expectation")) begin
      wrong_expectation = 1'b1;
    end
    if ($test$plusargs("dfi_fast")) begin
      dfi_half = 0.437;
    end

    run_core(8);
    core_rst_n = 1'b1;
    dfi_rst_n  = 1'b1;
    run_core(60);
    if (!empty || occupancy != 0) begin
      $display("ERROR FIFO not empty after reset");
      errors = errors + 1;
    end

    // Steady traffic, fill and drain, many wraps
    phase(3000, 60, 60);
    phase(2000, 95, 25);
    if (max_level != DEPTH) begin
      $display("ERROR FIFO never filled: highest level %0d", max_level);
      errors = errors + 1;
    end
    phase(2000, 25, 95);
    phase(3000, 100, 100);
    wait_idle();

    // dfi reset alone in mid-traffic
    phase(500, 70, 50);
    reset_pulse(1'b0);
    phase(1500, 70, 60);
    wait_idle();

    // core reset alone in mid-traffic
    phase(500, 70, 50);
    reset_pulse(1'b1);
    phase(1500, 70, 60);
    wait_idle();

    if (pops < 5000) begin
      $display("ERROR only %0d beats passed", pops);
      errors = errors + 1;
    end
    $display("write_fifo_tb DEPTH=%0d: %0d pushes, %0d pops, highest level %0d",
             DEPTH, pushes, pops, max_level);
    if (errors == 0) begin
      $display("PASS write_fifo_tb DEPTH=%0d", DEPTH);
    end else begin
      $display("FAIL write_fifo_tb DEPTH=%0d: %0d errors", DEPTH, errors);
    end
    $finish;
  end

endmodule
