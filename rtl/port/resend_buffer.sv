// Holds one retention slot read for a resend until the frame has been rebuilt from it.
module resend_buffer
  import slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [63:0] rrd_data,
  input  logic        rrd_sop,
  input  logic        rrd_eop,
  input  logic        rrd_valid,
  output logic        rrd_ready,

  output logic        header_valid,
  output slot_hdr_t   header,
  input  logic        release_slot,

  input  logic        payload_start,
  output logic        payload_valid,
  output logic [63:0] payload_data,
  input  logic        payload_ready
);

  // FILL
  // The frame is rebuilt while the slot is still arriving. A slot released
  // before its last beat, after a mismatch, is drained to its end.
  localparam int HEADER_BITS = $bits(slot_hdr_t);

  logic [HEADER_BITS-1:0] header_beats;
  logic [1:0]   header_count;         // header beats in, up to 2
  logic [7:0]   stored;               // payload beats written, up to 128
  logic         complete, draining, take, store;

  assign rrd_ready    = !complete;
  assign take         = rrd_valid && rrd_ready;
  assign header       = slot_hdr_t'(header_beats);
  assign header_valid = header_count == 2'd2 && !draining;
  assign store        = take && !draining && !rrd_sop && header_count == 2'd2 && !stored[7];

  always_ff @(posedge clk)
    if (take && !draining) begin
      if (rrd_sop)                   header_beats[63:0]             <= rrd_data;
      else if (header_count == 2'd1) header_beats[HEADER_BITS-1:64] <= rrd_data[HEADER_BITS-65:0];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      header_count <= '0;
      stored       <= '0;
      complete     <= 1'b0;
      draining     <= 1'b0;
    end else begin
      if (take && draining) begin
        if (rrd_eop) draining <= 1'b0;
      end else if (take) begin
        if (rrd_sop) begin
          header_count <= 2'd1;
          stored       <= '0;
        end else if (header_count == 2'd1) begin
          header_count <= 2'd2;
        end
        if (store) stored <= stored + 1'b1;
        if (rrd_eop) complete <= 1'b1;
      end

      if (release_slot) begin
        complete     <= 1'b0;
        header_count <= '0;
        stored       <= '0;
        draining     <= !complete && !(take && rrd_eop) && header_count != 2'd0;
      end
    end

  // PAYLOAD
  // A beat read from the RAM waits in the RAM's output register and moves
  // into a fabric register, because the block RAM's own clock-to-output
  // delay leaves no room for the builder's multiplexers. Each register is
  // refilled only in the cycle after it empties. That gives a beat every
  // other cycle, as fast as the builder takes them, and keeps the
  // builder's handshake off the RAM's enable.
  logic        issue, read_held, move;
  logic [7:0]  read_count;
  logic [63:0] read_data;

  assign issue = header_valid && read_count != stored && !read_held;
  assign move  = read_held && !payload_valid;

  ram_sdp #(.WIDTH(64), .DEPTH(128)) u_ram (
    .wr_clk  (clk),
    .wr_en   (store),
    .wr_addr (stored[6:0]),
    .wr_data (rrd_data),
    .rd_clk  (clk),
    .rd_en   (issue),
    .rd_addr (read_count[6:0]),
    .rd_data (read_data)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_count    <= '0;
      read_held     <= 1'b0;
      payload_valid <= 1'b0;
    end else if (payload_start || release_slot) begin
      read_count    <= '0;
      read_held     <= 1'b0;
      payload_valid <= 1'b0;
    end else begin
      if (issue) begin
        read_count <= read_count + 1'b1;
        read_held  <= 1'b1;
      end else if (move) begin
        read_held <= 1'b0;
      end

      if (move)               payload_valid <= 1'b1;
      else if (payload_ready) payload_valid <= 1'b0;
    end

  always_ff @(posedge clk)
    if (move) payload_data <= read_data;

endmodule
