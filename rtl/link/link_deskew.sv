// Lane deskew of one side on align columns.
module link_deskew
  import link_code_pkg::*;
#(
  parameter int DEPTH_LOG2 = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic             slot,          // a column may leave this cycle

  input  logic [LANES-1:0] sym_valid,
  input  symbol_t [LANES-1:0] sym,
  input  logic [LANES-1:0] sym_error,

  output logic             locked,
  output logic             error,         // pulse, lanes fell out of step
  output logic             col_valid,
  output column_t          col,
  output logic             col_error      // a symbol of the column failed to decode
);

  localparam int DEPTH = 2 ** DEPTH_LOG2;

  // LANE FIFOS
  // Each lane's FIFO sits in LUT RAM, whose read port is asynchronous, so
  // the head needs no multiplexer of its own.
  logic [LANES-1:0][DEPTH_LOG2:0] wr_ptr, rd_ptr;
  logic [LANES-1:0]               full, pop;
  symbol_t [LANES-1:0]            head;
  logic [LANES-1:0]               head_error;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [9:0] store [DEPTH];

    always_ff @(posedge clk)
      if (sym_valid[l] && !full[l]) store[wr_ptr[l][DEPTH_LOG2-1:0]] <= {sym_error[l], sym[l]};

    assign {head_error[l], head[l]} = store[rd_ptr[l][DEPTH_LOG2-1:0]];
    assign full[l] = (wr_ptr[l] - rd_ptr[l]) == (DEPTH_LOG2 + 1)'(DEPTH);
  end

  // POP RULES
  // Columns leave only in every second cycle, when the side's CRC network
  // is free for the receive framer, which still beats the 0.4 per cycle
  // that five 600 Mb/s lanes deliver. The lane flags that the pop rules
  // use are registered in the cycle between, which keeps the FIFO heads'
  // compares off the read pointers. A write after the flags were taken can
  // only make a lane fuller, so the flags never claim a symbol that is not
  // there. An overflow of the last two cycles is kept for the next pop.
  logic [LANES-1:0] nonempty, head_align;
  logic             overflow;

  // The flags are taken in every low slot and read only on a high one.
  // The tick is low in the first cycle after a reset, so they need none.
  always_ff @(posedge clk)
    if (!slot)
      for (int l = 0; l < LANES; l++) begin
        nonempty[l]   <= wr_ptr[l] != rd_ptr[l];
        head_align[l] <= wr_ptr[l] != rd_ptr[l] && head[l].k && head[l].data == K28_3;
      end

  always_ff @(posedge clk or posedge rst)
    if (rst)        overflow <= 1'b0;
    else if (!slot) overflow <= overflow || |(sym_valid & full);
    else            overflow <= |(sym_valid & full);

  always_comb begin
    if (!slot)
      pop = '0;
    else if (!enable || overflow)
      pop = nonempty;
    else if (!locked)
      pop = (&head_align) ? '1 : (nonempty & ~head_align);
    else
      pop = &nonempty ? '1 : '0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      wr_ptr      <= '0;
      rd_ptr      <= '0;
      locked      <= 1'b0;
      error       <= 1'b0;
      col_valid   <= 1'b0;
    end else begin
      error     <= 1'b0;
      col_valid <= 1'b0;

      for (int l = 0; l < LANES; l++) begin
        if (sym_valid[l] && !full[l]) wr_ptr[l] <= wr_ptr[l] + 1'b1;
        if (pop[l]) rd_ptr[l] <= rd_ptr[l] + 1'b1;
      end

      if (!enable) begin
        locked <= 1'b0;
      end else if (overflow) begin
        error  <= locked;
        locked <= 1'b0;
      end else if (!locked) begin
        if (&head_align) locked <= 1'b1;
      end else if (&pop) begin
        col_valid <= 1'b1;
        if (|head_align && !(&head_align)) begin
          error  <= 1'b1;
          locked <= 1'b0;
        end
      end
    end
  end

  // the column is read only with col_valid
  always_ff @(posedge clk) begin
    col       <= head;
    col_error <= |head_error;
  end

endmodule
