// Shared sizes, word formats and unit interface types of the string-join core.
package tureen_pkg;

  // SIZES
  localparam int PORTS             = 2;
  localparam int LANES             = 4;
  localparam int MAX_STRING_BYTES  = 512;
  localparam int MAX_SEGMENTS      = 64;
  localparam int ROW_BITS          = 21;
  localparam int ROW_NONE          = (1 << ROW_BITS) - 1;   // map word for no entry, also the row limit
  localparam int SEQ_BITS          = ROW_BITS + 1;
  localparam int WINDOW_SEQS       = 256;
  localparam int STAGING_SEGMENTS  = 512;
  localparam int STAGING_BITS      = 9;
  localparam int LENGTH_BITS       = 10;                    // 0 to 512
  localparam int FRAME_LENGTH_BITS = 11;                    // bytes of a stored frame, FCS removed

  // DICTIONARY
  localparam int CODE_BITS         = 13;
  localparam int CODES             = 8192;
  localparam int BUCKETS           = 8192;
  localparam int BUCKET_BANKS      = 8;
  localparam int BUCKET_DATA_BITS  = 29;
  localparam int HEAP_WORDS        = 20480;
  localparam int HEAP_BANKS        = 20;
  localparam int HEAP_BANK_WORDS   = 1024;
  localparam int POINTER_BITS      = 15;
  localparam logic [14:0] POINTER_NULL = 15'h7fff;
  localparam int TAG_BITS          = 19;
  localparam int DICT_READ_LATENCY = 4;                     // accept edge to response, every bank
  localparam int REQUESTERS        = LANES + 1;             // lanes 0-3, allocator 4

  // CODE WORDS
  localparam logic [31:0] CODE_HEAP_FULL = 32'h8000_0001;
  localparam logic [31:0] CODE_TOO_LONG  = 32'h8000_0002;
  localparam logic [31:0] CODE_ECC       = 32'h8000_0003;
  localparam logic [31:0] CODE_ABSENT    = 32'h8000_0004;

  // FRAMES
  localparam logic [15:0] ETHERTYPE_COLUMN = 16'h88b5;
  localparam logic [15:0] ETHERTYPE_RESULT = 16'h88b6;
  localparam logic [15:0] ETHERTYPE_CONTROL = 16'h8808;
  localparam int PAIRS_PER_FRAME   = 70;
  localparam int RESULT_HEADER_WORDS = 4;                   // Ethernet and result header, 32 bytes

  typedef struct packed {
    logic [6:0]              zero;
    logic [TAG_BITS-1:0]     tag;
    logic [POINTER_BITS-1:0] next;
    logic [CODE_BITS-1:0]    code;
    logic [LENGTH_BITS-1:0]  length;
  } heap_header_t;

  typedef struct packed {
    logic [12:0]             zero;
    logic                    valid;
    logic [POINTER_BITS-1:0] head;
  } bucket_word_t;

  // DISPATCH TO LANE
  // One string: its fields come with the first segment, segments follow one a cycle.
  typedef struct packed {
    logic [SEQ_BITS-1:0]     seq;
    logic [LENGTH_BITS-1:0]  length;
    logic [STAGING_BITS-1:0] staging_address;               // ring address of segment 0
  } string_info_t;

  // LANE AND DISPATCH TO ALLOCATOR
  typedef enum logic [2:0] {
    RESULT_HIT      = 3'd0,
    RESULT_MISS     = 3'd1,
    RESULT_MARKED   = 3'd2,                                 // an uncorrectable word stopped the walk
    RESULT_TOO_LONG = 3'd3,
    RESULT_ABSENT   = 3'd4,
    RESULT_ECC      = 3'd5                                  // an uncorrectable RX FIFO word
  } result_kind_t;

  typedef struct packed {
    logic [SEQ_BITS-1:0]     seq;
    result_kind_t            kind;
    logic [CODE_BITS-1:0]    code;                          // hits only
    logic                    exact;                         // hits only, no byte differs in case
    logic                    head_valid;                    // head the lane started from
    logic [POINTER_BITS-1:0] head;
    logic [31:0]             hash;
    logic [LENGTH_BITS-1:0]  length;
    logic [STAGING_BITS-1:0] staging_address;
  } lane_result_t;

  // DICTIONARY MEMORY PORTS
  typedef struct packed {
    logic                    heap;                          // 0 bucket table, 1 heap
    logic [14:0]             address;                       // bucket index or heap word index
  } dict_request_t;

  typedef struct packed {
    logic [63:0]             data;                          // bucket words in bits 28-0
    logic                    corrected;
    logic                    uncorrectable;
  } dict_response_t;

  // COLLATION
  // Bit 5 of every byte that is a letter, 0x41 to 0x5A or 0x61 to 0x7A. Bit 5
  // itself is not looked at, so both spellings of a letter give the same mask.
  function automatic logic [63:0] case_bits(logic [63:0] word);
    logic [63:0] bits;
    bits = '0;
    for (int b = 0; b < 8; b++)
      bits[8 * b + 5] = word[8 * b + 6 +: 2] == 2'b01 && word[8 * b +: 5] != 5'd0
                        && word[8 * b +: 5] <= 5'd26;
    return bits;
  endfunction

  // COMMIT STREAM
  typedef struct packed {
    logic                    port;
    logic [ROW_BITS-1:0]     row;
    logic [31:0]             code_word;
  } commit_t;

endpackage
