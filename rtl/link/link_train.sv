// Receive training of one side: DELAYF eye sweep, centring, deskew and the train 2 handshake.
module link_train
  import link_code_pkg::*;
#(
  parameter int SETTLE_CYCLES  = 160,
  parameter int OBSERVE_CYCLES = 200,
  parameter int MIN_COMMAS     = 16,
  parameter int MIN_EYE_TAPS   = 8,
  parameter int DESKEW_CYCLES  = 1024,
  parameter int ALIGNED_CYCLES = 64      // train 2 sent before going up
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             restart,          // level, holds training at its start

  // lanes
  input  logic [LANES-1:0] sym_valid,
  input  logic [LANES-1:0] sym_error,
  input  logic [LANES-1:0] sym_comma,
  input  logic [LANES-1:0] slipped,
  output logic [LANES-1:0] delay_loadn,
  output logic [LANES-1:0] delay_move,
  output logic             slip_enable,

  // deskew and framing
  output logic             deskew_enable,
  input  logic             deskew_locked,
  input  logic             deskew_error,
  input  logic             column_fault,
  input  logic             frame_fault,
  input  logic             seen_train1,
  input  logic             seen_train2,
  input  logic             seen_far_up,      // idle pair or start column

  output logic             aligned,
  output logic             up,               // a register, because the core clock samples it
  output logic             retry             // pulse, training started over after a failure
);

  typedef enum logic [3:0] {
    T_LOAD, T_SETTLE, T_OBSERVE, T_RECORD, T_STEP,
    T_CENTRE, T_CENTRE_STEP, T_DESKEW, T_ALIGNED, T_UP
  } state_t;

  localparam int TAPS = 128;

  function automatic int longest(input int a, input int b, input int c, input int d);
    int m = a;
    if (b > m) m = b;
    if (c > m) m = c;
    if (d > m) m = d;
    return m;
  endfunction

  localparam int TIMER_W = $clog2(longest(SETTLE_CYCLES, OBSERVE_CYCLES, DESKEW_CYCLES,
                                          ALIGNED_CYCLES) + 1);
  localparam int COMMA_W = $clog2(MIN_COMMAS + 1);

  // The ring takes one lane per cycle and a record or centring pass
  // takes LANES cycles. A centring step computes its moves in the first
  // LANES cycles and then pulses MOVE for two. The ring turns a cycle
  // after the sequence asks for it, because the turn enables about 150
  // registers and is decided from the timer.
  localparam logic [TIMER_W-1:0] RESTART_WAIT = TIMER_W'(LANES - 1);
  localparam logic [TIMER_W-1:0] STEP_WAIT    = TIMER_W'(3);
  localparam logic [TIMER_W-1:0] CENTRE_WAIT  = TIMER_W'(LANES + 3);

  state_t               state;
  logic [TIMER_W-1:0]   timer;
  logic                 timer_done, timer_small, tap_last;
  logic [6:0]           tap;
  logic                 final_check;

  // OBSERVATION PER LANE
  logic [LANES-1:0]              bad;
  logic [LANES-1:0][COMMA_W-1:0] commas;
  logic [LANES-1:0]              verdict;   // shifts along with the ring
  logic [LANES-1:0]              moves;
  logic                          eyes_open;

  // EYE RECORD RING
  // The run and best run of every lane sit in a ring that turns one lane
  // per cycle, so one set of adders and compares serves all five. start
  // holds the run's first tap during the sweep and the eye centre after it.
  typedef struct packed {
    logic [6:0] start;
    logic [7:0] length;
    logic [6:0] best_start;
    logic [7:0] best_length;
  } eye_t;

  typedef enum logic [1:0] {R_HOLD, R_CLEAR, R_RECORD, R_CENTRE} ring_op_t;

  eye_t [LANES-1:0] ring;
  eye_t             head, updated;
  ring_op_t         ring_op, turn_op;
  logic             rotate;
  logic [LANES:0]   turn;                // copies, one per lane and one for the rest

  assign head = ring[0];

  always_comb begin
    updated = head;
    case (turn_op)
      R_CLEAR: updated = '0;
      R_RECORD:
        if (verdict[0]) begin
          if (head.length == 0) updated.start = tap;
          updated.length = head.length + 8'd1;
          if (head.length >= head.best_length) begin
            updated.best_length = head.length + 8'd1;
            updated.best_start  = (head.length == 0) ? tap : head.start;
          end
        end else begin
          updated.length = '0;
        end
      R_CENTRE: updated.start = head.best_start + head.best_length[7:1];
      default: ;
    endcase
  end

  for (genvar l = 0; l < LANES; l++) begin : g_ring
    always_ff @(posedge clk)
      if (turn[l]) ring[l] <= (l == LANES - 1) ? updated : ring[(l + 1) % LANES];
  end

  // Every reset and restart passes T_LOAD, whose full turn clears the
  // ring, so a turn in the first cycle after a reset does no harm.
  (* keep *)
  always_ff @(posedge clk) begin
    turn    <= {(LANES + 1){rotate}};
    turn_op <= ring_op;
  end

  always_comb begin
    ring_op = R_HOLD;
    rotate  = 1'b0;
    case (state)
      T_LOAD: begin
        ring_op = R_CLEAR;
        rotate  = 1'b1;
      end
      T_RECORD: begin
        ring_op = R_RECORD;
        rotate  = !final_check && timer_small && timer[2:0] < 3'(LANES);
      end
      T_CENTRE: begin
        ring_op = R_CENTRE;
        rotate  = 1'b1;
      end
      T_CENTRE_STEP: rotate = !(timer_small && timer[2:0] <= 3'(STEP_WAIT));
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == T_SETTLE) begin
      bad    <= '0;
      commas <= '0;
    end else if (state == T_OBSERVE) begin
      for (int l = 0; l < LANES; l++) begin
        if ((sym_valid[l] && sym_error[l]) || slipped[l]) bad[l] <= 1'b1;
        if (sym_valid[l] && sym_comma[l] && commas[l] != COMMA_W'(MIN_COMMAS))
          commas[l] <= commas[l] + COMMA_W'(1);
      end
    end

    if (state == T_RECORD && timer_small && timer[2:0] == 3'(LANES))
      for (int l = 0; l < LANES; l++)
        verdict[l] <= !bad[l] && commas[l] == COMMA_W'(MIN_COMMAS);
    else if (turn[LANES])
      verdict <= {1'b0, verdict[LANES-1:1]};

    if (state == T_STEP)
      eyes_open <= 1'b1;
    else if (turn[LANES] && turn_op == R_CENTRE && head.best_length < 8'(MIN_EYE_TAPS))
      eyes_open <= 1'b0;

    if (turn[LANES]) moves <= {tap < head.start, moves[LANES-1:1]};
  end

  // The fault inputs are registered, and the timer's zero, whether the
  // timer is below 8 and whether the tap is the last are kept as flags
  // beside the timer and the tap, so no wide compare and none of the
  // faults' wires sit in front of the state and timer loads.
  logic fault;

  always_ff @(posedge clk)
    fault <= column_fault || frame_fault || deskew_error;

  // SEQUENCE
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state       <= T_LOAD;
      timer       <= RESTART_WAIT;
      timer_done  <= RESTART_WAIT == 0;
      timer_small <= RESTART_WAIT < TIMER_W'(8);
      final_check <= 1'b0;
      delay_loadn <= '0;
      delay_move  <= '0;
      retry       <= 1'b0;
      up          <= 1'b0;
    end else begin
      retry      <= 1'b0;
      delay_move <= '0;

      if (!timer_done) begin
        timer      <= timer - TIMER_W'(1);
        timer_done <= timer == TIMER_W'(1);
        timer_small <= timer <= TIMER_W'(8);
      end

      if (restart) begin
        state       <= T_LOAD;
        timer       <= RESTART_WAIT;
        timer_done  <= RESTART_WAIT == 0;
        timer_small <= RESTART_WAIT < TIMER_W'(8);
        final_check <= 1'b0;
        delay_loadn <= '0;
        up          <= 1'b0;
      end else begin
        case (state)
          // taps back to zero while the ring clears
          T_LOAD: begin
            delay_loadn <= '0;
            if (timer_done) begin
              delay_loadn <= '1;
              state       <= T_SETTLE;
              timer       <= TIMER_W'(SETTLE_CYCLES);
              timer_done  <= TIMER_W'(SETTLE_CYCLES) == 0;
              timer_small <= TIMER_W'(SETTLE_CYCLES) < TIMER_W'(8);
            end
          end

          T_SETTLE:
            if (timer_done) begin
              state <= T_OBSERVE;
              timer <= TIMER_W'(OBSERVE_CYCLES);
              timer_done <= TIMER_W'(OBSERVE_CYCLES) == 0;
              timer_small <= TIMER_W'(OBSERVE_CYCLES) < TIMER_W'(8);
            end

          T_OBSERVE:
            if (timer_done) begin
              state <= T_RECORD;
              timer <= TIMER_W'(LANES);
              timer_done <= TIMER_W'(LANES) == 0;
              timer_small <= TIMER_W'(LANES) < TIMER_W'(8);
            end

          // verdicts first, then one lane per cycle
          T_RECORD:
            if (timer_small && timer[2:0] == 3'(LANES)) begin
              // lane verdicts settle
            end else if (final_check) begin
              final_check <= 1'b0;
              if (&verdict) begin
                state <= T_DESKEW;
                timer <= TIMER_W'(DESKEW_CYCLES);
                timer_done <= TIMER_W'(DESKEW_CYCLES) == 0;
                timer_small <= TIMER_W'(DESKEW_CYCLES) < TIMER_W'(8);
              end else begin
                retry <= 1'b1;
                state <= T_LOAD;
                timer <= RESTART_WAIT;
                timer_done <= RESTART_WAIT == 0;
                timer_small <= RESTART_WAIT < TIMER_W'(8);
              end
            end else if (timer_done) begin
              state <= T_STEP;
              timer <= STEP_WAIT;
              timer_done <= STEP_WAIT == 0;
              timer_small <= STEP_WAIT < TIMER_W'(8);
            end

          // one tap up, MOVE acts on its falling edge
          T_STEP:
            if (tap_last) begin
              state <= T_CENTRE;
              timer <= TIMER_W'(LANES - 1);
              timer_done <= TIMER_W'(LANES - 1) == 0;
              timer_small <= TIMER_W'(LANES - 1) < TIMER_W'(8);
            end else begin
              if (!(timer_small && timer[2:0] < 3'd2)) delay_move <= '1;
              if (timer_done) begin
                state <= T_SETTLE;
                timer <= TIMER_W'(SETTLE_CYCLES);
                timer_done <= TIMER_W'(SETTLE_CYCLES) == 0;
                timer_small <= TIMER_W'(SETTLE_CYCLES) < TIMER_W'(8);
              end
            end

          // eye centres into the ring, taps back to zero
          T_CENTRE: begin
            delay_loadn <= '0;
            if (timer_done) begin
              delay_loadn <= '1;
              state       <= T_CENTRE_STEP;
              timer       <= CENTRE_WAIT;
              timer_done  <= CENTRE_WAIT == 0;
              timer_small <= CENTRE_WAIT < TIMER_W'(8);
            end
          end

          T_CENTRE_STEP:
            if (!eyes_open) begin
              retry       <= 1'b1;
              state       <= T_LOAD;
              timer       <= RESTART_WAIT;
              timer_done  <= RESTART_WAIT == 0;
              timer_small <= RESTART_WAIT < TIMER_W'(8);
            end else if (tap_last) begin
              final_check <= 1'b1;
              state       <= T_SETTLE;
              timer       <= TIMER_W'(SETTLE_CYCLES);
              timer_done  <= TIMER_W'(SETTLE_CYCLES) == 0;
              timer_small <= TIMER_W'(SETTLE_CYCLES) < TIMER_W'(8);
            end else begin
              if (timer_small && (timer[2:0] == 3'(STEP_WAIT - 1) || timer[2:0] == 3'(STEP_WAIT - 2)))
                delay_move <= moves;
              if (timer_done) begin
                timer <= CENTRE_WAIT;
                timer_done <= CENTRE_WAIT == 0;
                timer_small <= CENTRE_WAIT < TIMER_W'(8);
              end
            end

          T_DESKEW:
            if (deskew_locked) begin
              state <= T_ALIGNED;
              timer <= TIMER_W'(ALIGNED_CYCLES);
              timer_done <= TIMER_W'(ALIGNED_CYCLES) == 0;
              timer_small <= TIMER_W'(ALIGNED_CYCLES) < TIMER_W'(8);
            end else if (timer_done || deskew_error) begin
              retry <= 1'b1;
              state <= T_LOAD;
              timer <= RESTART_WAIT;
              timer_done <= RESTART_WAIT == 0;
              timer_small <= RESTART_WAIT < TIMER_W'(8);
            end

          // Train 2 is sent for at least ALIGNED_CYCLES, because a far end
          // that is already aligned would otherwise see the slice go
          // straight to idle and wait for train 2 for ever.
          T_ALIGNED:
            if (fault) begin
              retry <= 1'b1;
              state <= T_LOAD;
              timer <= RESTART_WAIT;
              timer_done <= RESTART_WAIT == 0;
              timer_small <= RESTART_WAIT < TIMER_W'(8);
            end else if ((seen_train2 || seen_far_up) && timer_done) begin
              state <= T_UP;
              up    <= 1'b1;
            end

          default:
            if (fault) begin
              state <= T_LOAD;
              up    <= 1'b0;
              timer <= RESTART_WAIT;
              timer_done <= RESTART_WAIT == 0;
              timer_small <= RESTART_WAIT < TIMER_W'(8);
            end else if (seen_train1) begin
              state <= T_ALIGNED;
              up    <= 1'b0;
              timer <= TIMER_W'(ALIGNED_CYCLES);
              timer_done <= TIMER_W'(ALIGNED_CYCLES) == 0;
              timer_small <= TIMER_W'(ALIGNED_CYCLES) < TIMER_W'(8);
            end
        endcase
      end
    end
  end

  // TAP
  // T_LOAD follows every reset and restart and sets the tap to zero, so
  // the tap needs no reset of its own.
  always_ff @(posedge clk)
    if (!restart)
      case (state)
        T_LOAD, T_CENTRE: begin
          tap      <= '0;
          tap_last <= 1'b0;
        end
        T_STEP, T_CENTRE_STEP:
          if (timer_done && !tap_last && (state == T_STEP || eyes_open)) begin
            tap      <= tap + 7'd1;
            tap_last <= tap == 7'(TAPS - 2);
          end
        default: ;
      endcase

  assign slip_enable   = state inside {T_LOAD, T_SETTLE, T_OBSERVE, T_RECORD, T_STEP,
                                       T_CENTRE, T_CENTRE_STEP};
  assign deskew_enable = state inside {T_DESKEW, T_ALIGNED, T_UP};
  assign aligned       = state inside {T_ALIGNED, T_UP};

endmodule
