// Four-port RDMA transmit slice, device top level.
module slice_top
  import slice_pkg::*;
(
  // BOARD
  input  logic        ref_clk,           // 25 MHz
  input  logic        rst_n,
  output logic [3:0]  led,

  // RGMII, PHY0 to PHY3
  output logic [3:0]  rgmii_txc,
  output logic [3:0]  rgmii_tx_ctl,
  output logic [15:0] rgmii_txd,         // port n on bits 4n+3:4n
  input  logic [3:0]  rgmii_rxc,
  input  logic [3:0]  rgmii_rx_ctl,
  input  logic [15:0] rgmii_rxd,
  output logic [3:0]  phy_rst_n,
  output logic        mdc,
  inout  wire         mdio,

  // SPI FROM THE BOARD CONTROLLER
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,

  // HOST LINK, LEFT AND RIGHT SIDES (LVDS, one port per pair)
  input  logic        lnk_l_rx_clk,
  input  logic [4:0]  lnk_l_rxd,
  output logic        lnk_l_tx_clk,
  output logic [4:0]  lnk_l_txd,
  input  logic        lnk_r_rx_clk,
  input  logic [4:0]  lnk_r_rxd,
  output logic        lnk_r_tx_clk,
  output logic [4:0]  lnk_r_txd,

  // SDRAM, LEFT (ports 0 and 1) AND RIGHT (ports 2 and 3)
  output logic        sdl_clk,
  output logic        sdl_cke,
  output logic        sdl_cs_n,
  output logic        sdl_ras_n,
  output logic        sdl_cas_n,
  output logic        sdl_we_n,
  output logic [1:0]  sdl_ba,
  output logic [11:0] sdl_a,
  output logic [3:0]  sdl_dqm,
  inout  wire  [31:0] sdl_dq,
  output logic        sdr_clk,
  output logic        sdr_cke,
  output logic        sdr_cs_n,
  output logic        sdr_ras_n,
  output logic        sdr_cas_n,
  output logic        sdr_we_n,
  output logic [1:0]  sdr_ba,
  output logic [11:0] sdr_a,
  output logic [3:0]  sdr_dqm,
  inout  wire  [31:0] sdr_dq
);

  // CLOCKS AND RESETS
  logic       core_clk, core_rst;
  logic       tx_clk, tx_clk90, tx_rst;
  logic       sdram_clk, sdram_clk_shift, sdram_rst;
  logic [3:0] rx_rst;
  logic [3:0] rx_clock_present;
  logic       us_tick;
  logic       retention_lost_l, retention_lost_r;
  logic [7:0] domain_reset;

  clock_reset u_clock_reset (
    .ref_clk          (ref_clk),
    .rst_n            (rst_n),
    .rx_clk           (rgmii_rxc),
    .soft_rst         (domain_reset),
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .tx_clk           (tx_clk),
    .tx_clk90         (tx_clk90),
    .tx_rst           (tx_rst),
    .sdram_clk        (sdram_clk),
    .sdram_clk_shift  (sdram_clk_shift),
    .sdram_rst        (sdram_rst),
    .rx_rst           (rx_rst),
    .rx_clock_present (rx_clock_present),
    .us_tick          (us_tick)
  );

  // REGISTERS, STATISTICS, MDIO
  port_cfg_t [3:0] cfg;
  logic [3:0]      qpa_valid, qpa_ready, qpa_rvalid;
  qpa_req_t        qpa;
  logic [3:0][31:0] qpa_rdata;
  logic [3:0]      stat_valid;
  stat_inc_t [3:0] stat;
  logic [3:0]      link_down;
  logic [3:0]      phy_link_up;
  logic [1:0]      sublink_up;
  logic [3:0][10:0] free_blocks;
  logic [3:0][15:0] rx_events, tx_events;
  logic [3:0][3:0]  builder_events, mac_events;
  logic [15:0]     link_events;
  logic [7:0]      sdram_events;

  // RESET COPIES
  // Each unit takes a copy of its domain's reset, made next to it, so that
  // no reset net spans the die. Every copy releases in the same cycle. The
  // host link and the register unit take the reset itself and make their
  // own copies, one per load group.
  logic retention_rst_l, retention_rst_r, sdram_rst_l, sdram_rst_r;

  reset_copy u_retention_rst_l (.clk(core_clk), .arst(core_rst), .rst(retention_rst_l));
  reset_copy u_retention_rst_r (.clk(core_clk), .arst(core_rst), .rst(retention_rst_r));
  reset_copy u_sdram_rst_l (.clk(sdram_clk), .arst(sdram_rst), .rst(sdram_rst_l));
  reset_copy u_sdram_rst_r (.clk(sdram_clk), .arst(sdram_rst), .rst(sdram_rst_r));

  regs u_regs (
    .clk          (core_clk),
    .rst          (core_rst),
    .spi_sck      (spi_sck),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .spi_miso     (spi_miso),
    .irq_n        (irq_n),
    .led          (led),
    .cfg          (cfg),
    .qpa_valid    (qpa_valid),
    .qpa_ready    (qpa_ready),
    .qpa          (qpa),
    .qpa_rvalid   (qpa_rvalid),
    .qpa_rdata    (qpa_rdata),
    .stat_valid   (stat_valid),
    .stat         (stat),
    .link_down    (link_down),
    .phy_link_up  (phy_link_up),
    .rx_clock_present (rx_clock_present),
    .sublink_up   (sublink_up),
    .retention_lost ({retention_lost_r, retention_lost_l}),
    .free_blocks  (free_blocks),
    .rx_events    (rx_events),
    .tx_events    (tx_events),
    .builder_events (builder_events),
    .mac_events   (mac_events),
    .link_events  (link_events),
    .sdram_events (sdram_events),
    .domain_reset (domain_reset),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_rst_n    (phy_rst_n)
  );

  // HOST LINK
  logic [3:0]       wr_valid, wr_ready;
  wr_t [3:0]        wr;
  logic [3:0]       qpcmd_valid, qpcmd_ready;
  qpcmd_t [3:0]     qpcmd;
  logic [3:0]       grant_valid, grant_ready;
  grant_t [3:0]     grant;
  logic [3:0]       hev_valid, hev_ready;
  hostev_t [3:0]    hev;
  grant_count_t [3:0] hev_tag, link_hev_tag;
  logic [3:0]       stage_free;
  logic [3:0][7:0]  stage_free_words;
  logic [3:0][63:0] fwd_data;
  logic [3:0][7:0]  fwd_keep;
  logic [3:0]       fwd_sop, fwd_eop, fwd_valid, fwd_ready;
  logic [3:0][63:0] new_data;
  logic [3:0][7:0]  new_keep;
  logic [3:0]       new_sop, new_eop, new_valid, new_ready;
  grant_t [3:0]     new_tag;
  logic [3:0][15:0] new_sum;
  logic [3:0]       new_avail;
  logic [3:0]       link_grant_valid, link_grant_ready, link_hev_valid, link_hev_ready;
  grant_t [3:0]     link_grant;
  hostev_t [3:0]    link_hev;
  logic [3:0][63:0] link_fwd_data;
  logic [3:0][7:0]  link_fwd_keep;
  logic [3:0]       link_fwd_sop, link_fwd_eop, link_fwd_valid, link_fwd_ready;

  host_link u_host_link (
    .clk          (core_clk),
    .rst          (core_rst),
    .arst_n       (rst_n),
    .l_rx_clk     (lnk_l_rx_clk),
    .l_rxd        (lnk_l_rxd),
    .l_tx_clk     (lnk_l_tx_clk),
    .l_txd        (lnk_l_txd),
    .r_rx_clk     (lnk_r_rx_clk),
    .r_rxd        (lnk_r_rxd),
    .r_tx_clk     (lnk_r_tx_clk),
    .r_txd        (lnk_r_txd),
    .wr_valid     (wr_valid),
    .wr_ready     (wr_ready),
    .wr           (wr),
    .qpcmd_valid  (qpcmd_valid),
    .qpcmd_ready  (qpcmd_ready),
    .qpcmd        (qpcmd),
    .grant_valid  (link_grant_valid),
    .grant_ready  (link_grant_ready),
    .grant        (link_grant),
    .hev_valid    (link_hev_valid),
    .hev_ready    (link_hev_ready),
    .hev          (link_hev),
    .hev_tag      (link_hev_tag),
    .stage_free   (stage_free),
    .stage_free_words (stage_free_words),
    .fwd_data     (link_fwd_data),
    .fwd_keep     (link_fwd_keep),
    .fwd_sop      (link_fwd_sop),
    .fwd_eop      (link_fwd_eop),
    .fwd_valid    (link_fwd_valid),
    .fwd_ready    (link_fwd_ready),
    .new_data     (new_data),
    .new_keep     (new_keep),
    .new_sop      (new_sop),
    .new_eop      (new_eop),
    .new_valid    (new_valid),
    .new_ready    (new_ready),
    .new_tag      (new_tag),
    .new_sum      (new_sum),
    .new_avail    (new_avail),
    .link_down    (link_down),
    .sublink_up   (sublink_up),
    .link_events  (link_events)
  );

  // RETENTION, LEFT AND RIGHT
  logic [3:0][63:0]       rwr_data;
  logic [3:0][7:0]        rwr_keep;
  logic [3:0]             rwr_sop, rwr_eop, rwr_valid, rwr_ready, rwr_space_ok;
  logic [3:0][SLOT_W-1:0] rwr_slot;
  logic [3:0]             rrq_valid, rrq_ready;
  logic [3:0][SLOT_W-1:0] rrq_slot;
  logic [3:0][63:0]       rrd_data;
  logic [3:0][7:0]        rrd_keep;
  logic [3:0]             rrd_sop, rrd_eop, rrd_valid, rrd_ready;
  logic [3:0][63:0]       ret_rrd_data;
  logic [3:0][7:0]        ret_rrd_keep;
  logic [3:0]             ret_rrd_sop, ret_rrd_eop, ret_rrd_valid, ret_rrd_ready;

  retention_side u_retention_l (
    .clk             (core_clk),
    .rst             (retention_rst_l),
    .sdram_clk       (sdram_clk),
    .sdram_clk_shift (sdram_clk_shift),
    .sdram_rst       (sdram_rst_l),
    .rwr_data        (rwr_data[1:0]),
    .rwr_keep        (rwr_keep[1:0]),
    .rwr_sop         (rwr_sop[1:0]),
    .rwr_eop         (rwr_eop[1:0]),
    .rwr_valid       (rwr_valid[1:0]),
    .rwr_ready       (rwr_ready[1:0]),
    .rwr_slot        (rwr_slot[1:0]),
    .rwr_space_ok    (rwr_space_ok[1:0]),
    .rrq_valid       (rrq_valid[1:0]),
    .rrq_ready       (rrq_ready[1:0]),
    .rrq_slot        (rrq_slot[1:0]),
    .rrd_data        (ret_rrd_data[1:0]),
    .rrd_keep        (ret_rrd_keep[1:0]),
    .rrd_sop         (ret_rrd_sop[1:0]),
    .rrd_eop         (ret_rrd_eop[1:0]),
    .rrd_valid       (ret_rrd_valid[1:0]),
    .rrd_ready       (ret_rrd_ready[1:0]),
    .retention_lost  (retention_lost_l),
    .events          (sdram_events[3:0]),
    .sd_clk          (sdl_clk),
    .sd_cke          (sdl_cke),
    .sd_cs_n         (sdl_cs_n),
    .sd_ras_n        (sdl_ras_n),
    .sd_cas_n        (sdl_cas_n),
    .sd_we_n         (sdl_we_n),
    .sd_ba           (sdl_ba),
    .sd_a            (sdl_a),
    .sd_dqm          (sdl_dqm),
    .sd_dq           (sdl_dq)
  );

  retention_side u_retention_r (
    .clk             (core_clk),
    .rst             (retention_rst_r),
    .sdram_clk       (sdram_clk),
    .sdram_clk_shift (sdram_clk_shift),
    .sdram_rst       (sdram_rst_r),
    .rwr_data        (rwr_data[3:2]),
    .rwr_keep        (rwr_keep[3:2]),
    .rwr_sop         (rwr_sop[3:2]),
    .rwr_eop         (rwr_eop[3:2]),
    .rwr_valid       (rwr_valid[3:2]),
    .rwr_ready       (rwr_ready[3:2]),
    .rwr_slot        (rwr_slot[3:2]),
    .rwr_space_ok    (rwr_space_ok[3:2]),
    .rrq_valid       (rrq_valid[3:2]),
    .rrq_ready       (rrq_ready[3:2]),
    .rrq_slot        (rrq_slot[3:2]),
    .rrd_data        (ret_rrd_data[3:2]),
    .rrd_keep        (ret_rrd_keep[3:2]),
    .rrd_sop         (ret_rrd_sop[3:2]),
    .rrd_eop         (ret_rrd_eop[3:2]),
    .rrd_valid       (ret_rrd_valid[3:2]),
    .rrd_ready       (ret_rrd_ready[3:2]),
    .retention_lost  (retention_lost_r),
    .events          (sdram_events[7:4]),
    .sd_clk          (sdr_clk),
    .sd_cke          (sdr_cke),
    .sd_cs_n         (sdr_cs_n),
    .sd_ras_n        (sdr_ras_n),
    .sd_cas_n        (sdr_cas_n),
    .sd_we_n         (sdr_we_n),
    .sd_ba           (sdr_ba),
    .sd_a            (sdr_a),
    .sd_dqm          (sdr_dqm),
    .sd_dq           (sdr_dq)
  );

  // PORTS
  for (genvar n = 0; n < PORTS; n++) begin : g_port
    logic    port_rst, control_rst, builder_rst, mac_rst, mac_tx_rst;
    logic    ack_valid, ack_ready;
    ack_t    ack;
    logic    next_req;
    logic    txsel_valid, txsel_ready;
    txdesc_t txsel;
    logic [63:0] tx_data;
    logic [7:0]  tx_keep;
    logic        tx_sop, tx_eop, tx_valid, tx_ready;
    logic [8:0]  tx_level;
    logic        ctl_qpa_ready, ctl_qpa_rvalid, tpl_qpa_ready, tpl_qpa_rvalid;
    logic [31:0] ctl_qpa_rdata, tpl_qpa_rdata;
    logic        stage_tx_valid, stage_tx_ready, stage_tx_sop, stage_tx_eop;
    logic [63:0] stage_tx_data;
    logic [7:0]  stage_tx_keep;
    logic        ctl_rvalid_q, tpl_rvalid_q;
    logic [31:0] ctl_rdata_q, tpl_rdata_q;

    reset_copy u_port_rst (.clk(core_clk), .arst(core_rst), .rst(port_rst));
    reset_copy u_control_rst (.clk(core_clk), .arst(core_rst), .rst(control_rst));
    reset_copy u_builder_rst (.clk(core_clk), .arst(core_rst), .rst(builder_rst));
    reset_copy u_mac_rst (.clk(core_clk), .arst(core_rst), .rst(mac_rst));
    reset_copy u_mac_tx_rst (.clk(tx_clk), .arst(tx_rst), .rst(mac_tx_rst));

    // indirect QP access answers, only the addressed unit responds
    // Read data is registered in the answering unit's region, and the
    // register unit waits for it.
    always_ff @(posedge core_clk or posedge control_rst)
      if (control_rst) ctl_rvalid_q <= 1'b0;
      else             ctl_rvalid_q <= ctl_qpa_rvalid;

    always_ff @(posedge core_clk) ctl_rdata_q <= ctl_qpa_rdata;

    always_ff @(posedge core_clk or posedge builder_rst)
      if (builder_rst) tpl_rvalid_q <= 1'b0;
      else             tpl_rvalid_q <= tpl_qpa_rvalid;

    always_ff @(posedge core_clk) tpl_rdata_q <= tpl_qpa_rdata;

    assign qpa_ready[n]  = ctl_qpa_ready | tpl_qpa_ready;
    assign qpa_rvalid[n] = ctl_rvalid_q | tpl_rvalid_q;
    assign qpa_rdata[n]  = ctl_rvalid_q ? ctl_rdata_q : tpl_rdata_q;

    // REGION STAGES
    // Streams between distant units pass a stage in the region of the
    // side whose outputs or ready come from logic. A stage at the sending
    // side registers its outputs, one at the receiving side its inputs, and
    // both register their ready.
    hold_stage #(.WIDTH($bits(hostev_t) + GRANT_COUNT_W)) u_hev_stage (
      .clk       (core_clk),
      .rst       (control_rst),
      .in_valid  (hev_valid[n]),
      .in_ready  (hev_ready[n]),
      .in_data   ({hev_tag[n], hev[n]}),
      .out_valid (link_hev_valid[n]),
      .out_ready (link_hev_ready[n]),
      .out_data  ({link_hev_tag[n], link_hev[n]})
    );

    // Grants come at least 12 cycles apart and staging takes each one
    // while its side is up, so one entry is enough.
    hold_stage #(.WIDTH($bits(grant_t))) u_grant_stage (
      .clk       (core_clk),
      .rst       (control_rst),
      .in_valid  (grant_valid[n]),
      .in_ready  (grant_ready[n]),
      .in_data   (grant[n]),
      .out_valid (link_grant_valid[n]),
      .out_ready (link_grant_ready[n]),
      .out_data  (link_grant[n])
    );

    // Resend payload leaves the retention side through a stage in its
    // region and enters the builder through one in the builder's.
    logic        mid_rrd_valid, mid_rrd_ready, mid_rrd_sop, mid_rrd_eop;
    logic [63:0] mid_rrd_data;
    logic [7:0]  mid_rrd_keep;

    send_stage #(.WIDTH(64 + 8 + 2)) u_rrd_send (
      .clk       (core_clk),
      .rst       (n < 2 ? retention_rst_l : retention_rst_r),
      .in_valid  (ret_rrd_valid[n]),
      .in_ready  (ret_rrd_ready[n]),
      .in_data   ({ret_rrd_data[n], ret_rrd_keep[n], ret_rrd_sop[n], ret_rrd_eop[n]}),
      .out_valid (mid_rrd_valid),
      .out_ready (mid_rrd_ready),
      .out_data  ({mid_rrd_data, mid_rrd_keep, mid_rrd_sop, mid_rrd_eop})
    );

    receive_stage #(.WIDTH(64 + 8 + 2)) u_rrd_receive (
      .clk       (core_clk),
      .rst       (builder_rst),
      .in_valid  (mid_rrd_valid),
      .in_ready  (mid_rrd_ready),
      .in_data   ({mid_rrd_data, mid_rrd_keep, mid_rrd_sop, mid_rrd_eop}),
      .out_valid (rrd_valid[n]),
      .out_ready (rrd_ready[n]),
      .out_data  ({rrd_data[n], rrd_keep[n], rrd_sop[n], rrd_eop[n]})
    );

    send_stage #(.WIDTH(64 + 8 + 2)) u_fwd_stage (
      .clk       (core_clk),
      .rst       (port_rst),
      .in_valid  (fwd_valid[n]),
      .in_ready  (fwd_ready[n]),
      .in_data   ({fwd_data[n], fwd_keep[n], fwd_sop[n], fwd_eop[n]}),
      .out_valid (link_fwd_valid[n]),
      .out_ready (link_fwd_ready[n]),
      .out_data  ({link_fwd_data[n], link_fwd_keep[n], link_fwd_sop[n], link_fwd_eop[n]})
    );

    receive_stage #(.WIDTH(64 + 8 + 2)) u_tx_stage (
      .clk       (core_clk),
      .rst       (mac_rst),
      .in_valid  (tx_valid),
      .in_ready  (tx_ready),
      .in_data   ({tx_data, tx_keep, tx_sop, tx_eop}),
      .out_valid (stage_tx_valid),
      .out_ready (stage_tx_ready),
      .out_data  ({stage_tx_data, stage_tx_keep, stage_tx_sop, stage_tx_eop})
    );

    port_rx u_port_rx (
      .rxc          (rgmii_rxc[n]),
      .rx_ctl       (rgmii_rx_ctl[n]),
      .rxd          (rgmii_rxd[4*n +: 4]),
      .rx_rst       (rx_rst[n]),
      .clk          (core_clk),
      .rst          (port_rst),
      .cfg          (cfg[n]),
      .us_tick      (us_tick),
      .phy_link_up  (phy_link_up[n]),
      .clock_present(rx_clock_present[n]),
      .ack_valid    (ack_valid),
      .ack_ready    (ack_ready),
      .ack          (ack),
      .fwd_data     (fwd_data[n]),
      .fwd_keep     (fwd_keep[n]),
      .fwd_sop      (fwd_sop[n]),
      .fwd_eop      (fwd_eop[n]),
      .fwd_valid    (fwd_valid[n]),
      .fwd_ready    (fwd_ready[n]),
      .link_down    (link_down[n]),
      .events       (rx_events[n])
    );

    tx_control u_tx_control (
      .clk          (core_clk),
      .rst          (control_rst),
      .cfg          (cfg[n]),
      .us_tick      (us_tick),
      .ack_valid    (ack_valid),
      .ack_ready    (ack_ready),
      .ack          (ack),
      .link_down    (link_down[n]),
      .retention_lost (n < 2 ? retention_lost_l : retention_lost_r),
      .wr_valid     (wr_valid[n]),
      .wr_ready     (wr_ready[n]),
      .wr           (wr[n]),
      .qpcmd_valid  (qpcmd_valid[n]),
      .qpcmd_ready  (qpcmd_ready[n]),
      .qpcmd        (qpcmd[n]),
      .grant_valid  (grant_valid[n]),
      .grant_ready  (grant_ready[n]),
      .grant        (grant[n]),
      .hev_valid    (hev_valid[n]),
      .hev_ready    (hev_ready[n]),
      .hev          (hev[n]),
      .hev_tag      (hev_tag[n]),
      .side_up      (sublink_up[n / 2]),
      .stage_free   (stage_free[n]),
      .stage_free_words (stage_free_words[n]),
      .new_avail    (new_avail[n]),
      .next_req     (next_req),
      .txsel_valid  (txsel_valid),
      .txsel_ready  (txsel_ready),
      .txsel        (txsel),
      .rrq_valid    (rrq_valid[n]),
      .rrq_ready    (rrq_ready[n]),
      .rrq_slot     (rrq_slot[n]),
      .qpa_valid    (qpa_valid[n] && qpa.unit != QPA_TEMPLATE),
      .qpa_ready    (ctl_qpa_ready),
      .qpa          (qpa),
      .qpa_rvalid   (ctl_qpa_rvalid),
      .qpa_rdata    (ctl_qpa_rdata),
      .stat_valid   (stat_valid[n]),
      .stat         (stat[n]),
      .free_blocks  (free_blocks[n]),
      .events       (tx_events[n])
    );

    frame_builder u_frame_builder (
      .clk          (core_clk),
      .rst          (builder_rst),
      .cfg          (cfg[n]),
      .qpa_valid    (qpa_valid[n] && qpa.unit == QPA_TEMPLATE),
      .qpa_ready    (tpl_qpa_ready),
      .qpa          (qpa),
      .qpa_rvalid   (tpl_qpa_rvalid),
      .qpa_rdata    (tpl_qpa_rdata),
      .next_req     (next_req),
      .txsel_valid  (txsel_valid),
      .txsel_ready  (txsel_ready),
      .txsel        (txsel),
      .new_data     (new_data[n]),
      .new_keep     (new_keep[n]),
      .new_sop      (new_sop[n]),
      .new_eop      (new_eop[n]),
      .new_valid    (new_valid[n]),
      .new_ready    (new_ready[n]),
      .new_tag      (new_tag[n]),
      .new_sum      (new_sum[n]),
      .rrd_data     (rrd_data[n]),
      .rrd_keep     (rrd_keep[n]),
      .rrd_sop      (rrd_sop[n]),
      .rrd_eop      (rrd_eop[n]),
      .rrd_valid    (rrd_valid[n]),
      .rrd_ready    (rrd_ready[n]),
      .rwr_data     (rwr_data[n]),
      .rwr_keep     (rwr_keep[n]),
      .rwr_sop      (rwr_sop[n]),
      .rwr_eop      (rwr_eop[n]),
      .rwr_valid    (rwr_valid[n]),
      .rwr_ready    (rwr_ready[n]),
      .rwr_slot     (rwr_slot[n]),
      .rwr_space_ok (rwr_space_ok[n]),
      .tx_data      (tx_data),
      .tx_keep      (tx_keep),
      .tx_sop       (tx_sop),
      .tx_eop       (tx_eop),
      .tx_valid     (tx_valid),
      .tx_ready     (tx_ready),
      .tx_level     (tx_level),
      .events       (builder_events[n])
    );

    port_tx_mac u_port_tx_mac (
      .clk          (core_clk),
      .rst          (mac_rst),
      .tx_clk       (tx_clk),
      .tx_clk90     (tx_clk90),
      .tx_rst       (mac_tx_rst),
      .tx_data      (stage_tx_data),
      .tx_keep      (stage_tx_keep),
      .tx_sop       (stage_tx_sop),
      .tx_eop       (stage_tx_eop),
      .tx_valid     (stage_tx_valid),
      .tx_ready     (stage_tx_ready),
      .tx_level     (tx_level),
      .txc          (rgmii_txc[n]),
      .tx_ctl       (rgmii_tx_ctl[n]),
      .txd          (rgmii_txd[4*n +: 4]),
      .events       (mac_events[n])
    );
  end

endmodule
