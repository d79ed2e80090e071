// Per-QP packet statistics of a pair of ports, in one shared RAM.
module stats
  import slice_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic [1:0]      inc_valid,
  input  stat_inc_t [1:0] inc,
  input  logic            read_start,
  input  logic            read_port,               // port within the pair, held while the read waits
  input  qp_t             read_qp,                 // held while the read waits
  output logic            read_done,
  output logic [71:0]     read_data                // timeouts, resent, sent; valid with read_done
);

  localparam int SLOTS      = 4;                   // waiting records per port
  localparam int READ_BOUND = 5;                   // cycles from read_start to read_done

  // ENTRY
  // Records are registered on entry, since they come from other units.
  // The entry has no reset, so a record in the first cycle after the core
  // reset ends is counted even when rst is a copy released a cycle late.
  logic [1:0]      record_valid;
  stat_inc_t [1:0] record;

  always_ff @(posedge clk) begin
    record_valid <= inc_valid;
    record       <= inc;
  end

  // WAITING SLOTS
  // A record joins the slot that already waits for its QP, or takes a free
  // one. The RAM serves one slot per cycle, shared by both ports and the
  // register read, so a slot can gather several records before it is
  // taken. Within the rule of two records in 12 cycles per port at most
  // two slots of a port are ever in use.
  logic [1:0][SLOTS-1:0]      slot_valid, take, same, match, free, alloc, ready;
  qp_t  [1:0][SLOTS-1:0]      slot_qp;
  logic [1:0][SLOTS-1:0][2:0][3:0] slot_count;     // timeout, resent, sent
  logic [1:0][SLOTS-1:0]      slot_wait;           // a cycle to wait before the slot is chosen
  logic [1:0][2:0]            record_bits;
  logic [1:0]                 hit, lost, leaving;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      record_bits[p] = {record[p].timeout, record[p].resent, record[p].sent};
      for (int s = 0; s < SLOTS; s++) begin
        same[p][s]  = slot_valid[p][s] && slot_qp[p][s] == record[p].qp;
        match[p][s] = same[p][s] && !take[p][s];
        free[p][s]  = !slot_valid[p][s] || take[p][s];
      end
      hit[p]     = match[p] != '0;
      leaving[p] = (same[p] & take[p]) != '0;
      alloc[p]   = '0;
      for (int s = SLOTS - 1; s >= 0; s--)
        if (free[p][s]) alloc[p] = SLOTS'(1) << s;
      if (!record_valid[p] || hit[p]) alloc[p] = '0;
      lost[p] = record_valid[p] && !hit[p] && free[p] == '0;
    end
  end

  // A slot allocated while its QP leaves for the RAM waits a cycle, so
  // that two entries of one QP issue at least three cycles apart.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_valid <= '0;
      slot_wait  <= '0;
    end else begin
      slot_valid <= (slot_valid & ~take) | alloc;
      for (int p = 0; p < 2; p++)
        for (int s = 0; s < SLOTS; s++)
          slot_wait[p][s] <= alloc[p][s] && leaving[p];
    end

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++)
      for (int s = 0; s < SLOTS; s++)
        for (int c = 0; c < 3; c++)
          if (alloc[p][s]) begin
            slot_qp[p][s]       <= record[p].qp;
            slot_count[p][s][c] <= 4'(record_bits[p][c]);
          end else if (record_valid[p] && match[p][s]) begin
            slot_count[p][s][c] <= slot_count[p][s][c] + 4'(record_bits[p][c]);
          end

  // CHOICE
  // The entry for the RAM is chosen a cycle ahead and registered in take
  // and read_take, to keep the arbitration off the RAM address. A word is
  // written two cycles after its read and the RAM has no read-during-write
  // logic, so the read waits while an entry of its QP would be in add at
  // its issue. No slot is chosen while the read waits, so it waits at most
  // once and is done within five cycles at any record rate.
  logic       fetch_valid, fetch_read, add_valid, add_read;
  logic [8:0] fetch_address, add_address;

  logic            read_pending, read_waiting, read_choose, read_take;
  logic [1:0]      port_any, port_choose;
  logic [1:0][SLOTS-1:0] pick;
  logic            turn;                           // port that goes first on the next conflict
  logic [1:0][1:0] first;                          // slot of each port that goes first

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      ready[p] = slot_valid[p] & ~slot_wait[p] & ~take[p];
      pick[p]  = '0;
      for (int k = SLOTS - 1; k >= 0; k--)
        if (ready[p][2'(first[p] + 2'(k))]) pick[p] = SLOTS'(1) << 2'(first[p] + 2'(k));
      port_any[p] = ready[p] != '0;
    end

    read_waiting = read_start || read_pending;
    read_choose  = read_waiting && !(fetch_valid && !fetch_read && fetch_address == {read_port, read_qp});

    port_choose = '0;
    if (!read_waiting) begin
      if (port_any[turn])       port_choose[turn]  = 1'b1;
      else if (port_any[!turn]) port_choose[!turn] = 1'b1;
    end
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      take         <= '0;
      read_take    <= 1'b0;
      turn         <= 1'b0;
      first        <= '0;
      read_pending <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) take[p] <= pick[p] & {SLOTS{port_choose[p]}};
      read_take <= read_choose;
      if (port_choose != '0) turn <= port_choose[0];
      for (int p = 0; p < 2; p++)
        for (int s = 0; s < SLOTS; s++)
          if (port_choose[p] && pick[p][s]) first[p] <= 2'(s + 1);
      read_pending <= read_waiting && !read_choose;
    end

  // ISSUE
  logic             issue_valid;
  logic [8:0]       issue_address;
  logic [2:0][3:0]  issue_count;

  always_comb begin
    issue_valid   = read_take || take != '0;
    issue_address = read_take ? {read_port, read_qp} : {take[1] != '0, 8'd0};
    issue_count   = '0;
    for (int p = 0; p < 2; p++)
      for (int s = 0; s < SLOTS; s++)
        if (take[p][s]) begin
          issue_address[7:0] = issue_address[7:0] | slot_qp[p][s];
          issue_count        = issue_count | slot_count[p][s];
        end
  end

  // READ, REGISTER, ADD AND WRITE
  (* ram_style = "block", no_rw_check *)
  logic [71:0] mem [2 * QPS];
  logic [71:0] ram_out, word, sum;
  logic [2:0][3:0] fetch_count, add_count;

  always_ff @(posedge clk)
    if (issue_valid) ram_out <= mem[issue_address];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fetch_valid <= 1'b0;
      add_valid   <= 1'b0;
    end else begin
      fetch_valid <= issue_valid;
      add_valid   <= fetch_valid;
    end

  always_ff @(posedge clk) begin
    fetch_address <= issue_address;
    fetch_count   <= issue_count;
    fetch_read    <= read_take;
    add_address   <= fetch_address;
    add_count     <= fetch_count;
    add_read      <= fetch_read;
    word          <= ram_out;
  end

  for (genvar c = 0; c < 3; c++) begin : g_add
    assign sum[24*c +: 24] = word[24*c +: 24] + 24'(add_count[c]);
  end

  always_ff @(posedge clk)
    if (add_valid && !add_read) mem[add_address] <= sum;

  // READ RESULT
  assign read_done = add_valid && add_read;
  assign read_data = word;

`ifndef SYNTHESIS
  // RAM, SLOT AND READ CHECKS
  // The block RAM returns no defined word for a read of the word being
  // written, and a lost record or a late read breaks the interface note.
  logic [3:0] read_age;
  logic       read_open;

  always_ff @(posedge clk)
    if (issue_valid && add_valid && !add_read && issue_address == add_address)
      $error("stats: word %0d read in the cycle it is written", issue_address);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_open <= 1'b0;
      read_age  <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (lost[p])
          $error("stats: record of port %0d QP %0d lost, every slot in use", p, record[p].qp);
        for (int s = 0; s < SLOTS; s++)
          for (int c = 0; c < 3; c++)
            if (record_valid[p] && match[p][s] && record_bits[p][c] && slot_count[p][s][c] == '1)
              $error("stats: slot count of port %0d QP %0d overflows", p, slot_qp[p][s]);
      end

      if (read_start && read_open)
        $error("stats: read started while another is open");
      if (read_start) begin
        read_open <= 1'b1;
        read_age  <= 4'd1;
      end else if (read_open) begin
        read_age <= read_age + 1'b1;
      end
      if (read_done) read_open <= 1'b0;
      if (read_open && !read_done && read_age >= 4'(READ_BOUND))
        $error("stats: read of QP %0d not done %0d cycles after its start", read_qp, READ_BOUND);
    end
`endif

endmodule
