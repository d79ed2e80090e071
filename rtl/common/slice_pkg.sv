// Shared sizes, formats and unit-to-unit records of the transmit slice.
package slice_pkg;

  // SIZES
  localparam int PORTS      = 4;
  localparam int QPS        = 256;
  localparam int QP_W       = 8;
  localparam int PSN_W      = 24;
  localparam int MSG_W      = 16;
  localparam int OFF_W      = 24;
  localparam int LEN_W      = 11;          // payload bytes, 1 to 1024
  localparam int MAX_PAYLOAD = 1024;
  localparam int WINDOW_MAX = 240;
  localparam int BLOCKS     = 1008;        // retention blocks per port
  localparam int BLOCK_W    = 10;
  localparam int SLOT_W     = 14;          // block * 16 + psn[3:0]
  localparam int SLOT_BYTES = 1040;
  localparam int BLOCK_BYTES = 16640;
  localparam int WR_PER_QP  = 2;           // work-request entries per QP

  // HOST LINK STAGING, per port
  localparam int STAGE_WORDS   = 1024;     // 8 KB of 64-bit words
  localparam int STAGE_GRANTS  = 32;       // grant descriptors
  localparam int GRANT_COUNT_W = 8;        // grant counts and positions toward the host

  // WIRE CONSTANTS
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [7:0]  OP_DATA      = 8'h01;
  localparam logic [7:0]  OP_ACK       = 8'h02;
  localparam logic [7:0]  OP_KEEPALIVE = 8'h03;

  // transport flag bits
  localparam int FLAG_FIRST   = 0;
  localparam int FLAG_LAST    = 1;
  localparam int FLAG_ACK_REQ = 2;
  localparam int FLAG_RESEND  = 3;
  localparam int FLAG_ECE     = 4;
  localparam int FLAG_NAK     = 5;

  // HOST LINK FRAME TYPES
  localparam logic [7:0] LT_WORK_REQUEST = 8'h01;
  localparam logic [7:0] LT_QP_COMMAND   = 8'h02;
  localparam logic [7:0] LT_PAYLOAD      = 8'h03;
  localparam logic [7:0] LT_RX_CREDIT    = 8'h04;
  localparam logic [7:0] LT_GRANT        = 8'h81;
  localparam logic [7:0] LT_RX_FRAME     = 8'h82;
  localparam logic [7:0] LT_COMPLETION   = 8'h83;
  localparam logic [7:0] LT_EVENT        = 8'h84;
  localparam logic [7:0] LT_WR_CREDIT    = 8'h85;

  // QP commands
  localparam logic [7:0] QPC_OPEN  = 8'h01;
  localparam logic [7:0] QPC_CLOSE = 8'h02;
  localparam logic [7:0] QPC_RESET = 8'h03;

  // event codes
  localparam logic [7:0] EV_QP_ERROR      = 8'h01;
  localparam logic [7:0] EV_PORT_DOWN     = 8'h02;
  localparam logic [7:0] EV_PORT_UP       = 8'h03;
  localparam logic [7:0] EV_WR_OVERFLOW   = 8'h04;
  localparam logic [7:0] EV_PAYLOAD_ERROR = 8'h05;
  localparam logic [7:0] EV_RETENTION_LOST = 8'h06;
  localparam logic [7:0] EV_QP_CLOSED     = 8'h07;

  // QP states
  localparam logic [1:0] QPS_RESET = 2'd0;
  localparam logic [1:0] QPS_OPEN  = 2'd1;
  localparam logic [1:0] QPS_ERROR = 2'd2;
  localparam logic [1:0] QPS_DRAIN = 2'd3;   // closing, waits for every PSN to be acknowledged

  typedef logic [QP_W-1:0]  qp_t;
  typedef logic [PSN_W-1:0] psn_t;

  // ACK PARSER TO ENGINE
  typedef struct packed {
    qp_t          qp;
    psn_t         cum;         // every PSN below was received
    psn_t         high;        // highest PSN received
    logic         nak;
    logic         ece;
    logic [255:0] bitmap;      // bit (psn mod 256) set when received, valid in [cum, cum+256)
  } ack_t;

  // HOST TO SCHEDULER
  typedef struct packed {
    qp_t              qp;
    logic [MSG_W-1:0] msg;
    logic [23:0]      length;  // message bytes, 1 to 16 MiB - 1
  } wr_t;

  typedef struct packed {
    qp_t         qp;
    logic [7:0]  cmd;
    psn_t        start_psn;
    logic [7:0]  window;
  } qpcmd_t;

  // SCHEDULER TO HOST
  typedef struct packed {
    qp_t              qp;
    logic [MSG_W-1:0] msg;
    logic [OFF_W-1:0] offset;
    logic [LEN_W-1:0] len;
  } grant_t;

  typedef logic [GRANT_COUNT_W-1:0] grant_count_t;

  // staging words of a packet, its sum word and the payload
  function automatic logic [7:0] staged_words(input logic [LEN_W-1:0] len);
    return len[10:3] + 8'(|len[2:0]) + 8'd1;
  endfunction

  // ENGINE TO HOST (completions, credits, events)
  typedef struct packed {
    logic [7:0]  ltype;        // LT_COMPLETION, LT_EVENT or LT_WR_CREDIT
    qp_t         qp;
    logic [7:0]  code;         // event code
    logic [23:0] count;        // messages completed, entries freed, or next PSN for QP_CLOSED
  } hostev_t;

  // SCHEDULER TO BUILDER, one committed frame
  typedef struct packed {
    logic             resend;  // payload and header come from the retention read stream
    qp_t              qp;
    psn_t             psn;
    logic [MSG_W-1:0] msg;
    logic [OFF_W-1:0] offset;
    logic [LEN_W-1:0] len;
    logic             first;
    logic             last;
    logic             ack_req;
    logic [SLOT_W-1:0] slot;
  } txdesc_t;

  // RETENTION SLOT HEADER, first 16 bytes of a slot, beat 0 is bits 63:0
  typedef struct packed {
    logic [15:0]      sum;     // ones'-complement sum of the payload
    logic [4:0]       rsvd1;
    logic             first;
    logic             last;
    logic [LEN_W-1:0] len;
    logic [OFF_W-1:0] offset;
    logic [MSG_W-1:0] msg;
    psn_t             psn;
    qp_t              qp;
    logic [7:0]       magic;   // 8'hA5 marks a written slot
  } slot_hdr_t;
  localparam logic [7:0] SLOT_MAGIC = 8'hA5;

  // INDIRECT QP ACCESS FROM REGISTERS
  localparam logic [1:0] QPA_ENGINE    = 2'd0;
  localparam logic [1:0] QPA_SCHEDULER = 2'd1;
  localparam logic [1:0] QPA_TEMPLATE  = 2'd2;

  typedef struct packed {
    logic [1:0]  unit;
    qp_t         qp;
    logic [3:0]  word;
    logic        write;
    logic [31:0] wdata;
  } qpa_req_t;

  // PER-PORT CONFIGURATION FROM REGISTERS
  typedef struct packed {
    logic        enable;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] udp_port;     // our transport's destination port
    logic [15:0] qpn_high;     // bits 23:8 of every local QPN
    logic [15:0] timeout_us;   // retransmission timeout
    logic [3:0]  max_retry;
    logic [15:0] silence_us;   // receive silence that declares the link down
  } port_cfg_t;

  // STATISTICS INCREMENTS
  typedef struct packed {
    qp_t  qp;
    logic sent;
    logic resent;
    logic timeout;
  } stat_inc_t;

endpackage
