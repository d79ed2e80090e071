// Receive column filter of one side: training columns in the link clock, frame columns into the crossing.
module link_rx_filter
  import link_code_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       enable,           // receiver aligned

  input  logic       col_valid,
  input  column_t    col,
  input  logic       col_error,

  output logic       push,
  output col_entry_t entry,

  output logic       seen_train1,      // pulses
  output logic       seen_train2,
  output logic       seen_far_up,
  output logic       column_fault,
  output logic       order_fault
);

  // COLUMN CLASS
  logic       all_k, no_k, same;
  logic [7:0] first;

  always_comb begin
    all_k = 1'b1;
    no_k  = 1'b1;
    same  = 1'b1;
    first = col[0].data;
    for (int l = 0; l < LANES; l++) begin
      all_k &= col[l].k;
      no_k  &= !col[l].k;
      same  &= col[l].data == first;
    end
  end

  logic        class_valid;
  logic        is_idle, is_align, is_start, is_end, is_train1, is_train2, is_data, is_bad;
  logic [39:0] bytes;

  always_ff @(posedge clk or posedge rst)
    if (rst) class_valid <= 1'b0;
    else     class_valid <= col_valid;

  // the classes are read only with class_valid
  always_ff @(posedge clk) begin
    is_idle   <= all_k && same && first == K28_5;
    is_align  <= all_k && same && first == K28_3;
    is_start  <= all_k && same && first == K27_7;
    is_end    <= all_k && same && first == K29_7;
    is_train1 <= no_k && same && first == D10_2;
    is_train2 <= no_k && same && first == D5_2;
    is_data   <= no_k && !col_error;
    is_bad    <= col_error || !(no_k || (all_k && same && first inside {K28_5, K28_3, K27_7, K29_7}));
  end

  always_ff @(posedge clk)
    for (int l = 0; l < LANES; l++) bytes[8*l +: 8] <= col[l].data;

  // FRAME BIT
  // The bit keeps a body column of D10.2 or D5.2 bytes from being taken as
  // training. Every fall of enable writes a CUT, in a frame or not, because
  // the core framer waits for one after a fault of its own.
  logic      in_frame, idle_last, enable_last;
  col_kind_t kind;

  // ENTRY
  // The entry is written in every cycle and read only with push, so it
  // has no reset and its kind follows the same branches as push below.
  always_comb begin
    kind = COL_CUT;
    if (enable && class_valid && !is_bad && !is_align)
      if (in_frame)
        kind = is_data ? COL_DATA : is_end ? COL_END : COL_CUT;
      else if (is_start)
        kind = COL_START;
  end

  always_ff @(posedge clk) begin
    entry.kind  <= kind;
    entry.bytes <= bytes;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_frame     <= 1'b0;
      idle_last    <= 1'b0;
      enable_last  <= 1'b0;
      push         <= 1'b0;
      seen_train1  <= 1'b0;
      seen_train2  <= 1'b0;
      seen_far_up  <= 1'b0;
      column_fault <= 1'b0;
      order_fault  <= 1'b0;
    end else begin
      push         <= 1'b0;
      seen_train1  <= 1'b0;
      seen_train2  <= 1'b0;
      seen_far_up  <= 1'b0;
      column_fault <= 1'b0;
      order_fault  <= 1'b0;
      enable_last  <= enable;

      if (!enable) begin
        if (enable_last) push <= 1'b1;
        in_frame  <= 1'b0;
        idle_last <= 1'b0;
      end else if (class_valid) begin
        idle_last <= is_idle && !in_frame;

        if (is_bad) begin
          column_fault <= 1'b1;
          if (in_frame) push <= 1'b1;
          in_frame <= 1'b0;
        end else if (is_align) begin
          // skipped anywhere, inside frames too
        end else if (in_frame) begin
          push <= 1'b1;
          if (is_data) begin
            // body column
          end else if (is_end) begin
            in_frame <= 1'b0;
          end else begin
            // idle or start inside a frame
            order_fault <= 1'b1;
            in_frame    <= 1'b0;
          end
        end else if (is_start) begin
          push        <= 1'b1;
          in_frame    <= 1'b1;
          seen_far_up <= 1'b1;
        end else if (is_train1) begin
          seen_train1 <= 1'b1;
        end else if (is_train2) begin
          seen_train2 <= 1'b1;
        end else if (is_idle) begin
          if (idle_last) seen_far_up <= 1'b1;
        end else begin
          // an end or a data column outside a frame
          order_fault <= 1'b1;
        end
      end
    end
  end

endmodule
