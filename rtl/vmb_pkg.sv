// Shared widths, flit layout and sizes of Brookite-VMB.
package vmb_pkg;

  // LINE AND ACCESS
  localparam int ADDR_W = 11;
  localparam int BANK_W = 3;
  localparam int ROW_W = 8;
  localparam int DATA_W = 56;
  localparam int STAMP_W = 8;
  localparam int CYCLE_W = 8;
  localparam int TAG_W = 8;
  localparam int ENTRY_W = STAMP_W + DATA_W;
  localparam int BANKS = 8;
  localparam int CHANNELS = 4;
  localparam int SEED_W = 16;
  localparam int SIGNATURE_BITS = 256;

  // CHANNEL SIZES
  localparam int QUEUE_DEPTH = 12;
  localparam int PHY_W = 256;
  localparam int FLIT_W = 128;
  localparam int PAYLOAD_W = 96;
  localparam int CRC_W = 32;
  localparam int COUNT_W = 4;               // running totals of sent flits and freed entries

  // CLOCK GATING
  localparam int GATE_FLOPS = 20;           // most flops behind one storage gate, about one leaf cluster of the tree

  // SCAN
  localparam int CHANNEL_CHAINS = 4;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_PORTS = TOP_CHAINS + CHANNELS * CHANNEL_CHAINS;

  // FLIT TYPES
  localparam logic [3:0] FLIT_IDLE = 4'd0;
  localparam logic [3:0] FLIT_READ = 4'd1;
  localparam logic [3:0] FLIT_WRITE = 4'd2;
  localparam logic [3:0] FLIT_RESPONSE = 4'd3;
  localparam logic [3:0] FLIT_CONFIG = 4'd4;
  localparam logic [3:0] FLIT_SQUASH = 4'd5;

  // FLIT FIELDS (payload bits, CRC in [127:96])
  localparam int F_TYPE_LO = 92;            // [95:92]
  localparam int F_SEQ_LO = 88;             // [91:88] accesses or responses sent, modulo 16
  localparam int F_CREDIT_LO = 84;          // [87:84] receive entries freed, modulo 16
  localparam int F_ADDR_LO = 72;            // [82:72] read, write
  localparam int F_ERROR = 72;              // [72] response
  localparam int F_CYCLE_LO = 64;           // [71:64] read, write; stamp in a response
  localparam int F_TAG_LO = 56;             // [63:56]
  localparam int F_DATA_LO = 0;             // [55:0]
  localparam int F_BANK_ENABLE_LO = 16;     // [23:16] config
  localparam int F_SEED_LO = 0;             // [15:0] config
  localparam int F_SQUASH_CYCLE_LO = 0;     // [7:0] squash notice

  // LOCAL PORT WORDS
  localparam int LF_DATA_LO = 0;            // [55:0]
  localparam int LF_ADDR_LO = 56;           // [66:56] request
  localparam int LF_STAMP_LO = 56;          // [63:56] response
  localparam int LF_WRITE = 67;             // [67] request and response
  localparam int LF_TAG_LO = 68;            // [75:68]
  localparam int LF_ERROR = 76;             // [76] response

endpackage
