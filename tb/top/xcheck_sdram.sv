// Small SDR SDRAM responder for the four-state run, CAS latency 3.
module xcheck_sdram (
  input  wire        clk,
  input  wire        cs_n,
  input  wire        ras_n,
  input  wire        cas_n,
  input  wire        we_n,
  input  wire [1:0]  ba,
  input  wire [11:0] a,
  inout  wire [31:0] dq
);

  // Only bank and column select a word, which is enough for calibration
  // and for bursts that stay in one row.
  reg [31:0] memory [0:2047];
  reg [1:0]  read_due;
  reg [10:0] read_index [0:1];
  reg [31:0] word_out;
  reg        driving;

  integer i;
  initial begin
    for (i = 0; i < 2048; i = i + 1) memory[i] = 32'h0;
    read_due = 2'b00;
    word_out = 32'h0;
    driving  = 1'b0;
  end

  assign dq = driving ? word_out : 32'hzzzz_zzzz;

  // COMMANDS
  // A READ on edge k gives its word from tAC after edge k + 2 until tOH
  // after edge k + 3.
  always @(posedge clk) begin
    if (read_due[1]) begin
      word_out <= #5.4 memory[read_index[1]];
      driving  <= #5.4 1'b1;
    end else if (driving) begin
      driving  <= #2.7 1'b0;
    end

    read_due[1]   = read_due[0];
    read_index[1] = read_index[0];
    read_due[0]   = !cs_n && ras_n && !cas_n && we_n;
    read_index[0] = {ba, a[8:0]};

    if (!cs_n && ras_n && !cas_n && !we_n) memory[{ba, a[8:0]}] = dq;
  end

endmodule
