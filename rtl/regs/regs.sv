// Register file, SPI access, indirect QP access, statistics and MDIO.
module regs
  import slice_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             spi_sck,
  input  logic             spi_cs_n,
  input  logic             spi_mosi,
  output logic             spi_miso,
  output logic             irq_n,
  output logic [3:0]       led,
  output port_cfg_t [3:0]  cfg,
  output logic [3:0]       qpa_valid,
  input  logic [3:0]       qpa_ready,
  output qpa_req_t         qpa,
  input  logic [3:0]       qpa_rvalid,
  input  logic [3:0][31:0] qpa_rdata,
  input  logic [3:0]       stat_valid,
  input  stat_inc_t [3:0]  stat,
  input  logic [3:0]       link_down,
  output logic [3:0]       phy_link_up,
  input  logic [3:0]       rx_clock_present,
  input  logic [1:0]       sublink_up,
  input  logic [1:0]       retention_lost,
  input  logic [3:0][10:0] free_blocks,
  input  logic [3:0][15:0] rx_events,
  input  logic [3:0][15:0] tx_events,
  input  logic [3:0][3:0]  builder_events,
  input  logic [3:0][3:0]  mac_events,
  input  logic [15:0]      link_events,
  input  logic [7:0]       sdram_events,
  output logic [7:0]       domain_reset,
  output logic             mdc,
  inout  wire              mdio,
  output logic [3:0]       phy_rst_n
);

  localparam logic [31:0] ID_VALUE = 32'h5254_5831;

  // transmit control events that put a QP in ERROR (retry limit, ECC fatal)
  localparam int TX_RETRY_ERROR = 8;
  localparam int TX_ECC_FATAL   = 13;

  // RESET COPIES
  // The SPI port, the interrupt edges and the event counters act on their
  // inputs in the first cycle after a reset and take rst itself. Every
  // other register acts first a cycle or more after the reset ends and
  // takes one of these copies, released a cycle later, to keep each reset
  // net near 500 loads.
  logic [1:0] port_rst;                         // ports 0 and 1, ports 2 and 3
  logic       control_rst;

  reset_copy u_port_rst_low  (.clk(clk), .arst(rst), .rst(port_rst[0]));
  reset_copy u_port_rst_high (.clk(clk), .arst(rst), .rst(port_rst[1]));
  reset_copy u_control_rst   (.clk(clk), .arst(rst), .rst(control_rst));

  // SPI
  logic        reg_write, reg_read;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;

  spi_slave u_spi (
    .clk       (clk),
    .rst       (rst),
    .spi_sck   (spi_sck),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .reg_write (reg_write),
    .reg_read  (reg_read),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // MDIO
  // The MDIO master keeps the command from the write that starts it, and
  // MDIO_CMD reads back from the shadow.
  logic        mdio_start, mdio_busy;
  logic [15:0] mdio_rdata;

  mdio_master u_mdio (
    .clk         (clk),
    .rst         (control_rst),
    .mdc         (mdc),
    .mdio        (mdio),
    .phy_link_up (phy_link_up),
    .cmd_start   (mdio_start),
    .cmd_read    (reg_wdata[10]),
    .cmd_phy     (reg_wdata[9:5]),
    .cmd_reg     (reg_wdata[4:0]),
    .cmd_wdata   (reg_wdata[31:16]),
    .cmd_busy    (mdio_busy),
    .cmd_rdata   (mdio_rdata)
  );

  // STATISTICS
  // Ports 0 and 1 share one RAM of 512 words and ports 2 and 3 the other.
  logic [1:0]       stat_start, stat_done;
  logic [1:0][71:0] stat_word;
  qp_t              stat_qp;
  logic             stat_port;                  // port within the pair
  logic [71:0]      stat_latched;

  for (genvar b = 0; b < 2; b++) begin : g_stats
    stats u_stats (
      .clk        (clk),
      .rst        (control_rst),
      .inc_valid  (stat_valid[2*b +: 2]),
      .inc        (stat[2*b +: 2]),
      .read_start (stat_start[b]),
      .read_port  (stat_port),
      .read_qp    (stat_qp),
      .read_done  (stat_done[b]),
      .read_data  (stat_word[b])
    );
  end

  // EVENT COUNTERS
  // A counter read starts with the SPI address and is settled well within
  // the eight turnaround bits.
  logic [183:0] event_lines;
  logic [31:0]  counter_value;
  logic         counter_address;

  for (genvar n = 0; n < 4; n++) begin : g_lines
    assign event_lines[40*n +: 16]      = tx_events[n];
    assign event_lines[40*n + 16 +: 16] = rx_events[n];
    assign event_lines[40*n + 32 +: 4]  = builder_events[n];
    assign event_lines[40*n + 36 +: 4]  = mac_events[n];
  end
  assign event_lines[160 +: 16] = link_events;
  assign event_lines[176 +: 8]  = sdram_events;

  assign counter_address = reg_addr[15:10] == 6'b0001_00 && reg_addr[9:2] < 8'd184 && reg_addr[1:0] == 2'd0;

  event_counters u_counters (
    .clk        (clk),
    .rst        (rst),
    .events     (event_lines),
    .read_start (reg_read && counter_address),
    .read_line  (reg_addr[9:2]),
    .read_data  (counter_value)
  );

  // PORT REGISTERS
  logic port_write;

  assign port_write = reg_write && reg_addr[15:8] == 8'h01;

  for (genvar n = 0; n < 4; n++) begin : g_port
    port_cfg_t value;

    always_ff @(posedge clk or posedge port_rst[n / 2])
      if (port_rst[n / 2]) begin
        value            <= '0;
        value.udp_port   <= 16'hB798;
        value.timeout_us <= 16'd500;
        value.max_retry  <= 4'd7;
        value.silence_us <= 16'd850;
      end else if (port_write && reg_addr[7:6] == 2'(n)) begin
        case (reg_addr[5:0])
          6'h00: value.enable     <= reg_wdata[0];
          6'h04: value.mac[31:0]  <= reg_wdata;
          6'h08: value.mac[47:32] <= reg_wdata[15:0];
          6'h0C: value.ip         <= reg_wdata;
          6'h10: value.udp_port   <= reg_wdata[15:0];
          6'h14: value.qpn_high   <= reg_wdata[15:0];
          6'h18: value.timeout_us <= reg_wdata[15:0];
          6'h1C: value.max_retry  <= reg_wdata[3:0];
          6'h20: value.silence_us <= reg_wdata[15:0];
          default: ;
        endcase
      end

    assign cfg[n] = value;
  end

  // INTERRUPTS
  logic [8:0] irq_status;
  logic [3:0] link_down_last;
  logic [1:0] sublink_last, retention_last;
  logic       qp_error;

  always_comb begin
    qp_error = 1'b0;
    for (int n = 0; n < 4; n++)
      qp_error |= tx_events[n][TX_RETRY_ERROR] | tx_events[n][TX_ECC_FATAL];
  end

  // an event in the cycle of a clear of its bit wins
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      irq_status     <= '0;
      link_down_last <= '1;
      sublink_last   <= '0;
      retention_last <= '0;
    end else begin
      link_down_last <= link_down;
      sublink_last   <= sublink_up;
      retention_last <= retention_lost;
      irq_status     <= ((reg_write && reg_addr == 16'h0008) ? irq_status & ~reg_wdata[8:0] : irq_status)
                        | {qp_error, retention_lost & ~retention_last, sublink_up ^ sublink_last, link_down ^ link_down_last};
    end

  // CONTROL REGISTERS
  logic [8:0]  irq_enable;
  logic [4:0]  led_ctrl;
  logic [3:0]  phy_reset;
  logic [16:0] qpa_ctrl;
  logic [31:0] qpa_wdata, qpa_result;
  logic        qpa_busy, qpa_error, qpa_wait_read;
  logic [11:0] qpa_timer;
  logic        stat_busy;
  logic [1:0]  qpa_port;

  assign qpa_port = qpa_ctrl[9:8];

  always_ff @(posedge clk or posedge control_rst) begin
    if (control_rst) begin
      irq_enable     <= '0;
      led_ctrl       <= '0;
      phy_reset      <= '0;
      domain_reset   <= '0;
      mdio_start     <= 1'b0;
      qpa_wdata      <= '0;
      qpa_result     <= '0;
      qpa_busy       <= 1'b0;
      qpa_error      <= 1'b0;
      qpa_wait_read  <= 1'b0;
      qpa_valid      <= '0;
      stat_start     <= '0;
      stat_busy      <= 1'b0;
      stat_latched   <= '0;
    end else begin
      mdio_start <= 1'b0;
      stat_start <= '0;

      // register writes
      if (reg_write && reg_addr[15:8] == 8'h00) begin
        case (reg_addr[7:0])
          8'h0C: irq_enable <= reg_wdata[8:0];
          8'h10: led_ctrl   <= reg_wdata[4:0];
          8'h14: mdio_start <= reg_wdata[11];
          8'h1C: phy_reset  <= reg_wdata[3:0];
          8'h20: begin
            if (!qpa_busy && reg_wdata[31]) begin
              qpa_busy  <= 1'b1;
              qpa_error <= 1'b0;
              qpa_valid[reg_wdata[9:8]] <= 1'b1;
            end
          end
          8'h24: qpa_wdata    <= reg_wdata;
          8'h2C: domain_reset <= reg_wdata[7:0];
          8'h30: begin
            if (!stat_busy) begin
              if (reg_wdata[31]) begin
                stat_busy                <= 1'b1;
                stat_start[reg_wdata[9]] <= 1'b1;
              end
            end
          end
          default: ;
        endcase
      end

      // indirect QP access
      // A unit that never answers is abandoned after 4,096 cycles with the
      // error bit set, so software can see a hung request.
      if (qpa_busy) begin
        if (qpa_valid[qpa_port] && qpa_ready[qpa_port]) begin
          qpa_valid[qpa_port] <= 1'b0;
          if (qpa_ctrl[16]) qpa_busy      <= 1'b0;
          else              qpa_wait_read <= 1'b1;
        end
        if (qpa_wait_read && qpa_rvalid[qpa_port]) begin
          qpa_result    <= qpa_rdata[qpa_port];
          qpa_wait_read <= 1'b0;
          qpa_busy      <= 1'b0;
        end
        if (qpa_timer == '1) begin
          qpa_valid     <= '0;
          qpa_wait_read <= 1'b0;
          qpa_busy      <= 1'b0;
          qpa_error     <= 1'b1;
        end
      end

      // only the pair that was asked answers
      if (stat_busy && stat_done != '0) begin
        stat_latched <= stat_done[1] ? stat_word[1] : stat_word[0];
        stat_busy    <= 1'b0;
      end
    end
  end

  // ACCESS FIELDS
  // These are read only while QPA_CTRL or STAT_CTRL is busy, and the write
  // that starts an access loads them, so they need no reset. Their
  // read-back comes from the shadow.
  always_ff @(posedge clk) begin
    if (reg_write && reg_addr == 16'h0020 && !qpa_busy) qpa_ctrl <= reg_wdata[16:0];
    qpa_timer <= qpa_busy ? qpa_timer + 1'b1 : '0;

    if (reg_write && reg_addr == 16'h0030 && !stat_busy) begin
      stat_qp   <= reg_wdata[7:0];
      stat_port <= reg_wdata[8];
    end
  end

  assign qpa.unit  = qpa_ctrl[11:10];
  assign qpa.qp    = qpa_ctrl[7:0];
  assign qpa.word  = qpa_ctrl[15:12];
  assign qpa.write = qpa_ctrl[16];
  assign qpa.wdata = qpa_wdata;

  // OUTPUTS
  assign irq_n     = !(|(irq_status & irq_enable));
  assign led       = led_ctrl[4] ? led_ctrl[3:0] : ~link_down;
  assign phy_rst_n = ~phy_reset;

  // SHADOW OF THE WIDE R/W REGISTERS
  // The wide R/W registers are read back from a LUT RAM copy that is
  // written with them, in place of a read mux of several hundred LUTs over
  // the flops. Port word w of port n takes entry 8 n + w (PORT_SILENCE takes
  // w = 7), and MDIO_CMD, QPA_CTRL, QPA_WDATA and STAT_CTRL take the unused
  // entry 0 of each port. The copy is loaded with the reset values in the
  // 32 cycles after a reset, well ahead of the first SPI write or read (56
  // or 24 bits at 10 MHz). The copy is read at the SPI address on every
  // cycle except that of a write, which holds the last word, and the next
  // cycle reads it again. The narrow registers are read from their flops.
  function automatic logic [31:0] shadow_mask(logic [15:0] address);
    shadow_mask = '0;
    if (address[15:9] == '0 && address[1:0] == 2'd0) begin
      if (address[8]) begin
        case (address[5:2])
          4'h1, 4'h3:             shadow_mask = 32'hFFFF_FFFF;   // PORT_MAC_LO, PORT_IP
          4'h2, 4'h4, 4'h5, 4'h6,
          4'h8:                   shadow_mask = 32'h0000_FFFF;
          default: ;
        endcase
      end else if (address[7:6] == 2'd0) begin
        case (address[5:2])
          4'h5:    shadow_mask = 32'hFFFF_07FF;       // MDIO_CMD, bit 11 is busy
          4'h8:    shadow_mask = 32'h0001_FFFF;       // QPA_CTRL, bits 31:30 are live
          4'h9:    shadow_mask = 32'hFFFF_FFFF;       // QPA_WDATA
          4'hC:    shadow_mask = 32'h0000_03FF;       // STAT_CTRL, bit 31 is busy
          default: ;
        endcase
      end
    end
  endfunction

  function automatic logic [4:0] shadow_entry(logic [8:2] address);
    if (address[8])      shadow_entry = {address[7:6], address[5] ? 3'd7 : address[4:2]};
    else                 shadow_entry = {address[5] & (address[4] | address[2]), address[5] & !address[2], 3'd0};
  endfunction

  function automatic logic [31:0] reset_value(logic [2:0] word);
    case (word)
      3'd4:    reset_value = 32'hB798;             // PORT_UDP
      3'd6:    reset_value = 32'd500;              // PORT_TIMEOUT
      3'd7:    reset_value = 32'd850;              // PORT_SILENCE
      default: reset_value = '0;
    endcase
  endfunction

  (* ram_style = "distributed", no_rw_check *)
  logic [31:0] shadow [32];
  logic [4:0]  load_count;
  logic        loaded;
  logic [4:0]  shadow_index;
  logic [31:0] shadow_field;
  logic        shadow_write, shadow_read_enable;
  logic [31:0] shadow_word;

  assign shadow_index       = shadow_entry(reg_addr[8:2]);
  assign shadow_field       = shadow_mask(reg_addr);
  assign shadow_write       = reg_write && shadow_field != '0
                              && !(reg_addr == 16'h0020 && qpa_busy) && !(reg_addr == 16'h0030 && stat_busy);
  assign shadow_read_enable = loaded && !shadow_write;

  always_ff @(posedge clk or posedge control_rst)
    if (control_rst) begin
      load_count <= '0;
      loaded     <= 1'b0;
    end else if (!loaded) begin
      load_count <= load_count + 1'b1;
      loaded     <= load_count == 5'd31;
    end

  always_ff @(posedge clk) begin
    if (!loaded)            shadow[load_count]   <= reset_value(load_count[2:0]);
    else if (shadow_write)  shadow[shadow_index] <= reg_wdata;
    if (shadow_read_enable) shadow_word <= shadow[shadow_index];
  end

`ifndef SYNTHESIS
  // SHADOW CHECK
  always_ff @(posedge clk)
    if (shadow_read_enable && (!loaded || shadow_write) && shadow_index == (loaded ? shadow_index : load_count))
      $error("regs: shadow word %0d read in the cycle it is written", shadow_index);
`endif

  // READ MUX
  // The eight turnaround bits of an SPI read last at least 71 cycles, which
  // covers the shadow read and the counter capture.
  logic [31:0] live_word;
  logic [1:0]  port;

  assign port = reg_addr[7:6];

  always_comb begin
    live_word = '0;
    if (counter_address) begin
      live_word = counter_value;
    end else if (reg_addr[15:8] == 8'h01) begin
      case (reg_addr[5:0])
        6'h00:   live_word = {31'd0, cfg[port].enable};
        6'h1C:   live_word = {28'd0, cfg[port].max_retry};
        6'h24:   live_word = {5'd0, free_blocks[port], 15'd0, !link_down[port]};
        default: ;
      endcase
    end else begin
      case (reg_addr)
        16'h0000: live_word = ID_VALUE;
        16'h0004: live_word = {20'd0, rx_clock_present, retention_lost, sublink_up, ~link_down};
        16'h0008: live_word = {23'd0, irq_status};
        16'h000C: live_word = {23'd0, irq_enable};
        16'h0010: live_word = {27'd0, led_ctrl};
        16'h0014: live_word = {20'd0, mdio_busy, 11'd0};
        16'h0018: live_word = {mdio_busy, 15'd0, mdio_rdata};
        16'h001C: live_word = {28'd0, phy_reset};
        16'h0020: live_word = {qpa_busy, qpa_error, 30'd0};
        16'h0028: live_word = qpa_result;
        16'h002C: live_word = {24'd0, domain_reset};
        16'h0030: live_word = {stat_busy, 31'd0};
        16'h0034: live_word = {8'd0, stat_latched[23:0]};
        16'h0038: live_word = {8'd0, stat_latched[47:24]};
        16'h003C: live_word = {8'd0, stat_latched[71:48]};
        default:  live_word = '0;
      endcase
    end
  end

  // Read data need no reset, because the SPI port takes them only for a read.
  always_ff @(posedge clk)
    reg_rdata <= (shadow_word & shadow_field) | live_word;

endmodule
