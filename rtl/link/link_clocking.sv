// Edge and link clocks of one side, their start-up sequence and the link-domain reset.
module link_clocking #(
  parameter int HOLD_CYCLES    = 16,
  parameter int START_CYCLES   = 512,
  parameter int MISSING_CYCLES = 64
) (
  input  logic rx_clk_pin,       // forwarded 300 MHz clock
  input  logic arst_n,

  input  logic core_clk,
  output logic clock_ok,         // core clock, the link clock runs and the link is out of reset

  output logic eclk,
  output logic clk,              // 150 MHz link clock
  output logic ddr_rst,
  output logic rst               // link domain, released on clk
);

  // EDGE CLOCK AND DIVIDER
  logic stop;

  ECLKSYNCB u_eclksync (
    .ECLKI (rx_clk_pin),
    .STOP  (stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(.DIV("2.0")) u_clkdiv (
    .CLKI    (eclk),
    .RST     (ddr_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (clk)
  );

  // HEARTBEAT
  // A counter bit toggles every eight link cycles and the core clock
  // watches it, because a stopped forwarded clock has no edge to act on.
  logic [2:0] beat_count;
  logic       beat;

  always_ff @(posedge clk or posedge ddr_rst)
    if (ddr_rst) {beat, beat_count} <= '0;
    else         {beat, beat_count} <= {beat, beat_count} + 4'd1;

  logic core_arst, beat_seen, beat_last, beat_edge;

  sync_bit #(.STAGES(2), .RESET_VALUE(1'b1)) u_core_arst (
    .clk (core_clk), .rst (!arst_n), .d (1'b0), .q (core_arst));

  sync_bit #(.STAGES(2)) u_beat (
    .clk (core_clk), .rst (core_arst), .d (beat), .q (beat_seen));

  always_ff @(posedge core_clk or posedge core_arst)
    if (core_arst) beat_last <= 1'b0;
    else           beat_last <= beat_seen;

  assign beat_edge = beat_seen != beat_last;

  // START-UP SEQUENCE
  // The edge clock is stopped while the divider and the DDR cells leave
  // reset, so that SCLK and ECLK start in a fixed phase.
  typedef enum logic [1:0] {S_HOLD, S_RELEASE, S_START, S_RUN} seq_t;

  seq_t        seq;
  logic [9:0]  timer;
  logic [2:0]  beats;

  always_ff @(posedge core_clk or posedge core_arst) begin
    if (core_arst) begin
      seq      <= S_HOLD;
      timer    <= 10'(HOLD_CYCLES);
      beats    <= '0;
      stop     <= 1'b1;
      ddr_rst  <= 1'b1;
      clock_ok <= 1'b0;
    end else begin
      if (timer != 0) timer <= timer - 10'd1;

      case (seq)
        S_HOLD: begin
          stop    <= 1'b1;
          ddr_rst <= 1'b1;
          if (timer == 0) begin
            seq   <= S_RELEASE;
            timer <= 10'(HOLD_CYCLES);
          end
        end

        S_RELEASE: begin
          ddr_rst <= 1'b0;
          if (timer == 0) begin
            seq   <= S_START;
            stop  <= 1'b0;
            beats <= '0;
            timer <= 10'(START_CYCLES);
          end
        end

        S_START:
          if (beat_edge && beats != 3'd4) begin
            beats <= beats + 3'd1;
          end else if (beats == 3'd4) begin
            seq      <= S_RUN;
            clock_ok <= 1'b1;
            timer    <= 10'(MISSING_CYCLES);
          end else if (timer == 0) begin
            seq   <= S_HOLD;
            timer <= 10'(HOLD_CYCLES);
          end

        default:
          if (beat_edge) begin
            timer <= 10'(MISSING_CYCLES);
          end else if (timer == 0) begin
            seq      <= S_HOLD;
            clock_ok <= 1'b0;
            timer    <= 10'(HOLD_CYCLES);
          end
      endcase
    end
  end

  // LINK-DOMAIN RESET
  // clock_ok is a register of its own, not a decode of seq, because it
  // resets the link domain asynchronously.
  sync_bit #(.STAGES(3), .RESET_VALUE(1'b1)) u_link_rst (
    .clk (clk), .rst (!clock_ok), .d (1'b0), .q (rst));

endmodule
