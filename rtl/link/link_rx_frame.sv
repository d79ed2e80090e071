// Column parsing, frame CRC check and 64-bit packing of one side's received frames.
module link_rx_frame
  import link_code_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,          // receiver aligned

  input  logic        col_valid,
  input  column_t     col,
  input  logic        col_error,

  // shared CRC step, returned in the cycle after the column
  output logic [31:0] crc_state,
  output logic [39:0] crc_data,
  input  logic [31:0] crc_result,

  // toward the core, {bad, eop, sop, data}
  output logic        out_valid,
  output logic [66:0] out_word,

  output logic        seen_train1,     // pulses
  output logic        seen_train2,
  output logic        seen_far_up,
  output logic        column_fault,
  output logic        frame_fault,
  output logic        frame_good
);

  // COLUMN CLASS
  // Columns come at most every second cycle, so the class is worked out a
  // cycle ahead of the frame state to keep the compares off the CRC path.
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
  logic        is_idle, is_align, is_start, is_end, is_train1, is_train2, is_bad;
  logic [39:0] bytes;

  // The frame state has settled a cycle before the next column is
  // classed, so the data step, its word output and the last-column test are
  // decided here as well.
  logic        in_frame, await_end, first_column, remaining_small;
  logic [2:0]  fill;
  logic        step_data, emit, last_column, too_long;
  logic [63:0] word;                    // bytes of the word being filled
  logic [63:0] rotated, merged, wrapped;

  // the five bytes turned to their places in the word, and those past its
  // end wrapped to the start of the next one, by a rotation in three steps
  logic [63:0] spread, by_one, by_two;

  always_comb begin
    spread = '0;
    for (int l = 0; l < LANES; l++) spread[8*l +: 8] = col[l].data;
    by_one  = fill[0] ? {spread[55:0], spread[63:56]} : spread;
    by_two  = fill[1] ? {by_one[47:0], by_one[63:48]} : by_one;
    rotated = fill[2] ? {by_two[31:0], by_two[63:32]} : by_two;
  end

  // WORD ENABLES
  // The load decisions of the word registers are taken with the class as
  // well, in one copy per half word and one for the output word, so the
  // frame stage drives them from a single register each.
  localparam int HALVES = 2;

  logic              emit_next, pack_next, clear_next;
  logic [HALVES-1:0] pack_word, clear_word, emit_word;
  logic              pack_out;

  always_comb begin
    emit_next  = fill >= 3'd4 || (fill == 3'd3 && !(!first_column && remaining_small));
    pack_next  = col_valid && no_k && !col_error && in_frame && !await_end &&
                 !(first_column && col[2].data[7:3] != 0);
    clear_next = col_valid && !col_error && all_k && same && first == K27_7 &&
                 !in_frame && !await_end;
  end

  for (genvar h = 0; h < HALVES; h++) begin : g_enable_copy
    (* keep *)
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        pack_word[h]  <= 1'b0;
        clear_word[h] <= 1'b0;
        emit_word[h]  <= 1'b0;
      end else begin
        pack_word[h]  <= pack_next;
        clear_word[h] <= clear_next;
        emit_word[h]  <= emit_next;
      end
  end

  (* keep *)
  always_ff @(posedge clk or posedge rst)
    if (rst) pack_out <= 1'b0;
    else     pack_out <= pack_next && emit_next;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      class_valid <= 1'b0;
      {is_idle, is_align, is_start, is_end, is_train1, is_train2, is_bad} <= '0;
      bytes       <= '0;
      step_data   <= 1'b0;
      merged      <= '0;
      wrapped     <= '0;
      emit        <= 1'b0;
      last_column <= 1'b0;
      too_long    <= 1'b0;
    end else begin
      class_valid <= col_valid;
      is_idle     <= all_k && same && first == K28_5;
      is_align    <= all_k && same && first == K28_3;
      is_start    <= all_k && same && first == K27_7;
      is_end      <= all_k && same && first == K29_7;
      is_train1   <= no_k && same && first == D10_2;
      is_train2   <= no_k && same && first == D5_2;
      is_bad      <= col_error || !(no_k || (all_k && same && first inside {K28_5, K28_3, K27_7, K29_7}));
      for (int l = 0; l < LANES; l++) bytes[8*l +: 8] <= col[l].data;
      step_data   <= no_k && !col_error && in_frame && !await_end;
      emit        <= emit_next;
      last_column <= !first_column && remaining_small;
      too_long    <= first_column && col[2].data[7:3] != 0;
      for (int j = 0; j < 8; j++) begin
        merged[8*j +: 8]  <= (3'(j) >= fill) ? rotated[8*j +: 8] : word[8*j +: 8];
        wrapped[8*j +: 8] <= (3'(j) < fill) ? rotated[8*j +: 8] : 8'h0;
      end
    end
  end

  // FRAME STATE
  // remaining counts the header, body and CRC bytes still to come after
  // the column in hand, and is 1 to 5 before the last one.
  logic              first_word, idle_last;
  logic signed [12:0] remaining;
  logic [31:0]       crc;
  logic              tail_wait, tail_check, tail_pending, abort_pending, crc_load;
  logic [2:0]        tail_pad;

  logic [10:0]       length;
  logic [2:0]        pad;
  logic              crc_ok, crc_good;

  always_comb begin
    length         = {bytes[18:16], bytes[31:24]};
    pad            = 3'd5 - 3'(remaining);
    case (tail_pad)
      3'd0:    crc_ok = crc == crc_zeros(CRC_RESIDUE, 0);
      3'd1:    crc_ok = crc == crc_zeros(CRC_RESIDUE, 1);
      3'd2:    crc_ok = crc == crc_zeros(CRC_RESIDUE, 2);
      3'd3:    crc_ok = crc == crc_zeros(CRC_RESIDUE, 3);
      default: crc_ok = crc == crc_zeros(CRC_RESIDUE, 4);
    endcase

  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_frame      <= 1'b0;
      await_end     <= 1'b0;
      first_column  <= 1'b0;
      first_word    <= 1'b0;
      idle_last     <= 1'b0;
      remaining     <= '0;
      remaining_small <= 1'b0;
      crc           <= CRC_INIT;
      fill          <= '0;
      tail_wait     <= 1'b0;
      tail_check    <= 1'b0;
      tail_pending  <= 1'b0;
      crc_good      <= 1'b0;
      crc_load      <= 1'b0;
      tail_pad      <= '0;
      abort_pending <= 1'b0;
      out_valid     <= 1'b0;
      seen_train1   <= 1'b0;
      seen_train2   <= 1'b0;
      seen_far_up   <= 1'b0;
      column_fault  <= 1'b0;
      frame_fault   <= 1'b0;
      frame_good    <= 1'b0;
    end else begin
      out_valid    <= 1'b0;
      seen_train1  <= 1'b0;
      seen_train2  <= 1'b0;
      seen_far_up  <= 1'b0;
      column_fault <= 1'b0;
      frame_fault  <= 1'b0;
      frame_good   <= 1'b0;

      // The shared CRC network returns the step a cycle after the column,
      // so the CRC loads then. The residue compare is registered in the
      // cycle after that, and the last word leaves one cycle later still.
      crc_load     <= 1'b0;
      tail_wait    <= 1'b0;
      tail_check   <= tail_wait;
      tail_pending <= tail_check;
      crc_good     <= crc_ok;
      if (crc_load) crc <= crc_result;

      // second word of a last column that spilled over
      if (tail_pending) begin
        tail_pending <= 1'b0;
        out_valid    <= 1'b1;
        if (crc_good) frame_good  <= 1'b1;
        else        frame_fault <= 1'b1;
      end else if (abort_pending) begin
        abort_pending <= 1'b0;
        out_valid     <= 1'b1;
      end

      if (!enable) begin
        if (in_frame) abort_pending <= 1'b1;
        in_frame  <= 1'b0;
        await_end <= 1'b0;
        idle_last <= 1'b0;
      end else if (class_valid) begin
        idle_last <= is_idle && !in_frame;

        if (step_data) begin
          crc_load     <= 1'b1;
          first_column <= 1'b0;
          // the last column is known a column ahead
          remaining       <= first_column ? 13'sd15 + $signed({2'b0, length}) : remaining - 13'sd5;
          remaining_small <= !first_column && remaining <= 13'sd10;

          if (too_long) begin
            frame_fault   <= 1'b1;
            abort_pending <= 1'b1;
            in_frame      <= 1'b0;
          end else begin
            // The last word always leaves a cycle later, once the CRC
            // register holds the whole frame, to keep the check off the
            // CRC step's path.
            if (emit) begin
              out_valid  <= 1'b1;
              first_word <= 1'b0;
            end
            fill <= fill + 3'd5;
            if (last_column) begin
              tail_wait    <= 1'b1;
              tail_pad     <= pad;
              in_frame     <= 1'b0;
              await_end    <= 1'b1;
            end
          end
        end else if (is_bad) begin
          column_fault <= 1'b1;
          if (in_frame) abort_pending <= 1'b1;
          in_frame  <= 1'b0;
          await_end <= 1'b0;
        end else if (is_align) begin
          // skipped anywhere, inside frames too
        end else if (await_end) begin
          await_end   <= 1'b0;
          if (!is_end) frame_fault <= 1'b1;
        end else if (!in_frame) begin
          if (is_start) begin
            in_frame     <= 1'b1;
            first_column <= 1'b1;
            first_word   <= 1'b1;
            crc          <= CRC_INIT;
            fill         <= '0;
            seen_far_up  <= 1'b1;
          end else if (is_train1) begin
            seen_train1 <= 1'b1;
          end else if (is_train2) begin
            seen_train2 <= 1'b1;
          end else if (is_idle) begin
            if (idle_last) seen_far_up <= 1'b1;
          end else begin
            frame_fault <= 1'b1;
          end
        end else begin
          // idle, start, train or an early end inside a frame
          frame_fault   <= 1'b1;
          abort_pending <= 1'b1;
          in_frame      <= 1'b0;
        end
      end
    end
  end

  // WORDS
  for (genvar h = 0; h < HALVES; h++) begin : g_word
    always_ff @(posedge clk or posedge rst)
      if (rst)
        word[32*h +: 32] <= '0;
      else if (enable && pack_word[h])
        word[32*h +: 32] <= emit_word[h] ? wrapped[32*h +: 32] : merged[32*h +: 32];
      else if (tail_pending || (enable && clear_word[h]))
        word[32*h +: 32] <= '0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      out_word <= '0;
    else if (enable && pack_out)
      out_word <= {2'b00, first_word, merged};
    else if (tail_pending)
      out_word <= {!crc_good, 1'b1, 1'b0, word};
    else if (abort_pending)
      out_word <= {1'b1, 1'b1, 1'b0, 64'h0};

  assign crc_state = crc;
  assign crc_data  = bytes;

endmodule
