// Shared sizes, header formats and configuration codes of Mattoon-P2P.
package mattoon_pkg;

  // SIZES
  localparam int SLICES = 4;
  localparam int FABRIC_TAGS = 256;           // per slice
  localparam int PARENTS = 64;                // per slice
  localparam int BUFFER_SLOTS = 128;          // two banks of 64
  localparam int CPL_QUEUE_DEPTH = 6;         // receive queue, one credit a beat
  localparam int SLICE_SCAN_CHAINS = 24;
  localparam int TOP_SCAN_CHAINS = 6;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + SLICES * SLICE_SCAN_CHAINS;
  localparam int TIME_BITS = 24;

  // REQUEST HEADER (port to slice)
  typedef struct packed {
    logic [63:0] prefix;                      // carried to every piece
    logic [61:0] addr;                        // byte address bits 63:2
    logic [10:0] length;                      // dwords, 1 to 1024
    logic [3:0]  last_be;
    logic [3:0]  first_be;
    logic [15:0] requester;
    logic [9:0]  tag;
    logic [2:0]  tc;
    logic [2:0]  attr;
    logic        poisoned;
    logic        write;                       // 1 posted write, 0 read
    logic [7:0]  steering_tag;
    logic [1:0]  ph;
    logic        th;
    logic [1:0]  at;
  } req_hdr_t;

  // STEERED HEADER (slice to fabric)
  typedef struct packed {
    logic [63:0] prefix;
    logic [61:0] addr;                        // piece address bits 63:2
    logic [10:0] length;                      // piece dwords
    logic [3:0]  last_be;
    logic [3:0]  first_be;
    logic [15:0] requester;
    logic [9:0]  tag;                         // read: fabric tag, write: request tag
    logic [2:0]  tc;
    logic [2:0]  attr;
    logic        poisoned;
    logic        write;
    logic [7:0]  steering_tag;
    logic [1:0]  ph;
    logic        th;
    logic [1:0]  at;
    logic [2:0]  port;                        // target switch port
    logic [4:0]  window;                      // matched window
    logic [4:0]  piece;                       // piece index within the request
    logic        last_piece;
    logic [1:0]  slice;                       // ingress slice
  } fab_req_hdr_t;

  // FABRIC COMPLETION HEADER (one with every beat)
  typedef struct packed {
    logic [76:0] reserved;                    // zero from the fabric, never read
    logic [9:0]  tag;                         // fabric tag
    logic [2:0]  status;
    logic [9:0]  offset;                      // dword offset of the beat in its piece
    logic [4:0]  count;                       // dwords in the beat, 1 to 16
    logic [15:0] completer;                   // never read
    logic [2:0]  tc;                          // never read, the request's own is returned
    logic [2:0]  attr;                        // never read
    logic        poisoned;
  } fab_cpl_hdr_t;

  // PORT COMPLETION HEADER (one with every beat)
  typedef struct packed {
    logic [71:0] reserved;                    // driven zero
    logic [15:0] requester;
    logic [9:0]  tag;                         // the request's own tag
    logic [2:0]  status;
    logic [12:0] byte_count;                  // bytes still owed, this beat included
    logic [6:0]  lower_addr;                  // address of the first enabled dword
    logic [2:0]  tc;
    logic [2:0]  attr;
    logic        poisoned;
  } cpl_hdr_t;

  // TAG TABLE ENTRY (one per read piece)
  typedef struct packed {
    logic [15:0] requester;
    logic [9:0]  tag;                         // the request's own tag
    logic [2:0]  tc;
    logic [2:0]  attr;
    logic [4:0]  lane;                        // request address bits 6:2
    logic [9:0]  offset;                      // piece start, dwords from the request start
    logic [10:0] length;                      // piece dwords
    logic [5:0]  parent;                      // meaningful for split reads only
  } tag_entry_t;

  // COMPLETION STATUS
  localparam logic [2:0] STATUS_SC = 3'b000;
  localparam logic [2:0] STATUS_UR = 3'b001;
  localparam logic [2:0] STATUS_CA = 3'b100;

  // WINDOW TARGET WORD
  typedef struct packed {
    logic [23:0] ports;                       // port of way n in bits 3n+2:3n
    logic [2:0]  granule;                     // 0 256 B, 1 512 B, 2 1 KB, 3 2 KB, 4 4 KB
    logic [1:0]  ways;                        // log2 of the interleave set
    logic        enable;
  } window_target_t;

  typedef struct packed {
    logic [51:0]    base;                     // address bits 63:12
    logic [51:0]    limit;                    // address bits 63:12, inclusive
    window_target_t target;
  } window_t;

  // CONFIGURATION PACKETS
  localparam logic [3:0] CFG_OP_WRITE = 4'h1;
  localparam logic [3:0] CFG_OP_WINDOW = 4'h2;
  localparam logic [3:0] CFG_OP_READ = 4'h3;
  localparam logic [3:0] CFG_ACK_WRITE = 4'h9;
  localparam logic [3:0] CFG_ACK_WINDOW = 4'hA;
  localparam logic [3:0] CFG_ACK_READ = 4'hB;
  localparam logic [3:0] CFG_EVENT_TIMEOUT = 4'hC;
  localparam logic [3:0] CFG_ACK_ERROR = 4'hF;

  // SLICE REGISTER ADDRESSES (cfg_wr_addr, cfg_rd_addr)
  localparam logic [7:0] SLICE_STAGE_BASE = 8'h00;
  localparam logic [7:0] SLICE_STAGE_LIMIT = 8'h01;
  localparam logic [7:0] SLICE_STAGE_TARGET = 8'h02;
  localparam logic [7:0] SLICE_COMMIT = 8'h03;
  localparam logic [7:0] SLICE_STAT_UNMATCHED = 8'h40;
  localparam logic [7:0] SLICE_STAT_LATE = 8'h41;
  localparam logic [7:0] SLICE_STAT_ERROR = 8'h42;
  localparam logic [7:0] SLICE_STAT_TIMEOUT = 8'h43;
  localparam logic [7:0] SLICE_WINDOW_READ = 8'h80;

  // TOP REGISTER ADDRESSES
  localparam logic [7:0] TOP_TIMEOUT_TICKS = 8'h00;
  localparam logic [7:0] TOP_TIMEOUT_COUNT = 8'h01;
  localparam logic [TIME_BITS-1:0] TIMEOUT_TICKS_RESET = 24'd5000000;

  // TRACKER MESSAGES TO A SLICE
  localparam logic TMO_KIND_NOTICE = 1'b0;
  localparam logic TMO_KIND_FREE = 1'b1;

endpackage
