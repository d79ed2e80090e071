// Top-level testbench of the transmit slice, driven from the C++ harness.
module tb_top (
  input  logic       rst_n,
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq_n,
  output logic [3:0] led,
  output logic [3:0] phy_rst_n
);

  import "DPI-C" function real tb_ref_period();
  import "DPI-C" function void tb_domain_reset(input int domain, input int value);

  // BOARD OSCILLATOR
  logic ref_clk;

  initial begin
    ref_clk = 1'b0;
    forever #(tb_ref_period() / 2.0) ref_clk = ~ref_clk;
  end

  // PINS
  logic [3:0]  rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl;
  logic [15:0] rgmii_txd, rgmii_rxd;
  logic        mdc;
  wire         mdio;
  logic        lnk_l_rx_clk, lnk_l_tx_clk, lnk_r_rx_clk, lnk_r_tx_clk;
  logic [4:0]  lnk_l_rxd, lnk_l_txd, lnk_r_rxd, lnk_r_txd;
  logic        sdl_clk, sdl_cke, sdl_cs_n, sdl_ras_n, sdl_cas_n, sdl_we_n;
  logic [1:0]  sdl_ba;
  logic [11:0] sdl_a;
  logic [3:0]  sdl_dqm;
  wire  [31:0] sdl_dq;
  logic        sdr_clk, sdr_cke, sdr_cs_n, sdr_ras_n, sdr_cas_n, sdr_we_n;
  logic [1:0]  sdr_ba;
  logic [11:0] sdr_a;
  logic [3:0]  sdr_dqm;
  wire  [31:0] sdr_dq;

  slice_top dut (
    .ref_clk      (ref_clk),
    .rst_n        (rst_n),
    .led          (led),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .phy_rst_n    (phy_rst_n),
    .mdc          (mdc),
    .mdio         (mdio),
    .spi_sck      (spi_sck),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .irq_n        (irq_n),
    .lnk_l_rx_clk (lnk_l_rx_clk),
    .lnk_l_rxd    (lnk_l_rxd),
    .lnk_l_tx_clk (lnk_l_tx_clk),
    .lnk_l_txd    (lnk_l_txd),
    .lnk_r_rx_clk (lnk_r_rx_clk),
    .lnk_r_rxd    (lnk_r_rxd),
    .lnk_r_tx_clk (lnk_r_tx_clk),
    .lnk_r_txd    (lnk_r_txd),
    .sdl_clk      (sdl_clk),
    .sdl_cke      (sdl_cke),
    .sdl_cs_n     (sdl_cs_n),
    .sdl_ras_n    (sdl_ras_n),
    .sdl_cas_n    (sdl_cas_n),
    .sdl_we_n     (sdl_we_n),
    .sdl_ba       (sdl_ba),
    .sdl_a        (sdl_a),
    .sdl_dqm      (sdl_dqm),
    .sdl_dq       (sdl_dq),
    .sdr_clk      (sdr_clk),
    .sdr_cke      (sdr_cke),
    .sdr_cs_n     (sdr_cs_n),
    .sdr_ras_n    (sdr_ras_n),
    .sdr_cas_n    (sdr_cas_n),
    .sdr_we_n     (sdr_we_n),
    .sdr_ba       (sdr_ba),
    .sdr_a        (sdr_a),
    .sdr_dqm      (sdr_dqm),
    .sdr_dq       (sdr_dq)
  );

  // PHYS
  for (genvar n = 0; n < 4; n++) begin : g_phy
    rgmii_phy #(.PORT(n)) u_phy (
      .txc    (rgmii_txc[n]),
      .tx_ctl (rgmii_tx_ctl[n]),
      .txd    (rgmii_txd[4*n +: 4]),
      .rxc    (rgmii_rxc[n]),
      .rx_ctl (rgmii_rx_ctl[n]),
      .rxd    (rgmii_rxd[4*n +: 4])
    );
  end

  mdio_phys u_mdio (.mdc(mdc), .mdio(mdio));

  // SDRAMS
  sdram_model #(.SIDE(0)) u_sdram_l (
    .clk (sdl_clk), .cke (sdl_cke), .cs_n (sdl_cs_n), .ras_n (sdl_ras_n), .cas_n (sdl_cas_n),
    .we_n (sdl_we_n), .ba (sdl_ba), .a (sdl_a), .dqm (sdl_dqm), .dq (sdl_dq),
    .controller_reset (dut.sdram_rst)
  );

  sdram_model #(.SIDE(1)) u_sdram_r (
    .clk (sdr_clk), .cke (sdr_cke), .cs_n (sdr_cs_n), .ras_n (sdr_ras_n), .cas_n (sdr_cas_n),
    .we_n (sdr_we_n), .ba (sdr_ba), .a (sdr_a), .dqm (sdr_dqm), .dq (sdr_dq),
    .controller_reset (dut.sdram_rst)
  );

  // HOST LINK
  host_link_side #(.SIDE(0)) u_host_l (
    .clock_to_slice (lnk_l_rx_clk), .data_to_slice (lnk_l_rxd),
    .clock_from_slice (lnk_l_tx_clk), .data_from_slice (lnk_l_txd)
  );

  host_link_side #(.SIDE(1)) u_host_r (
    .clock_to_slice (lnk_r_rx_clk), .data_to_slice (lnk_r_rxd),
    .clock_from_slice (lnk_r_tx_clk), .data_from_slice (lnk_r_txd)
  );

  // DOMAIN RESETS
  always @(dut.core_rst)  tb_domain_reset(0, int'(dut.core_rst));
  always @(dut.tx_rst)    tb_domain_reset(1, int'(dut.tx_rst));
  always @(dut.sdram_rst) tb_domain_reset(2, int'(dut.sdram_rst));
  always @(dut.rx_rst)    tb_domain_reset(3, int'(dut.rx_rst));
  always @(dut.sublink_up) tb_domain_reset(4, int'(dut.sublink_up));

endmodule

// Fills a block RAM with arbitrary words at the start when the test asks.
// Block RAM keeps its contents through a reset, so a design that reads a
// word it never wrote since the reset sees whatever was there before.
module ram_fill #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512
) ();

  import "DPI-C" function longint tb_ram_fill_seed();
  import "DPI-C" function int tb_ram_random();

  logic [WIDTH+31:0] word;

  // The test sets its seed once the simulation exists, so the fill waits
  // for the first nanosecond, before any PLL output runs.
  initial begin
    #1;
    if (tb_ram_fill_seed() != 0)
      for (int i = 0; i < DEPTH; i++) begin
        for (int b = 0; b < WIDTH; b += 32) word[b +: 32] = tb_ram_random();
        ram_sdp.mem[i] = word[WIDTH-1:0];
      end
  end

endmodule

// The same for a single-bank engine RAM. The banked form, which holds the
// context and bitmap words, keeps its zeros, because Verilator 5.046 stops
// with an internal fault on a reference into its generated banks.
module engine_ram_fill #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter int BANKS = 1
) ();

  import "DPI-C" function longint tb_ram_fill_seed();
  import "DPI-C" function int tb_ram_random();

  logic [WIDTH+31:0] word;

  if (BANKS == 1) begin : g_single
    initial begin
      #1;
      if (tb_ram_fill_seed() != 0)
        for (int i = 0; i < DEPTH; i++) begin
          for (int b = 0; b < WIDTH; b += 32) word[b +: 32] = tb_ram_random();
          engine_ram.g_single.mem[i] = word[WIDTH-1:0];
        end
    end
  end

endmodule

bind ram_sdp ram_fill #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_fill ();
bind engine_ram engine_ram_fill #(.WIDTH(WIDTH), .DEPTH(DEPTH), .BANKS(BANKS)) u_fill ();
