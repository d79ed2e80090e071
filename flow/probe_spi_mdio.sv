// Register unit alone at its SPI and MDIO pins, on the slice's own core clock.
module probe_spi_mdio (
  input  logic ref_clk,
  input  logic rst_n,
  input  logic spi_sck,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  output logic mdc,
  inout  wire  mdio
);

  logic core_clk, core_rst;

  clock_reset u_clock_reset (
    .ref_clk          (ref_clk),
    .rst_n            (rst_n),
    .rx_clk           (4'b0),
    .soft_rst         (8'b0),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .tx_clk           (),
    .tx_clk90         (),
    .tx_rst           (),
    .sdram_clk        (),
    .sdram_clk_shift  (),
    .sdram_rst        (),
    .rx_rst           (),
    .rx_clock_present (),
    .us_tick          ()
  );

  // Every unit input is held quiet. The register file, shadow, counters
  // and statistics stay, because SPI reads them back.
  regs u_regs (
    .clk              (core_clk),
    .rst              (core_rst),
    .spi_sck          (spi_sck),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .irq_n            (),
    .led              (),
    .cfg              (),
    .qpa_valid        (),
    .qpa_ready        ('0),
    .qpa              (),
    .qpa_rvalid       ('0),
    .qpa_rdata        ('0),
    .stat_valid       ('0),
    .stat             ('0),
    .link_down        ('0),
    .phy_link_up      (),
    .rx_clock_present ('1),
    .sublink_up       ('0),
    .retention_lost   ('0),
    .free_blocks      ('0),
    .rx_events        ('0),
    .tx_events        ('0),
    .builder_events   ('0),
    .mac_events       ('0),
    .link_events      ('0),
    .sdram_events     ('0),
    .domain_reset     (),
    .mdc              (mdc),
    .mdio             (mdio),
    .phy_rst_n        ()
  );

endmodule
