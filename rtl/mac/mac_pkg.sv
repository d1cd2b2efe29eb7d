// Ethernet constants and the byte-wide FCS update shared by the MAC paths.
package mac_pkg;

  // FRAME SIZES
  localparam int MIN_FRAME_BYTES   = 60;                   // without FCS
  localparam int MAX_FRAME_BYTES   = 1514;                 // without FCS
  localparam int PREAMBLE_BYTES    = 7;
  localparam int GAP_BYTES         = 12;
  localparam int FCS_BYTES         = 4;

  // RX FRAME FIFO
  localparam int FIFO_WORDS        = 1024;
  localparam int FIFO_POINTER_BITS = 11;                   // word pointer with wrap bit
  localparam int DESCRIPTOR_BITS   = 7;                    // 128 frames of at least 8 words
  localparam int XOFF_WORDS        = 640;
  localparam int XON_WORDS         = 256;

  // RESULT BUFFERS
  localparam int BUFFER_WORDS      = 128;

  // CONTROL FRAMES
  localparam logic [15:0] OPCODE_PAUSE = 16'h0001;
  localparam logic [47:0] PAUSE_DESTINATION = 48'h0180_c200_0001;
  localparam logic [31:0] FCS_RESIDUE = 32'hdebb_20e3;     // register after a good FCS

  typedef struct packed {
    logic [15:0] job;
    logic [10:0] length;
  } descriptor_t;

  function automatic logic [31:0] crc_update(logic [31:0] crc, logic [7:0] data);
    logic [31:0] next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hedb8_8320 : 32'h0);
    return next;
  endfunction

  // Pointers up to 16 bits, zero-extended by the caller.
  function automatic logic [15:0] to_gray(logic [15:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [15:0] from_gray(logic [15:0] value);
    logic [15:0] result = value;
    for (int shift = 1; shift < 16; shift = shift * 2) result = result ^ (result >> shift);
    return result;
  endfunction

endpackage
