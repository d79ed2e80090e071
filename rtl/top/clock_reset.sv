// Clock generation, receive-clock monitors and per-domain resets.
module clock_reset #(
  parameter int SDRAM_SHIFT_CPHASE = 6,     // read-capture clock, 105 degrees after sdram_clk
  parameter int SDRAM_SHIFT_FPHASE = 6
) (
  input  logic       ref_clk,
  input  logic       rst_n,
  input  logic [3:0] rx_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] soft_rst,               // bits 3:0 rx, 4 tx, 5 sdram
  /* verilator lint_on UNUSEDSIGNAL */
  output logic       core_clk,
  output logic       core_rst,
  output logic       tx_clk,
  output logic       tx_clk90,
  output logic       tx_rst,
  output logic       sdram_clk,
  output logic       sdram_clk_shift,
  output logic       sdram_rst,
  output logic [3:0] rx_rst,
  output logic [3:0] rx_clock_present,
  output logic       us_tick
);

  // PLLS
  // Each PLL feeds back from its own CLKOP, so the reference phase and the
  // derived phases stay locked together.
  logic lock_tx, lock_core, lock_sdram;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (6),
    .CLKOP_CPHASE     (5),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (6),
    .CLKOS_CPHASE     (6),                   // 1.5 VCO cycles late, 90 degrees
    .CLKOS_FPHASE     (4),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKFB_DIV        (5)
  ) u_pll_tx (
    .CLKI (ref_clk), .CLKFB (tx_clk), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0),
    .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0),
    .PLLWAKESYNC (1'b0), .RST (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0),
    .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0), .CLKOP (tx_clk), .CLKOS (tx_clk90),
    .CLKOS2 (), .CLKOS3 (), .LOCK (lock_tx), .INTLOCK (), .REFCLK (),
    .CLKINTFB ()
  );

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "90", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (5),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (8),
    .CLKOP_CPHASE     (7),
    .CLKOP_FPHASE     (0),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKFB_DIV        (18)
  ) u_pll_core (
    .CLKI (ref_clk), .CLKFB (core_clk), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0),
    .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0),
    .PLLWAKESYNC (1'b0), .RST (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0),
    .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0), .CLKOP (core_clk), .CLKOS (),
    .CLKOS2 (), .CLKOS3 (), .LOCK (lock_core), .INTLOCK (), .REFCLK (),
    .CLKINTFB ()
  );

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "133.333333", FREQUENCY_PIN_CLKOS = "133.333333", ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (3),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (6),
    .CLKOP_CPHASE     (5),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (6),
    .CLKOS_CPHASE     (SDRAM_SHIFT_CPHASE),
    .CLKOS_FPHASE     (SDRAM_SHIFT_FPHASE),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKFB_DIV        (16)
  ) u_pll_sdram (
    .CLKI (ref_clk), .CLKFB (sdram_clk), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0),
    .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0),
    .PLLWAKESYNC (1'b0), .RST (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0),
    .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0), .CLKOP (sdram_clk), .CLKOS (sdram_clk_shift),
    .CLKOS2 (), .CLKOS3 (), .LOCK (lock_sdram), .INTLOCK (), .REFCLK (),
    .CLKINTFB ()
  );

  // RESETS
  // Assertion is asynchronous, release is synchronous to the domain's own clock.
  logic core_arst, tx_arst, sdram_arst;

  assign core_arst  = !rst_n || !lock_core;
  assign tx_arst    = !rst_n || !lock_tx   || soft_rst[4];
  assign sdram_arst = !rst_n || !lock_sdram || soft_rst[5];

  reset_sync u_core_rst  (.clk(core_clk),  .arst(core_arst),  .rst(core_rst));
  reset_sync u_tx_rst    (.clk(tx_clk),    .arst(tx_arst),    .rst(tx_rst));
  reset_sync u_sdram_rst (.clk(sdram_clk), .arst(sdram_arst), .rst(sdram_rst));

  // RECEIVE CLOCK MONITORS
  // A divided toggle from each RXC is watched in the core clock. Eight core
  // cycles without a change is far more than the 32 ns half period of the
  // divided toggle, so a stopped or missing RXC resets its receive domain.
  for (genvar n = 0; n < 4; n++) begin : g_rx
    /* verilator lint_off PROCASSINIT */
    logic [1:0] divider = '0;                 // no reset, so a returning clock is seen
    /* verilator lint_on PROCASSINIT */
    logic       toggle_core, toggle_last;
    logic [3:0] quiet;
    logic       rx_arst;

    always_ff @(posedge rx_clk[n])
      divider <= divider + 1'b1;

    sync_bit #(.STAGES(3)) u_toggle (.clk(core_clk), .rst(core_rst), .d(divider[1]), .q(toggle_core));

    always_ff @(posedge core_clk or posedge core_rst)
      if (core_rst) begin
        toggle_last         <= 1'b0;
        quiet               <= '1;
        rx_clock_present[n] <= 1'b0;
      end else begin
        toggle_last <= toggle_core;
        if (toggle_core != toggle_last) quiet <= '0;
        else if (quiet != '1)            quiet <= quiet + 1'b1;
        rx_clock_present[n] <= (quiet < 4'd8);
      end

    assign rx_arst = !rst_n || !rx_clock_present[n] || soft_rst[n];

    reset_sync u_rx_rst (.clk(rx_clk[n]), .arst(rx_arst), .rst(rx_rst[n]));
  end

  // MICROSECOND TICK
  logic [6:0] tick_count;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      tick_count <= '0;
      us_tick    <= 1'b0;
    end else begin
      us_tick    <= (tick_count == 7'd89);
      tick_count <= (tick_count == 7'd89) ? '0 : tick_count + 1'b1;
    end

endmodule
