// Appends the IEEE 802.3 FCS to whole frames, with a 32-bit CRC step per half beat.
module fcs_append
  import crc32_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,        // bytes past the frame end are zero
  input  logic        in_sop,
  input  logic        in_eop,
  input  logic [2:0]  in_last_byte,   // valid with in_eop

  output logic [63:0] out_data,
  output logic [7:0]  out_keep,
  output logic        out_sop,
  output logic        out_eop,
  output logic        out_valid,
  input  logic        out_ready
);

  // A frame that ends inside a 32-bit block has that block stepped whole,
  // zero padding included, and one backward step per padding byte then
  // takes the padding out again. Two forward steps per beat keep up because
  // the MAC takes a beat every other cycle.
  localparam logic [31:0][63:0] STEP_MASKS   = crc32_half_masks();
  localparam logic [31:0][31:0] UNSTEP_MASKS = crc32_unstep_masks();

  // CRC STAGE
  logic        b_valid, b_sop, b_eop, b_upper, b_unstep;
  logic [63:0] b_data;
  logic [2:0]  b_last_byte;
  logic [1:0]  unsteps;                 // backward steps left
  logic [1:0]  padding;
  logic [31:0] crc, crc_next;

  // OUTPUT STAGE
  logic        c_valid, c_sop, c_eop, spilled;
  logic [63:0] c_data;
  logic [2:0]  c_last_byte;
  logic [31:0] fcs;
  logic [1:0]  turns;                   // byte rotations of the FCS still to do

  logic c_free, forward_last, b_last_step, b_step, b_done, b_free, needs_spill, out_fire;

  assign padding      = b_eop ? ~b_last_byte[1:0] : 2'd0;
  assign forward_last = b_upper || (b_eop && !b_last_byte[2]);
  assign b_last_step  = b_unstep ? unsteps == 2'd1 : forward_last && padding == 2'd0;
  assign b_step       = b_valid && (!b_last_step || c_free);
  assign b_done       = b_step && b_last_step;
  assign b_free       = !b_valid || b_done;
  assign in_ready     = b_free;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      b_valid  <= 1'b0;
      b_upper  <= 1'b0;
      b_unstep <= 1'b0;
    end else begin
      if (b_step && !b_unstep) begin
        b_upper  <= !forward_last;
        b_unstep <= forward_last;
      end

      if (b_free) begin
        b_valid  <= in_valid;
        b_upper  <= 1'b0;
        b_unstep <= 1'b0;
      end
    end

  // read only while b_unstep
  always_ff @(posedge clk)
    if (b_step && !b_unstep)    unsteps <= padding;
    else if (b_step && b_unstep) unsteps <= unsteps - 1'b1;

  // read only while b_valid
  always_ff @(posedge clk)
    if (b_free && in_valid) begin
      b_sop       <= in_sop;
      b_eop       <= in_eop;
      b_data      <= in_data;
      b_last_byte <= in_last_byte;
    end

  logic [31:0] block;

  // A 32-bit step sees its data only as data xor state, so the state half
  // of each step mask serves for both.
  always_comb begin
    block = (b_upper ? b_data[63:32] : b_data[31:0]) ^ crc;
    for (int j = 0; j < 32; j++)
      crc_next[j] = b_unstep ? ^(crc & UNSTEP_MASKS[j]) : ^(block & STEP_MASKS[j][31:0]);
  end

  // The register is preset as each first beat enters, not by the reset.
  // A synchronous preset maps onto the flip-flops' own set input, so it
  // costs no logic.
  always_ff @(posedge clk)
    if (b_free && in_valid && in_sop) crc <= CRC_INIT;
    else if (b_step)                  crc <= crc_next;

  // The FCS is turned by the padding, so its byte k lands in every output
  // byte whose index is k + padding mod 4.
  assign needs_spill = c_last_byte[2];
  assign out_valid   = c_valid && turns == 2'd0;
  assign out_fire    = out_valid && out_ready;
  assign c_free      = !c_valid || (out_fire && (!c_eop || !needs_spill || spilled));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      c_valid <= 1'b0;
      turns   <= '0;
      spilled <= 1'b0;
    end else begin
      if (out_fire && c_eop && needs_spill) spilled <= 1'b1;
      if (turns != 2'd0) turns <= turns - 1'b1;

      if (c_free) begin
        c_valid <= b_done;
        spilled <= 1'b0;
        if (b_done && b_eop) turns <= padding;
      end
    end

  always_ff @(posedge clk) begin
    if (turns != 2'd0) fcs <= {fcs[7:0], fcs[31:8]};

    if (c_free && b_done) begin
      c_sop       <= b_sop;
      c_eop       <= b_eop;
      c_data      <= b_data;
      c_last_byte <= b_last_byte;
      if (b_eop) fcs <= ~crc_next;
    end
  end

  // FCS INSERTION
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [3:0] position;
      logic       in_fcs;
      position = spilled ? 4'(p + 8) : 4'(p);
      in_fcs   = c_eop && position > 4'(c_last_byte) && position <= 4'(c_last_byte) + 4'd4;
      out_data[8*p +: 8] = (spilled ? 8'h00 : c_data[8*p +: 8]) | (in_fcs ? fcs[8*(p % 4) +: 8] : 8'h00);
      out_keep[p]        = !c_eop || position <= 4'(c_last_byte) + 4'd4;
    end
    out_sop = c_sop && !spilled;
    out_eop = c_eop && (spilled || !needs_spill);
  end

endmodule
