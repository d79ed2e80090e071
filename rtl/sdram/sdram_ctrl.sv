// SDR SDRAM controller of one side, shared by the retention pools of its two ports.
module sdram_ctrl
  import slice_pkg::SLOT_W;
  import slice_pkg::SLOT_MAGIC;
  import slice_pkg::MAX_PAYLOAD;
  import sdram_pkg::*;
#(
  parameter int INIT_CYCLES          = 27_000,  // 200 us at 133.33 MHz and a margin
  parameter int REFRESH_INTERVAL     = 1_900,
  parameter int REFRESH_SLACK        = 64,
  parameter int READ_LATENCY_DEFAULT = 5
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic [1:0]                       port_clear,

  // PORT QUEUES
  input  write_cmd_t [1:0]                 write_cmd,
  input  logic [1:0]                       write_cmd_valid,
  output logic [1:0]                       write_cmd_pop,
  input  logic [1:0][63:0]                 write_data,
  input  logic [1:0][WDATA_DEPTH_LOG2:0]   write_data_level,
  output logic [1:0]                       write_data_pop,
  input  read_req_t [1:0]                  read_request,
  input  logic [1:0]                       read_request_valid,
  output logic [1:0]                       read_request_pop,
  output logic [1:0]                       read_data_push,
  output read_beat_t                       read_data_beat,
  input  logic [1:0][RDATA_DEPTH_LOG2:0]   read_data_level,

  // STATUS
  output logic                             ready,
  output logic                             calibration_failed,
  output logic [3:0]                       read_latency,

  // TO THE PAD REGISTERS
  output logic                             cke,
  output logic                             cs_n,
  output logic                             ras_n,
  output logic                             cas_n,
  output logic                             we_n,
  output logic [1:0]                       ba,
  output logic [11:0]                      a,
  output logic [3:0]                       dqm,
  output logic [31:0]                      dq_out,
  output logic                             dq_oe,
  input  logic [31:0]                      rd_word
);

  // COMMANDS AND DEVICE TIMING, in clocks
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;
  localparam logic [3:0] CMD_INHIBIT   = 4'b1111;

  localparam int T_RAS = 6;
  localparam int T_RP  = 2;
  localparam int T_RFC = 9;
  localparam int T_MRD = 2;

  // CAS latency 3, burst length 1, sequential
  localparam logic [11:0] MODE_WORD = 12'h030;

  // A write burst never crosses a 32-word boundary and a read burst never
  // crosses a 16-word boundary, so each stays in one row. Read bursts are
  // shorter so that two fit in the read FIFO.
  localparam int WRITE_BURST = 32;
  localparam int READ_BURST  = 16;
  localparam int ROOM_BEATS  = 2**RDATA_DEPTH_LOG2 - READ_BURST / 2;

  // Calibration uses the unused tail of the upper port's region.
  localparam logic [22:0] CALIBRATION_ADDRESS = {12'hFFF, 2'd2, 9'd0};
  localparam logic [31:0] PATTERN_A   = 32'hA55A_C33C;
  localparam logic [31:0] PATTERN_B   = 32'h5AA5_3CC3;
  localparam int          CALIBRATION_TRIES   = 8;

  typedef enum logic [3:0] {
    S_POWER_UP, S_INIT_PRECHARGE, S_INIT_REFRESH, S_INIT_MODE, S_WAIT,
    S_IDLE, S_ACTIVATE, S_RCD, S_COLUMN, S_RECOVER, S_PRECHARGE, S_REFRESH
  } state_t;

  typedef enum logic [1:0] {R_IDLE, R_HEADER, R_HEADER_WAIT, R_PAYLOAD} read_state_t;
  typedef enum logic [1:0] {CALIBRATION_WRITE, CALIBRATION_READ, CALIBRATION_CHECK, CALIBRATION_DONE} calibration_phase_t;
  typedef enum logic [2:0] {PICK_NONE, PICK_CALIBRATION, PICK_REFRESH, PICK_READ, PICK_WRITE} pick_t;

  typedef struct packed {
    logic valid;
    logic port;
    logic header;
    logic header_second;   // header words 2 and 3
    logic odd;             // upper word of a 64-bit beat
    logic last;            // last word of the slot
  } tag_t;

  // PORT STATE
  read_state_t [1:0]              read_state;
  logic [1:0][8:0]                read_left;
  logic [1:0][RDATA_DEPTH_LOG2:0] read_promise, read_pending;
  logic [1:0]                     read_room;
  logic [1:0]                     read_loading;
  logic [1:0]                     write_busy, write_loading, write_data_in;
  logic [1:0][8:0]                write_left;
  logic [1:0][SEQ_W-1:0]          writes_done;

  // header check results from the read path
  logic        parse_valid, parse_port, parse_bad;
  logic [8:0]  parse_words;

  // SEQUENCER STATE
  state_t      state, wait_next;
  logic [2:0]  wait_count;
  logic        init_second;
  logic [3:0]  since_activate;
  logic        burst_port, burst_write, burst_header, burst_calibration;
  logic [22:0] burst_addr;
  logic [8:0]  burst_left;
  logic [5:0]  burst_count, burst_count_next, to_boundary, to_boundary_q;
  logic [22:0] burst_addr_next;
  logic [8:0]  burst_left_next;
  logic [14:0] refresh_timer;             // also times the power-up wait
  logic        refresh_due, refresh_urgent;
  calibration_phase_t  calibration_phase;
  logic [2:0]  calibration_tries;
  logic        read_robin, write_robin;
  logic        burst_end, column_last, op_ends;
  logic        after_column, after_read;

  // SLOT LOADER
  // One request or write command is chosen at a time. It is popped in the
  // next clock, which also starts the port's operation, and its slot
  // becomes a word address (slot * 260) in the clock after. The hazard and
  // data checks are registered, so a head is chosen only after it has been
  // valid for two clocks. The data check uses
  // a level two clocks old, so a write command waits three clocks after the
  // previous write's last pop.
  logic [1:0]                     hazard_clear, read_request_seen, write_cmd_seen, read_take, write_take;
  logic [1:0]                     read_chosen, write_chosen;
  logic [1:0][WDATA_DEPTH_LOG2:0] write_level;
  logic [1:0][1:0]                write_busy_before;
  logic              load_valid, load_read, load_port, loader_free;
  logic [SLOT_W-1:0] load_slot;
  logic [21:0]       load_addr;

  // Every check is taken again each clock and read only with its head valid.
  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++) begin
      logic [SEQ_W-1:0] ahead;
      ahead = writes_done[p] - read_request[p].after;
      read_request_seen[p] <= read_request_valid[p] && !read_request_pop[p];
      write_cmd_seen[p]    <= write_cmd_valid[p] && !write_cmd_pop[p];
      hazard_clear[p]      <= !read_request[p].hold || !ahead[SEQ_W-1];
      write_level[p]       <= write_data_level[p];
      write_busy_before[p] <= {write_busy_before[p][0], write_busy[p]};
      write_data_in[p]     <= write_level[p] >= (WDATA_DEPTH_LOG2+1)'(write_cmd[p].beats) && write_busy_before[p] == 2'b00;
    end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      // no clear test: the queues are empty while a port is cleared
      read_take[p]  = read_state[p] == R_IDLE && read_request_valid[p] && read_request_seen[p] &&
                      hazard_clear[p] && loader_free;
      write_take[p] = !write_busy[p] && write_cmd_valid[p] && write_cmd_seen[p] && write_data_in[p] &&
                      loader_free;
    end

    read_chosen  = '0;
    write_chosen = '0;
    if (read_take[0])       read_chosen[0]  = 1'b1;
    else if (read_take[1])  read_chosen[1]  = 1'b1;
    else if (write_take[0]) write_chosen[0] = 1'b1;
    else if (write_take[1]) write_chosen[1] = 1'b1;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_request_pop <= '0;
      write_cmd_pop    <= '0;
    end else begin
      read_request_pop <= read_chosen;
      write_cmd_pop    <= write_chosen;
    end

  // No choice follows a pop directly, so loads are at least two clocks
  // apart. Operation addresses rely on that below.
  assign loader_free = read_request_pop == '0 && write_cmd_pop == '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) load_valid <= 1'b0;
    else     load_valid <= |{read_request_pop, write_cmd_pop};

  always_ff @(posedge clk) begin
    load_read <= |read_request_pop;
    load_port <= read_request_pop[1] || write_cmd_pop[1];
    load_slot <= read_request_pop[1] ? read_request[1].slot :
                 read_request_pop[0] ? read_request[0].slot :
                 write_cmd_pop[1] ? write_cmd[1].slot : write_cmd[0].slot;
  end

  assign load_addr = 22'({load_slot, 8'd0}) + 22'({load_slot, 2'd0});

  // OPERATION ADDRESSES
  // The next word of each port's read and write operation, without the
  // port bit, in a RAM indexed by {write, port}. A burst writes its
  // operation back with its last column. When a load falls in the same
  // clock, the load goes first and the write-back follows a clock later
  // from burst_addr, which then holds the next address. The burst's
  // precharge gives that clock before the RAM is read again.
  logic [21:0] op_addr [4];
  logic [1:0]  op_addr_index;
  logic [21:0] op_addr_data;
  logic        op_addr_write, writeback_late;

  always_ff @(posedge clk or posedge rst)
    if (rst) writeback_late <= 1'b0;
    else     writeback_late <= load_valid && burst_end && !burst_calibration;

  always_comb begin
    op_addr_index = {burst_write, burst_port};
    op_addr_data  = burst_addr_next[21:0];
    op_addr_write = burst_end && !burst_calibration;
    if (load_valid) begin
      op_addr_index = {!load_read, load_port};
      op_addr_data  = load_addr;
      op_addr_write = 1'b1;
    end else if (writeback_late) begin
      op_addr_data  = burst_addr[21:0];
      op_addr_write = 1'b1;
    end
  end

  always_ff @(posedge clk)
    if (op_addr_write) op_addr[op_addr_index] <= op_addr_data;

  // PICK
  // The choice is registered, and so is a clock old when the sequencer
  // takes it. That is safe because a port's work only grows between bursts,
  // except through a clear, which is checked again when the choice is taken.
  logic [1:0] header_ok, payload_ok, write_ok;
  pick_t      pick_next, pick;
  logic       pick_port_next, pick_port, pick_taken;
  logic [21:0] pick_addr;

  function automatic logic robin(input logic [1:0] requests, input logic last);
    if (requests == 2'b11) return !last;
    return requests[1];
  endfunction

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      header_ok[p]  = read_state[p] == R_HEADER && !read_loading[p] && read_room[p] && !port_clear[p];
      payload_ok[p] = read_state[p] == R_PAYLOAD && read_room[p] && !port_clear[p];
      write_ok[p]   = write_busy[p] && !write_loading[p] && !port_clear[p];
    end

    pick_next      = PICK_NONE;
    pick_port_next = 1'b0;
    if (calibration_phase == CALIBRATION_WRITE || calibration_phase == CALIBRATION_READ) begin
      pick_next = PICK_CALIBRATION;
    end else if (calibration_phase == CALIBRATION_DONE) begin
      if (refresh_urgent) begin
        pick_next = PICK_REFRESH;
      end else if (header_ok != 0) begin
        pick_next      = PICK_READ;
        pick_port_next = robin(header_ok, read_robin);
      end else if (refresh_due) begin
        pick_next = PICK_REFRESH;
      end else if (payload_ok != 0) begin
        pick_next      = PICK_READ;
        pick_port_next = robin(payload_ok, read_robin);
      end else if (write_ok != 0) begin
        pick_next      = PICK_WRITE;
        pick_port_next = robin(write_ok, write_robin);
      end
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pick      <= PICK_NONE;
      pick_port <= 1'b0;
    end else begin
      pick      <= pick_taken ? PICK_NONE : pick_next;
      pick_port <= pick_port_next;
    end

  // The address RAM is read from registers alone, off the choice logic.
  assign pick_addr = op_addr[{pick == PICK_WRITE, pick_port}];

  // A write waits one clock more after a read burst, because the DQ enable
  // opens a clock before the first WRITE.
  assign pick_taken = state == S_IDLE && pick != PICK_NONE &&
                      !((pick == PICK_READ || pick == PICK_WRITE) && port_clear[pick_port]) &&
                      !((pick == PICK_WRITE || (pick == PICK_CALIBRATION && calibration_phase == CALIBRATION_WRITE)) && after_read);

  // PORT OPERATIONS
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int p = 0; p < 2; p++) read_state[p] <= R_IDLE;
      read_promise    <= '0;
      read_pending    <= '0;
      write_busy      <= '0;
      writes_done     <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        logic mine;

        mine = burst_port == 1'(p) && !burst_calibration;

        // Beats promised to the read FIFO but not yet in it, counted from
        // the first column. The room is two clocks behind, which is safe
        // because the next burst is chosen four clocks after the first
        // column at the earliest.
        read_promise[p] <= (state == S_COLUMN && since_activate == 4'd1 && mine && !burst_write) ?
                        (RDATA_DEPTH_LOG2+1)'(burst_count >> 1) : '0;

        if (port_clear[p]) begin
          read_state[p]    <= R_IDLE;
          read_pending[p]  <= '0;
          write_busy[p]    <= 1'b0;
          writes_done[p]   <= '0;
        end else begin
          read_pending[p] <= read_pending[p] + read_promise[p] - (RDATA_DEPTH_LOG2+1)'(read_data_push[p]);

          // read operation: header, then payload
          if (read_request_pop[p]) read_state[p] <= R_HEADER;

          if (state == S_ACTIVATE && mine && burst_header)
            read_state[p] <= R_HEADER_WAIT;

          if (parse_valid && parse_port == 1'(p) && read_state[p] == R_HEADER_WAIT)
            read_state[p] <= parse_bad ? R_IDLE : R_PAYLOAD;

          if (burst_end && mine && !burst_write && !burst_header && op_ends)
            read_state[p] <= R_IDLE;

          // write operation
          if (write_cmd_pop[p]) write_busy[p] <= 1'b1;

          if (burst_end && mine && burst_write) begin
            if (op_ends) begin
              write_busy[p]  <= 1'b0;
              writes_done[p] <= writes_done[p] + 1'b1;
            end
          end
        end
      end
    end
  end

  // The lengths and loading flags are set by the pop that starts their
  // operation and read only while it runs, so they have no reset and a
  // clear leaves them as they are. The loads are written as logic rather
  // than as constants, which synthesis would turn into a synchronous reset
  // net per register.
  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++) begin
      logic mine;

      mine = burst_port == 1'(p) && !burst_calibration;

      if (burst_end && mine && !burst_write && !burst_header)
        read_left[p] <= burst_left_next;
      else if (parse_valid && parse_port == 1'(p) && read_state[p] == R_HEADER_WAIT)
        read_left[p] <= parse_words;
      else
        read_left[p] <= (read_left[p] & ~{9{read_request_pop[p]}}) | {6'd0, read_request_pop[p], 2'd0};

      if (burst_end && mine && burst_write) begin
        write_left[p] <= burst_left_next;
      end else begin
        if (write_cmd_pop[p]) write_left[p][8:1] <= write_cmd[p].beats;     // never above SLOT_BEATS
        write_left[p][0] <= write_left[p][0] && !write_cmd_pop[p];
      end

      read_loading[p]  <= read_request_pop[p] ||
                          (read_loading[p] && !(load_valid && load_read && load_port == 1'(p)));
      write_loading[p] <= write_cmd_pop[p] ||
                          (write_loading[p] && !(load_valid && !load_read && load_port == 1'(p)));
    end

  // The room is taken again each clock and read only with a read operation.
  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++)
      read_room[p] <= (RDATA_DEPTH_LOG2+2)'(read_data_level[p]) + (RDATA_DEPTH_LOG2+2)'(read_pending[p]) <=
                      (RDATA_DEPTH_LOG2+2)'(ROOM_BEATS);

  // REFRESH TIMER
  // The same counter times the power-up wait, and refresh starts to count
  // only once the calibration is done.
  logic refresh_running;

  assign refresh_running = calibration_phase == CALIBRATION_DONE;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      refresh_timer  <= '0;
      refresh_due    <= 1'b0;
      refresh_urgent <= 1'b0;
    end else if (state == S_REFRESH || (!refresh_running && state != S_POWER_UP)) begin
      refresh_timer  <= '0;
      refresh_due    <= 1'b0;
      refresh_urgent <= 1'b0;
    end else begin
      if (!refresh_urgent) refresh_timer <= refresh_timer + 1'b1;
      if (refresh_running && refresh_timer == 15'(REFRESH_INTERVAL))                 refresh_due    <= 1'b1;
      if (refresh_running && refresh_timer == 15'(REFRESH_INTERVAL + REFRESH_SLACK)) refresh_urgent <= 1'b1;
    end
  end

  // WRITE DATA
  // The block RAM output is slow, so each beat is copied into its port's
  // beat_q, with no logic in between, a clock before its lower word goes
  // out. The FIFO is popped with that lower word, and the pop is decided a
  // clock early, so it leaves a register.
  // The loads are decided a clock ahead too: a beat is loaded in tRCD and
  // with every odd word, which always follows an even word of the same
  // burst.
  logic [1:0][63:0] beat_q;
  logic [1:0]       beat_load;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      beat_load      <= '0;
      write_data_pop <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        beat_load[p]      <= burst_write && burst_port == 1'(p) &&
                             (state == S_ACTIVATE || (state == S_COLUMN && !burst_addr[0]));
        write_data_pop[p] <= beat_load[p] && !burst_calibration && !column_last;
      end
    end

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++)
      if (beat_load[p]) beat_q[p] <= write_data[p];

  // SEQUENCER
  // Every burst is an activate, a run of single-word READ or WRITE commands
  // in one row, and a precharge of that bank, so every bank is closed again
  // when the next burst or a refresh is chosen.
  // The burst length is found over two clocks, the distance to the boundary
  // during the ACTIVE and the smaller of it and what is left during tRCD.
  assign to_boundary  = (burst_write ? 6'(WRITE_BURST) : 6'(READ_BURST)) -
                        {1'b0, burst_addr[4] && burst_write, burst_addr[3:0]};
  assign burst_count_next = ({3'b0, to_boundary_q} < burst_left) ? to_boundary_q : 6'(burst_left);
  assign burst_addr_next  = burst_addr + 1'b1;
  assign burst_left_next  = burst_left - 1'b1;

  // The port's operation is written back with the last column, so the
  // choice made during the precharge already sees it. Both flags are
  // registered a clock ahead to keep the compares off that path. Every
  // burst has an even number of words and at least two, because slots
  // start on 4-word boundaries and every length and boundary is even, so
  // the first column is never the last.
  always_ff @(posedge clk or posedge rst)
    if (rst) column_last <= 1'b0;
    else     column_last <= state == S_COLUMN && burst_count == 6'd2;

  // read only from the first column on
  always_ff @(posedge clk)
    if (state == S_RCD) op_ends <= burst_left == {3'b000, burst_count_next};

  assign burst_end = column_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= S_POWER_UP;
      wait_next      <= S_IDLE;
      init_second    <= 1'b0;
      after_column   <= 1'b0;
      after_read     <= 1'b0;
      read_robin     <= 1'b0;
      write_robin    <= 1'b0;
      cke            <= 1'b0;
      {cs_n, ras_n, cas_n, we_n} <= CMD_INHIBIT;
      ba    <= '0;
      a     <= '0;
      dqm   <= 4'hF;
      dq_oe <= 1'b0;
    end else begin
      logic [3:0] command;

      command = CMD_NOP;

      // DQ enable, a clock wider than the WRITE commands on each side
      after_column <= state == S_COLUMN;
      dq_oe        <= burst_write && (state == S_RCD || state == S_COLUMN || after_column);
      if (state == S_PRECHARGE) after_read <= !burst_write;
      else if (state == S_IDLE) after_read <= 1'b0;

      case (state)
        // power-up and mode register
        S_POWER_UP: begin
          cke <= 1'b1;
          if (refresh_timer == 15'(INIT_CYCLES)) state <= S_INIT_PRECHARGE;
        end

        S_INIT_PRECHARGE: begin
          command = CMD_PRECHARGE;
          a         <= 12'h400;
          wait_next <= S_INIT_REFRESH;
          state     <= S_WAIT;
        end

        S_INIT_REFRESH: begin
          command = CMD_REFRESH;
          init_second <= 1'b1;
          wait_next   <= init_second ? S_INIT_MODE : S_INIT_REFRESH;
          state       <= S_WAIT;
        end

        S_INIT_MODE: begin
          command = CMD_MODE;
          a         <= MODE_WORD;
          dqm       <= 4'h0;
          wait_next <= S_IDLE;
          state     <= S_WAIT;
        end

        S_WAIT: if (wait_count == 0) state <= wait_next;

        // choose the next burst, or refresh
        // Timing exception: BA changes only here, a clock ahead of a burst's
        // ACTIVE at the latest, and holds through its PRECHARGE, so the
        // fabric register of BA1 gets two clocks to its pad. The mode
        // register is set before the first idle clock, with BA at its reset
        // zero. sdram_io checks this in simulation. BA follows only a burst's
        // pick, because the operation address of a port that has had no
        // operation yet is unwritten LUT RAM.
        S_IDLE: begin
          if (pick == PICK_CALIBRATION)                      ba <= CALIBRATION_ADDRESS[10:9];
          else if (pick == PICK_READ || pick == PICK_WRITE) ba <= pick_addr[10:9];

          if (pick_taken) begin
            state <= pick == PICK_REFRESH ? S_REFRESH : S_ACTIVATE;
            if (pick == PICK_READ)  read_robin  <= pick_port;
            if (pick == PICK_WRITE) write_robin <= pick_port;
          end
        end

        // one burst
        S_ACTIVATE: begin
          command = CMD_ACTIVE;
          a              <= burst_addr[22:11];
          state          <= S_RCD;
        end

        S_RCD: state <= S_COLUMN;

        S_COLUMN: begin
          command = burst_write ? CMD_WRITE : CMD_READ;
          a <= {3'b000, burst_addr[8:0]};
          if (column_last)
            state <= (!burst_write && since_activate >= 4'(T_RAS - 2)) ? S_PRECHARGE : S_RECOVER;
        end

        // A write always passes here once, which gives the two clocks of
        // write recovery before the precharge.
        S_RECOVER:
          if (since_activate >= 4'(T_RAS - 2)) state <= S_PRECHARGE;

        S_PRECHARGE: begin
          command = CMD_PRECHARGE;
          a     <= 12'h000;
          state <= S_IDLE;
        end

        S_REFRESH: begin
          command = CMD_REFRESH;
          wait_next <= S_IDLE;
          state     <= S_WAIT;
        end

        default: state <= S_IDLE;
      endcase

      {cs_n, ras_n, cas_n, we_n} <= command;
    end
  end

  // Read only from the first column of a burst on. Written as logic, because
  // a constant load would become a synchronous reset net.
  always_ff @(posedge clk)
    since_activate <= {4{state != S_ACTIVATE}} & (since_activate + 4'(since_activate != 4'hF));

  always_ff @(posedge clk)
    if (state == S_ACTIVATE) to_boundary_q <= to_boundary;

  // WAIT COUNT
  // Set by the state before S_WAIT, the only state that reads it.
  always_ff @(posedge clk)
    case (state)
      S_INIT_PRECHARGE: wait_count <= 3'(T_RP - 2);
      S_INIT_REFRESH:   wait_count <= 3'(T_RFC - 2);
      S_INIT_MODE:      wait_count <= 3'(T_MRD - 2);
      S_REFRESH:        wait_count <= 3'(T_RFC - 3);
      S_WAIT:           wait_count <= wait_count - 1'b1;
      default: ;
    endcase

  // BURST REGISTERS
  // No reset, because every field is loaded before the state that reads it.
  // They are loaded in every idle clock from the registered choice, and only
  // the state waits for pick_taken, which keeps that test off their
  // enables. Nothing reads them in an idle clock except a late write-back,
  // which uses the values still held.
  always_ff @(posedge clk)
    case (state)
      S_IDLE: begin
        burst_calibration <= pick == PICK_CALIBRATION;
        burst_header      <= pick == PICK_READ && read_state[pick_port] == R_HEADER;
        burst_write       <= pick == PICK_WRITE ||
                             (pick == PICK_CALIBRATION && calibration_phase == CALIBRATION_WRITE);
        burst_port        <= pick_port;
        burst_addr        <= pick == PICK_CALIBRATION ? CALIBRATION_ADDRESS : {pick_port, pick_addr};
        burst_left        <= pick == PICK_CALIBRATION ? 9'd2 :
                             pick == PICK_WRITE ? write_left[pick_port] : read_left[pick_port];
      end

      S_RCD: burst_count <= burst_count_next;

      S_COLUMN: begin
        burst_addr  <= burst_addr_next;
        burst_left  <= burst_left_next;
        burst_count <= burst_count - 1'b1;
        if (burst_write)
          dq_out <= burst_calibration ? (burst_addr[0] ? PATTERN_B : PATTERN_A)
                                      : (burst_addr[0] ? beat_q[burst_port][63:32] : beat_q[burst_port][31:0]);
      end

      default: ;
    endcase

  // CALIBRATION
  // The read latency in clocks, from the READ leaving the controller to its
  // word in rd_word, depends on board and pad delays. We measure it once
  // after the mode register is set, with a written pattern, and retry a
  // failed measurement a few times before falling back to the default.
  logic [3:0] calibration_count;
  logic       calibration_hit, is_pattern_a, is_pattern_b;
  logic [3:0] calibration_found;

  // The compares and the hit are read only in the check phase.
  always_ff @(posedge clk) begin
    calibration_hit <= 1'b0;
    is_pattern_a    <= rd_word == PATTERN_A;
    is_pattern_b    <= rd_word == PATTERN_B;

    // the compares are a clock late, so the word arrived a count earlier
    if (calibration_phase == CALIBRATION_CHECK && is_pattern_a) begin
      calibration_hit   <= 1'b1;
      calibration_found <= calibration_count - 1'b1;
    end
  end

  // The count is cleared as the first READ leaves, so it counts that READ's
  // age, and it is read only in the check phase that follows.
  always_ff @(posedge clk)
    calibration_count <= {4{!(state == S_COLUMN && burst_calibration && !burst_write && !burst_addr[0])}} &
                         (calibration_count + 1'b1);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      calibration_phase  <= CALIBRATION_WRITE;
      calibration_tries  <= '0;
      read_latency       <= 4'(READ_LATENCY_DEFAULT);
      calibration_failed <= 1'b0;
    end else begin
      calibration_failed <= 1'b0;

      if (state == S_ACTIVATE && burst_calibration)
        calibration_phase <= burst_write ? CALIBRATION_READ : CALIBRATION_CHECK;

      if (calibration_phase == CALIBRATION_CHECK) begin
        if (calibration_hit && is_pattern_b) begin
          read_latency      <= calibration_found;
          calibration_phase <= CALIBRATION_DONE;
        end else if (calibration_count == 4'hF && state == S_IDLE) begin
          calibration_failed <= 1'b1;
          calibration_tries  <= calibration_tries + 1'b1;
          calibration_phase  <= calibration_tries == 3'(CALIBRATION_TRIES - 1) ? CALIBRATION_DONE : CALIBRATION_WRITE;
        end
      end
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) ready <= 1'b0;
    else     ready <= calibration_phase == CALIBRATION_DONE;

  // READ PATH
  tag_t        tag_issue, tag_out;
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t        tag_now;                     // its valid bit is word_valid
  /* verilator lint_on UNUSEDSIGNAL */
  logic        word_valid;
  tag_t        tag_line [16];
  logic [3:0]  tag_write, tag_read;
  logic [1:0][4:0] clear_age;               // clocks since the port was last cleared
  logic [1:0]  cleared_recently;
  logic [31:0] word_now, low_word;
  logic        magic_ok;

  always_comb begin
    tag_issue = '0;
    if (state == S_COLUMN && !burst_write) begin
      tag_issue.valid         = !burst_calibration && !port_clear[burst_port];
      tag_issue.port          = burst_port;
      tag_issue.header        = burst_header;
      tag_issue.header_second = burst_addr[1];
      tag_issue.odd           = burst_addr[0];
      tag_issue.last          = !burst_header && column_last && op_ends;
    end
  end

  // Every clock leaves a tag in a 16-entry delay line, which is read back
  // read_latency + 1 clocks later. The stored tags are never cleared, so a
  // tag is dropped when its port was cleared after its READ left, which
  // cleared_recently tells. The same test drops stale entries after a reset.
  // The read pointer and the test are registered a clock ahead, to keep
  // their arithmetic off the path through the delay line.
  always_ff @(posedge clk) tag_line[tag_write] <= tag_issue;

  assign tag_out = tag_line[tag_read];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tag_write        <= '0;
      tag_read         <= '0;
      clear_age        <= '0;
      cleared_recently <= '1;
      word_valid       <= 1'b0;
    end else begin
      tag_write <= tag_write + 1'b1;
      tag_read  <= tag_write - read_latency;
      for (int p = 0; p < 2; p++) begin
        if (port_clear[p])           clear_age[p] <= '0;
        else if (clear_age[p] != '1) clear_age[p] <= clear_age[p] + 1'b1;
        cleared_recently[p] <= port_clear[p] || clear_age[p] < {1'b0, read_latency};
      end
      word_valid <= tag_out.valid && !port_clear[tag_out.port] && !cleared_recently[tag_out.port];
    end
  end

  // read only with word_valid
  always_ff @(posedge clk) tag_now <= tag_out;

  always_ff @(posedge clk) word_now <= rd_word;

  // the length field sits in bits 26:16 of header word 2
  logic [10:0] length;
  logic        bad, word_taken;

  assign length     = low_word[26:16];
  assign bad        = !magic_ok || length == 0 || length > 11'(MAX_PAYLOAD);
  assign word_taken = word_valid && !port_clear[tag_now.port];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_data_push <= '0;
      parse_valid    <= 1'b0;
    end else begin
      read_data_push <= '0;
      parse_valid    <= 1'b0;
      if (word_taken && tag_now.odd) begin
        read_data_push[tag_now.port] <= 1'b1;
        parse_valid                  <= tag_now.header && tag_now.header_second;
      end
    end
  end

  // The beat and the header results are read only with their push or
  // parse_valid, so they have no reset.
  always_ff @(posedge clk)
    if (word_taken) begin
      if (!tag_now.odd) begin
        low_word <= word_now;
        if (tag_now.header && !tag_now.header_second) magic_ok <= word_now[7:0] == SLOT_MAGIC;
      end else begin
        read_data_beat.data <= {word_now, low_word};
        read_data_beat.eop  <= tag_now.header ? (tag_now.header_second && bad) : tag_now.last;
        parse_port  <= tag_now.port;
        parse_bad   <= bad;
        parse_words <= 9'((length + 11'd7) >> 3) << 1;
      end
    end

endmodule
