module stages_tb;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #5 clk = !clk;
  end

  logic hold_done, receive_done;
  int   hold_errors, receive_errors;

  stage_check #(.DEPTH(1), .WIDTH(5)) hold (
    .clk, .done(hold_done), .errors(hold_errors)
  );

  stage_check #(.DEPTH(2), .WIDTH(8)) receive (
    .clk, .done(receive_done), .errors(receive_errors)
  );

  initial begin
    wait (hold_done && receive_done);
    $display("%s", hold_errors + receive_errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule

// verilator lint_off DECLFILENAME
module stage_check #(
  parameter int DEPTH = 1,             // 1 for hold_stage, 2 for receive_stage
  parameter int WIDTH = 8,
  parameter int RANDOM_CYCLES = 200000
) (
  input  logic clk,
  output logic done,
  output int   errors
);

  localparam string NAME = DEPTH == 1 ? "hold_stage" : "receive_stage";

  logic             rst = 1'b1;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  if (DEPTH == 1) begin : g_hold
    hold_stage #(.WIDTH(WIDTH)) dut (.*);
  end else begin : g_receive
    receive_stage #(.WIDTH(WIDTH)) dut (.*);
  end

  // SCOREBOARD
  logic [WIDTH-1:0] held[$];         // taken at the input, not yet out
  logic [WIDTH-1:0] last_out;
  logic             given_since_reset = 1'b0;

  // Values seen before the coming edge. Every output comes from flip-flops,
  // so what is sampled at the falling edge is what the rising edge sees.
  logic             edge_rst = 1'b1;
  logic             edge_take = 1'b0, edge_give = 1'b0, edge_stall = 1'b0;
  logic [WIDTH-1:0] edge_in_data = '0, edge_out_data = '0;

  int taken = 0, given = 0, dropped = 0, resets = 0, resets_full = 0;
  int first_valid = 0, full_cycles = 0, stalls = 0, withdrawn = 0;
  int reported = 0;

  task automatic fail(input string message);
    errors++;
    if (reported < 12) $display("ERROR %0t %s: %s", $time, NAME, message);
    reported++;
  endtask

  // ONE CYCLE
  // Drives the next inputs and checks the outputs at the falling edge, then
  // waits for the rising edge. Returns whether the input took a record.
  task automatic cycle(input bit reset, input int valid_percent, input int ready_percent,
                       input bit impatient, output bit took);
    bit first;

    @(negedge clk);

    // Transfers of the last edge
    took = !edge_rst && edge_take;
    if (!edge_rst && edge_give) begin
      given++;
      last_out = held.pop_front();
      given_since_reset = 1'b1;
    end
    if (took) begin
      taken++;
      held.push_back(edge_in_data);
    end

    // Reset, asserted and released at the falling edge
    if (reset && !rst) begin
      resets++;
      if (held.size() != 0) resets_full++;
      dropped += held.size();
      held.delete();
      given_since_reset = 1'b0;
    end
    first = edge_rst && !reset;
    rst = reset;

    // Let the asynchronous reset settle before the outputs are sampled.
    #1;

    // Output checks
    if (rst && in_ready) fail("in_ready high in reset");
    if (rst && out_valid) fail("out_valid high in reset");
    if (first && in_ready) fail("in_ready high in the first cycle out of reset");
    if (!rst && out_valid && held.size() == 0) fail("out_valid with no record taken");
    if (!rst && !out_valid && held.size() != 0)
      fail($sformatf("out_valid low with %0d record(s) inside", held.size()));
    if (held.size() > DEPTH) fail($sformatf("%0d records taken and not out", held.size()));
    if (!rst && edge_stall && !out_valid) fail("out_valid dropped before out_ready");
    if (!rst && edge_stall && out_valid && out_data != edge_out_data)
      fail($sformatf("out_data changed from %h to %h before out_ready", edge_out_data, out_data));
    if (!rst && out_valid && held.size() != 0 && out_data != held[0])
      fail($sformatf("out_data %h, expected %h", out_data, held[0]));
    if (!rst && !first && in_ready != (held.size() < DEPTH))
      fail($sformatf("in_ready %b with %0d record(s) inside", in_ready, held.size()));

    // The hold stage keeps the last record on out_data until it takes the next.
    if (DEPTH == 1 && !rst && !out_valid && given_since_reset && out_data != last_out)
      fail($sformatf("out_data %h after the transfer, expected %h to stay", out_data, last_out));

    // Sender and receiver
    if (took || !in_valid) begin
      in_valid = $urandom_range(99) < valid_percent;
      in_data  = WIDTH'($urandom);
    end else if (impatient && $urandom_range(3) == 0) begin
      withdrawn++;
      in_valid = $urandom_range(1) == 0;
      in_data  = WIDTH'($urandom);
    end
    out_ready = $urandom_range(99) < ready_percent;

    if (first && in_valid) first_valid++;
    if (!rst && held.size() == DEPTH) full_cycles++;

    edge_rst      = rst;
    edge_take     = in_valid && in_ready;
    edge_give     = out_valid && out_ready;
    edge_stall    = out_valid && !out_ready;
    edge_in_data  = in_data;
    edge_out_data = out_data;
    if (edge_stall) stalls++;

    @(posedge clk);
  endtask

  task automatic expect_at_least(input int count, input int goal, input string what);
    if (count < goal) fail($sformatf("only %0d %s, at least %0d needed", count, what, goal));
  endtask

  // PHASES
  initial begin
    bit took;
    int rate_takes;
    int rate_goal;
    int valid_percent, ready_percent;
    logic [2:0] pick;
    bit impatient;
    int reset_left;
    static int percents[6] = '{0, 10, 30, 50, 80, 100};
    int unsigned seed;

    done = 1'b0;
    errors = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed + DEPTH));

    // Reset with the sender already valid
    for (int i = 0; i < 4; i++) cycle(1'b1, 100, 50, 1'b0, took);

    // Both sides always active, from the first cycle out of reset. The hold
    // stage takes on every second edge from the second, the receive stage on
    // every edge from the second. The first call releases reset and sees the
    // last edge in reset, so the calls see edges 1 to 200 out of reset.
    rate_takes = 0;
    for (int i = 0; i <= 200; i++) begin
      cycle(1'b0, 100, 100, 1'b0, took);
      if (took) rate_takes++;
    end
    rate_goal = DEPTH == 1 ? 100 : 199;
    if (rate_takes != rate_goal)
      fail($sformatf("%0d records taken in the first 200 edges out of reset, expected %0d",
                     rate_takes, rate_goal));

    // Receiver stalled, then released
    for (int i = 0; i < 10; i++) cycle(1'b0, 100, 0, 1'b0, took);
    for (int i = 0; i < 10; i++) cycle(1'b0, 0, 100, 1'b0, took);

    // Random traffic with resets in mid-traffic
    reset_left = 0;
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      if (i % 250 == 0) begin
        pick = 3'($urandom_range(5));
        valid_percent = percents[pick];
        pick = 3'($urandom_range(5));
        ready_percent = percents[pick];
        impatient     = $urandom_range(2) == 0;
      end
      if (reset_left > 0) reset_left--;
      else if ($urandom_range(199) == 0) reset_left = $urandom_range(3, 1);
      cycle(reset_left > 0, valid_percent, ready_percent, impatient, took);
    end

    // Drain
    for (int i = 0; i < 10; i++) cycle(1'b0, 0, 100, 1'b0, took);
    if (held.size() != 0 || out_valid) fail("records left inside after draining");
    if (taken != given + dropped)
      fail($sformatf("%0d taken, %0d out and %0d dropped by reset", taken, given, dropped));

    // Coverage
    expect_at_least(resets, 500, "resets");
    expect_at_least(resets_full, 200, "resets with records inside");
    expect_at_least(first_valid, 200, "first cycles out of reset with in_valid high");
    expect_at_least(full_cycles, 10000, "cycles full");
    expect_at_least(stalls, 10000, "stalled cycles");
    expect_at_least(withdrawn, 1000, "records withdrawn before they were taken");

    $display("  %s: %0d first cycles out of reset with in_valid high, %0d cycles full, %0d stalled, %0d withdrawn",
             NAME, first_valid, full_cycles, stalls, withdrawn);
    $display("%s %s: %0d taken, %0d out, %0d dropped by %0d resets (%0d with records inside), seed %0d, %0d errors",
             errors == 0 ? "PASS" : "FAIL", NAME, taken, given, dropped, resets, resets_full, seed, errors);
    done = 1'b1;
  end

endmodule
