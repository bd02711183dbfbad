// Shared sizes of the vector trace encoder.
package vte_pkg;

  // STREAM AND WORD
  localparam int SEG_W = 391;           // longest segment
  localparam int WORD_W = 256;
  localparam int PAYLOAD_W = 240;
  localparam int SYNC_W = 27;
  localparam int RECORD_MAX_W = 147;
  localparam int LANE_SYM_MAX_W = 53;

  // TRACE BUFFER
  localparam int WORDS = 2048;
  localparam int STOP_FREE_WORDS = 128;

endpackage
