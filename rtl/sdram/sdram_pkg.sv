// Records and sizes shared by the retention pool and the SDRAM controller.
package sdram_pkg;

  import slice_pkg::SLOT_W;

  // SIZES
  localparam int WDATA_DEPTH_LOG2 = 9;     // 512 beats of 64 bits, two EBRs
  localparam int WCMD_DEPTH_LOG2  = 3;     // at most six writes wait
  localparam int RREQ_DEPTH_LOG2  = 3;
  localparam int RDATA_DEPTH_LOG2 = 4;     // 16 beats, distributed RAM
  localparam int SLOT_BEATS       = 130;   // 16-byte header and 1,024 bytes of payload
  localparam int SLOT_WORDS       = 260;
  localparam int SEQ_W            = 8;     // write sequence numbers for the read-after-write rule

  // CORE TO SDRAM CLOCK
  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic [7:0]        beats;
  } write_cmd_t;

  typedef struct packed {
    logic [SLOT_W-1:0] slot;
    logic              hold;               // a write to this slot was accepted first
    logic [SEQ_W-1:0]  after;              // writes that must be done before the read
  } read_req_t;

  // SDRAM CLOCK TO CORE
  // The pool finds sop, keep and a failed header check from the frame's own
  // header, so only eop crosses with the data.
  typedef struct packed {
    logic        eop;
    logic [63:0] data;
  } read_beat_t;

endpackage
