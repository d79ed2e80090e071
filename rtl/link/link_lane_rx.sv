// One receive lane: input delay, 1:4 DDR capture, 4:10 gearbox, comma alignment and symbol register.
module link_lane_rx
  import link_code_pkg::*;
(
  input  logic     eclk,
  input  logic     clk,
  input  logic     rst,
  input  logic     ddr_rst,
  input  logic     pin,

  input  logic     delay_loadn,
  input  logic     delay_move,
  input  logic     delay_direction,
  input  logic     slip_enable,

  // the side's shared decoder
  output logic [9:0] cut,          // symbol a cycle before code
  output logic       cut_valid,
  output logic [9:0] code,
  output logic       code_valid,
  output logic       code_rd,
  input  decoded_t   decoded,
  input  logic       decoded_valid,

  output logic     sym_valid,
  output symbol_t  sym,
  output logic     sym_error,
  output logic     sym_comma,
  output logic     slipped
);

  // PIN TO FABRIC
  logic       delayed;
  logic [3:0] q;
  logic       unused_cflag;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_delay (
    .A         (pin),
    .LOADN     (delay_loadn),
    .MOVE      (delay_move),
    .DIRECTION (delay_direction),
    .Z         (delayed),
    .CFLAG     (unused_cflag)
  );

  IDDRX2F u_iddr (
    .D       (delayed),
    .SCLK    (clk),
    .ECLK    (eclk),
    .RST     (ddr_rst),
    .ALIGNWD (1'b0),
    .Q3      (q[3]),
    .Q2      (q[2]),
    .Q1      (q[1]),
    .Q0      (q[0])
  );

  // GEARBOX
  // window_next holds the newest 13 bits with the oldest in bit 12, and
  // avail counts the bits not yet taken into a symbol, 0 to 9. Q0 is the
  // oldest bit. The step is written as a table of avail and slip, because
  // the adder and compare it replaces were the longest path of the link
  // clock.
  logic [8:0]  window;
  logic [12:0] window_next;
  logic [3:0]  avail, after;
  logic [9:0]  raw;
  logic [10:0] part;                     // window after the first select step
  logic        part_valid, part_odd;
  logic        raw_valid, take, shrink;
  logic        slip, slip_held;

  // A slip that finds no bit left waits for the next cycle. With the
  // two-step cut it would otherwise meet an empty count every time.
  always_ff @(posedge clk or posedge rst)
    if (rst) slip_held <= 1'b0;
    else     slip_held <= (slip || slip_held) && avail == 4'd0;

  always_comb begin
    window_next = {window[8:0], q[0], q[1], q[2], q[3]};
    shrink      = (slip || slip_held) && avail != 4'd0;
    case (avail)
      4'd0:    after = 4'd4;
      4'd1:    after = shrink ? 4'd4 : 4'd5;
      4'd2:    after = shrink ? 4'd5 : 4'd6;
      4'd3:    after = shrink ? 4'd6 : 4'd7;
      4'd4:    after = shrink ? 4'd7 : 4'd8;
      4'd5:    after = shrink ? 4'd8 : 4'd9;
      4'd6:    after = shrink ? 4'd9 : 4'd0;
      4'd7:    after = shrink ? 4'd0 : 4'd1;
      4'd8:    after = shrink ? 4'd1 : 4'd2;
      default: after = shrink ? 4'd2 : 4'd3;
    endcase
    take = avail >= 4'd7 || (avail == 4'd6 && !shrink);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      avail      <= '0;
      raw_valid  <= 1'b0;
      part_valid <= 1'b0;
    end else begin
      avail      <= after;
      part_valid <= take;
      raw_valid  <= part_valid;
    end
  end

  // The first cut after a reset takes window_next[11:2] with avail at 8,
  // so no bit of the window from before the reset reaches a symbol.
  always_ff @(posedge clk)
    window <= window_next[8:0];

  // The symbol is cut from the window in two registered steps of two bits
  // and one, which take fewer LUTs than one four-way select.
  always_ff @(posedge clk) begin
    if (take) begin
      part     <= after[1] ? window_next[12:2] : window_next[10:0];
      part_odd <= after[0];
    end
    if (part_valid) raw <= cut;
  end

  assign cut       = part_odd ? part[10:1] : part[9:0];
  assign cut_valid = part_valid;

  // WORD ALIGNMENT
  // Training sends a comma in every second column, so four symbols without
  // one means the boundary is wrong and one bit is dropped.
  logic [2:0] misses;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      misses <= '0;
      slip   <= 1'b0;
    end else begin
      slip <= 1'b0;
      if (!slip_enable) begin
        misses <= '0;
      end else if (raw_valid) begin
        if (is_comma(raw[9:3])) begin
          misses <= '0;
        end else if (misses == 3'd3) begin
          misses <= '0;
          slip   <= 1'b1;
        end else begin
          misses <= misses + 3'd1;
        end
      end
    end
  end

  assign slipped = slip;

  // DECODED SYMBOL
  // The decoder is shared with the neighbouring lane and its result can
  // come a cycle after raw_valid. raw holds for at least two cycles after
  // it loads, so the comma test still sees the same symbol.
  logic rd;

  assign code       = raw;
  assign code_valid = raw_valid;
  assign code_rd    = rd;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rd        <= 1'b0;
      sym_valid <= 1'b0;
    end else begin
      sym_valid <= decoded_valid;
      if (decoded_valid) rd <= decoded.rd;
    end
  end

  always_ff @(posedge clk)
    if (decoded_valid) begin
      sym       <= '{k: decoded.k, data: decoded.data};
      sym_error <= decoded.error;
      sym_comma <= is_comma(raw[9:3]);
    end

endmodule
