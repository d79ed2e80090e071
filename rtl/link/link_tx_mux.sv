// Transmit column choice of one side: training, idle and align columns around the frame columns from the core.
module link_tx_mux
  import link_code_pkg::*;
#(
  parameter int ALIGN_PERIOD = 100
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       aligned,          // own receiver aligned, send train 2
  input  logic       up,
  input  logic       advance,          // the encoders are done with col_send

  input  logic       head_valid,
  input  col_entry_t head,
  output logic       pop,

  output column_t    col_send
);

  localparam column_t ALIGN_COLUMN = {LANES{1'b1, K28_3}};

  logic       in_frame, train_data;
  logic [6:0] since_align;

  // CHOICE
  // The choice is registered in every cycle and used on advance. Advances
  // are at least two cycles apart and the head moves only on a pop, so the
  // registered choice always sees the state and head that advance changes.
  logic       act_pop, act_head, act_k, act_align, act_train, act_enter, act_leave;
  logic [7:0] act_symbol;

  // The first advance after a reset comes in its second cycle, so the
  // choice is always written before it is used and needs no reset.
  always_ff @(posedge clk) begin
    act_pop    <= 1'b0;
    act_head   <= 1'b0;
    act_k      <= 1'b1;
    act_align  <= 1'b0;
    act_train  <= 1'b0;
    act_enter  <= 1'b0;
    act_leave  <= 1'b0;
    act_symbol <= K28_5;

    if (since_align >= 7'(ALIGN_PERIOD - 1)) begin
      act_align  <= 1'b1;
      act_symbol <= K28_3;
      act_pop    <= !up && head_valid;
      act_leave  <= !up;
    end else if (!up) begin
      // entries of a side that is down are dropped
      act_pop    <= head_valid;
      act_train  <= 1'b1;
      act_leave  <= 1'b1;
      act_k      <= !train_data;
      act_symbol <= !train_data ? K28_5 : aligned ? D5_2 : D10_2;
    end else if (in_frame) begin
      if (head_valid) begin
        act_pop  <= 1'b1;
        act_head <= head.kind == COL_DATA;
        act_k    <= head.kind != COL_DATA;
        act_symbol <= head.kind == COL_END ? K29_7 : K28_3;
        act_leave  <= head.kind == COL_END;
      end else begin
        act_align  <= 1'b1;
        act_symbol <= K28_3;
      end
    end else if (head_valid) begin
      // A frame starts only at its START, so the rest of a frame cut by
      // the side going down is dropped here and never finished.
      act_pop <= 1'b1;
      if (head.kind == COL_START) begin
        act_symbol <= K27_7;
        act_enter  <= 1'b1;
      end
    end
  end

  // COLUMN
  assign pop = advance && act_pop;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      col_send    <= ALIGN_COLUMN;
      in_frame    <= 1'b0;
      train_data  <= 1'b0;
      since_align <= '0;
    end else if (advance) begin
      for (int l = 0; l < LANES; l++)
        col_send[l] <= '{k: act_k, data: act_head ? head.bytes[8*l +: 8] : act_symbol};
      if (act_enter) in_frame <= 1'b1;
      if (act_leave) in_frame <= 1'b0;
      if (act_train) train_data <= !train_data;
      since_align <= act_align ? '0 : since_align + 7'd1;
    end

endmodule
