// Shared sizes and word formats of the switch core.
package pktbuf_pkg;

  localparam int NUM_PORTS = 8;
  localparam int CELL_BITS = 9;
  localparam int ENTRY_BITS = 9;
  localparam int LEN_BITS = 11;
  localparam int NUM_CELLS = 512;
  localparam int NUM_MEMS = 13;
  localparam int MAX_FRAME = 1522;
  localparam int MIN_FRAME = 64;

  // WORD FORMATS
  typedef struct packed {
    logic        sof;
    logic        eof;
    logic [2:0]  nbytes_m1;   // valid bytes in the word minus one
    logic        fcs_ok;      // status, valid on eof
    logic        rx_err;
    logic        len_err;
    logic [63:0] data;
  } rx_word_t;

  typedef struct packed {
    logic        sof;
    logic        eof;
    logic [2:0]  nbytes_m1;
    logic [63:0] data;
  } tx_word_t;

endpackage
