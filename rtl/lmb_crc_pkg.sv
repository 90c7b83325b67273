// ============================================================================
// lmb_crc_pkg.sv : flit CRC-32 functions
// ============================================================================

package lmb_crc_pkg;

  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  // Flit bits go in ascending order, one bit a step, MSB-first register
  function automatic logic [31:0] crc_step256(input logic [31:0] crc, input logic [255:0] data);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < 256; i++) begin
      state = {state[30:0], 1'b0} ^ ((state[31] ^ data[i]) ? CRC_POLY : 32'h0);
    end
    return state;
  endfunction

  // Beat 3 carries 224 covered bits ahead of the CRC field
  function automatic logic [31:0] crc_step224(input logic [31:0] crc, input logic [223:0] data);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < 224; i++) begin
      state = {state[30:0], 1'b0} ^ ((state[31] ^ data[i]) ? CRC_POLY : 32'h0);
    end
    return state;
  endfunction

  // Value placed in flit bits [1023:992]
  function automatic logic [31:0] crc_final(input logic [31:0] crc);
    return ~crc;
  endfunction

endpackage
