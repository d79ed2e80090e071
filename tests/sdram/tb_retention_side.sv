// Bring-up testbench of one retention side against the SDRAM model.
`timescale 1ns / 1ps

module tb_retention_side;
  import slice_pkg::*;

  import "DPI-C" function int tb_model_failures();

  // CLOCKS
  // The read-capture clock is 135 degrees behind sdram_clk, as the PLL gives it.
  logic clk = 1'b0, sdram_clk = 1'b0, sdram_clk_shift = 1'b0;

  always #5.556 clk = ~clk;
  always #3.75  sdram_clk = ~sdram_clk;
  initial begin
    #2.1875;
    forever #3.75 sdram_clk_shift = ~sdram_clk_shift;
  end

  // DUT
  logic                   rst, sdram_rst;
  logic [1:0][63:0]       rwr_data;
  logic [1:0][7:0]        rwr_keep;
  logic [1:0]             rwr_sop, rwr_eop, rwr_valid, rwr_ready, rwr_space_ok;
  logic [1:0][SLOT_W-1:0] rwr_slot;
  logic [1:0]             rrq_valid, rrq_ready;
  logic [1:0][SLOT_W-1:0] rrq_slot;
  logic [1:0][63:0]       rrd_data;
  logic [1:0][7:0]        rrd_keep;
  logic [1:0]             rrd_sop, rrd_eop, rrd_valid, rrd_ready;
  logic                   retention_lost;
  logic [3:0]             events;
  logic                   sd_clk, sd_cke, sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n;
  logic [1:0]             sd_ba;
  logic [11:0]            sd_a;
  logic [3:0]             sd_dqm;
  wire  [31:0]            sd_dq;

  retention_side dut (.*);

  sdram_model #(.SIDE(0)) u_sdram (
    .clk (sd_clk), .cke (sd_cke), .cs_n (sd_cs_n), .ras_n (sd_ras_n), .cas_n (sd_cas_n),
    .we_n (sd_we_n), .ba (sd_ba), .a (sd_a), .dqm (sd_dqm), .dq (sd_dq),
    .controller_reset (sdram_rst)
  );

  // SCOREBOARD
  int errors = 0;

  task automatic error(input string message);
    $display("%0t ERROR: %s", $realtime, message);
    errors++;
  endtask

  function automatic logic [63:0] payload_beat(int port, int slot, int seed, int beat);
    logic [63:0] x;
    x = {32'(seed) ^ 32'h9E37_79B9, 32'(slot * 4 + port) ^ 32'(beat * 32'h0100_0193)};
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    return x ^ (x << 17);
  endfunction

  function automatic logic [127:0] header_of(int port, int slot, int seed, int length);
    slot_hdr_t h;
    h        = '0;
    h.magic  = SLOT_MAGIC;
    h.qp     = 8'(seed);
    h.psn    = 24'(slot * 2 + port);
    h.msg    = 16'(seed >> 8);
    h.offset = 24'(seed * 3);
    h.len    = 11'(length);
    h.first  = seed[0];
    h.last   = seed[1];
    h.sum    = 16'(seed * 7);
    return {14'd0, h};
  endfunction

  // what each slot holds, as the testbench wrote it
  int slot_len  [2][int];
  int slot_seed [2][int];

  // expected frames in request order: length 0 means a frame without slot data
  int  expect_slot [2][$];
  int  expect_len  [2][$];
  int  expect_seed [2][$];
  bit  expect_any  [2][$];     // in flight across an SDRAM reset, any whole frame is accepted
  int  frames_seen [2];
  int  lost_seen   [2];
  realtime asked_at [2][$];
  realtime latency_max [2];

  // HANDSHAKE
  // The testbench drives and samples at the falling edge, away from the
  // rising edge at which the unit takes its inputs.
  task automatic wait_accept(ref logic [1:0] ready, input int port);
    bit taken;
    do begin
      taken = ready[port];
      @(negedge clk);
    end while (!taken);
  endtask

  // WRITE DRIVER
  task automatic write_slot(int port, int slot, int length, int seed, bit hold_after_sop = 0,
                            int extra_beats = 0);
    logic [127:0] header;
    int           beats;

    header = header_of(port, slot, seed, length);
    beats  = 2 + (length + 7) / 8 + extra_beats;
    @(negedge clk);
    while (!rwr_space_ok[port]) @(negedge clk);
    for (int beat = 0; beat < beats; beat++) begin
      rwr_valid[port] <= 1'b1;
      rwr_sop[port]   <= beat == 0;
      rwr_eop[port]   <= beat == beats - 1;
      rwr_slot[port]  <= SLOT_W'(slot);
      rwr_keep[port]  <= 8'hFF;
      rwr_data[port]  <= beat == 0 ? header[63:0] : beat == 1 ? header[127:64]
                                   : payload_beat(port, slot, seed, beat - 2);
      wait_accept(rwr_ready, port);
      if (beat == 0) begin
        slot_len[port][slot]  = length;
        slot_seed[port][slot] = seed;
        if (hold_after_sop) begin
          rwr_valid[port] <= 1'b0;
          request(port, slot);
          repeat (3) @(negedge clk);
        end
      end
    end
    rwr_valid[port] <= 1'b0;
    rwr_sop[port]   <= 1'b0;
    rwr_eop[port]   <= 1'b0;
  endtask

  // READ REQUESTS
  task automatic request(int port, int slot, bit any = 0);
    @(negedge clk);
    rrq_valid[port] <= 1'b1;
    rrq_slot[port]  <= SLOT_W'(slot);
    wait_accept(rrq_ready, port);
    rrq_valid[port] <= 1'b0;
    expect_slot[port].push_back(slot);
    expect_any[port].push_back(any);
    asked_at[port].push_back($realtime);
    if (slot_len[port].exists(slot)) begin
      expect_len[port].push_back(slot_len[port][slot]);
      expect_seed[port].push_back(slot_seed[port][slot]);
    end else begin
      expect_len[port].push_back(0);
      expect_seed[port].push_back(0);
    end
  endtask

  // READ CHECKER
  bit ready_random = 1'b1;

  for (genvar port = 0; port < 2; port++) begin : g_check
    int beat_index = 0, length = 0, seed = 0, slot = 0, beats = 0;
    bit any = 0;
    logic [127:0] header;

    always @(negedge clk) rrd_ready[port] <= ready_random ? ($urandom_range(0, 9) < 7) : 1'b1;

    always @(posedge clk) begin
      if (rst) begin
        beat_index = 0;
      end else if (rrd_valid[port] && rrd_ready[port]) begin
        if (beat_index == 0) begin
          if (!rrd_sop[port]) error($sformatf("port %0d: frame without sop", port));
          if (expect_slot[port].size() == 0) begin
            error($sformatf("port %0d: frame nobody asked for", port));
          end else begin
            realtime waited;
            slot   = expect_slot[port].pop_front();
            length = expect_len[port].pop_front();
            seed   = expect_seed[port].pop_front();
            any    = expect_any[port].pop_front();
            waited = $realtime - asked_at[port].pop_front();
            if (waited > latency_max[port]) latency_max[port] = waited;
          end
          header = header_of(port, slot, seed, length);
        end else if (rrd_sop[port]) begin
          error($sformatf("port %0d: sop inside a frame", port));
        end

        if (beat_index == 1) begin
          slot_hdr_t seen;
          seen  = slot_hdr_t'({rrd_data[port][49:0], 64'd0});
          beats = (seen.len == 0 || seen.len > 11'(MAX_PAYLOAD)) ? 2 : 2 + (int'(seen.len) + 7) / 8;
          if (any) length = int'(seen.len);
          else if (length == 0) beats = 2;
        end

        // contents
        if (!any && length != 0) begin
          logic [63:0] want;
          want = beat_index == 0 ? header[63:0] : beat_index == 1 ? header[127:64]
                                 : payload_beat(port, slot, seed, beat_index - 2);
          if (rrd_data[port] !== want)
            error($sformatf("port %0d slot %0d beat %0d: %h, expected %h", port, slot, beat_index,
                            rrd_data[port], want));
        end
        if (!any && length == 0 && beat_index == 0 && rrd_data[port][7:0] == SLOT_MAGIC)
          error($sformatf("port %0d slot %0d: unwritten slot read with a good magic", port, slot));

        // framing
        if (beat_index >= 1) begin
          logic last;
          logic [7:0] keep_want;
          last      = beat_index == beats - 1;
          keep_want = (last && beat_index >= 2) ? 8'hFF >> (7 - ((length - 1) % 8)) : 8'hFF;
          if (rrd_eop[port] !== last)
            error($sformatf("port %0d slot %0d beat %0d: eop %b", port, slot, beat_index, rrd_eop[port]));
          if (rrd_keep[port] !== keep_want)
            error($sformatf("port %0d slot %0d beat %0d: keep %h, expected %h", port, slot, beat_index,
                            rrd_keep[port], keep_want));
        end else if (rrd_eop[port]) begin
          error($sformatf("port %0d: eop on the first beat", port));
        end

        if (rrd_eop[port]) begin
          beat_index = 0;
          frames_seen[port]++;
          if (beats == 2) lost_seen[port]++;
        end else begin
          beat_index++;
        end
      end
    end
  end

  int event_count [4];

  always @(posedge clk) for (int i = 0; i < 4; i++) if (events[i]) event_count[i]++;

  // CONTROLLER EVENTS
  // A load of a new operation's address in the clock of a burst's last
  // column pushes that burst's write-back a clock later.
  int sdram_cycle = 0;
  int late_writebacks = 0;
  int clear_rise = -1, clear_fall = -1;
  logic [1:0] clear_before = '0;

  always @(posedge sdram_clk) begin
    sdram_cycle++;
    if (!sdram_rst && dut.u_ctrl.writeback_late) late_writebacks++;
    if (dut.port_clear[0] && !clear_before[0]) clear_rise = sdram_cycle;
    if (!dut.port_clear[0] && clear_before[0]) clear_fall = sdram_cycle;
    clear_before = dut.port_clear;
  end

  // HELPERS
  task automatic drain(int limit_us = 2000);
    int waited = 0;
    while ((expect_slot[0].size() != 0 || expect_slot[1].size() != 0 ||
            g_check[0].beat_index != 0 || g_check[1].beat_index != 0) && waited < limit_us * 90) begin
      @(posedge clk);
      waited++;
    end
    repeat (4) @(posedge clk);
    if (waited >= limit_us * 90) error($sformatf("reads not answered: %0d and %0d left",
                                                  expect_slot[0].size(), expect_slot[1].size()));
  endtask

  task automatic wait_ready();
    int waited = 0;
    while (!dut.u_ctrl.ready && waited < 400_000) begin
      @(posedge sdram_clk);
      waited++;
    end
    if (!dut.u_ctrl.ready) error("controller never became ready");
  endtask

  int slot_pool [2][$];

  function automatic int fresh_slot(int port);
    int index;
    index = $urandom_range(0, slot_pool[port].size() - 1);
    fresh_slot = slot_pool[port][index];
    slot_pool[port].delete(index);
  endfunction

  function automatic int random_length();
    case ($urandom_range(0, 3))
      0:       return 1024;
      1:       return $urandom_range(1, 16);
      default: return $urandom_range(1, 1024);
    endcase
  endfunction

  // A LOAD MEETS A WRITE-BACK
  // Port 0 writes full slots, each in 8 write bursts and a short one, while
  // port 1 asks for one read at a time from an idle read state, each after
  // a wait one core clock longer than the last, so that some of its loads
  // fall in the clock of a write burst's last column. Every slot is then
  // read back.
  int case_slots [2][$];
  int case_read_at;

  task automatic load_meets_writeback();
    int late_start;
    late_start = late_writebacks;
    for (int n = 0; n < 24; n++) begin
      case_slots[1].push_back(fresh_slot(1));
      write_slot(1, case_slots[1][n], random_length(), $urandom);
    end
    drain();
    fork
      for (int n = 0; n < 120; n++) begin
        case_slots[0].push_back(fresh_slot(0));
        write_slot(0, case_slots[0][n], 1024, $urandom);
      end
      for (int n = 0; n < 200; n++) begin
        while (expect_slot[1].size() != 0 || g_check[1].beat_index != 0) @(posedge clk);
        repeat (20 + n % 50) @(posedge clk);
        request(1, case_slots[1][n % 24]);
      end
    join
    foreach (case_slots[0][i]) request(0, case_slots[0][i]);
    drain();
    $display("%0t load and write-back in one clock: %0d times", $realtime, late_writebacks - late_start);
    if (late_writebacks == late_start) error("no load fell in the clock of a burst's write-back");
  endtask

  // A PORT CLEARED WITH A READ IN FLIGHT
  // A core reset of three core clocks, the shortest that its reset
  // synchronizer gives, is raised just after a READ of port 0 leaves the
  // controller, so the port is cleared before that word comes back. Nothing
  // of the cut frame may reach either port afterwards.
  task automatic clear_with_read_in_flight(int other_slot);
    int slot, rise, fall, seen_before [2];
    slot = fresh_slot(0);
    write_slot(0, slot, 1024, $urandom);
    drain();
    clear_rise = -1;
    clear_fall = -1;
    fork
      request(0, slot);
      begin
        @(posedge sdram_clk);
        while (!(dut.u_ctrl.tag_issue.valid && dut.u_ctrl.tag_issue.port == 1'b0 && !dut.u_ctrl.tag_issue.header))
          @(posedge sdram_clk);
        case_read_at = sdram_cycle;
        #1 rst = 1'b1;
        for (int p = 0; p < 2; p++) begin
          expect_slot[p].delete(); expect_len[p].delete(); expect_seed[p].delete(); expect_any[p].delete();
          seen_before[p] = frames_seen[p];
        end
        repeat (3) @(negedge clk);
        rst = 1'b0;
      end
    join
    wait (clear_fall > 0);
    rise = clear_rise;
    fall = clear_fall;
    $display("%0t port cleared with a read in flight: READ in cycle %0d, port_clear from %0d to %0d, read latency %0d, word due in %0d",
             $realtime, case_read_at, rise, fall, dut.u_ctrl.read_latency, case_read_at + dut.u_ctrl.read_latency + 1);
    if (rise < 0 || rise > case_read_at + dut.u_ctrl.read_latency)
      error("the port was not cleared while its READ was in flight");
    repeat (400) @(posedge clk);
    if (frames_seen[0] != seen_before[0] || frames_seen[1] != seen_before[1] ||
        g_check[0].beat_index != 0 || g_check[1].beat_index != 0)
      error("data of the cleared read came out after the clear");
    write_slot(0, slot, 200, $urandom);
    request(0, slot);
    write_slot(1, other_slot, 300, $urandom);
    request(1, other_slot);
    drain();
  endtask

  // The later cases run in a process of their own, because Verilator
  // splits a long initial block into functions that lose track of a fork.
  event later_cases, later_cases_done;
  int   other_slot;

  initial begin
    @(later_cases);
    load_meets_writeback();
    clear_with_read_in_flight(other_slot);
    -> later_cases_done;
  end

  // TESTS
  initial begin : main
    int written [2][$];
    int slot;
    realtime start, stop;

    rst = 1'b1;
    sdram_rst = 1'b1;
    rwr_valid = '0; rwr_sop = '0; rwr_eop = '0; rwr_data = '0; rwr_keep = '0; rwr_slot = '0;
    rrq_valid = '0; rrq_slot = '0;
    for (int p = 0; p < 2; p++)
      for (int s = 0; s < 400; s++) slot_pool[p].push_back(s * 37 % (BLOCKS * 16));

    repeat (10) @(posedge clk);
    @(posedge sdram_clk) sdram_rst <= 1'b0;
    @(posedge clk) rst <= 1'b0;
    wait_ready();
    $display("%0t ready, read latency %0d", $realtime, dut.u_ctrl.read_latency);

    // slots of every length, written then read back on both ports at once
    fork
      for (int n = 0; n < 60; n++) begin
        automatic int slot = fresh_slot(0);
        write_slot(0, slot, random_length(), $urandom);
        written[0].push_back(slot);
      end
      for (int n = 0; n < 60; n++) begin
        automatic int slot = fresh_slot(1);
        write_slot(1, slot, random_length(), $urandom);
        written[1].push_back(slot);
      end
    join
    if (retention_lost) error("retention_lost still high after writes");
    fork
      foreach (written[0][i]) request(0, written[0][i]);
      foreach (written[1][i]) request(1, written[1][i]);
    join
    drain();
    $display("%0t basic: %0d and %0d frames", $realtime, frames_seen[0], frames_seen[1]);

    // a whole block of full slots, and the last slot of the region, so that
    // any overlap between neighbouring slots shows
    for (int n = 0; n < 32; n++) write_slot(n / 16, 16 * 700 + n % 16, 1024, $urandom);
    write_slot(0, BLOCKS * 16 - 1, 1024, $urandom);
    write_slot(1, BLOCKS * 16 - 1, 1024, $urandom);
    for (int n = 0; n < 32; n++) request(n / 16, 16 * 700 + n % 16);
    request(0, BLOCKS * 16 - 1);
    request(1, BLOCKS * 16 - 1);
    drain();

    // a packet longer than a slot leaves the next slot alone
    write_slot(0, 16 * 701 + 1, 1024, 77);
    write_slot(0, 16 * 701, 1024, 78, 1'b0, 12);
    request(0, 16 * 701);
    request(0, 16 * 701 + 1);
    drain();

    // a read of a slot whose write has just started returns the new data
    for (int n = 0; n < 6; n++) begin
      slot = written[n % 2][n];
      write_slot(n % 2, slot, random_length(), $urandom, 1'b1);
    end
    fork
      begin
        automatic int slot = written[0][10];
        write_slot(0, fresh_slot(0), 1024, $urandom);
        write_slot(0, fresh_slot(0), 1024, $urandom);
        write_slot(0, slot, 1000, $urandom, 1'b1);
      end
      begin
        automatic int slot = written[1][11];
        write_slot(1, slot, 900, $urandom, 1'b1);
        request(1, slot);
      end
    join
    drain();
    if (event_count[0] == 0 || event_count[1] == 0) error("no read-after-write event");

    // a slot that was never written
    request(0, 15999);
    request(1, 15998);
    drain();
    if (event_count[2] < 2) error("no lost-frame events");

    // both ports writing and reading full slots at once, ready always high
    for (int n = 0; n < 30; n++) begin
      write_slot(0, written[0][n], 1024, $urandom);
      write_slot(1, written[1][n], 1024, $urandom);
    end
    ready_random = 1'b0;
    latency_max = '{0.0, 0.0};
    start = $realtime;
    fork
      for (int n = 0; n < 30; n++) write_slot(0, fresh_slot(0), 1024, $urandom);
      for (int n = 0; n < 30; n++) write_slot(1, fresh_slot(1), 1024, $urandom);
      for (int n = 0; n < 30; n++) request(0, written[0][n]);
      for (int n = 0; n < 30; n++) request(1, written[1][n]);
    join
    drain();
    stop = $realtime;
    $display("%0t full load: %0.2f Gb/s of slot data, longest wait for a header %0.0f and %0.0f ns",
             $realtime, 4 * 30 * 1040 * 8.0 / (stop - start), latency_max[0], latency_max[1]);
    ready_random = 1'b1;

    // one port's lone reads while both ports write and the other port reads
    latency_max = '{0.0, 0.0};
    fork
      for (int n = 0; n < 24; n++) write_slot(0, fresh_slot(0), 1024, $urandom);
      for (int n = 0; n < 24; n++) write_slot(1, fresh_slot(1), 1024, $urandom);
      for (int n = 0; n < 24; n++) request(1, written[1][n]);
      for (int n = 0; n < 8; n++) begin
        repeat ($urandom_range(900, 1400)) @(posedge clk);
        request(0, written[0][n]);
      end
    join
    drain();
    $display("%0t lone reads under load: longest wait for a header %0.0f ns", $realtime, latency_max[0]);
    if (latency_max[0] > 700.0) error("a lone read waited longer than 0.7 us for its header");

    // SDRAM reset in mid-traffic
    fork
      for (int n = 0; n < 12; n++) request(0, written[0][n], 1'b1);
      for (int n = 0; n < 12; n++) request(1, written[1][n], 1'b1);
      begin
        repeat (400) @(posedge sdram_clk);
        sdram_rst <= 1'b1;
        repeat (50) @(posedge sdram_clk);
        sdram_rst <= 1'b0;
      end
    join
    repeat (20) @(posedge clk);
    if (!retention_lost) error("retention_lost low after an SDRAM reset");
    drain();
    wait_ready();
    write_slot(0, written[0][0], 64, $urandom);
    repeat (3) @(posedge clk);
    if (retention_lost) error("retention_lost still high after the first write");
    request(0, written[0][0]);
    drain();
    $display("%0t after SDRAM reset: %0d stand-in frames", $realtime, lost_seen[0] + lost_seen[1]);

    // core reset in mid-traffic, with a request held through its release
    fork
      for (int n = 0; n < 8; n++) write_slot(1, written[1][n], random_length(), $urandom);
      begin
        repeat (300) @(posedge clk);
        rst <= 1'b1;
      end
    join_any
    disable fork;
    rwr_valid <= '0;
    repeat (20) @(posedge clk);
    expect_slot[0].delete(); expect_len[0].delete(); expect_seed[0].delete(); expect_any[0].delete();
    expect_slot[1].delete(); expect_len[1].delete(); expect_seed[1].delete(); expect_any[1].delete();
    @(negedge clk);
    rrq_valid[0] <= 1'b1;
    rrq_slot[0]  <= SLOT_W'(written[0][0]);
    if (rrq_ready !== 2'b00 || rwr_ready !== 2'b00) error("ready while the core side is in reset");
    rst <= 1'b0;
    @(negedge clk);
    wait_accept(rrq_ready, 0);
    rrq_valid[0] <= 1'b0;
    expect_slot[0].push_back(written[0][0]);
    expect_len[0].push_back(slot_len[0][written[0][0]]);
    expect_seed[0].push_back(slot_seed[0][written[0][0]]);
    expect_any[0].push_back(1'b0);
    drain();
    for (int n = 0; n < 8; n++) begin
      write_slot(1, written[1][n], random_length(), $urandom);
      request(1, written[1][n]);
    end
    drain();

    other_slot = written[1][0];
    -> later_cases;
    @(later_cases_done);

    $display("%0t events: held %0d %0d, lost %0d, calibration %0d", $realtime,
             event_count[0], event_count[1], event_count[2], event_count[3]);
    errors += tb_model_failures();
    if (errors == 0) $display("PASS: %0d and %0d frames", frames_seen[0], frames_seen[1]);
    else             $display("FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #30ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
