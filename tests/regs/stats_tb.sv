// Testbench of one statistics pair and one event column, with their RAM and read checks armed.
`timescale 1ns/1ps

module stats_tb;
  import slice_pkg::*;

  // CLOCK AND RESET
  logic   clk = 1'b0;
  logic   rst = 1'b1;
  longint cycle = 0;

  always #5.556 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // STATISTICS PAIR
  logic [1:0]      inc_valid = '0;
  stat_inc_t [1:0] inc = '0;
  logic            read_start = 1'b0;
  logic            read_port = 1'b0;
  qp_t             read_qp = '0;
  logic            read_done;
  logic [71:0]     read_data;

  stats dut (
    .clk        (clk),
    .rst        (rst),
    .inc_valid  (inc_valid),
    .inc        (inc),
    .read_start (read_start),
    .read_port  (read_port),
    .read_qp    (read_qp),
    .read_done  (read_done),
    .read_data  (read_data)
  );

  // EVENT COLUMN
  localparam int ROWS = 12;
  logic [ROWS-1:0] column_events = '0;
  logic            capture_clear = 1'b0;
  logic            capture_arm = 1'b0;
  logic [3:0]      capture_row = '0;
  logic [31:0]     captured;

  event_column #(.ROWS(ROWS), .WIDTHS({ROWS{3'd4}})) u_column (
    .clk           (clk),
    .rst           (rst),
    .events        (column_events),
    .capture_clear (capture_clear),
    .capture_arm   (capture_arm),
    .capture_row   (capture_row),
    .captured      (captured)
  );

  // CHECKS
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
      if (group_errors <= 8) $display("  %s: %s (cycle %0d)", group_name, what, cycle);
    end
  endfunction

  // RECORD MODEL
  // Every record of a QP leaves its three counts in a history, so that a
  // read can be matched exactly against the states that QP went through.
  typedef logic [2:0][23:0] counts_t;               // timeouts, resent, sent

  counts_t counts[2][256];
  counts_t history[2][256][$];
  longint  history_cycle[2][256][$];

  function automatic void count_record(int port, stat_inc_t record);
    counts_t now = counts[port][record.qp];
    if (record.sent)    now[0]++;
    if (record.resent)  now[1]++;
    if (record.timeout) now[2]++;
    counts[port][record.qp] = now;
    history[port][record.qp].push_back(now);
    history_cycle[port][record.qp].push_back(cycle);
  endfunction

  // TRAFFIC
  // Mode 0 keeps the rule of two records in any 12 cycles per port, mode 1
  // sends a record on every cycle and port. Each port counts on its own
  // few QPs, so records of one QP meet in every stage of the RAM pipeline.
  int     mode = 0;
  bit     traffic_on = 1'b0;
  int     port_qps[2][4] = '{'{3, 17, 200, 255}, '{3, 18, 201, 0}};
  int     qp_count = 4;
  longint previous[2][2];
  int     broken_rule = 0;
  longint seen_at[2][2] = '{'{-100, -100}, '{-100, -100}};

  // The rule is checked again on the records as the unit takes them.
  always @(posedge clk)
    for (int p = 0; p < 2; p++)
      if (inc_valid[p]) begin
        if (mode == 0 && cycle - seen_at[p][1] < 12) broken_rule++;
        seen_at[p][1] = seen_at[p][0];
        seen_at[p][0] = cycle;
      end

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      automatic bit        send = 1'b0;
      automatic stat_inc_t record;
      if (traffic_on) begin
        if (mode == 0) send = cycle - previous[p][1] >= 12 && cycle > previous[p][0] && $urandom_range(0, 9) < 7;
        else           send = 1'b1;
      end
      inc_valid[p] <= send;
      if (send) begin
        record.qp = qp_t'(port_qps[p][$urandom_range(0, qp_count - 1)]);
        {record.sent, record.resent, record.timeout} = 3'($urandom_range(1, 7));
        inc[p] <= record;
        count_record(p, record);
        previous[p][1] = previous[p][0];
        previous[p][0] = cycle;
      end
    end
  end

  // READS
  // A read must be done at most 5 cycles after its start, and its word must
  // be a state its QP went through: not older than the records sent
  // `settle` cycles before the start, and not newer than the done.
  int longest_read = 0;

  task automatic read_check(int port, int qp, int settle);
    longint  start;
    int      age = 1;                           // cycles from the start to the done seen
    counts_t seen;
    bit      found = 1'b0;
    @(posedge clk);
    read_port  <= 1'(port);
    read_qp    <= qp_t'(qp);
    read_start <= 1'b1;
    start = cycle;
    @(posedge clk);
    read_start <= 1'b0;
    while (!read_done && age < 100) begin
      @(posedge clk);
      age++;
    end
    if (age > longest_read) longest_read = age;
    check(read_done, $sformatf("read of port %0d QP %0d never done", port, qp));
    check(age <= 5, $sformatf("read of port %0d QP %0d done %0d cycles after its start", port, qp, age));
    seen = read_data;
    if (history[port][qp].size() == 0) begin
      found = seen == '0;
    end else begin
      if (settle < 0 || history_cycle[port][qp][0] > start - settle) found = seen == '0;
      for (int i = history[port][qp].size() - 1; i >= 0 && !found; i--) begin
        if (history_cycle[port][qp][i] >= cycle) continue;
        found = seen == history[port][qp][i];
        if (settle >= 0 && history_cycle[port][qp][i] < start - settle) break;
      end
    end
    check(found, $sformatf("read of port %0d QP %0d gave %0d %0d %0d, not a state of the QP", port, qp,
                           seen[0], seen[1], seen[2]));
  endtask

  // COLUMN
  int column_driven[ROWS];

  task automatic column_run(int cycles);
    for (int c = 0; c < cycles; c++) begin
      automatic logic [ROWS-1:0] pulses = '0;
      for (int r = 0; r < ROWS; r++) begin
        pulses[r] = $urandom_range(0, 3) == 0;
        if (pulses[r]) column_driven[r]++;
      end
      @(posedge clk);
      column_events <= pulses;
    end
    @(posedge clk);
    column_events <= '0;
  endtask

  task automatic column_read(int row, output logic [31:0] value);
    @(posedge clk);
    capture_clear <= 1'b1;
    capture_arm   <= 1'b1;
    capture_row   <= 4'(row);
    @(posedge clk);
    capture_clear <= 1'b0;
    capture_arm   <= 1'b0;
    repeat (ROWS + 6) @(posedge clk);
    value = captured;
  endtask

  // TEST SEQUENCE
  initial begin
    foreach (previous[p]) previous[p] = '{-100, -100};
    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (10) @(posedge clk);

    begin_group("stat_rule_rate_reads");
    mode = 0;
    traffic_on = 1'b1;
    for (int r = 0; r < 400; r++) begin
      repeat ($urandom_range(5, 60)) @(posedge clk);
      read_check($urandom_range(0, 1), port_qps[0][$urandom_range(0, qp_count - 1)], 16);
    end
    traffic_on = 1'b0;
    repeat (20) @(posedge clk);
    check(broken_rule == 0, $sformatf("the bench sent %0d records faster than two in 12 cycles", broken_rule));
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < qp_count; i++) begin
        automatic int qp = port_qps[p][i];
        read_check(p, qp, 0);
      end
    end_group();

    begin_group("stat_every_cycle_reads");
    mode = 1;
    traffic_on = 1'b1;
    for (int r = 0; r < 400; r++) begin
      qp_count = (r % 40 < 20) ? 1 : (r % 40 < 30) ? 2 : 4;
      repeat ($urandom_range(3, 30)) @(posedge clk);
      read_check($urandom_range(0, 1), port_qps[$urandom_range(0, 1)][0], -1);
    end
    traffic_on = 1'b0;
    qp_count = 4;
    repeat (40) @(posedge clk);
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < qp_count; i++) read_check(p, port_qps[p][i], 0);
    end_group();

    begin_group("column_counts");
    begin
      automatic logic [31:0] value;
      column_run(2000);
      repeat (ROWS + 6) @(posedge clk);
      for (int r = 0; r < ROWS; r++) begin
        column_read(r, value);
        check(value == 32'(column_driven[r]), $sformatf("row %0d read %0d, expected %0d", r, value, column_driven[r]));
      end
    end
    end_group();

    $display("longest read %0d cycles", longest_read);
    $display("%0d groups, %0d failed", groups_run, groups_failed);
    if (groups_failed == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL watchdog: the bench did not finish in 5 ms of simulated time");
    $finish;
  end

endmodule
