// Clause 22 MDIO master with link polling of four PHYs.
module mdio_master (
  input  logic        clk,
  input  logic        rst,
  output logic        mdc,
  inout  wire         mdio,
  output logic [3:0]  phy_link_up,
  input  logic        cmd_start,             // software access, taken between polls
  input  logic        cmd_read,
  input  logic [4:0]  cmd_phy,
  input  logic [4:0]  cmd_reg,
  input  logic [15:0] cmd_wdata,
  output logic        cmd_busy,
  output logic [15:0] cmd_rdata
);

  // MDC AT CORE / 38, 2.37 MHz
  // A divider of 36 would give exactly the 400 ns least period of clause 22,
  // so any jitter or a fast reference would break it. 38 leaves 22 ns.
  localparam int HALF = 19;

  logic [4:0] divide;
  logic       fall_event, rise_event;

  assign fall_event = (divide == 5'(HALF - 1)) && mdc;
  assign rise_event = (divide == 5'(HALF - 1)) && !mdc;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      divide <= '0;
      mdc    <= 1'b0;
    end else if (divide == 5'(HALF - 1)) begin
      divide <= '0;
      mdc    <= !mdc;
    end else begin
      divide <= divide + 1'b1;
    end

  // FRAME SEQUENCER
  // A frame is 32 preamble bits and 32 frame bits. Bits change as MDC falls.
  // Read data are sampled just before MDC rises, which leaves the PHY its
  // 300 ns from the previous rising edge less the two-flop input delay.
  logic        drive, out_bit;
  logic        mdio_in;
  logic [63:0] frame;
  logic [5:0]  position;
  logic        busy, frame_read, frame_poll;
  logic [1:0]  poll_phy;
  logic [15:0] read_data;
  logic        pending;
  logic        pending_read;
  logic [4:0]  pending_phy, pending_reg;
  logic [15:0] pending_wdata;

  assign mdio = drive ? out_bit : 1'bz;

  // read data are sampled only within a read frame, so the input needs no reset
  sync_bit #(.STAGES(2)) u_mdio_in (.clk(clk), .rst(1'b0), .d(mdio), .q(mdio_in));

  assign cmd_busy = pending || (busy && !frame_poll);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      drive       <= 1'b0;
      out_bit     <= 1'b1;
      busy        <= 1'b0;
      frame_read  <= 1'b0;
      frame_poll  <= 1'b0;
      poll_phy    <= '0;
      phy_link_up <= '0;
      pending     <= 1'b0;
      cmd_rdata   <= '0;
    end else begin
      if (cmd_start && !pending) pending <= 1'b1;

      if (fall_event && !busy) begin
        busy    <= 1'b1;
        drive   <= 1'b1;
        out_bit <= 1'b1;
        if (pending) begin
          pending    <= 1'b0;
          frame_poll <= 1'b0;
          frame_read <= pending_read;
        end else begin
          frame_poll <= 1'b1;
          frame_read <= 1'b1;
        end
      end else if (fall_event && busy) begin
        if (position == 6'd63) begin
          busy  <= 1'b0;
          drive <= 1'b0;
          if (frame_poll) begin
            phy_link_up[poll_phy] <= read_data[2];
            poll_phy              <= poll_phy + 1'b1;
          end else if (frame_read) begin
            cmd_rdata <= read_data;
          end
        end else begin
          out_bit <= frame[6'd62 - position];
          // turnaround and data of a read are left to the PHY
          drive   <= !(frame_read && position >= 6'd45);
        end
      end
    end
  end

  // FRAME DATA
  // These are loaded before each use, so they need no reset.
  always_ff @(posedge clk) begin
    if (cmd_start && !pending) begin
      pending_read  <= cmd_read;
      pending_phy   <= cmd_phy;
      pending_reg   <= cmd_reg;
      pending_wdata <= cmd_wdata;
    end

    if (fall_event && !busy) begin
      position <= '0;
      if (pending) frame <= {32'hFFFF_FFFF, 2'b01, pending_read ? 2'b10 : 2'b01,
                             pending_phy, pending_reg, 2'b10, pending_wdata};
      else         frame <= {32'hFFFF_FFFF, 2'b01, 2'b10, 3'b000, poll_phy, 5'd1, 2'b10, 16'h0000};
    end else if (fall_event && busy && position != 6'd63) begin
      position <= position + 1'b1;
    end

    if (rise_event && busy && frame_read && position >= 6'd48)
      read_data <= {read_data[14:0], mdio_in};
  end

endmodule
