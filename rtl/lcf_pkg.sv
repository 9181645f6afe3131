// Shared sizes, codes and field positions of Fethiye-LCF.
package lcf_pkg;

  // LANE STREAM
  localparam int WORD_BITS = 128;
  localparam int SYMBOL_BITS = 10;
  localparam int CODEWORD_SYMBOLS = 544;
  localparam int MESSAGE_SYMBOLS = 514;
  localparam int PARITY_SYMBOLS = 30;
  localparam int CORRECTABLE = 15;
  localparam int FEC_LANES = 4;
  localparam int GROUP_SYMBOLS = 8;                 // symbols per core cycle
  localparam int GROUPS_PER_CODEWORD = 68;
  localparam int FLIT_SYMBOLS = 512;                // first 5,120 message bits
  localparam int FLIT_GROUPS = 64;
  localparam logic [10:0] GF_POLY = 11'h409;       // x^10 + x^3 + 1

  // MARKER CODEWORD
  // Three symbols of each FEC lane, in the order they are sent.
  localparam logic [29:0] MARKER_PATTERN [FEC_LANES] = '{
    {10'h0F6, 10'h1C3, 10'h2A5},
    {10'h2D1, 10'h0E9, 10'h35A},
    {10'h074, 10'h3B2, 10'h16C},
    {10'h39B, 10'h25E, 10'h0D3}
  };
  localparam int MARKER_SYMBOLS = 12;
  localparam int MARKER_MISS_TOLERANCE = 3;        // wrong marker symbols still counted as a match when locked
  localparam int LOCK_LOSS_MISSES = 3;
  localparam int SPACING_MIN = 16;
  localparam int SPACING_MAX = 4096;
  localparam int SPACING_RESET = 4096;

  // IDLE FLIT
  localparam logic [31:0] IDLE_CODE = 32'hC3C3_C3C3;  // flit bits 31:0

  // ELASTIC BUFFER ENTRY
  localparam int ENTRY_BITS = 138;
  localparam int ENTRY_SOP = 128;                   // a codeword starts in this word
  localparam int ENTRY_SOP_HALF = 129;              // 0: at bit 0, 1: at bit 64
  localparam int ENTRY_MARKER = 130;                // the codeword that starts here is a marker
  localparam int ENTRY_PERM_LSB = 131;              // 6 bits: FEC lane of stream slots 0, 1, 2
  localparam int ENTRY_RELOCK = 137;                // first word after lock
  localparam int EB_DEPTH = 32;
  localparam int EB_TIMEOUT_OCCUPANCY = 28;

  // DESKEW
  // Cycles from the last lane's hold (deskew_marker rising at its output flop) to deskew_release
  // at every lane's input flop: top input register, controller release flop, partition input flop.
  localparam int DESKEW_RELEASE_LATENCY = 3;
  localparam int DESKEW_ARM_WINDOW = 64;
  localparam int DESKEW_CHECK_WINDOW = 4;

  // TRACE RECORD HEADER
  localparam int HDR_TIMESTAMP_LSB = 0;             // 64 bits
  localparam int HDR_SEQUENCE_LSB = 64;             // 32 bits
  localparam int HDR_LANE_LSB = 96;                 // 3 bits
  localparam int HDR_WORDS_LSB = 99;                // 5 bits, payload words
  localparam int HDR_CORRECTED_LSB = 104;           // 5 bits
  localparam int HDR_UNCORRECTABLE = 109;
  localparam int HDR_IDLE_RUN = 110;
  localparam int HDR_INCOMPLETE = 111;
  localparam int HDR_RUN_LENGTH_LSB = 112;          // 16 bits
  localparam int TRACE_LENGTH_MAX = 20;
  localparam int PAIR_WORDS = 512;

  // RING
  localparam int RING_NODE_TOP = 8;
  localparam int RING_PACKET_FLITS = 3;
  localparam int RING_HDR_NODE_LSB = 12;            // 4 bits
  localparam int RING_HDR_WRITE = 11;
  localparam int RING_HDR_RESPONSE = 10;
  localparam int RING_HDR_ERROR = 9;
  localparam int RING_HDR_ADDR_LSB = 0;             // 8 bits

endpackage
