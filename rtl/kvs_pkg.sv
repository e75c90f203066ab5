// Shared constants

package kvs_pkg;

  // Sequences and logical pages
  localparam int SEQ_COUNT = 16;
  localparam int SEQ_WIDTH = 4;
  localparam int SEQ_PAGES = 8;
  localparam int LOGICAL_PAGE_WIDTH = 3;

  // Physical pages and banks
  localparam int PAGE_COUNT = 64;
  localparam int PAGE_WIDTH = 6;
  localparam int BANK_COUNT = 8;
  localparam int BANK_WIDTH = 3;
  localparam int ROW_WIDTH = 8;

  // Beats and rows
  localparam int BEAT_WIDTH = 256;
  localparam int ROW_DATA_WIDTH = 512;
  localparam int APPEND_BEATS = 8;
  localparam int FILL_BEATS = 64;
  localparam int BEAT_INDEX_WIDTH = 6;

  // Tokens and lengths
  localparam int TOKEN_WIDTH = 6;
  localparam int PAGE_TOKENS = 8;
  localparam int LENGTH_WIDTH = 7;
  localparam int MAX_LENGTH = 64;

  // Write credits
  localparam int WBUF_DEPTH = 6;
  localparam int CREDIT_WIDTH = 3;
  localparam int RETURN_WIDTH = 2;

  // Error bits
  localparam int ERROR_BEAT_ORDER = 0;
  localparam int ERROR_SEQ_FULL = 1;
  localparam int ERROR_FILL_PAGE = 2;
  localparam int ERROR_NO_PAGE = 3;
  localparam int ERROR_READ_OVERRUN = 4;
  localparam int ERROR_BEAT = 5;
  localparam int ERROR_RELEASE_DONE = 6;
  localparam int ERROR_WIDTH = 7;
  localparam int WRITE_ERROR_WIDTH = 4;

  // Append/fill operation
  localparam logic OP_APPEND = 1'b0;
  localparam logic OP_FILL = 1'b1;

  // Register commands across the clock bridge
  localparam int COMMAND_WIDTH = 2;
  localparam logic [1:0] COMMAND_CLEAR = 2'd0;
  localparam logic [1:0] COMMAND_STATUS = 2'd1;
  localparam logic [1:0] COMMAND_RELEASE = 2'd2;
  localparam logic [1:0] COMMAND_LENGTH = 2'd3;

endpackage
