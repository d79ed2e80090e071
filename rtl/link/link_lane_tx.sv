// One transmit lane: 10:4 gearbox and 4:1 DDR output.
module link_lane_tx (
  input  logic       eclk,
  input  logic       clk,
  input  logic       rst,
  input  logic       ddr_rst,

  input  logic       load,         // take code this cycle
  input  logic       fill_two,     // two bits are left over when loading
  input  logic [9:0] code,         // bit a in bit 9
  output logic       pin
);

  // GEARBOX
  // bits[0] leaves first. A load always finds zero or two bits left over.
  logic [13:0] bits, merged;
  logic [9:0]  code_first;
  logic [3:0]  nibble;

  always_comb begin
    for (int i = 0; i < 10; i++) code_first[i] = code[9-i];
    merged = bits;
    if (load) begin
      if (fill_two) merged = {2'b0, code_first, bits[1:0]};
      else          merged = {4'b0, code_first};
    end
  end

  // The side loads in the first cycle after a reset with no bits left
  // over, so bits is written before merged reads it and needs no reset.
  always_ff @(posedge clk)
    bits <= {4'b0, merged[13:4]};

  always_ff @(posedge clk or posedge rst)
    if (rst) nibble <= '0;
    else     nibble <= merged[3:0];

  // PIN
  ODDRX2F u_oddr (
    .SCLK (clk),
    .ECLK (eclk),
    .RST  (ddr_rst),
    .D3   (nibble[3]),
    .D2   (nibble[2]),
    .D1   (nibble[1]),
    .D0   (nibble[0]),
    .Q    (pin)
  );

endmodule
