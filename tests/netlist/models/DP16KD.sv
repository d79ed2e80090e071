// Behavioural model of the ECP5 block RAM, limited to the modes the synthesized slice uses.
/* verilator lint_off PROCASSINIT */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A           = "NOREG",
  parameter REGMODE_B           = "NOREG",
  parameter RESETMODE           = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A          = "0b000",
  parameter CSDECODE_B          = "0b000",
  parameter WRITEMODE_A         = "NORMAL",
  parameter WRITEMODE_B         = "NORMAL",
  parameter CLKAMUX             = "CLKA",
  parameter CLKBMUX             = "CLKB",
  parameter GSR                 = "ENABLED",
  parameter INIT_DATA           = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // GEOMETRY
  // Both ports must have the same width, so one word array serves both.
  // A width of 36 is the pseudo dual-port mode: port A writes through
  // DIB:DIA, port B reads through DOB:DOA.
  localparam int WIDTH = DATA_WIDTH_A;
  localparam int LOW_BITS = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 :
                            WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0;
  localparam int DEPTH = 1 << (14 - LOW_BITS);
  localparam int LANES = WIDTH == 36 ? 4 : WIDTH == 18 ? 2 : 1;
  localparam bit WIDE = WIDTH == 36;

  function automatic logic [2:0] chip_select(input string decode);
    if (decode == "0b000") return 3'd0;
    if (decode == "0b001") return 3'd1;
    if (decode == "0b010") return 3'd2;
    if (decode == "0b011") return 3'd3;
    if (decode == "0b100") return 3'd4;
    if (decode == "0b101") return 3'd5;
    if (decode == "0b110") return 3'd6;
    return 3'd7;
  endfunction

  // UNSUPPORTED SETTINGS
  localparam bit ALL_ZERO_INIT =
    ~|{INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
       INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
       INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
       INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
       INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
       INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
       INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
       INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F};

  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B)
      $fatal(1, "%m: DP16KD model: mixed port widths %0d and %0d", DATA_WIDTH_A, DATA_WIDTH_B);
    if (!(WIDTH inside {1, 2, 4, 9, 18, 36}))
      $fatal(1, "%m: DP16KD model: width %0d", WIDTH);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "%m: DP16KD model: output registers are not modelled");
    if (!ALL_ZERO_INIT)
      $fatal(1, "%m: DP16KD model: initial contents are not modelled");
    if (WIDE && (WRITEMODE_A != "NORMAL" || WRITEMODE_B != "NORMAL"))
      $fatal(1, "%m: DP16KD model: write mode in the 36-bit mode");
  end

  // PINS
  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  wire [17:0] doa, dob;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

  wire clka = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clkb = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire sela = {CSA2, CSA1, CSA0} == chip_select(CSDECODE_A);
  wire selb = {CSB2, CSB1, CSB0} == chip_select(CSDECODE_B);

  // In the 18-bit and 36-bit modes the low address bits are byte enables.
  wire [13-LOW_BITS:0] addra = ada[13:LOW_BITS];
  wire [13-LOW_BITS:0] addrb = adb[13:LOW_BITS];
  wire [3:0] lanes_a = LANES == 4 ? ada[3:0] : LANES == 2 ? {2'b00, ada[1:0]} : 4'b0001;
  wire [3:0] lanes_b = LANES == 2 ? {2'b00, adb[1:0]} : 4'b0001;
  wire [WIDTH-1:0] wdata_a = WIDE ? WIDTH'({dib, dia}) : WIDTH'(dia);
  wire [WIDTH-1:0] wdata_b = WIDTH'(dib);

  // ARRAY
  logic [WIDTH-1:0] mem [DEPTH];

  initial for (int i = 0; i < DEPTH; i++) mem[i] = '0;

  function automatic logic [WIDTH-1:0] merge(input logic [WIDTH-1:0] old, input logic [WIDTH-1:0] data,
                                            input logic [3:0] lanes);
    logic [35:0] result = 36'(old);
    logic [35:0] wide_data = 36'(data);
    if (LANES == 1) return data;
    for (int lane = 0; lane < LANES; lane++)
      if (lanes[lane]) result[9*lane +: 9] = wide_data[9*lane +: 9];
    return result[WIDTH-1:0];
  endfunction

  // PORT A
  // A NORMAL write leaves the output as it was, WRITETHROUGH shows the
  // new word and READBEFOREWRITE the old one. Port A never reads in the
  // 36-bit mode.
  logic [17:0] read_a = '0;

  task automatic port_a;
    if (CEA && sela) begin
      if (WEA) begin
        mem[addra] <= merge(mem[addra], wdata_a, lanes_a);
        if (WRITEMODE_A == "WRITETHROUGH") read_a <= 18'(merge(mem[addra], wdata_a, lanes_a));
        if (WRITEMODE_A == "READBEFOREWRITE") read_a <= 18'(mem[addra]);
      end else if (!WIDE) begin
        read_a <= 18'(mem[addra]);
      end
    end
  endtask

  // PORT B
  logic [35:0] read_b = '0;

  task automatic port_b;
    if (CEB && selb) begin
      if (WEB && !WIDE) begin
        mem[addrb] <= merge(mem[addrb], wdata_b, lanes_b);
        if (WRITEMODE_B == "WRITETHROUGH") read_b <= 36'(merge(mem[addrb], wdata_b, lanes_b));
        if (WRITEMODE_B == "READBEFOREWRITE") read_b <= 36'(mem[addrb]);
      end else begin
        read_b <= 36'(mem[addrb]);
      end
    end
  endtask

  if (RESETMODE == "ASYNC") begin : g_async
    always @(posedge clka or posedge RSTA)
      if (RSTA) read_a <= '0;
      else      port_a();

    always @(posedge clkb or posedge RSTB)
      if (RSTB) read_b <= '0;
      else      port_b();
  end else begin : g_sync
    always @(posedge clka)
      if (RSTA) read_a <= '0;
      else      port_a();

    always @(posedge clkb)
      if (RSTB) read_b <= '0;
      else      port_b();
  end

  assign doa = WIDE ? read_b[17:0] : read_a;
  assign dob = WIDE ? read_b[35:18] : read_b[17:0];

endmodule
/* verilator lint_on UNUSEDPARAM */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on WIDTHTRUNC */
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on PROCASSINIT */
