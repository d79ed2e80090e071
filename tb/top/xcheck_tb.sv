// Four-state check that no control output of the slice is unknown after reset.
`timescale 1ns / 1ps
module xcheck_tb;

  logic        ref_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        phy_clk = 1'b0;
  logic [3:0]  rgmii_rxc = '0;
  logic [3:0]  rgmii_rx_ctl = '0;
  logic [15:0] rgmii_rxd = 16'hDDDD;
  logic        spi_sck = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
  logic        lnk_clk = 1'b0;
  logic [4:0]  lnk_rxd = '0;

  wire  [3:0]  led, rgmii_txc, rgmii_tx_ctl, phy_rst_n;
  wire  [15:0] rgmii_txd;
  wire         mdc, spi_miso, irq_n;
  tri1         mdio;
  wire         lnk_l_tx_clk, lnk_r_tx_clk;
  wire  [4:0]  lnk_l_txd, lnk_r_txd;
  wire         sdl_clk, sdl_cke, sdl_cs_n, sdl_ras_n, sdl_cas_n, sdl_we_n;
  wire  [1:0]  sdl_ba;
  wire  [11:0] sdl_a;
  wire  [3:0]  sdl_dqm;
  tri0  [31:0] sdl_dq;
  wire         sdr_clk, sdr_cke, sdr_cs_n, sdr_ras_n, sdr_cas_n, sdr_we_n;
  wire  [1:0]  sdr_ba;
  wire  [11:0] sdr_a;
  wire  [3:0]  sdr_dqm;
  tri0  [31:0] sdr_dq;

  // CLOCKS
  // RXC follows the PHY's own clock by 2 ns, as with the PHY's receive
  // delay enabled, so the data below change away from both RXC edges.
  always #20.0  ref_clk = ~ref_clk;
  always #4.0   phy_clk = ~phy_clk;
  always #1.667 lnk_clk = ~lnk_clk;

  always @(phy_clk) rgmii_rxc <= #2.0 {4{phy_clk}};

  // alternating link bits give the receivers edges to train on
  always @(lnk_clk) lnk_rxd <= #0.4 ~lnk_rxd;

  slice_top dut (
    .ref_clk (ref_clk), .rst_n (rst_n), .led (led),
    .rgmii_txc (rgmii_txc), .rgmii_tx_ctl (rgmii_tx_ctl), .rgmii_txd (rgmii_txd),
    .rgmii_rxc (rgmii_rxc), .rgmii_rx_ctl (rgmii_rx_ctl), .rgmii_rxd (rgmii_rxd),
    .phy_rst_n (phy_rst_n), .mdc (mdc), .mdio (mdio),
    .spi_sck (spi_sck), .spi_cs_n (spi_cs_n), .spi_mosi (spi_mosi), .spi_miso (spi_miso), .irq_n (irq_n),
    .lnk_l_rx_clk (lnk_clk), .lnk_l_rxd (lnk_rxd), .lnk_l_tx_clk (lnk_l_tx_clk), .lnk_l_txd (lnk_l_txd),
    .lnk_r_rx_clk (lnk_clk), .lnk_r_rxd (lnk_rxd), .lnk_r_tx_clk (lnk_r_tx_clk), .lnk_r_txd (lnk_r_txd),
    .sdl_clk (sdl_clk), .sdl_cke (sdl_cke), .sdl_cs_n (sdl_cs_n), .sdl_ras_n (sdl_ras_n),
    .sdl_cas_n (sdl_cas_n), .sdl_we_n (sdl_we_n), .sdl_ba (sdl_ba), .sdl_a (sdl_a),
    .sdl_dqm (sdl_dqm), .sdl_dq (sdl_dq),
    .sdr_clk (sdr_clk), .sdr_cke (sdr_cke), .sdr_cs_n (sdr_cs_n), .sdr_ras_n (sdr_ras_n),
    .sdr_cas_n (sdr_cas_n), .sdr_we_n (sdr_we_n), .sdr_ba (sdr_ba), .sdr_a (sdr_a),
    .sdr_dqm (sdr_dqm), .sdr_dq (sdr_dq)
  );

  xcheck_sdram u_sdram_l (
    .clk (sdl_clk), .cs_n (sdl_cs_n), .ras_n (sdl_ras_n), .cas_n (sdl_cas_n), .we_n (sdl_we_n),
    .ba (sdl_ba), .a (sdl_a), .dq (sdl_dq)
  );

  xcheck_sdram u_sdram_r (
    .clk (sdr_clk), .cs_n (sdr_cs_n), .ras_n (sdr_ras_n), .cas_n (sdr_cas_n), .we_n (sdr_we_n),
    .ba (sdr_ba), .a (sdr_a), .dq (sdr_dq)
  );

  // RECEIVE FRAMES
  // A frame is loaded with its preamble and FCS, and its port sends it
  // when its length is set. The length returns to zero at its last byte.
  logic [7:0] frame_bytes [0:3][0:127];
  int         frame_length [0:3];
  int         frames_sent = 0;

  initial for (int p = 0; p < 4; p++) frame_length[p] = 0;

  for (genvar p = 0; p < 4; p++) begin : g_port
    int         index = 0;
    logic       valid = 1'b0;
    logic [7:0] current = 8'h00;

    always @(posedge phy_clk) begin
      valid   = index < frame_length[p];
      current = valid ? frame_bytes[p][index] : 8'hDD;
      rgmii_rx_ctl[p]       <= valid;
      rgmii_rxd[4*p +: 4]   <= current[3:0];
    end

    always @(negedge phy_clk) begin
      rgmii_rxd[4*p +: 4] <= current[7:4];
      if (valid) begin
        index++;
        if (index == frame_length[p]) begin
          index = 0;
          frame_length[p] = 0;
          frames_sent++;
        end
      end
    end
  end

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    crc = crc ^ {24'd0, value};
    for (int k = 0; k < 8; k++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  // FRAME KINDS
  localparam int ACK       = 0;
  localparam int KEEPALIVE = 1;
  localparam int OTHER     = 2;

  logic [31:0] port_ip [0:3];

  initial begin
    port_ip[0] = 32'h0A00_0001;
    port_ip[1] = 32'h0;
    port_ip[2] = 32'h0;
    port_ip[3] = 32'h0;
  end

  // Builds a frame for one port. An acknowledgment is 90 bytes before its
  // FCS, the other kinds are padded to 60.
  task automatic load_frame(input int port, input int kind, input logic [7:0] qp,
                            input logic [23:0] cumulative, input logic nak);
    logic [7:0]  body [0:89];
    logic [31:0] crc;
    int          length;

    length = kind == ACK ? 90 : 60;
    for (int i = 0; i < 90; i++) body[i] = 8'h00;

    // Ethernet, IPv4 and UDP
    body[0] = 8'h02; body[5] = 8'(port);
    body[6] = 8'h02; body[10] = 8'hEE; body[11] = 8'(port);
    body[12] = 8'h08;
    body[13] = kind == OTHER ? 8'h06 : 8'h00;
    if (kind != OTHER) begin
      body[14] = 8'h45;
      {body[16], body[17]} = 16'(length - 14);
      body[20] = 8'h40;
      body[22] = 8'd64;
      body[23] = 8'd17;
      {body[26], body[27], body[28], body[29]} = 32'h0A00_0102;
      {body[30], body[31], body[32], body[33]} = port_ip[port];
      {body[34], body[35]} = 16'hC000;
      {body[36], body[37]} = 16'hB798;
      {body[38], body[39]} = 16'(length - 34);
    end else begin
      for (int i = 14; i < 42; i++) body[i] = 8'(i);
    end

    // transport
    if (kind == ACK) begin
      body[42] = 8'h02;
      body[43] = nak ? 8'h20 : 8'h00;
      body[46] = qp;
      {body[47], body[48], body[49]} = cumulative;
      {body[50], body[51], body[52]} = nak ? cumulative + 24'd3 : cumulative - 24'd1;
      if (nak) body[58 + cumulative[7:3]] = 8'(1 << cumulative[2:0]) ^ 8'hFF;
    end else if (kind == KEEPALIVE) begin
      body[42] = 8'h03;
    end

    // Polled, because Icarus misses some changes of an array word that a
    // wait names through an automatic index.
    while (frame_length[port] != 0) @(posedge phy_clk);
    #96;
    for (int i = 0; i < 7; i++) frame_bytes[port][i] = 8'h55;
    frame_bytes[port][7] = 8'hD5;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length; i++) begin
      frame_bytes[port][8 + i] = body[i];
      crc = crc_byte(crc, body[i]);
    end
    crc = ~crc;
    for (int i = 0; i < 4; i++) frame_bytes[port][8 + length + i] = crc[8*i +: 8];
    frame_length[port] = 8 + length + 4;
  endtask

  // SPI MASTER
  // Mode 0 at 10 MHz, the fastest that the interface allows.
  localparam logic [7:0] SPI_WRITE = 8'h02;
  localparam logic [7:0] SPI_READ  = 8'h03;

  task automatic spi_access(input logic [7:0] command, input logic [15:0] address,
                            input logic [31:0] value, output logic [31:0] result);
    logic [63:0] shift;
    int          bits;

    bits   = command == SPI_WRITE ? 56 : 64;
    shift  = command == SPI_WRITE ? {command, address, value, 8'h00} : {command, address, 40'h0};
    result = '0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < bits; i++) begin
      spi_mosi = shift[63 - i];
      #50 spi_sck = 1'b1;
      if (i >= bits - 32) result = {result[30:0], spi_miso};
      #50 spi_sck = 1'b0;
    end
    spi_mosi = 1'b0;
    #50 spi_cs_n = 1'b1;
    #150;
  endtask

  int stimulus_errors = 0;

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    spi_access(SPI_WRITE, address, value, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    spi_access(SPI_READ, address, 32'h0, value);
    $display("%0.3f us: register %h reads %h", $realtime / 1000.0, address, value);
    $fflush;
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      $display("%0.3f us: register %h should read %h", $realtime / 1000.0, address, expected);
      stimulus_errors++;
    end
  endtask

  // Each port gets an acknowledgment, a keepalive and a frame for the host.
  task automatic port_traffic(input int port, input logic [23:0] cumulative);
    load_frame(port, ACK, 8'(3 + port), cumulative, port[0]);
    load_frame(port, KEEPALIVE, 8'd0, 24'd0, 1'b0);
    load_frame(port, OTHER, 8'd0, 24'd0, 1'b0);
  endtask

  task automatic all_ports_traffic(input logic [23:0] cumulative);
    fork
      port_traffic(0, cumulative);
      port_traffic(1, cumulative);
      port_traffic(2, cumulative);
      port_traffic(3, cumulative);
    join
  endtask

  // SDRAM READY
  // The controllers' ready flags are looked up in the elaborated netlist.
  realtime ready_at [0:1];
  logic    ready_l, ready_r;

  assign ready_l = dut.u_retention_l.\u_ctrl.ready ;
  assign ready_r = dut.u_retention_r.\u_ctrl.ready ;

  initial begin
    ready_at[0] = 0.0;
    ready_at[1] = 0.0;
  end

  always @(posedge ready_l) begin
    ready_at[0] = $realtime;
    $display("%0.3f us: left SDRAM ready, read latency %0d after %0d failed calibrations",
             $realtime / 1000.0, dut.u_retention_l.\u_ctrl.read_latency ,
             dut.u_retention_l.\u_ctrl.calibration_tries );
  end

  always @(posedge ready_r) begin
    ready_at[1] = $realtime;
    $display("%0.3f us: right SDRAM ready, read latency %0d after %0d failed calibrations",
             $realtime / 1000.0, dut.u_retention_r.\u_ctrl.read_latency ,
             dut.u_retention_r.\u_ctrl.calibration_tries );
  end

  // CONTROL OUTPUTS
  wire [77:0] control = {led, rgmii_txc, rgmii_tx_ctl, phy_rst_n, mdc, spi_miso, irq_n,
                         lnk_l_tx_clk, lnk_r_tx_clk,
                         sdl_clk, sdl_cke, sdl_cs_n, sdl_ras_n, sdl_cas_n, sdl_we_n, sdl_ba, sdl_a, sdl_dqm,
                         sdr_clk, sdr_cke, sdr_cs_n, sdr_ras_n, sdr_cas_n, sdr_we_n, sdr_ba, sdr_a, sdr_dqm,
                         4'b0, rgmii_txd[3:0]};
  wire [25:0] data = {rgmii_txd[15:4], lnk_l_txd, lnk_r_txd, 4'b0};

  int      unknown_control = 0;
  int      unknown_data = 0;
  int      samples = 0;
  realtime check_from = 1.0e9;
  logic    finished = 1'b0;
  logic    stalled = 1'b0;

  // STIMULUS
  initial begin
    int          lock_us, tail_ns;
    logic [31:0] value;
    realtime     sdram_reset_at;

    if (!$value$plusargs("pll_lock_us=%d", lock_us)) lock_us = 10;
    if (!$value$plusargs("xcheck_ns=%d", tail_ns)) tail_ns = 5000;
    check_from = 1000.0 + lock_us * 1000.0 + 3000.0;
    #1000 rst_n = 1'b1;
    #(check_from - $realtime);

    // configuration
    reg_expect(16'h0000, 32'h5254_5831);
    reg_write(16'h010C, port_ip[0]);
    for (int p = 0; p < 4; p++) reg_write(16'(16'h0100 + 16'h40 * p), 32'h1);

    // traffic on every port alongside read-back and an indirect read
    fork
      all_ports_traffic(24'd0);
      begin
        reg_expect(16'h010C, port_ip[0]);
        reg_expect(16'h0150, 32'h0000_B798);
        reg_write(16'h0020, 32'h8000_4003);       // engine word 4 of port 0 QP 3
        reg_read(16'h0028, value);
        reg_read(16'h0004, value);
      end
    join

    // Receive domain 1 is reset under a stream of frames, then the SDRAM
    // and transmit domains, each alone.
    fork
      repeat (12) load_frame(1, OTHER, 8'd0, 24'd0, 1'b0);
      begin
        reg_write(16'h002C, 32'h02);
        reg_write(16'h002C, 32'h20);
        sdram_reset_at = $realtime;
        reg_write(16'h002C, 32'h10);
        reg_write(16'h002C, 32'h00);
      end
    join
    reg_expect(16'h002C, 32'h00);

    // traffic again after every reset has ended
    all_ports_traffic(24'd5);
    reg_read(16'h1000 + 4 * 16, value);          // port 0 receive event 0
    reg_read(16'h0008, value);

    #(tail_ns);
    $display("%0d frames received, SDRAM ready at %0.3f and %0.3f us, again after its reset: %0s",
             frames_sent, ready_at[0] / 1000.0, ready_at[1] / 1000.0,
             (ready_at[0] > sdram_reset_at && ready_at[1] > sdram_reset_at) ? "yes" : "no");
    if (ready_at[0] <= sdram_reset_at || ready_at[1] <= sdram_reset_at) stimulus_errors++;
    finished = 1'b1;
  end

  // Sampled on every edge of the fastest clock in the design.
  always @(lnk_clk) begin
    if ($realtime >= check_from) begin
      samples++;
      if ($isunknown(control)) begin
        if (unknown_control < 10)
          $display("%0.3f us: unknown control output %b", $realtime / 1000.0, control);
        unknown_control++;
      end
      if ($isunknown(data)) unknown_data++;
    end
    // The stimulus needs about 130 us, so a stall shows well before the
    // wall-clock limit.
    if ($realtime >= 400000.0 && !finished) begin
      stalled  = 1'b1;
      finished = 1'b1;
    end
    if (finished) begin
      $display("%0.3f us simulated, samples %0d, unknown control %0d, unknown data %0d",
               $realtime / 1000.0, samples, unknown_control, unknown_data);
      if (samples == 0) $display("FAIL xcheck: no sample taken");
      else if (unknown_control != 0) $display("FAIL xcheck: control outputs unknown after reset");
      else if (stalled) $display("FAIL xcheck: stimulus still running at the end");
      else if (stimulus_errors != 0) $display("FAIL xcheck: %0d stimulus checks failed", stimulus_errors);
      else $display("PASS xcheck");
      $finish;
    end
  end

endmodule
