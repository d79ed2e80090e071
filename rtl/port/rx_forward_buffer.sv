// Receive buffer toward the host that releases a frame only once it is whole and kept.
module rx_forward_buffer
  import port_pkg::*;
#(
  parameter int DEPTH_LOG2 = 9
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        write,
  input  logic [63:0] write_data,
  input  logic        write_sop,
  input  logic        write_eop,
  input  logic [2:0]  write_last_byte,
  input  logic        frame_end,
  input  logic        frame_keep,
  output logic        dropped,

  output logic [63:0] fwd_data,
  output logic [7:0]  fwd_keep,
  output logic        fwd_sop,
  output logic        fwd_eop,
  output logic        fwd_valid,
  input  logic        fwd_ready,
  output logic        forwarded
);

  localparam int P     = DEPTH_LOG2 + 1;
  localparam int DEPTH = 2 ** DEPTH_LOG2;

  typedef struct packed {
    logic        sop;
    logic        eop;
    logic [2:0]  last_byte;
    logic [63:0] data;
  } entry_t;

  // INPUT REGISTER
  logic        in_write, in_sop, in_eop, in_end, in_keep;
  logic [63:0] in_data;
  logic [2:0]  in_last_byte;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_write <= 1'b0;
      in_end   <= 1'b0;
    end else begin
      in_write <= write;
      in_end   <= frame_end;
    end

  // read only with in_write or in_end
  always_ff @(posedge clk) begin
    in_keep      <= frame_keep;
    in_sop       <= write_sop;
    in_eop       <= write_eop;
    in_data      <= write_data;
    in_last_byte <= write_last_byte;
  end

  // WRITE SIDE
  // A new frame always starts at the committed boundary, so a frame that
  // was discarded or cut off by a flush leaves nothing behind. A frame that
  // met a full buffer is dropped when it ends.
  logic [P-1:0] write_pointer, committed, read_pointer;
  logic [P-1:0] committed_next, write_address;
  logic         fits, store, frame_overflow, kept;

  assign kept           = in_end && in_keep && !frame_overflow;
  assign dropped        = in_end && in_keep && frame_overflow;
  assign committed_next = kept ? write_pointer : committed;
  assign write_address  = in_sop ? committed_next : write_pointer;
  assign fits           = (write_address - read_pointer) < P'(DEPTH);
  assign store          = in_write && fits && (in_sop || !frame_overflow);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer  <= '0;
      committed      <= '0;
      frame_overflow <= 1'b0;
    end else begin
      committed <= committed_next;

      if (in_end && !kept) write_pointer <= committed;
      if (store) write_pointer <= write_address + 1'b1;

      if (in_write && in_sop)     frame_overflow <= !fits;
      else if (in_write && !fits) frame_overflow <= 1'b1;
    end

  entry_t write_entry, read_entry;

  assign write_entry = '{sop: in_sop, eop: in_eop, last_byte: in_last_byte, data: in_data};

  logic issue;

  ram_sdp #(.WIDTH($bits(entry_t)), .DEPTH(DEPTH)) u_ram (
    .wr_clk  (clk),
    .wr_en   (store),
    .wr_addr (write_address[DEPTH_LOG2-1:0]),
    .wr_data (write_entry),
    .rd_clk  (clk),
    .rd_en   (issue),
    .rd_addr (read_pointer[DEPTH_LOG2-1:0]),
    .rd_data (read_entry)
  );

  // READ SIDE
  entry_t head;

  always_ff @(posedge clk or posedge rst)
    if (rst)        read_pointer <= '0;
    else if (issue) read_pointer <= read_pointer + 1'b1;

  stream_prefetch #(.WIDTH($bits(entry_t))) u_prefetch (
    .clk       (clk),
    .rst       (rst),
    .clear     (1'b0),
    .avail     (read_pointer != committed),
    .issue     (issue),
    .read_data (read_entry),
    .out_valid (fwd_valid),
    .out_data  (head),
    .out_ready (fwd_ready)
  );

  assign fwd_data  = head.data;
  assign fwd_keep  = head.eop ? keep_of(head.last_byte) : 8'hFF;
  assign fwd_sop   = head.sop;
  assign fwd_eop   = head.eop;
  assign forwarded = fwd_valid && fwd_ready && head.eop;

endmodule
