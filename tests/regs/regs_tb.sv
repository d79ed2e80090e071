// Self-checking testbench of the register unit through its SPI, MDIO and unit ports.
`timescale 1ns/1ps

module regs_tb;
  import slice_pkg::*;

  // CLOCK AND RESET
  logic   clk = 1'b0;
  logic   rst = 1'b1;
  longint cycle = 0;

  always #5.556 clk = ~clk;                 // 90 MHz core clock
  always @(posedge clk) cycle <= cycle + 1;

  // UNIT PORTS
  logic                  spi_sck = 1'b0;
  logic                  spi_cs_n = 1'b1;
  logic                  spi_mosi = 1'b0;
  logic                  spi_miso;
  logic                  irq_n;
  logic [3:0]            led;
  port_cfg_t [3:0]       cfg;
  logic [3:0]            qpa_valid;
  logic [3:0]            qpa_ready;
  qpa_req_t              qpa;
  logic [3:0]            qpa_rvalid;
  logic [3:0][31:0]      qpa_rdata;
  logic [3:0]            stat_valid;
  stat_inc_t [3:0]       stat;
  logic [3:0]            link_down = 4'hF;
  logic [3:0]            phy_link_up;
  logic [3:0]            rx_clock_present = 4'hF;
  logic [1:0]            sublink_up = 2'b00;
  logic [1:0]            retention_lost = 2'b00;
  logic [3:0][10:0]      free_blocks = '0;
  logic [3:0][15:0]      rx_events;
  logic [3:0][15:0]      tx_events;
  logic [3:0][3:0]       builder_events;
  logic [3:0][3:0]       mac_events;
  logic [15:0]           link_events;
  logic [7:0]            sdram_events;
  logic [7:0]            domain_reset;
  logic                  mdc;
  wire                   mdio;
  logic [3:0]            phy_rst_n;

  regs dut (
    .clk              (clk),
    .rst              (rst),
    .spi_sck          (spi_sck),
    .spi_cs_n         (spi_cs_n),
    .spi_mosi         (spi_mosi),
    .spi_miso         (spi_miso),
    .irq_n            (irq_n),
    .led              (led),
    .cfg              (cfg),
    .qpa_valid        (qpa_valid),
    .qpa_ready        (qpa_ready),
    .qpa              (qpa),
    .qpa_rvalid       (qpa_rvalid),
    .qpa_rdata        (qpa_rdata),
    .stat_valid       (stat_valid),
    .stat             (stat),
    .link_down        (link_down),
    .phy_link_up      (phy_link_up),
    .rx_clock_present (rx_clock_present),
    .sublink_up       (sublink_up),
    .retention_lost   (retention_lost),
    .free_blocks      (free_blocks),
    .rx_events        (rx_events),
    .tx_events        (tx_events),
    .builder_events   (builder_events),
    .mac_events       (mac_events),
    .link_events      (link_events),
    .sdram_events     (sdram_events),
    .domain_reset     (domain_reset),
    .mdc              (mdc),
    .mdio             (mdio),
    .phy_rst_n        (phy_rst_n)
  );

  // Each port's handshake and statistics signals are driven by their own
  // process, so they are kept in unpacked arrays to give every process a
  // variable of its own.
  logic        port_qpa_ready[4] = '{default: 1'b0};
  logic        port_qpa_rvalid[4] = '{default: 1'b0};
  logic [31:0] port_qpa_rdata[4] = '{default: '0};
  logic        port_stat_valid[4] = '{default: 1'b0};
  stat_inc_t   port_stat[4] = '{default: '0};
  logic        busy_stat_valid[4] = '{default: 1'b0};   // records of the groups that read during traffic
  stat_inc_t   busy_stat[4];

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      qpa_ready[n]  = port_qpa_ready[n];
      qpa_rvalid[n] = port_qpa_rvalid[n];
      qpa_rdata[n]  = port_qpa_rdata[n];
      stat_valid[n] = port_stat_valid[n] | busy_stat_valid[n];
      stat[n]       = busy_stat_valid[n] ? busy_stat[n] : port_stat[n];
    end
  end

  // EVENT LINES
  // Line k is the line that COUNT k counts.
  localparam int LINES = 184;
  logic [LINES-1:0] event_lines = '0;
  logic [LINES-1:0] busy_lines = '0;          // pulses of the group that reads during traffic
  logic [LINES-1:0] unit_lines;

  always_comb begin
    unit_lines = event_lines | busy_lines;
    for (int n = 0; n < 4; n++) begin
      tx_events[n]      = unit_lines[40*n      +: 16];
      rx_events[n]      = unit_lines[40*n + 16 +: 16];
      builder_events[n] = unit_lines[40*n + 32 +: 4];
      mac_events[n]     = unit_lines[40*n + 36 +: 4];
    end
    link_events  = unit_lines[160 +: 16];
    sdram_events = unit_lines[176 +: 8];
  end

  // REGISTER MAP
  localparam logic [15:0] ID            = 16'h0000;
  localparam logic [15:0] STATUS        = 16'h0004;
  localparam logic [15:0] IRQ_STATUS    = 16'h0008;
  localparam logic [15:0] IRQ_ENABLE    = 16'h000C;
  localparam logic [15:0] LED           = 16'h0010;
  localparam logic [15:0] MDIO_CMD      = 16'h0014;
  localparam logic [15:0] MDIO_DATA     = 16'h0018;
  localparam logic [15:0] PHY_RESET     = 16'h001C;
  localparam logic [15:0] QPA_CTRL      = 16'h0020;
  localparam logic [15:0] QPA_WDATA     = 16'h0024;
  localparam logic [15:0] QPA_RDATA     = 16'h0028;
  localparam logic [15:0] DOMAIN_RESET  = 16'h002C;
  localparam logic [15:0] STAT_CTRL     = 16'h0030;
  localparam logic [15:0] STAT_SENT     = 16'h0034;
  localparam logic [15:0] STAT_RESENT   = 16'h0038;
  localparam logic [15:0] STAT_TIMEOUTS = 16'h003C;

  localparam int PORT_CTRL      = 'h00;
  localparam int PORT_MAC_LO    = 'h04;
  localparam int PORT_MAC_HI    = 'h08;
  localparam int PORT_IP        = 'h0C;
  localparam int PORT_UDP       = 'h10;
  localparam int PORT_QPN_HIGH  = 'h14;
  localparam int PORT_TIMEOUT   = 'h18;
  localparam int PORT_MAX_RETRY = 'h1C;
  localparam int PORT_SILENCE   = 'h20;
  localparam int PORT_STATUS    = 'h24;

  localparam logic [31:0] ID_VALUE = 32'h5254_5831;

  function automatic logic [15:0] port_reg(int n, int offset);
    return 16'(16'h0100 + 16'h0040 * n + offset);
  endfunction

  function automatic logic [15:0] count_reg(int k);
    return 16'(16'h1000 + 4 * k);
  endfunction

  // Every R/W register with the bits it holds and its reset value. The
  // self-clearing start bits are left out of the masks and never set here.
  typedef struct {
    logic [15:0] addr;
    logic [31:0] mask;
    logic [31:0] reset_value;
    string       name;
  } rw_reg_t;

  rw_reg_t rw_regs[$];

  function automatic void add_rw(logic [15:0] addr, logic [31:0] mask, logic [31:0] reset_value, string name);
    rw_reg_t entry;
    entry.addr = addr;
    entry.mask = mask;
    entry.reset_value = reset_value;
    entry.name = name;
    rw_regs.push_back(entry);
  endfunction

  initial begin
    add_rw(IRQ_ENABLE,   32'h0000_01FF, 0, "IRQ_ENABLE");
    add_rw(LED,          32'h0000_001F, 0, "LED");
    add_rw(MDIO_CMD,     32'hFFFF_07FF, 0, "MDIO_CMD");
    add_rw(PHY_RESET,    32'h0000_000F, 0, "PHY_RESET");
    add_rw(QPA_CTRL,     32'h0001_FFFF, 0, "QPA_CTRL");
    add_rw(QPA_WDATA,    32'hFFFF_FFFF, 0, "QPA_WDATA");
    add_rw(DOMAIN_RESET, 32'h0000_003F, 0, "DOMAIN_RESET");
    add_rw(STAT_CTRL,    32'h0000_03FF, 0, "STAT_CTRL");
    for (int n = 0; n < 4; n++) begin
      add_rw(port_reg(n, PORT_CTRL),      32'h0000_0001, 0,   $sformatf("PORT_CTRL %0d", n));
      add_rw(port_reg(n, PORT_MAC_LO),    32'hFFFF_FFFF, 0,   $sformatf("PORT_MAC_LO %0d", n));
      add_rw(port_reg(n, PORT_MAC_HI),    32'h0000_FFFF, 0,   $sformatf("PORT_MAC_HI %0d", n));
      add_rw(port_reg(n, PORT_IP),        32'hFFFF_FFFF, 0,   $sformatf("PORT_IP %0d", n));
      add_rw(port_reg(n, PORT_UDP),       32'h0000_FFFF, 32'hB798, $sformatf("PORT_UDP %0d", n));
      add_rw(port_reg(n, PORT_QPN_HIGH),  32'h0000_FFFF, 0,   $sformatf("PORT_QPN_HIGH %0d", n));
      add_rw(port_reg(n, PORT_TIMEOUT),   32'h0000_FFFF, 500, $sformatf("PORT_TIMEOUT %0d", n));
      add_rw(port_reg(n, PORT_MAX_RETRY), 32'h0000_000F, 7,   $sformatf("PORT_MAX_RETRY %0d", n));
      add_rw(port_reg(n, PORT_SILENCE),   32'h0000_FFFF, 850, $sformatf("PORT_SILENCE %0d", n));
    end
  end

  // CHECK GROUPS
  string group_name = "";
  int    group_errors = 0;
  int    groups_run = 0;
  int    groups_failed = 0;

  task automatic begin_group(string name);
    group_name = name;
    group_errors = 0;
  endtask

  task automatic end_group();
    groups_run++;
    if (group_errors == 0) begin
      $display("PASS %s", group_name);
    end else begin
      $display("FAIL %s (%0d errors)", group_name, group_errors);
      groups_failed++;
    end
  endtask

  function automatic void check(bit ok, string what);
    if (!ok) begin
      group_errors++;
      if (group_errors <= 8)
        $display("  %s: %s (cycle %0d)", group_name, what, cycle);
    end
  endfunction

  function automatic void check_equal(logic [31:0] seen, logic [31:0] expected, string what);
    check(seen === expected, $sformatf("%s read 0x%08h, expected 0x%08h", what, seen, expected));
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // SPI MASTER
  // Mode 0 at 10 MHz unless a group slows it down. MOSI changes on the
  // falling edge and MISO is taken at the rising edge with no setup margin.
  // Every frame starts 1 ns after a core clock edge, so a frame lands on
  // the same core cycle each time it is repeated from an aligned start.
  // spi_miso_timing moves that start and the duty cycle.
  realtime sck_half = 50ns;
  realtime sck_high_extra = 0ns;             // high phase longer, low phase shorter by this
  realtime frame_offset = 1ns;

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] addr, input logic [31:0] wdata,
                           output logic [31:0] rdata, input int stop_after = 0);
    logic [63:0] bits_out;
    int          length;
    length   = (command == 8'h03) ? 64 : 56;
    bits_out = (command == 8'h03) ? {command, addr, 8'h00, 32'h0} : {command, addr, wdata, 8'h00};
    if (stop_after > 0) length = stop_after;
    rdata = '0;

    @(posedge clk);
    #(frame_offset);
    spi_cs_n = 1'b0;
    spi_mosi = bits_out[63];
    #(sck_half);
    for (int i = 0; i < length; i++) begin
      spi_sck = 1'b1;
      rdata = {rdata[30:0], spi_miso};
      #(sck_half + sck_high_extra);
      spi_sck = 1'b0;
      if (i < 63) spi_mosi = bits_out[62 - i];
      #(sck_half - sck_high_extra);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * sck_half);
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data);
    logic [31:0] unused;
    spi_frame(8'h02, addr, data, unused);
  endtask

  // MISO TIMING
  // The SPI budget of the interface timing note takes MISO to move between
  // two and three core cycles after the SCK rise before it, with no pad or
  // route delay. Any change inside a frame outside that window is counted.
  localparam realtime CORE_PERIOD = 11.112ns;

  bit      miso_watch = 1'b0;
  realtime sck_rise_time = 0ns;
  realtime miso_least = 1s;
  realtime miso_most = 0ns;
  int      miso_changes = 0;
  int      miso_outside = 0;

  always @(posedge spi_sck) sck_rise_time = $realtime;

  always @(spi_miso)
    if (miso_watch && !spi_cs_n) begin
      automatic realtime delay = $realtime - sck_rise_time;
      miso_changes++;
      if (delay < miso_least) miso_least = delay;
      if (delay > miso_most) miso_most = delay;
      if (delay < 2 * CORE_PERIOD || delay > 3 * CORE_PERIOD) miso_outside++;
    end

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data);
    spi_frame(8'h03, addr, 32'h0, data);
  endtask

  task automatic expect_reg(logic [15:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(addr, data);
    check((data & mask) === (expected & mask),
          $sformatf("%s read 0x%08h, expected 0x%08h under mask 0x%08h", what, data, expected, mask));
  endtask

  // MDIO PHY MODEL
  // Four PHYs at addresses 0 to 3 decode frames on MDC rising edges and
  // drive read data 289 ns after the rising edge, near the 300 ns that a
  // PHY may take, so a master that samples early is caught.
  localparam int PHY_DELAY = 25;             // negedges after the one that sees MDC rise

  // Clause 22 sets 400 ns as the least MDC period. The least accepted here,
  // 37 cycles (411 ns), leaves room for clock jitter, and a frame with the
  // idle bit after it takes 65 periods of 38 cycles.
  localparam int MDC_LEAST = 37;
  localparam int POLL_CYCLES = 65 * 38;

  logic        phy_drive = 1'b0;
  logic        phy_bit = 1'b1;
  assign mdio = phy_drive ? phy_bit : 1'bz;
  pullup (mdio);

  logic [15:0] phy_regs[4][32];
  logic [3:0]  phy_link = 4'hF;

  typedef struct {
    longint start;                           // cycle of the first start bit
    int     op;
    int     phy;
    int     regnum;
    int     data;
    int     preamble;
  } mdio_frame_t;

  mdio_frame_t mdio_log[$];
  int          mdio_format_errors = 0;
  int          mdio_setup_errors = 0;
  int          mdc_period_errors = 0;
  int          mdc_phase_errors = 0;

  typedef enum int {M_PREAMBLE, M_START, M_OP, M_PHY, M_REG, M_TA, M_DATA} mdio_state_t;

  initial begin
    for (int p = 0; p < 4; p++)
      for (int r = 0; r < 32; r++)
        phy_regs[p][r] = 16'(16'h1000 * (p + 1) + 16'h0101 * r);
  end

  begin : mdio_phys
    logic        mdc_last = 1'b0;
    logic        mdio_last = 1'b1;
    mdio_state_t state = M_PREAMBLE;
    int          ones = 0;
    int          count = 0;
    int          phase = 0;
    longint      last_rise = 0;
    mdio_frame_t frame;
    logic [15:0] shift = '0;
    int          pending_delay = -1;
    logic        pending_drive = 1'b0;
    logic        pending_bit = 1'b1;

    function automatic logic [15:0] phy_read(int phy, int regnum);
      if (regnum == 1) return (phy_regs[phy][1] & ~16'h0004) | (phy_link[phy] ? 16'h0004 : 16'h0000);
      return phy_regs[phy][regnum];
    endfunction

    function automatic void schedule(logic drive, logic value);
      pending_delay = PHY_DELAY;
      pending_drive = drive;
      pending_bit   = value;
    endfunction

    always @(negedge clk) begin
      logic bit_in;
      logic rising;

      // scheduled PHY output
      if (pending_delay == 0) begin
        phy_drive = pending_drive;
        phy_bit   = pending_bit;
      end
      if (pending_delay >= 0) pending_delay--;

      rising = !mdc_last && mdc;
      bit_in = mdio_last;

      // MDC phases
      if (mdc != mdc_last) begin
        if (state != M_PREAMBLE && phase < 15) mdc_phase_errors++;
        phase = 1;
      end else begin
        phase++;
      end

      if (rst) begin
        state = M_PREAMBLE;
        ones = 0;
        pending_delay = -1;
        phy_drive = 1'b0;
      end else if (rising) begin
        // a master bit that changes on the clock edge of MDC rising has no setup
        if (!phy_drive && state != M_DATA && !(state == M_TA && frame.op == 2) && mdio !== mdio_last)
          mdio_setup_errors++;
        if (state != M_PREAMBLE && (cycle - last_rise < MDC_LEAST || cycle - last_rise > MDC_LEAST + 2))
          mdc_period_errors++;
        last_rise = cycle;

        case (state)
          M_PREAMBLE: begin
            if (bit_in === 1'b1) begin
              ones++;
            end else if (ones > 0) begin
              frame.start = cycle;
              frame.preamble = ones;
              if (ones < 32) mdio_format_errors++;
              state = M_START;
            end
          end
          M_START: begin
            if (bit_in !== 1'b1) mdio_format_errors++;
            state = M_OP;
            count = 0;
            frame.op = 0;
          end
          M_OP: begin
            frame.op = frame.op * 2 + int'(bit_in);
            if (++count == 2) begin
              if (frame.op != 1 && frame.op != 2) mdio_format_errors++;
              state = M_PHY;
              count = 0;
              frame.phy = 0;
            end
          end
          M_PHY: begin
            frame.phy = frame.phy * 2 + int'(bit_in);
            if (++count == 5) begin
              state = M_REG;
              count = 0;
              frame.regnum = 0;
            end
          end
          M_REG: begin
            frame.regnum = frame.regnum * 2 + int'(bit_in);
            if (++count == 5) begin
              state = M_TA;
              count = 0;
            end
          end
          M_TA: begin
            count++;
            if (frame.op == 2) begin
              // read: released on the first bit, the PHY drives 0 for the second
              if (count == 1) begin
                if (frame.phy < 4) begin
                  shift = phy_read(frame.phy, frame.regnum);
                  schedule(1'b1, 1'b0);
                end
              end else begin
                if (frame.phy < 4) schedule(1'b1, shift[15]);
                state = M_DATA;
                count = 0;
                frame.data = 0;
              end
            end else begin
              if (bit_in !== ((count == 1) ? 1'b1 : 1'b0)) mdio_format_errors++;
              if (count == 2) begin
                state = M_DATA;
                count = 0;
                frame.data = 0;
              end
            end
          end
          M_DATA: begin
            frame.data = frame.data * 2 + int'(bit_in === 1'b1);
            count++;
            if (frame.op == 2 && frame.phy < 4) begin
              if (count < 16) schedule(1'b1, shift[15 - count]);
              else            schedule(1'b0, 1'b1);
            end
            if (count == 16) begin
              if (frame.op == 1 && frame.phy < 4 && frame.regnum != 1)
                phy_regs[frame.phy][frame.regnum] = 16'(frame.data);
              mdio_log.push_back(frame);
              state = M_PREAMBLE;
              ones = 0;
            end
          end
          default: state = M_PREAMBLE;
        endcase
      end

      mdc_last  = mdc;
      mdio_last = mdio;
    end
  end

  // QPA RESPONDERS
  // Each port answers after ready_delay cycles of qpa_valid and, for a read,
  // pulses qpa_rvalid rvalid_delay cycles after the handshake. A delay of -1
  // means the unit never answers.
  int        ready_delay[4] = '{4, 4, 4, 4};
  int        rvalid_delay[4] = '{4, 4, 4, 4};
  logic [31:0] read_answer[4];
  int        handshakes[4] = '{0, 0, 0, 0};
  qpa_req_t  handshake_req[4];
  longint    valid_rise[4];
  longint    valid_fall[4];
  int        qpa_protocol_errors = 0;

  for (genvar n = 0; n < 4; n++) begin : qpa_units
    int       waited = 0;
    int       rvalid_wait = -1;
    qpa_req_t held;
    logic     valid_last = 1'b0;
    logic     handshook = 1'b0;

    always @(posedge clk) begin
      port_qpa_ready[n]  <= 1'b0;
      port_qpa_rvalid[n] <= 1'b0;

      // valid must drop after its handshake
      if (handshook && qpa_valid[n]) qpa_protocol_errors++;
      handshook = 1'b0;

      if (qpa_valid[n] && !valid_last) begin
        valid_rise[n] = cycle;
        held = qpa;
        waited = 0;
      end
      if (!qpa_valid[n] && valid_last) valid_fall[n] = cycle;

      if (qpa_valid[n]) begin
        if (qpa !== held) qpa_protocol_errors++;
        if (qpa_ready[n]) begin
          handshakes[n]++;
          handshake_req[n] = qpa;
          handshook = 1'b1;
          if (!qpa.write && rvalid_delay[n] >= 0) rvalid_wait = rvalid_delay[n];
        end else if (ready_delay[n] >= 0 && waited >= ready_delay[n]) begin
          port_qpa_ready[n] <= 1'b1;
        end
        waited++;
      end

      if (rvalid_wait == 0) begin
        port_qpa_rvalid[n] <= 1'b1;
        port_qpa_rdata[n]  <= read_answer[n];
      end
      if (rvalid_wait >= 0) rvalid_wait--;

      valid_last = qpa_valid[n];
    end
  end

  // one request at a time
  always @(posedge clk)
    if (!rst && $countones(qpa_valid) > 1) qpa_protocol_errors++;


  // SHADOW OF THE R/W REGISTERS
  logic [31:0] shadow[logic [15:0]];

  task automatic shadow_reset();
    foreach (rw_regs[i]) shadow[rw_regs[i].addr] = rw_regs[i].reset_value;
  endtask

  task automatic write_rw(logic [15:0] addr, logic [31:0] data);
    reg_write(addr, data);
    foreach (rw_regs[i])
      if (rw_regs[i].addr == addr) shadow[addr] = data & rw_regs[i].mask;
  endtask

  task automatic check_rw_all(string when);
    foreach (rw_regs[i])
      expect_reg(rw_regs[i].addr, shadow[rw_regs[i].addr], rw_regs[i].mask, {rw_regs[i].name, " ", when});
  endtask

  // Outputs that follow the R/W registers.
  task automatic check_outputs(string when);
    wait_cycles(8);
    for (int n = 0; n < 4; n++) begin
      check(cfg[n].enable === shadow[port_reg(n, PORT_CTRL)][0], $sformatf("cfg[%0d].enable %s", n, when));
      check(cfg[n].mac === {shadow[port_reg(n, PORT_MAC_HI)][15:0], shadow[port_reg(n, PORT_MAC_LO)]},
            $sformatf("cfg[%0d].mac 0x%012h %s", n, cfg[n].mac, when));
      check(cfg[n].ip === shadow[port_reg(n, PORT_IP)], $sformatf("cfg[%0d].ip %s", n, when));
      check(cfg[n].udp_port === shadow[port_reg(n, PORT_UDP)][15:0], $sformatf("cfg[%0d].udp_port %s", n, when));
      check(cfg[n].qpn_high === shadow[port_reg(n, PORT_QPN_HIGH)][15:0], $sformatf("cfg[%0d].qpn_high %s", n, when));
      check(cfg[n].timeout_us === shadow[port_reg(n, PORT_TIMEOUT)][15:0], $sformatf("cfg[%0d].timeout_us %s", n, when));
      check(cfg[n].max_retry === shadow[port_reg(n, PORT_MAX_RETRY)][3:0], $sformatf("cfg[%0d].max_retry %s", n, when));
      check(cfg[n].silence_us === shadow[port_reg(n, PORT_SILENCE)][15:0], $sformatf("cfg[%0d].silence_us %s", n, when));
    end
    check(led === (shadow[LED][4] ? shadow[LED][3:0] : ~link_down), $sformatf("led %b %s", led, when));
    check(phy_rst_n === ~shadow[PHY_RESET][3:0], $sformatf("phy_rst_n %b %s", phy_rst_n, when));
    check(domain_reset === {2'b00, shadow[DOMAIN_RESET][5:0]}, $sformatf("domain_reset %b %s", domain_reset, when));
  endtask

  task automatic check_reset_values(string when);
    shadow_reset();
    expect_reg(ID, ID_VALUE, '1, {"ID ", when});
    check_rw_all(when);
    expect_reg(IRQ_STATUS, 0, 32'h0000_01FF, {"IRQ_STATUS ", when});
    expect_reg(MDIO_DATA, 0, 32'h8000_0000, {"MDIO_DATA busy ", when});
    expect_reg(QPA_CTRL, 0, 32'h8000_0000, {"QPA_CTRL busy ", when});
    expect_reg(QPA_RDATA, 0, '1, {"QPA_RDATA ", when});
    expect_reg(STAT_CTRL, 0, 32'h8000_0000, {"STAT_CTRL busy ", when});
    expect_reg(STAT_SENT, 0, '1, {"STAT_SENT ", when});
    expect_reg(STAT_RESENT, 0, '1, {"STAT_RESENT ", when});
    expect_reg(STAT_TIMEOUTS, 0, '1, {"STAT_TIMEOUTS ", when});
    check_outputs(when);
    check(irq_n === 1'b1, {"irq_n ", when});
    check(qpa_valid === 4'h0, {"qpa_valid ", when});
  endtask

  // IRQ SOURCES
  // Bits 0 to 5 toggle their level, bits 6 and 7 raise retention_lost and
  // bit 8 pulses a port's "QP sent to ERROR" event (transmit event bit 8).
  task automatic irq_trigger(int bit_index, int port = 0);
    @(posedge clk);
    if (bit_index < 4) begin
      link_down[bit_index] <= ~link_down[bit_index];
    end else if (bit_index < 6) begin
      sublink_up[bit_index - 4] <= ~sublink_up[bit_index - 4];
    end else if (bit_index < 8) begin
      retention_lost[bit_index - 6] <= 1'b1;
    end else begin
      // rounds 0 to 3 are the retry limit of each port, 4 to 7 an uncorrectable word
      event_lines[40 * (port % 4) + (port < 4 ? 8 : 13)] <= 1'b1;
      @(posedge clk);
      event_lines[40 * (port % 4) + (port < 4 ? 8 : 13)] <= 1'b0;
    end
    wait_cycles(20);
  endtask

  task automatic expect_irq(logic [8:0] value, string what);
    expect_reg(IRQ_STATUS, {23'd0, value}, 32'h0000_01FF, {"IRQ_STATUS ", what});
  endtask

  // QPA ACCESS
  function automatic logic [31:0] qpa_ctrl_word(int port, int unit, int qp, int word, bit write);
    return 32'(qp) | (32'(port) << 8) | (32'(unit) << 10) | (32'(word) << 12) | (32'(write) << 16);
  endfunction

  task automatic qpa_wait_done(output logic [31:0] ctrl, output bit done);
    done = 1'b0;
    for (int i = 0; i < 40; i++) begin
      reg_read(QPA_CTRL, ctrl);
      if (!ctrl[31]) begin
        done = 1'b1;
        break;
      end
    end
  endtask

  task automatic qpa_run(int port, int unit, int qp, int word, bit write, logic [31:0] wdata,
                         output logic [31:0] rdata, output logic [31:0] ctrl, output bit done);
    if (write) reg_write(QPA_WDATA, wdata);
    reg_write(QPA_CTRL, 32'h8000_0000 | qpa_ctrl_word(port, unit, qp, word, write));
    qpa_wait_done(ctrl, done);
    rdata = '0;
    if (!write) reg_read(QPA_RDATA, rdata);
  endtask

  // STATISTICS
  int stat_driven[4][256][3];               // increments driven per port, QP and counter
  typedef logic [2:0][31:0] stat_state_t;   // timeouts, resent, sent
  int stat_qps[4][5];

  task automatic stat_random(int port, int cycles);
    int       run_left = 0;
    int       run_qp[2];
    int       run_mode = 0;
    stat_inc_t record;
    for (int c = 0; c < cycles; c++) begin
      @(posedge clk);
      if (run_left == 0) begin
        run_mode   = $urandom_range(0, 3);
        run_left   = (run_mode == 0) ? $urandom_range(1, 3) : $urandom_range(2, 20);
        run_qp[0]  = stat_qps[port][$urandom_range(0, 4)];
        run_qp[1]  = stat_qps[port][$urandom_range(0, 4)];
      end
      run_left--;
      if (run_mode == 0) begin
        port_stat_valid[port] <= 1'b0;
      end else begin
        // mode 1 one QP every cycle, mode 2 two QPs taking turns, mode 3 random gaps
        record.qp = qp_t'((run_mode == 2) ? run_qp[c % 2] : run_qp[0]);
        {record.sent, record.resent, record.timeout} = 3'($urandom_range(1, 7));
        if (run_mode == 3 && $urandom_range(0, 1) == 0) begin
          port_stat_valid[port] <= 1'b0;
        end else begin
          port_stat_valid[port] <= 1'b1;
          port_stat[port]       <= record;
          if (record.sent)    stat_driven[port][record.qp][0]++;
          if (record.resent)  stat_driven[port][record.qp][1]++;
          if (record.timeout) stat_driven[port][record.qp][2]++;
        end
      end
    end
    @(posedge clk);
    port_stat_valid[port] <= 1'b0;
  endtask

  task automatic stat_read(int port, int qp, output logic [31:0] values[3], output bit done);
    logic [31:0] ctrl;
    reg_write(STAT_CTRL, 32'h8000_0000 | (32'(port) << 8) | 32'(qp));
    done = 1'b0;
    for (int i = 0; i < 20; i++) begin
      reg_read(STAT_CTRL, ctrl);
      if (!ctrl[31]) begin
        done = 1'b1;
        break;
      end
    end
    reg_read(STAT_SENT, values[0]);
    reg_read(STAT_RESENT, values[1]);
    reg_read(STAT_TIMEOUTS, values[2]);
  endtask

  // EVENT COUNTERS
  logic [31:0] count_expect[LINES];
  logic [31:0] count_seen[LINES];

  task automatic read_counts();
    for (int k = 0; k < LINES; k++) reg_read(count_reg(k), count_seen[k]);
  endtask

  task automatic check_counts(string what);
    int wrong = 0;
    wait_cycles(1000);
    read_counts();
    for (int k = 0; k < LINES; k++) begin
      if (count_seen[k] !== count_expect[k]) begin
        wrong++;
        check(1'b0, $sformatf("COUNT %0d %s read %0d, expected %0d", k, what, count_seen[k], count_expect[k]));
      end
    end
    if (wrong > 0) $display("  %s: %0d of %0d counters wrong", group_name, wrong, LINES);
  endtask

  // Each group starts from the counts it reads, so a fault seen by one
  // group does not spill into the next.
  task automatic count_baseline();
    read_counts();
    foreach (count_seen[k]) count_expect[k] = count_seen[k];
  endtask

  task automatic drive_lines(logic [LINES-1:0] mask);
    @(posedge clk);
    event_lines <= mask;
    for (int k = 0; k < LINES; k++)
      if (mask[k]) count_expect[k]++;
  endtask

  // Least spacing of line k, in cycles, as the driving units give it.
  function automatic int least_spacing(int k);
    int b;
    if (k >= 160) return 1;
    b = k % 40;
    if (b < 16) return 12;
    if (b == 17 || b == 25) return 1;
    if (b < 25) return 8;
    if (b < 32) return 60;
    if (b < 36) return 12;
    return 60;
  endfunction

  // The shortest gap seen on each line while watch_spacing is set, taken
  // from the lines as the unit samples them.
  bit     watch_spacing = 1'b0;
  longint last_pulse[LINES];
  longint shortest_gap[LINES];

  always @(posedge clk)
    if (watch_spacing)
      for (int k = 0; k < LINES; k++)
        if (event_lines[k]) begin
          if (cycle - last_pulse[k] < shortest_gap[k]) shortest_gap[k] = cycle - last_pulse[k];
          last_pulse[k] = cycle;
        end

  // Every line pulses at its least spacing, line k first in cycle phase[k].
  // Each line must then show exactly that spacing as its shortest gap.
  task automatic drive_least_spacing(int cycles, int phase[LINES]);
    int wrong = 0;
    foreach (last_pulse[k]) begin
      last_pulse[k]   = -1_000_000;
      shortest_gap[k] = 1_000_000;
    end
    watch_spacing = 1'b1;
    for (int c = 0; c < cycles; c++) begin
      automatic logic [LINES-1:0] mask = '0;
      for (int k = 0; k < LINES; k++)
        mask[k] = c >= phase[k] && (c - phase[k]) % least_spacing(k) == 0;
      drive_lines(mask);
    end
    drive_lines('0);
    @(posedge clk);
    watch_spacing = 1'b0;
    for (int k = 0; k < LINES; k++)
      if (shortest_gap[k] != least_spacing(k)) begin
        wrong++;
        check(1'b0, $sformatf("line %0d pulsed at a shortest gap of %0d cycles, %0d expected",
                              k, shortest_gap[k], least_spacing(k)));
      end
    if (wrong > 0) $display("  %s: %0d of %0d lines not at their least spacing", group_name, wrong, LINES);
  endtask

  // READS DURING TRAFFIC
  function automatic string read_kind(int live);
    return live ? "live" : "quiet";
  endfunction

  // The traffic of these groups comes from clocked processes of its own,
  // merged onto the unit's inputs, while the reads run in the test
  // sequence.
  int          busy_qps[4][4];
  logic [31:0] busy_base[4][4][3];
  bit          busy_quiet[4][4];
  bit          busy_records_on = 1'b0;
  stat_state_t busy_delta[4][4];
  stat_state_t busy_states[4][4][$];
  longint      busy_previous[4][2];

  always @(posedge clk)
    for (int n = 0; n < 4; n++) begin
      automatic int        i = busy_records_on ? $urandom_range(0, 3) : 0;
      automatic bit        send = busy_records_on && cycle - busy_previous[n][1] >= 12 && cycle > busy_previous[n][0]
                                  && $urandom_range(0, 9) < 7 && !busy_quiet[n][i];
      automatic stat_inc_t record;
      busy_stat_valid[n] <= send;
      if (send) begin
        record.qp = qp_t'(busy_qps[n][i]);
        {record.sent, record.resent, record.timeout} = 3'($urandom_range(1, 7));
        busy_stat[n] <= record;
        if (record.sent)    busy_delta[n][i][0]++;
        if (record.resent)  busy_delta[n][i][1]++;
        if (record.timeout) busy_delta[n][i][2]++;
        busy_states[n][i].push_back(busy_delta[n][i]);
        busy_previous[n][1] = busy_previous[n][0];
        busy_previous[n][0] = cycle;
      end
    end

  bit               busy_lines_on = 1'b0;
  int               busy_phase[LINES];
  bit               line_quiet[LINES];
  int               busy_count[LINES];         // pulses the unit has taken on each line

  always @(posedge clk)
    if (busy_lines_on) begin
      automatic logic [LINES-1:0] mask = '0;
      for (int k = 0; k < LINES; k++)
        mask[k] = !line_quiet[k] && cycle >= busy_phase[k] && (cycle - busy_phase[k]) % least_spacing(k) == 0;
      busy_lines <= mask;
    end else begin
      busy_lines <= '0;
    end

  always @(posedge clk)
    if (busy_lines != '0)
      for (int k = 0; k < LINES; k++)
        if (busy_lines[k]) busy_count[k]++;

  // The pulse counts as they stand at the SCK rises of the last address bit
  // and of the last turnaround bit of a frame.
  int busy_count_address[LINES];
  int busy_count_data[LINES];
  int spi_bits;

  always @(negedge spi_cs_n) spi_bits = 0;

  always @(posedge spi_sck)
    if (!spi_cs_n) begin
      spi_bits++;
      if (spi_bits == 24) busy_count_address = busy_count;
      if (spi_bits == 32) busy_count_data = busy_count;
    end

  // Every port carries records at the most the rule allows, on four QPs
  // each, while each QP is read twice. A quiet read finds its QP without
  // records for 200 cycles and must return exactly its counts. A live
  // read must return exactly one state that its QP went through between
  // the start of the request and the first poll, which must already see
  // the read done.
  task automatic stat_read_during_traffic();
    logic [31:0] values[3];
    logic [31:0] poll;
    bit          finished;
    int          reads = 0;
    for (int n = 0; n < 4; n++) begin
      busy_qps[n] = '{8'h05 + n, 8'h4A + n, 8'h93 + n, 8'hE8 + n};
      busy_previous[n] = '{-100, -100};
      for (int i = 0; i < 4; i++) begin
        stat_read(n, busy_qps[n][i], busy_base[n][i], finished);
        check(finished, "STAT_CTRL stayed busy");
        busy_delta[n][i] = '0;
        busy_quiet[n][i] = 1'b0;
        busy_states[n][i].delete();
      end
    end

    busy_records_on = 1'b1;
    for (int live = 0; live < 2; live++)
      for (int n = 0; n < 4; n++)
        for (int i = 0; i < 4; i++) begin
          automatic int first;
          automatic int last;
          automatic bit found = 1'b0;
          if (!live) begin
            busy_quiet[n][i] = 1'b1;
            wait_cycles(200);
          end
          first = busy_states[n][i].size() - 1;
          reg_write(STAT_CTRL, 32'h8000_0000 | (32'(n) << 8) | 32'(busy_qps[n][i]));
          reg_read(STAT_CTRL, poll);
          last = busy_states[n][i].size() - 1;
          check(!poll[31], $sformatf("port %0d QP 0x%02h: STAT_CTRL busy at the first poll", n, busy_qps[n][i]));
          reg_read(STAT_SENT, values[0]);
          reg_read(STAT_RESENT, values[1]);
          reg_read(STAT_TIMEOUTS, values[2]);
          if (!live) check(first == last, "records sent to a quiet QP");
          for (int j = last; j >= first && !found; j--) begin
            automatic stat_state_t state = (j < 0) ? '0 : busy_states[n][i][j];
            found = 1'b1;
            for (int c = 0; c < 3; c++) found &= values[c] == busy_base[n][i][c] + state[c];
          end
          check(found, $sformatf("port %0d QP 0x%02h %s read %0d %0d %0d, not a state between the request and the poll",
                                 n, busy_qps[n][i], read_kind(live), values[0] - busy_base[n][i][0],
                                 values[1] - busy_base[n][i][1], values[2] - busy_base[n][i][2]));
          busy_quiet[n][i] = 1'b0;
          reads++;
        end
    busy_records_on = 1'b0;

    wait_cycles(100);
    for (int n = 0; n < 4; n++)
      for (int i = 0; i < 4; i++) begin
        stat_read(n, busy_qps[n][i], values, finished);
        check(finished, "STAT_CTRL stayed busy");
        for (int c = 0; c < 3; c++)
          check(values[c] === busy_base[n][i][c] + busy_delta[n][i][c],
                $sformatf("port %0d QP 0x%02h counter %0d read %0d after the run, expected %0d",
                          n, busy_qps[n][i], c, values[c], busy_base[n][i][c] + busy_delta[n][i][c]));
      end
    check(reads == 32, $sformatf("%0d reads made during traffic, 32 expected", reads));
  endtask

  // Every line pulses at its least spacing while each counter is read
  // twice. A quiet read holds its own line for 100 cycles before and
  // during the read and must return the exact count. A live read must
  // return the count at one cycle between the last address bit and the
  // last turnaround bit.
  task automatic count_read_during_traffic();
    logic [31:0] value;
    int          reads = 0;
    count_baseline();
    foreach (busy_phase[k]) begin
      busy_phase[k] = 32'(cycle) + 2 + $urandom_range(0, least_spacing(k) - 1);
      line_quiet[k] = 1'b0;
      busy_count[k] = 0;
    end

    busy_lines_on = 1'b1;
    for (int live = 0; live < 2; live++)
      for (int k = 0; k < LINES; k++) begin
        automatic int low;
        automatic int high;
        if (!live) begin
          line_quiet[k] = 1'b1;
          wait_cycles(100);
        end
        reg_read(count_reg(k), value);
        low  = busy_count_address[k];
        high = busy_count_data[k];
        if (!live) check(low == high, $sformatf("line %0d pulsed while quiet", k));
        check(value - count_seen[k] >= 32'(low) && value - count_seen[k] <= 32'(high),
              $sformatf("COUNT %0d %s read %0d more than at the start, %0d to %0d pulses in the window",
                        k, read_kind(live), value - count_seen[k], low, high));
        line_quiet[k] = 1'b0;
        reads++;
      end
    busy_lines_on = 1'b0;

    wait_cycles(4);
    foreach (count_expect[k]) count_expect[k] += 32'(busy_count[k]);
    check_counts("after reads during traffic");
    check(reads == 2 * LINES, $sformatf("%0d reads made during traffic, %0d expected", reads, 2 * LINES));
  endtask

  // TEST SEQUENCE
  logic [31:0] data;
  logic [31:0] ctrl;
  bit          done;

  initial begin
    shadow_reset();
    wait_cycles(20);
    @(posedge clk) rst <= 1'b0;
    wait_cycles(20);

    // ID
    begin_group("spi_id");
    for (int i = 0; i < 4; i++) expect_reg(ID, ID_VALUE, '1, "ID");
    end_group();

    begin_group("reset_values");
    check_reset_values("after power-up reset");
    end_group();

    // R/W FIELDS
    begin_group("readback");
    begin
      automatic logic [31:0] patterns[6] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h5555_5555, 32'hAAAA_AAAA, 32'h0, 32'h0};
      for (int p = 0; p < 6; p++) begin
        foreach (rw_regs[i]) begin
          automatic logic [31:0] value;
          value = (p >= 4) ? $urandom : patterns[p];
          write_rw(rw_regs[i].addr, value & rw_regs[i].mask);
        end
        check_rw_all($sformatf("pattern %0d", p));
        check_outputs($sformatf("pattern %0d", p));
      end
      foreach (rw_regs[i]) write_rw(rw_regs[i].addr, rw_regs[i].reset_value);
      check_outputs("restored");
    end
    end_group();

    begin_group("read_only");
    begin
      automatic logic [15:0] read_only[] = '{ID, STATUS, MDIO_DATA, QPA_RDATA, STAT_SENT, STAT_RESENT, STAT_TIMEOUTS,
                                   port_reg(0, PORT_STATUS), port_reg(3, PORT_STATUS), count_reg(0), count_reg(183)};
      automatic logic [31:0] earlier[];
      earlier = new[read_only.size()];
      foreach (read_only[i]) reg_read(read_only[i], earlier[i]);
      foreach (read_only[i]) reg_write(read_only[i], 32'hFFFF_FFFF);
      foreach (read_only[i]) expect_reg(read_only[i], earlier[i], '1, $sformatf("read-only 0x%04h after a write", read_only[i]));
      reg_write(IRQ_STATUS, 32'hFFFF_FFFF);
      expect_irq(9'h000, "after writing ones while clear");
      check_rw_all("after writes to read-only registers");
    end
    end_group();

    begin_group("unused_addresses");
    begin
      automatic logic [15:0] unused[] = '{16'h0040, 16'h0044, 16'h0080, 16'h00FC, 16'h0128, 16'h013C, 16'h0168,
                                16'h01FC, 16'h0200, 16'h0204, 16'h0400, 16'h0FFC, 16'h12E0, 16'h12FC,
                                16'h2000, 16'h3000, 16'h8000, 16'hFFFC};
      foreach (unused[i]) reg_write(unused[i], 32'hFFFF_FFFF);
      foreach (unused[i]) expect_reg(unused[i], 0, '1, $sformatf("unused 0x%04h", unused[i]));
      check_rw_all("after writes to unused addresses");
      for (int i = 0; i < 3; i++) expect_reg(ID, ID_VALUE, '1, "ID read again");
    end
    end_group();

    // SPI SPEED AND FRAMING
    begin_group("spi_slow");
    for (int i = 0; i < 3; i++) begin
      sck_half = (i == 0) ? 500ns : (i == 1) ? 200ns : 50ns;
      expect_reg(ID, ID_VALUE, '1, $sformatf("ID at SCK half period %0t", sck_half));
      write_rw(port_reg(2, PORT_IP), 32'hC0A8_0000 + 32'(i));
      check_rw_all($sformatf("at SCK half period %0t", sck_half));
    end
    sck_half = 50ns;
    write_rw(port_reg(2, PORT_IP), 0);
    end_group();

    // Reads at 10 MHz with SCK high for 40, 50 and 60 ns, each started at
    // twelve phases of the core clock.
    begin_group("spi_miso_timing");
    begin
      write_rw(QPA_WDATA, 32'hAAAA_AAAA);
      miso_watch = 1'b1;
      for (int duty = -1; duty <= 1; duty++)
        for (int step = 0; step < 12; step++) begin
          sck_high_extra = duty * 10ns;
          frame_offset = 0.5ns + step * 0.9ns;
          expect_reg(QPA_WDATA, 32'hAAAA_AAAA, '1, $sformatf("QPA_WDATA, SCK high %0t, start %0t", sck_half + sck_high_extra, frame_offset));
          expect_reg(ID, ID_VALUE, '1, $sformatf("ID, SCK high %0t, start %0t", sck_half + sck_high_extra, frame_offset));
        end
      miso_watch = 1'b0;
      sck_high_extra = 0ns;
      frame_offset = 1ns;
      check(miso_changes >= 36 * 32, $sformatf("MISO changed %0d times in 72 reads", miso_changes));
      check(miso_outside == 0, $sformatf("%0d MISO changes outside 2 to 3 core cycles after an SCK rise, %0.1f to %0.1f ns seen",
                                          miso_outside, miso_least, miso_most));
      write_rw(QPA_WDATA, 0);
    end
    end_group();

    begin_group("spi_frame_errors");
    begin
      automatic logic [31:0] unused;
      write_rw(LED, 0);
      spi_frame(8'h02, LED, 32'h1F, unused, 40);
      expect_reg(LED, 0, '1, "LED after a write cut after 40 bits");
      spi_frame(8'h02, LED, 32'h1F, unused, 55);
      expect_reg(LED, 0, '1, "LED after a write cut after 55 bits");
      spi_frame(8'h06, LED, 32'h1F, unused);
      expect_reg(LED, 0, '1, "LED after an unknown command 0x06");
      spi_frame(8'h03, LED, 32'h1F, unused, 30);
      expect_reg(ID, ID_VALUE, '1, "ID after a read cut after 30 bits");
      check_rw_all("after bad frames");
    end
    end_group();

    // STATUS INPUTS
    begin_group("status_inputs");
    for (int i = 0; i < 8; i++) begin
      @(posedge clk);
      link_down        <= 4'($urandom);
      sublink_up       <= 2'($urandom);
      retention_lost   <= 2'($urandom);
      rx_clock_present <= 4'($urandom);
      for (int n = 0; n < 4; n++) free_blocks[n] <= (i == 0) ? 11'd1008 : (i == 1) ? 11'd2047 : 11'($urandom);
      wait_cycles(10);
      expect_reg(STATUS, {20'd0, rx_clock_present, retention_lost, sublink_up, ~link_down}, 32'h0000_0FFF, "STATUS");
      for (int n = 0; n < 4; n++)
        expect_reg(port_reg(n, PORT_STATUS), {5'd0, free_blocks[n], 15'd0, ~link_down[n]}, 32'h07FF_0001,
                   $sformatf("PORT_STATUS %0d", n));
      check(led === ~link_down, $sformatf("led %b with link_down %b", led, link_down));
    end
    @(posedge clk);
    link_down <= 4'hF;
    sublink_up <= 2'b00;
    retention_lost <= 2'b00;
    rx_clock_present <= 4'hF;
    wait_cycles(10);
    reg_write(IRQ_STATUS, 32'h1FF);
    expect_irq(9'h000, "after the status patterns and a clear");
    end_group();

    // INTERRUPTS
    begin_group("irq_sources");
    for (int b = 0; b < 9; b++) begin
      write_rw(IRQ_ENABLE, 32'h1 << b);
      wait_cycles(8);
      check(irq_n === 1'b1, $sformatf("irq_n low before bit %0d is set", b));
      for (int round = 0; round < ((b == 8) ? 8 : (b < 6) ? 2 : 1); round++) begin
        irq_trigger(b, round);
        check(irq_n === 1'b0, $sformatf("irq_n high with bit %0d set and enabled", b));
        expect_irq(9'(1 << b), $sformatf("after source %0d round %0d", b, round));
        reg_write(IRQ_STATUS, 32'h1 << b);
        expect_irq(9'h000, $sformatf("after clearing bit %0d", b));
        check(irq_n === 1'b1, $sformatf("irq_n low after bit %0d was cleared", b));
      end
      if (b == 6 || b == 7) begin
        @(posedge clk) retention_lost[b - 6] <= 1'b0;
        wait_cycles(20);
        expect_irq(9'h000, $sformatf("after retention_lost %0d fell", b - 6));
      end
    end
    write_rw(IRQ_ENABLE, 0);

    // writing ones clears only those bits
    irq_trigger(0);
    irq_trigger(4);
    irq_trigger(6);
    expect_irq(9'h051, "with bits 0, 4 and 6 set");
    reg_write(IRQ_STATUS, 32'h010);
    expect_irq(9'h041, "after clearing bit 4");
    reg_write(IRQ_STATUS, 32'h000);
    expect_irq(9'h041, "after writing zero");
    reg_write(IRQ_STATUS, 32'h1FF);
    expect_irq(9'h000, "after clearing all");
    @(posedge clk) retention_lost[0] <= 1'b0;

    // other inputs raise no interrupt
    begin
      automatic logic [LINES-1:0] others = '1;
      for (int n = 0; n < 4; n++) begin
        others[40 * n + 8]  = 1'b0;
        others[40 * n + 13] = 1'b0;
        others[40 * n + 15] = 1'b0;
        others[40 * n + 26] = 1'b0;
      end
      others[163:160] = '0;
      drive_lines(others);
      drive_lines('0);
      @(posedge clk);
      rx_clock_present <= 4'h0;
      for (int n = 0; n < 4; n++) free_blocks[n] <= 11'd5;
      wait_cycles(20);
      rx_clock_present <= 4'hF;
      wait_cycles(20);
      expect_irq(9'h000, "after other events and status inputs");
    end
    end_group();

    begin_group("irq_enable");
    irq_trigger(0);
    irq_trigger(4);
    irq_trigger(6);
    for (int i = 0; i < 7; i++) begin
      automatic logic [31:0] enables[7] = '{0, 32'h002, 32'h010, 32'h1FF, 32'h1AE, 32'h040, 32'h001};
      write_rw(IRQ_ENABLE, enables[i]);
      wait_cycles(8);
      check(irq_n === ((enables[i] & 32'h051) == 0),
            $sformatf("irq_n %b with enable 0x%03h and status 0x051", irq_n, enables[i]));
    end
    write_rw(IRQ_ENABLE, 32'h040);
    reg_write(IRQ_STATUS, 32'h040);
    wait_cycles(8);
    check(irq_n === 1'b1, "irq_n low after its only enabled bit was cleared");
    reg_write(IRQ_STATUS, 32'h1FF);
    write_rw(IRQ_ENABLE, 0);
    @(posedge clk) retention_lost[0] <= 1'b0;
    expect_irq(9'h000, "at the end");
    end_group();

    // The clear lands on a cycle that only the unit knows, so the event is
    // swept across it. Going from "cleared" to "set" as the event moves
    // later, the first set case must show no cycle with the bit clear
    // (irq_n never rises), which is only true when the event and the clear
    // met in one cycle and the event won.
    begin_group("irq_clear_race");
    for (int j = 0; j < 2; j++) begin
      automatic int   b = 4 * j;
      automatic bit   final_set[int];
      automatic bit   rose[int];
      automatic int   first_set = -1;
      write_rw(IRQ_ENABLE, 32'h1 << b);
      for (int d = 470; d <= 560; d++) begin
        irq_trigger(b);
        check(irq_n === 1'b0, $sformatf("bit %0d not set before the clear at offset %0d", b, d));
        rose[d] = 1'b0;
        fork
          reg_write(IRQ_STATUS, 32'h1 << b);
          begin
            @(posedge clk);
            for (int c = 0; c < 620; c++) begin
              if (c == d) begin
                if (b < 4) link_down[b] <= ~link_down[b];
                else       sublink_up[b - 4] <= ~sublink_up[b - 4];
              end
              @(posedge clk);
              if (irq_n) rose[d] = 1'b1;
            end
          end
        join
        reg_read(IRQ_STATUS, data);
        final_set[d] = data[b];
        if (first_set < 0 && final_set[d]) first_set = d;
        reg_write(IRQ_STATUS, 32'h1 << b);
      end
      check(first_set > 470, $sformatf("bit %0d: the sweep did not start before the clear (first set at %0d)", b, first_set));
      if (first_set > 470) begin
        check(!rose[first_set], $sformatf("bit %0d: an event in the cycle of its clear lost to the clear", b));
        for (int d = first_set; d <= 560; d++)
          check(final_set[d], $sformatf("bit %0d: event at offset %0d after the clear was lost", b, d));
        for (int d = 470; d < first_set; d++)
          check(rose[d], $sformatf("bit %0d: cleared at offset %0d without irq_n rising", b, d));
      end
    end
    write_rw(IRQ_ENABLE, 0);
    @(posedge clk);
    link_down <= 4'hF;
    sublink_up <= 2'b00;
    wait_cycles(10);
    reg_write(IRQ_STATUS, 32'h1FF);
    expect_irq(9'h000, "at the end");
    end_group();

    // INDIRECT QP ACCESS
    begin_group("qpa_access");
    for (int port = 0; port < 4; port++) begin
      for (int unit = 0; unit < 3; unit++) begin
        for (int write = 1; write >= 0; write--) begin
          automatic int          qp = $urandom_range(0, 255);
          automatic int          word = $urandom_range(0, 15);
          automatic logic [31:0] wdata = $urandom;
          automatic logic [31:0] rdata;
          automatic int          earlier[4] = handshakes;
          ready_delay[port]  = $urandom_range(0, 300);
          rvalid_delay[port] = $urandom_range(0, 300);
          read_answer[port]  = $urandom;
          qpa_run(port, unit, qp, word, write[0], wdata, rdata, ctrl, done);
          check(done, $sformatf("port %0d unit %0d write %0d never finished", port, unit, write));
          check(ctrl[30] === 1'b0, $sformatf("port %0d unit %0d: error bit set", port, unit));
          check((ctrl & 32'h1FFFF) === qpa_ctrl_word(port, unit, qp, word, write[0]),
                $sformatf("QPA_CTRL fields 0x%05h after the access", ctrl[16:0]));
          for (int n = 0; n < 4; n++)
            check(handshakes[n] == earlier[n] + ((n == port) ? 1 : 0),
                  $sformatf("port %0d saw %0d handshakes for an access to port %0d", n, handshakes[n] - earlier[n], port));
          check(handshake_req[port].unit === 2'(unit) && handshake_req[port].qp === 8'(qp) &&
                handshake_req[port].word === 4'(word) && handshake_req[port].write === write[0],
                $sformatf("record unit %0d qp %0d word %0d write %0d, expected %0d %0d %0d %0d",
                          handshake_req[port].unit, handshake_req[port].qp, handshake_req[port].word,
                          handshake_req[port].write, unit, qp, word, write));
          if (write) check(handshake_req[port].wdata === wdata, "write data in the record");
          else       check(rdata === read_answer[port], $sformatf("QPA_RDATA 0x%08h, expected 0x%08h", rdata, read_answer[port]));
        end
      end
    end
    check(qpa_protocol_errors == 0, $sformatf("%0d qpa handshake errors", qpa_protocol_errors));
    end_group();

    begin_group("qpa_busy");
    begin
      automatic int earlier[4] = handshakes;
      ready_delay[1] = 900;
      reg_write(QPA_WDATA, 32'h1234_5678);
      reg_write(QPA_CTRL, 32'h8000_0000 | qpa_ctrl_word(1, 2, 8'h11, 3, 1'b1));
      reg_write(QPA_CTRL, 32'h8000_0000 | qpa_ctrl_word(2, 0, 8'h22, 4, 1'b1));
      check(qpa_valid === 4'b0010, $sformatf("qpa_valid %b while port 1 is pending", qpa_valid));
      reg_read(QPA_CTRL, ctrl);
      check(ctrl[31] === 1'b1, "QPA_CTRL bit 31 clear while a write waits for ready");
      qpa_wait_done(ctrl, done);
      check(done, "the pending write never finished");
      check((ctrl & 32'h1FFFF) === qpa_ctrl_word(1, 2, 8'h11, 3, 1'b1),
            $sformatf("QPA_CTRL fields 0x%05h, the start written while busy was not ignored", ctrl[16:0]));
      check(handshakes[1] == earlier[1] + 1 && handshakes[2] == earlier[2],
            "a start written while busy made a request");
      check(handshake_req[1].wdata === 32'h1234_5678, "write data of the pending write");

      // a read stays busy after ready until rvalid
      ready_delay[0]  = 2;
      rvalid_delay[0] = 900;
      read_answer[0]  = 32'hCAFE_F00D;
      reg_write(QPA_CTRL, 32'h8000_0000 | qpa_ctrl_word(0, 1, 8'h44, 1, 1'b0));
      reg_read(QPA_CTRL, ctrl);
      check(ctrl[31] === 1'b1, "QPA_CTRL bit 31 clear while a read waits for rvalid");
      check(handshakes[0] == earlier[0] + 1, "the read was not handshaken");
      qpa_wait_done(ctrl, done);
      check(done, "the pending read never finished");
      expect_reg(QPA_RDATA, 32'hCAFE_F00D, '1, "QPA_RDATA after a slow read");
      ready_delay = '{4, 4, 4, 4};
      rvalid_delay = '{4, 4, 4, 4};
    end
    check(qpa_protocol_errors == 0, $sformatf("%0d qpa handshake errors", qpa_protocol_errors));
    end_group();

    // No timeout is specified, so bit 30 of QPA_CTRL is taken as the error
    // bit, a unit that answers within 1,000 cycles must not be cut off and a
    // request must end within 100 us.
    begin_group("qpa_timeout");
    for (int i = 0; i < 2; i++) begin
      automatic int          port = 3 - i;
      automatic logic [31:0] rdata;
      if (i == 0) ready_delay[port] = -1;
      else        rvalid_delay[port] = -1;
      qpa_run(port, 0, 8'h5A, 2, 1'b0, 0, rdata, ctrl, done);
      check(done, $sformatf("port %0d: a request to a unit that never answers stayed busy", port));
      check(ctrl[30] === 1'b1, $sformatf("port %0d: no error bit after the timeout", port));
      check(qpa_valid[port] === 1'b0, $sformatf("port %0d: qpa_valid held after the timeout", port));
      if (i == 0) check(valid_fall[port] - valid_rise[port] >= 1000,
                        $sformatf("port %0d: request dropped after %0d cycles", port, valid_fall[port] - valid_rise[port]));
      ready_delay[port] = 4;
      rvalid_delay[port] = 4;
      read_answer[port] = 32'h0BAD_CAFE ^ 32'(port);
      qpa_run(port, 0, 8'h5B, 2, 1'b0, 0, rdata, ctrl, done);
      check(done && ctrl[30] === 1'b0, $sformatf("port %0d: error bit not cleared by a good access", port));
      check(rdata === read_answer[port], $sformatf("port %0d: read after a timeout", port));
    end
    end_group();

    // STATISTICS
    begin_group("stat_counts");
    begin
      automatic logic [31:0] base[4][5][3];
      automatic logic [31:0] values[3];
      automatic int          driven_base[4][5][3];
      automatic logic [31:0] untouched[3];
      for (int n = 0; n < 4; n++)
        stat_qps[n] = '{8'h10, 8'h00 + n, 8'hFF - n, 8'h80 + 3 * n, 8'h41 + n};
      for (int n = 0; n < 4; n++)
        for (int i = 0; i < 5; i++) begin
          stat_read(n, stat_qps[n][i], base[n][i], done);
          check(done, "STAT_CTRL stayed busy");
          for (int c = 0; c < 3; c++) driven_base[n][i][c] = stat_driven[n][stat_qps[n][i]][c];
        end
      // the same QP one, two and three cycles apart, with changing counters
      for (int n = 0; n < 4; n++) begin
        automatic int qp = stat_qps[n][4];
        automatic logic [2:0] pattern[8] = '{3'b010, 3'b011, 3'b100, 3'b111, 3'b001, 3'b110, 3'b101, 3'b011};
        for (int gap = 1; gap <= 3; gap++)
          for (int i = 0; i < 8; i++) begin
            stat_inc_t record;
            @(posedge clk);
            record.qp = qp_t'(qp);
            {record.sent, record.resent, record.timeout} = pattern[i];
            port_stat_valid[n] <= 1'b1;
            port_stat[n]       <= record;
            for (int c = 0; c < 3; c++) if (pattern[i][2 - c]) stat_driven[n][qp][c]++;
            repeat (gap - 1) begin
              @(posedge clk);
              port_stat_valid[n] <= 1'b0;
            end
          end
        @(posedge clk);
        port_stat_valid[n] <= 1'b0;
        wait_cycles(10);
      end
      stat_read(1, 8'h77, untouched, done);
      fork
        stat_random(0, 6000);
        stat_random(1, 6000);
        stat_random(2, 6000);
        stat_random(3, 6000);
      join
      wait_cycles(100);
      for (int n = 0; n < 4; n++)
        for (int i = 0; i < 5; i++) begin
          stat_read(n, stat_qps[n][i], values, done);
          check(done, "STAT_CTRL stayed busy");
          for (int c = 0; c < 3; c++)
            check(values[c] === base[n][i][c] + 32'(stat_driven[n][stat_qps[n][i]][c] - driven_base[n][i][c]),
                  $sformatf("port %0d QP 0x%02h counter %0d read %0d, expected %0d", n, stat_qps[n][i], c, values[c],
                            base[n][i][c] + 32'(stat_driven[n][stat_qps[n][i]][c] - driven_base[n][i][c])));
        end
      // untouched QPs
      stat_read(1, 8'h77, values, done);
      check(values == untouched, "an untouched QP changed");
    end
    end_group();

    // A read while its QP takes all three counts every 54 cycles, in pairs
    // of two cycles every 12 (the most the statistics bus carries) or every
    // 6 cycles must return three equal counts, taken between the start of
    // the request and the moment it is seen done.
    for (int phase = 0; phase < 3; phase++) begin
      automatic int load = (phase == 0) ? 54 : (phase == 1) ? 12 : 6;
      automatic bit running = 1'b1;
      logic [31:0] values[3];
      logic [31:0] start_values[3];
      int          start_driven;
      int          low;
      int          high;
      if (phase == 0) begin_group("stat_read_during_increments");
      if (phase == 1) begin_group("stat_read_full_load");
      stat_read(1, 8'h33, start_values, done);
      start_driven = stat_driven[1][8'h33][0];
      fork
        begin
          stat_inc_t record;
          record.qp = 8'h33;
          {record.sent, record.resent, record.timeout} = 3'b111;
          for (int c = 0; running; c++) begin
            @(posedge clk);
            // at the frame rate the other three ports count too
            for (int n = 0; n < 4; n++)
              if (load == 54 && n != 1 && c % 54 == 10 * n) begin
                port_stat_valid[n] <= 1'b1;
                port_stat[n]       <= '{qp: 8'h34, sent: 1'b1, resent: 1'b0, timeout: 1'b0};
                stat_driven[n][8'h34][0]++;
              end else if (n != 1) begin
                port_stat_valid[n] <= 1'b0;
              end
            if (c % load == 0 || (load == 12 && c % load == 1)) begin
              port_stat_valid[1] <= 1'b1;
              port_stat[1]       <= record;
              for (int k = 0; k < 3; k++) stat_driven[1][8'h33][k]++;
            end else begin
              port_stat_valid[1] <= 1'b0;
            end
          end
          @(posedge clk);
          for (int n = 0; n < 4; n++) port_stat_valid[n] <= 1'b0;
        end
        begin
          for (int r = 0; r < 3; r++) begin
            low = stat_driven[1][8'h33][0] - start_driven;
            reg_write(STAT_CTRL, 32'h8000_0000 | (32'd1 << 8) | 32'h33);
            done = 1'b0;
            for (int i = 0; i < 20 && !done; i++) begin
              reg_read(STAT_CTRL, ctrl);
              done = !ctrl[31];
            end
            high = stat_driven[1][8'h33][0] - start_driven;
            reg_read(STAT_SENT, values[0]);
            reg_read(STAT_RESENT, values[1]);
            reg_read(STAT_TIMEOUTS, values[2]);
            for (int c = 0; c < 3; c++) values[c] = values[c] - start_values[c];
            check(done, $sformatf("STAT_CTRL stayed busy with increments at a period of %0d cycles", load));
            if (!done) break;
            check(values[0] == values[1] && values[0] == values[2],
                  $sformatf("counts %0d %0d %0d taken from different moments", values[0], values[1], values[2]));
            check(int'(values[0]) >= low && int'(values[0]) <= high,
                  $sformatf("count %0d outside the %0d to %0d driven during the request", values[0], low, high));
          end
          running = 1'b0;
        end
      join
      wait_cycles(100);
      stat_read(1, 8'h33, values, done);
      for (int c = 0; c < 3; c++)
        check(values[c] - start_values[c] == 32'(stat_driven[1][8'h33][c] - start_driven),
              $sformatf("counter %0d after the run read %0d more, expected %0d", c, values[c] - start_values[c],
                        stat_driven[1][8'h33][c] - start_driven));
      if (phase != 1) end_group();
    end

    // Every port carries two records in every 12 cycles, the second d
    // cycles after the first for d from 1 to 11, and then as many records
    // at random spacing as the rule allows. Each port counts on three QPs,
    // so records of one QP meet in every stage of the pipeline.
    begin_group("stat_max_rate");
    begin
      automatic int          qps[4][3];
      automatic logic [31:0] base[4][3][3];
      automatic int          driven_base[4][3][3];
      automatic logic [31:0] values[3];
      automatic longint      previous[4][2];   // cycles of each port's last two records
      automatic int          records = 0;
      automatic int          broken_rule = 0;
      for (int n = 0; n < 4; n++) begin
        qps[n] = '{8'h21 + n, 8'h62 + n, 8'hC3 + n};
        previous[n] = '{-100, -100};
        for (int i = 0; i < 3; i++) begin
          stat_read(n, qps[n][i], base[n][i], done);
          check(done, "STAT_CTRL stayed busy");
          for (int c = 0; c < 3; c++) driven_base[n][i][c] = stat_driven[n][qps[n][i]][c];
        end
      end

      for (int c = 0; c < 11 * 40 * 12 + 6000; c++) begin
        @(posedge clk);
        for (int n = 0; n < 4; n++) begin
          automatic bit        send;
          automatic bit        allowed = c - previous[n][1] >= 12 && c > previous[n][0];
          automatic stat_inc_t record;
          if (c < 11 * 40 * 12) begin
            send = (c % 12 == 0) || (c % 12 == c / (40 * 12) + 1);
            if (send && !allowed) broken_rule++;
          end else begin
            send = allowed && $urandom_range(0, 9) < 7;
          end
          port_stat_valid[n] <= send;
          if (send) begin
            record.qp = qp_t'(qps[n][$urandom_range(0, 2)]);
            {record.sent, record.resent, record.timeout} = 3'($urandom_range(1, 7));
            port_stat[n] <= record;
            if (record.sent)    stat_driven[n][record.qp][0]++;
            if (record.resent)  stat_driven[n][record.qp][1]++;
            if (record.timeout) stat_driven[n][record.qp][2]++;
            previous[n][1] = previous[n][0];
            previous[n][0] = c;
            records++;
          end
        end
      end
      @(posedge clk);
      for (int n = 0; n < 4; n++) port_stat_valid[n] <= 1'b0;
      check(broken_rule == 0, $sformatf("the bench sent %0d records faster than two in 12 cycles", broken_rule));
      check(records > 4 * 2 * 11 * 40, $sformatf("only %0d records sent", records));

      wait_cycles(100);
      for (int n = 0; n < 4; n++)
        for (int i = 0; i < 3; i++) begin
          stat_read(n, qps[n][i], values, done);
          check(done, "STAT_CTRL stayed busy");
          for (int c = 0; c < 3; c++) begin
            automatic logic [31:0] expected = base[n][i][c] + 32'(stat_driven[n][qps[n][i]][c] - driven_base[n][i][c]);
            check(values[c] === expected, $sformatf("port %0d QP 0x%02h counter %0d read %0d, expected %0d",
                                                    n, qps[n][i], c, values[c], expected));
          end
        end
    end
    end_group();

    // EVENT COUNTERS
    // These four groups pulse a line at most once every 54 cycles (one
    // minimum frame). The lines' own least spacings come last.
    // Line k takes k + 1 pulses, one line per cycle, so the counts tell
    // every line apart.
    begin_group("count_single");
    count_baseline();
    begin
      automatic int rounds = LINES;
      for (int r = 0; r < rounds; r++) begin
        for (int k = r; k < LINES; k++) begin
          drive_lines(LINES'(1) << k);
          drive_lines('0);
        end
        if (2 * (LINES - r) < 54) wait_cycles(54 - 2 * (LINES - r));
      end
      check_counts("after single pulses");
    end
    end_group();

    begin_group("count_same_cycle");
    count_baseline();
    drive_lines('1);
    drive_lines('0);
    check_counts("after one pulse on every line in one cycle");
    for (int i = 0; i < 3; i++) begin
      drive_lines('1);
      drive_lines('0);
      wait_cycles(52);
    end
    check_counts("after three such cycles 54 cycles apart");
    end_group();

    begin_group("count_burst_line");
    count_baseline();
    for (int k = 0; k < LINES; k++)
      for (int i = 0; i < 32; i++) begin
        drive_lines(LINES'(1) << k);
        drive_lines('0);
        wait_cycles(52);
      end
    check_counts("after 32 pulses 54 cycles apart on each line in turn");
    end_group();

    begin_group("count_burst_all");
    count_baseline();
    for (int i = 0; i < 64; i++) begin
      drive_lines('1);
      drive_lines('0);
      wait_cycles(52);
    end
    check_counts("after 64 pulses 54 cycles apart on every line together");
    begin
      // line k pulses in phase k mod 54, about 3.4 lines in every cycle
      for (int c = 0; c < 64 * 54; c++) begin
        automatic logic [LINES-1:0] mask = '0;
        for (int k = 0; k < LINES; k++) mask[k] = (k % 54) == (c % 54);
        drive_lines(mask);
      end
      drive_lines('0);
      check_counts("after 64 pulses on every line, staggered");
    end
    end_group();

    // Each run of 7,200 cycles repeats the 120-cycle meeting of the 60-cycle
    // lines with the 40-row sweep 60 times. The first run starts line k in
    // cycle k modulo its spacing, the second at random phases.
    begin_group("count_least_spacing");
    begin
      automatic int phase[LINES];
      count_baseline();
      foreach (phase[k]) phase[k] = k % least_spacing(k);
      drive_least_spacing(7200, phase);
      check_counts("after every line pulsed at its least spacing");
      foreach (phase[k]) phase[k] = $urandom_range(0, least_spacing(k) - 1);
      drive_least_spacing(7200, phase);
      check_counts("after every line pulsed at its least spacing from a random phase");
    end
    end_group();

    // READS DURING TRAFFIC
    begin_group("stat_read_during_traffic");
    stat_read_during_traffic();
    end_group();

    begin_group("count_read_during_traffic");
    count_read_during_traffic();
    end_group();

    // MDIO
    begin_group("mdio_poll");
    begin
      automatic int     first = mdio_log.size();
      automatic int     format_errors = mdio_format_errors;
      automatic int     setup_errors = mdio_setup_errors;
      automatic int     period_errors = mdc_period_errors;
      automatic int     phase_errors = mdc_phase_errors;
      wait_cycles(27000);
      check(mdio_log.size() - first >= 10, $sformatf("%0d frames in 300 us", mdio_log.size() - first));
      for (int i = first + 1; i < mdio_log.size(); i++) begin
        check(mdio_log[i].op == 2 && mdio_log[i].regnum == 1,
              $sformatf("poll frame op %0d register %0d", mdio_log[i].op, mdio_log[i].regnum));
        check(mdio_log[i].phy == (mdio_log[i - 1].phy + 1) % 4,
              $sformatf("PHY %0d polled after PHY %0d", mdio_log[i].phy, mdio_log[i - 1].phy));
        check(mdio_log[i].preamble >= 32, $sformatf("preamble of %0d bits", mdio_log[i].preamble));
        check(mdio_log[i].start - mdio_log[i - 1].start >= POLL_CYCLES - 2 && mdio_log[i].start - mdio_log[i - 1].start <= POLL_CYCLES + 2,
              $sformatf("polls %0d cycles apart, %0d expected", mdio_log[i].start - mdio_log[i - 1].start, POLL_CYCLES));
      end
      check(mdio_format_errors == format_errors, "badly formed MDIO frames");
      check(mdio_setup_errors == setup_errors, "MDIO changed on the clock edge that raised MDC");
      check(mdc_period_errors == period_errors, $sformatf("MDC period outside %0d to %0d cycles in a frame", MDC_LEAST, MDC_LEAST + 2));
      check(mdc_phase_errors == phase_errors, "MDC high or low for less than 160 ns");
    end
    end_group();

    begin_group("mdio_link");
    begin
      automatic longint start = cycle;
      wait (phy_link_up == 4'hF || cycle - start > 20000);
      check(phy_link_up == 4'hF, $sformatf("phy_link_up %b with every PHY up", phy_link_up));
      for (int n = 1; n <= 3; n += 2) begin
        automatic bit others_moved = 1'b0;
        phy_link[n] = 1'b0;
        start = cycle;
        while (phy_link_up[n] !== 1'b0 && cycle - start < 12150) begin
          @(posedge clk);
          if (phy_link_up !== (4'hF & ~(4'h1 << n)) && phy_link_up !== 4'hF) others_moved = 1'b1;
        end
        check(phy_link_up[n] === 1'b0, $sformatf("PHY %0d link down not seen within 135 us", n));
        phy_link[n] = 1'b1;
        start = cycle;
        while (phy_link_up[n] !== 1'b1 && cycle - start < 12150) begin
          @(posedge clk);
          if (phy_link_up !== (4'hF & ~(4'h1 << n)) && phy_link_up !== 4'hF) others_moved = 1'b1;
        end
        check(phy_link_up[n] === 1'b1, $sformatf("PHY %0d link up not seen within 135 us", n));
        check(!others_moved, $sformatf("another PHY's link moved with PHY %0d", n));
      end
    end
    end_group();

    begin_group("mdio_command");
    begin
      automatic int format_errors = mdio_format_errors;
      automatic int first = mdio_log.size();
      automatic bit found = 1'b0;

      // read
      phy_regs[2][3] = 16'hA5C3;
      write_rw(MDIO_CMD, (32'd1 << 11) | (32'd1 << 10) | (32'd2 << 5) | 32'd3);
      reg_read(MDIO_DATA, data);
      check(data[31] === 1'b1, "MDIO_DATA busy clear right after a start");
      for (int i = 0; i < 20 && data[31]; i++) reg_read(MDIO_DATA, data);
      check(data[31] === 1'b0, "MDIO_DATA busy for more than 130 us");
      check(data[15:0] === 16'hA5C3, $sformatf("MDIO_DATA read 0x%04h, expected 0xa5c3", data[15:0]));
      for (int i = first; i < mdio_log.size(); i++)
        if (mdio_log[i].op == 2 && mdio_log[i].phy == 2 && mdio_log[i].regnum == 3) found = 1'b1;
      check(found, "no read frame of PHY 2 register 3");
      expect_reg(MDIO_CMD, shadow[MDIO_CMD], 32'hFFFF_0FFF, "MDIO_CMD after the read (start bit clear)");

      // write
      first = mdio_log.size();
      found = 1'b0;
      write_rw(MDIO_CMD, (32'hBEEF << 16) | (32'd1 << 11) | (32'd1 << 5) | 32'd31);
      reg_read(MDIO_DATA, data);
      check(data[31] === 1'b1, "MDIO_DATA busy clear right after a write start");
      for (int i = 0; i < 20 && data[31]; i++) reg_read(MDIO_DATA, data);
      check(data[31] === 1'b0, "MDIO_DATA busy for more than 130 us");
      check(phy_regs[1][31] === 16'hBEEF, $sformatf("PHY 1 register 31 holds 0x%04h", phy_regs[1][31]));
      for (int i = first; i < mdio_log.size(); i++)
        if (mdio_log[i].op == 1 && mdio_log[i].phy == 1 && mdio_log[i].regnum == 31 && mdio_log[i].data == 'hBEEF) found = 1'b1;
      check(found, "no write frame of 0xbeef to PHY 1 register 31");
      expect_reg(MDIO_CMD, shadow[MDIO_CMD], 32'hFFFF_0FFF, "MDIO_CMD after the write (start bit clear)");

      // an address with no PHY reads the pull-up
      write_rw(MDIO_CMD, (32'd1 << 11) | (32'd1 << 10) | (32'd7 << 5) | 32'd2);
      reg_read(MDIO_DATA, data);
      for (int i = 0; i < 20 && data[31]; i++) reg_read(MDIO_DATA, data);
      check(data[31] === 1'b0 && data[15:0] === 16'hFFFF, $sformatf("MDIO_DATA 0x%08h from an absent PHY", data));

      // polling goes on
      first = mdio_log.size();
      wait_cycles(6000);
      found = 1'b0;
      for (int i = first; i < mdio_log.size(); i++)
        if (mdio_log[i].op == 2 && mdio_log[i].regnum == 1) found = 1'b1;
      check(found, "no poll within 66 us after the commands");
      check(mdio_format_errors == format_errors, "badly formed MDIO frames around the commands");
      write_rw(MDIO_CMD, 0);
    end
    end_group();

    // RESETS
    // The unit is reset in the middle of an SPI write, with an interrupt
    // asserted and a QP access waiting, and then with a whole write frame
    // inside the reset.
    begin_group("reset_mid_traffic");
    begin
      automatic int  reset_errors = 0;
      automatic int  first;
      write_rw(LED, 32'h1A);
      write_rw(port_reg(0, PORT_UDP), 32'h1234);
      write_rw(IRQ_ENABLE, 32'h1FF);
      // link_down returns high, its level after a reset of the whole core
      irq_trigger(2);
      irq_trigger(2);
      check(irq_n === 1'b0, "irq_n high before the reset");
      ready_delay[2] = -1;
      reg_write(QPA_CTRL, 32'h8000_0000 | qpa_ctrl_word(2, 0, 8'h01, 0, 1'b0));
      check(qpa_valid[2] === 1'b1, "no QP access waiting before the reset");
      fork
        write_rw(LED, 32'h15);
        begin
          wait_cycles(270);
          @(posedge clk) rst <= 1'b1;
          @(posedge clk);
          repeat (16) begin
            @(posedge clk);
            if (irq_n !== 1'b1 || qpa_valid !== 4'h0) reset_errors++;
          end
          rst <= 1'b0;
        end
      join
      check(reset_errors == 0, "irq_n low or qpa_valid high during the reset");

      @(posedge clk) rst <= 1'b1;
      fork
        write_rw(LED, 32'h1F);
        begin
          @(posedge clk);
          while (!spi_cs_n) begin
            @(posedge clk);
            if (irq_n !== 1'b1 || qpa_valid !== 4'h0) reset_errors++;
          end
        end
      join
      @(posedge clk) rst <= 1'b0;
      check(reset_errors == 0, "irq_n low or qpa_valid high during the long reset");
      ready_delay[2] = 4;
      wait_cycles(10);
      check_reset_values("after resets in mid-traffic");
      first = mdio_log.size();
      wait_cycles(6000);
      check(mdio_log.size() > first, "no MDIO poll within 66 us after the reset");
    end
    end_group();

    // An access, an event and a statistics increment in the first cycle
    // after the reset ends. Counts are compared with a read after an
    // earlier reset, so they hold whether or not a reset clears them.
    begin_group("reset_first_cycle");
    begin
      logic [31:0] count_before;
      logic [31:0] stat_before[3];
      logic [31:0] stat_after[3];
      for (int i = 0; i < 3; i++) begin
        @(posedge clk) rst <= 1'b1;
        wait_cycles(10);
        fork
          @(posedge clk) rst <= 1'b0;
          reg_read(ID, data);
        join
        check_equal(data, ID_VALUE, $sformatf("ID read in the first cycle after reset %0d", i));
      end

      @(posedge clk) rst <= 1'b1;
      wait_cycles(10);
      fork
        @(posedge clk) rst <= 1'b0;
        reg_write(LED, 32'h13);
      join
      expect_reg(LED, 32'h13, '1, "LED written in the first cycle after a reset");

      reg_read(count_reg(100), count_before);
      stat_read(2, 8'h99, stat_before, done);
      @(posedge clk) rst <= 1'b1;
      wait_cycles(10);
      @(posedge clk);
      rst <= 1'b0;
      event_lines[100] <= 1'b1;
      port_stat_valid[2] <= 1'b1;
      port_stat[2] <= '{qp: 8'h99, sent: 1'b1, resent: 1'b0, timeout: 1'b1};
      @(posedge clk);
      event_lines[100] <= 1'b0;
      port_stat_valid[2] <= 1'b0;
      wait_cycles(1000);
      expect_reg(count_reg(100), count_before + 1, '1, "COUNT 100 after a pulse in the first cycle after a reset");
      stat_read(2, 8'h99, stat_after, done);
      check(stat_after[0] == stat_before[0] + 1 && stat_after[1] == stat_before[1] &&
            stat_after[2] == stat_before[2] + 1,
            $sformatf("statistics %0d %0d %0d after an increment in the first cycle, %0d %0d %0d before",
                      stat_after[0], stat_after[1], stat_after[2], stat_before[0], stat_before[1], stat_before[2]));
    end
    end_group();

    $display("%0d groups, %0d failed", groups_run, groups_failed);
    if (groups_failed == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL watchdog: the bench did not finish in 200 ms of simulated time");
    $finish;
  end

endmodule
