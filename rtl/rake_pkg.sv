// Slice constants
package rake_pkg;

  // block and pass
  localparam int CHIPS = 256;
  localparam int PASS_CYCLES = 260;
  localparam int FRAME_BLOCKS = 150;
  localparam int FINGERS = 8;

  // A packet that names a block 1 to EARLY_BLOCKS ahead of the latest round waits for
  // its window; one further ahead names a block that has passed and is late.
  localparam int EARLY_BLOCKS = 74;

  // Cycles from a pass_start pulse to the cycle that carries chip 0's code bits.
  // The lanes and the long-code generator both depend on it.
  localparam int CHIP_LEAD = 12;

  // The packet receiver passes on one two-beat setup about every SETUP_CYCLES.
  localparam int SETUP_CYCLES = 4;

  // field widths
  localparam int DELAY_W = 11;
  localparam int EST_W = 8;
  localparam int ACC_W = 16;
  localparam int CORR_W = 18;
  localparam int SYM_W = 16;

  // packet types
  localparam logic [3:0] PKT_NOP = 4'd0;
  localparam logic [3:0] PKT_USER = 4'd1;
  localparam logic [3:0] PKT_FINGER = 4'd2;
  localparam logic [3:0] PKT_QUERY = 4'd3;
  localparam logic [3:0] PKT_STATUS = 4'd4;
  localparam logic [3:0] PKT_INTERVAL = 4'd5;

  // error report reasons
  localparam logic [3:0] ERR_TYPE = 4'd1;
  localparam logic [3:0] ERR_USER = 4'd2;
  localparam logic [3:0] ERR_SHORT = 4'd3;
  localparam logic [3:0] ERR_LONG = 4'd4;
  localparam logic [3:0] ERR_FIELD = 4'd5;
  localparam logic [3:0] ERR_LATE = 4'd6;

endpackage
