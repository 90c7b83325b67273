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

  // The steps above are bit-serial loops, which synthesis keeps as a chain of
  // XOR stages. The next-state functions below take each CRC bit as a masked
  // XOR of state and data instead, with masks built from the steps at
  // elaboration, so that every bit maps to a balanced tree.
  function automatic logic [31:0][287:0] crc_masks256();
    logic [31:0][287:0] masks;
    logic [31:0]        column;
    for (int i = 0; i < 288; i++) begin
      if (i < 256) begin
        column = crc_step256(32'd0, 256'd1 << i);
      end else begin
        column = crc_step256(32'd1 << (i - 256), 256'd0);
      end
      for (int j = 0; j < 32; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  function automatic logic [31:0][255:0] crc_masks224();
    logic [31:0][255:0] masks;
    logic [31:0]        column;
    for (int i = 0; i < 256; i++) begin
      if (i < 224) begin
        column = crc_step224(32'd0, 224'd1 << i);
      end else begin
        column = crc_step224(32'd1 << (i - 224), 224'd0);
      end
      for (int j = 0; j < 32; j++) begin
        masks[j][i] = column[j];
      end
    end
    return masks;
  endfunction

  localparam logic [31:0][287:0] CRC_MASKS_256 = crc_masks256();
  localparam logic [31:0][255:0] CRC_MASKS_224 = crc_masks224();

  function automatic logic [31:0] crc_next256(input logic [31:0] crc, input logic [255:0] data);
    logic [31:0] state;
    for (int j = 0; j < 32; j++) begin
      state[j] = ^(CRC_MASKS_256[j] & {crc, data});
    end
    return state;
  endfunction

  function automatic logic [31:0] crc_next224(input logic [31:0] crc, input logic [223:0] data);
    logic [31:0] state;
    for (int j = 0; j < 32; j++) begin
      state[j] = ^(CRC_MASKS_224[j] & {crc, data});
    end
    return state;
  endfunction

endpackage
