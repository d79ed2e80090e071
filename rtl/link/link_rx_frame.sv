// Frames from the host in the core clock: frame state, CRC check and 64-bit packing, one column per cycle.
module link_rx_frame
  import link_code_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,           // crossing reset, the frame in hand is dropped

  input  logic        col_valid,
  input  col_entry_t  col,

  // toward the word buffer, {bad, eop, sop, data}
  output logic        out_valid,
  output logic [66:0] out_word,
  input  logic        out_full,

  output logic        fault            // pulse, CRC, length, order or a full word buffer
);

  // FRAME STATE
  // remaining counts the header, body and CRC bytes still to come after
  // the column in hand, and is 1 to 5 before the last one. The length
  // comes in the first data column, and the last column is known a
  // column ahead.
  logic               in_frame, await_end, first_column, discard, remaining_small;
  logic signed [12:0] remaining;
  logic [2:0]         fill;
  logic               late_fault, cut_since_last;

  logic [10:0] length;
  logic        too_long, last_column;

  always_comb begin
    length      = {col.bytes[18:16], col.bytes[31:24]};
    too_long    = col.bytes[23:19] != 0;
    last_column = !first_column && remaining_small;
  end

  // decisions for the data step, one column behind
  logic        step_start, step_data, step_last, step_abort, step_emit;
  logic [2:0]  step_fill, step_pad;
  logic [39:0] step_bytes;
  logic        state_fault;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      in_frame        <= 1'b0;
      await_end       <= 1'b0;
      discard         <= 1'b0;
      cut_since_last  <= 1'b0;
      step_start      <= 1'b0;
      step_data       <= 1'b0;
      step_last       <= 1'b0;
      step_abort      <= 1'b0;
      state_fault     <= 1'b0;
    end else begin
      step_start  <= 1'b0;
      step_data   <= 1'b0;
      step_last   <= 1'b0;
      step_abort  <= 1'b0;
      state_fault <= 1'b0;

      if (flush) begin
        in_frame  <= 1'b0;
        await_end <= 1'b0;
        discard   <= 1'b0;
      end else if (late_fault && !(col_valid && col.kind == COL_CUT)) begin
        // A bad CRC or a lost word is known only after the frame's last
        // column. The columns until the CUT that our fault brings are
        // dropped, unless a CUT has come since, because then the side is
        // already down and no other CUT may follow for a long time.
        if (in_frame) step_abort <= 1'b1;
        in_frame  <= 1'b0;
        await_end <= 1'b0;
        discard   <= !cut_since_last;
      end else if (col_valid) begin
        if (col.kind == COL_CUT) begin
          // the link side closed the frame, or went down after a fault of ours
          if (in_frame) step_abort <= 1'b1;
          in_frame       <= 1'b0;
          await_end      <= 1'b0;
          discard        <= 1'b0;
          cut_since_last <= 1'b1;
        end else if (discard) begin
          // every column until the CUT that our fault brings
        end else if (col.kind == COL_DATA && in_frame) begin
          if (first_column && too_long) begin
            state_fault <= 1'b1;
            step_abort  <= 1'b1;
            in_frame    <= 1'b0;
            discard     <= 1'b1;
          end else begin
            step_data       <= 1'b1;
            if (last_column) begin
              step_last      <= 1'b1;
              cut_since_last <= 1'b0;
              in_frame  <= 1'b0;
              await_end <= 1'b1;
            end
          end
        end else if (col.kind == COL_END && await_end) begin
          await_end <= 1'b0;
        end else if (col.kind == COL_START && !in_frame && !await_end) begin
          in_frame       <= 1'b1;
          step_start     <= 1'b1;
          cut_since_last <= 1'b0;
        end else begin
          // an early or late end, or a start inside a frame
          state_fault <= 1'b1;
          if (in_frame) step_abort <= 1'b1;
          in_frame    <= 1'b0;
          await_end   <= 1'b0;
          discard     <= 1'b1;
        end
      end
    end
  end

  // The column counts and the step's data follow the same conditions as
  // the frame state, but no decision is taken from them outside a frame.
  logic column_in;                      // a data column of the frame is taken

  assign column_in = !flush && !late_fault && col_valid && !discard && col.kind == COL_DATA &&
                     in_frame && !(first_column && too_long);

  always_ff @(posedge clk) begin
    step_bytes <= col.bytes;
    step_fill  <= fill;
    step_emit  <= fill >= 3'd4 || (fill == 3'd3 && !last_column);
    step_pad   <= 3'd5 - 3'(remaining);

    if (column_in) begin
      first_column    <= 1'b0;
      fill            <= fill + 3'd5;
      remaining       <= first_column ? 13'sd15 + $signed({2'b0, length}) : remaining - 13'sd5;
      remaining_small <= !first_column && remaining <= 13'sd10;
    end else if (!flush && !late_fault && col_valid && !discard && col.kind == COL_START &&
                 !in_frame && !await_end) begin
      first_column <= 1'b1;
      fill         <= '0;
    end
  end

  // CRC AND ROTATION
  // The CRC runs over every data byte, CRC and pad included, and must end
  // at the residue advanced by the p pad bytes, so no partial step is
  // needed. The five bytes are turned to their places in the word, and
  // those past its end wrapped to the start of the next one.
  logic [31:0] crc, crc_next;
  logic [63:0] spread, by_one, by_two, rotated;

  for (genvar i = 0; i < 32; i++) begin : g_crc
    localparam logic [71:0] MASK = crc5_mask(5'(i));
    assign crc_next[i] = ^({step_bytes, crc} & MASK);
  end

  always_comb begin
    spread = {24'h0, step_bytes};
    by_one = step_fill[0] ? {spread[55:0], spread[63:56]} : spread;
    by_two = step_fill[1] ? {by_one[47:0], by_one[63:48]} : by_one;
    rotated = step_fill[2] ? {by_two[31:0], by_two[63:32]} : by_two;
  end

  logic       pack_start, pack_data, pack_last, pack_abort, pack_emit;
  logic [2:0] pack_pad;
  logic [63:0] pack_bytes;
  logic [7:0]  pack_new;                // bytes of the column in the word being filled

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pack_start <= 1'b0;
      pack_data  <= 1'b0;
      pack_last  <= 1'b0;
      pack_abort <= 1'b0;
    end else begin
      pack_start <= step_start && !flush;
      pack_data  <= step_data && !flush;
      pack_last  <= step_last && !flush;
      pack_abort <= step_abort && !flush;
    end

  always_ff @(posedge clk) begin
    if (step_start)     crc <= CRC_INIT;
    else if (step_data) crc <= crc_next;
    pack_emit  <= step_emit;
    pack_pad   <= step_pad;
    pack_bytes <= rotated;
    for (int j = 0; j < 8; j++) pack_new[j] <= 3'(j) >= step_fill;
  end

  // WORDS
  // The last word leaves a cycle after the last column is packed, once
  // the CRC register holds the whole frame and its compare with the
  // residue is registered. A frame cut short is closed by an extra word
  // with eop and bad set.
  logic [63:0] word, merged, wrapped;
  logic        first_word, tail_out, crc_good, close_pending;
  logic        write, write_lost;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      merged[8*j +: 8]  = pack_new[j] ? pack_bytes[8*j +: 8] : word[8*j +: 8];
      wrapped[8*j +: 8] = pack_new[j] ? 8'h0 : pack_bytes[8*j +: 8];
    end
  end

  logic crc_ok;

  always_comb
    case (pack_pad)
      3'd0:    crc_ok = crc == crc_zeros(CRC_RESIDUE, 0);
      3'd1:    crc_ok = crc == crc_zeros(CRC_RESIDUE, 1);
      3'd2:    crc_ok = crc == crc_zeros(CRC_RESIDUE, 2);
      3'd3:    crc_ok = crc == crc_zeros(CRC_RESIDUE, 3);
      default: crc_ok = crc == crc_zeros(CRC_RESIDUE, 4);
    endcase

  // A word that meets a full buffer is lost. The frame is then closed as
  // soon as there is room, and its other words are dropped.
  always_comb begin
    write    = 1'b0;
    out_word = {2'b00, first_word, merged};
    if (close_pending || tail_out && !crc_good || pack_abort) begin
      write    = 1'b1;
      out_word = {1'b1, 1'b1, 1'b0, close_pending ? 64'h0 : word};
    end else if (tail_out) begin
      write    = 1'b1;
      out_word = {1'b0, 1'b1, 1'b0, word};
    end else if (pack_data && pack_emit) begin
      write    = 1'b1;
    end
  end

  assign out_valid  = write && !out_full;
  assign write_lost = write && out_full && !close_pending;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tail_out      <= 1'b0;
      close_pending <= 1'b0;
      late_fault    <= 1'b0;
      fault         <= 1'b0;
    end else if (flush) begin
      tail_out      <= 1'b0;
      close_pending <= 1'b0;
      late_fault    <= 1'b0;
      fault         <= 1'b0;
    end else begin
      tail_out   <= pack_last;
      late_fault <= write_lost || (tail_out && !crc_good && !close_pending);
      fault      <= state_fault || write_lost || (tail_out && !crc_good && !close_pending);

      if (write_lost) close_pending <= 1'b1;
      else if (!out_full) close_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    if (!flush) begin
      if (pack_last) crc_good <= crc_ok;
      if (pack_start) begin
        word       <= '0;
        first_word <= 1'b1;
      end else if (pack_data) begin
        word <= pack_emit ? wrapped : merged;
        if (pack_emit) first_word <= 1'b0;
      end
    end

endmodule
