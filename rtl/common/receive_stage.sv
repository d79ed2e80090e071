// Full-rate two-entry stream stage whose inputs go straight into flip-flops and whose ready is a flip-flop.
module receive_stage #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // Two plain registers, not an array, so that synthesis keeps them out
  // of LUT RAM, which cost six LUT sites per four bits.
  logic [WIDTH-1:0] entry_0, entry_1;
  logic             write_slot, read_slot;
  logic [1:0]       count, next_count;
  logic             take, give;

  assign take      = in_valid && in_ready;
  assign give      = out_valid && out_ready;
  assign out_valid = count != 2'd0;
  assign out_data  = read_slot ? entry_1 : entry_0;

  always_comb next_count = count + 2'(take) - 2'(give);

  // in_ready is a flip-flop, low in reset, so the sending unit's ready
  // comes from no logic of this stage.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count      <= 2'd0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      count    <= next_count;
      in_ready <= next_count != 2'd2;
      if (take) write_slot <= !write_slot;
      if (give) read_slot  <= !read_slot;
    end

  always_ff @(posedge clk) begin
    if (take && !write_slot) entry_0 <= in_data;
    if (take && write_slot)  entry_1 <= in_data;
  end

endmodule
