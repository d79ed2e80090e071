// Per-QP packet statistics of one port, one increment record per cycle.
module stats
  import slice_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        inc_valid,
  input  stat_inc_t   inc,
  input  logic        read_start,
  input  qp_t         read_qp,
  output logic        read_done,
  output logic [71:0] read_data              // timeouts, resent, sent; zero except with read_done
);

  // A word that is read in the cycle of its own write is never used (see
  // below), so the RAM needs no read-during-write logic.
  (* ram_style = "block", no_rw_check *)
  logic [71:0] mem [QPS];

  // ISSUE
  // Records are registered on entry, since they come from other units. A
  // register read is an entry without increments and takes a cycle with no
  // record. At most two records come in any 12 cycles, so it waits at most
  // two cycles, and read_done follows read_start by at most five. A record
  // that arrives with read_start can be counted after the read.
  logic       record_valid;
  stat_inc_t  record;
  logic       issue_valid, fetch_valid;
  logic       fetch_read;
  qp_t        issue_qp, fetch_qp;
  logic [2:0] issue_bits, fetch_bits;          // timeout, resent, sent
  logic       read_pending, read_issue;

  always_ff @(posedge clk or posedge rst)
    if (rst) record_valid <= 1'b0;
    else     record_valid <= inc_valid;

  always_ff @(posedge clk)
    record <= inc;

  assign read_issue  = (read_start || read_pending) && !record_valid;
  assign issue_valid = record_valid || read_issue;
  assign issue_qp    = record_valid ? record.qp : read_qp;
  assign issue_bits  = {record.timeout, record.resent, record.sent} & {3{record_valid}};

  // READ, REGISTER, ADD AND WRITE
  // The RAM output is registered ahead of the adder, so a word is written
  // two cycles after its read, and two entries of one QP can overlap. An
  // entry that finds its QP in fetch joins that entry. One that finds its
  // QP in add joins the sum being written, through the adders' carry in,
  // and its own RAM read, which meets that write, is dropped. Neither takes
  // a slot of its own, and counts stay exact at any record rate.
  logic [71:0]     ram_out, word, sum;
  logic            fold, late;
  logic            add_valid, add_read;
  qp_t             add_qp;
  logic [2:0][1:0] total;                      // timeout, resent, sent
  logic [2:0]      late_bits;

  always_ff @(posedge clk)
    ram_out <= mem[issue_qp];

  assign fold = issue_valid && fetch_valid && issue_qp == fetch_qp;
  assign late = issue_valid && add_valid && issue_qp == add_qp;

  // The increments that join add are found a cycle early, from the record
  // on entry and the entry in fetch, to keep the compare off the adders.
  always_ff @(posedge clk or posedge rst)
    if (rst) late_bits <= '0;
    else     late_bits <= {inc.timeout, inc.resent, inc.sent} & {3{inc_valid && fetch_valid && inc.qp == fetch_qp}};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fetch_valid  <= 1'b0;
      add_valid    <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      fetch_valid <= issue_valid && !fold && !late;
      add_valid   <= fetch_valid;
      if (read_start && record_valid) read_pending <= 1'b1;
      else if (read_issue)            read_pending <= 1'b0;
    end

  always_ff @(posedge clk) begin
    fetch_read <= read_issue;
    fetch_qp   <= issue_qp;
    fetch_bits <= issue_bits;
    add_read   <= fetch_read || (fold && read_issue);
    add_qp     <= fetch_qp;
    for (int c = 0; c < 3; c++)
      total[c] <= 2'(fetch_bits[c]) + 2'(fold && issue_bits[c]);
    word <= ram_out;
  end

  // Each adder is one bit wider, with a constant one and the late increment
  // at the bottom, so that the increment enters as a carry on the same chain.
  for (genvar c = 0; c < 3; c++) begin : g_add
    /* verilator lint_off UNUSEDSIGNAL */
    logic [24:0] wide;
    /* verilator lint_on UNUSEDSIGNAL */
    assign wide            = {word[24*c +: 24], 1'b1} + {22'd0, total[c], late_bits[c]};
    assign sum[24*c +: 24] = wide[24:1];
  end

  always_ff @(posedge clk)
    if (add_valid) mem[add_qp] <= sum;

  // READ RESULT
  logic result;

  assign result = add_valid && (add_read || (late && read_issue));

  always_ff @(posedge clk or posedge rst)
    if (rst) read_done <= 1'b0;
    else     read_done <= result;

  always_ff @(posedge clk)
    if (result) read_data <= sum;
    else        read_data <= '0;

endmodule
