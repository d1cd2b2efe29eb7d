// Sizes, record fields and crossing words of the trace capture unit.
package trace_pkg;

  // SIZES
  localparam int CLASSES        = 7;
  localparam int CLASS_BITS     = 4;
  localparam int PAYLOAD_BITS   = 36;
  localparam int TIME_BITS      = 24;
  localparam int RECORD_BITS    = TIME_BITS + CLASS_BITS + PAYLOAD_BITS;
  localparam int BUFFER_WORDS   = 2048;
  localparam int ADDRESS_BITS   = 11;
  localparam int LOST_BITS      = 16;

  // CLASSES
  localparam int CLASS_COMMIT   = 0;
  localparam int CLASS_RESULT   = 1;
  localparam int CLASS_FRAME    = 2;
  localparam int CLASS_CUTOFF   = 3;
  localparam int CLASS_INSERT   = 4;
  localparam int CLASS_ERROR    = 5;
  localparam int CLASS_FOLDED   = 6;

  // REGISTER OFFSETS WITHIN THE BLOCK
  localparam logic [7:0] OFFSET_CONTROL      = 8'h00;
  localparam logic [7:0] OFFSET_MATCH_VALUE  = 8'h04;
  localparam logic [7:0] OFFSET_MATCH_MASK   = 8'h08;
  localparam logic [7:0] OFFSET_MATCH_HIGH   = 8'h0c;
  localparam logic [7:0] OFFSET_STATUS       = 8'h10;
  localparam logic [7:0] OFFSET_LOST         = 8'h14;
  localparam logic [7:0] OFFSET_READ_ADDRESS = 8'h18;
  localparam logic [7:0] OFFSET_DATA_LOW     = 8'h1c;
  localparam logic [7:0] OFFSET_DATA_HIGH    = 8'h20;
  localparam logic [7:0] OFFSET_ECC          = 8'h24;

  // CTRL TO CORE
  typedef struct packed {
    logic                    arm;
    logic                    command;            // flips with every new command
    logic [CLASSES-1:0]      record_classes;
    logic [CLASSES-1:0]      trigger_classes;
    logic [ADDRESS_BITS-1:0] post_records;
    logic [PAYLOAD_BITS-1:0] match_value;
    logic [PAYLOAD_BITS-1:0] match_mask;
  } settings_t;

  // CORE TO CTRL
  typedef struct packed {
    logic                    command;            // last command seen by the core
    logic                    adopted;
    logic                    armed;
    logic                    triggered;
    logic                    done;
    logic                    wrapped;
    logic [ADDRESS_BITS-1:0] write_address;
    logic [LOST_BITS-1:0]    lost;
  } status_t;

endpackage
