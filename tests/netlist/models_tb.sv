// Directed checks of the block RAM and multiplier models.
/* verilator lint_off UNUSEDSIGNAL */
module ram_pins #(
  parameter integer WIDTH = 18,
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL"
) (
  input  logic        clk,
  input  logic        cea, wea, ceb, web,
  input  logic [13:0] ada, adb,
  input  logic [17:0] dia, dib,
  output logic [17:0] doa, dob
);

  DP16KD #(
    .DATA_WIDTH_A(WIDTH), .DATA_WIDTH_B(WIDTH), .RESETMODE("ASYNC"), .GSR("DISABLED"),
    .WRITEMODE_A(WRITEMODE_A), .WRITEMODE_B(WRITEMODE_B)
  ) u_ram (
    .DIA17(dia[17]), .DIA16(dia[16]), .DIA15(dia[15]), .DIA14(dia[14]), .DIA13(dia[13]), .DIA12(dia[12]),
    .DIA11(dia[11]), .DIA10(dia[10]), .DIA9(dia[9]), .DIA8(dia[8]), .DIA7(dia[7]), .DIA6(dia[6]),
    .DIA5(dia[5]), .DIA4(dia[4]), .DIA3(dia[3]), .DIA2(dia[2]), .DIA1(dia[1]), .DIA0(dia[0]),
    .ADA13(ada[13]), .ADA12(ada[12]), .ADA11(ada[11]), .ADA10(ada[10]), .ADA9(ada[9]), .ADA8(ada[8]), .ADA7(ada[7]),
    .ADA6(ada[6]), .ADA5(ada[5]), .ADA4(ada[4]), .ADA3(ada[3]), .ADA2(ada[2]), .ADA1(ada[1]), .ADA0(ada[0]),
    .CEA(cea), .OCEA(1'b1), .CLKA(clk), .WEA(wea), .RSTA(1'b0), .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(doa[17]), .DOA16(doa[16]), .DOA15(doa[15]), .DOA14(doa[14]), .DOA13(doa[13]), .DOA12(doa[12]),
    .DOA11(doa[11]), .DOA10(doa[10]), .DOA9(doa[9]), .DOA8(doa[8]), .DOA7(doa[7]), .DOA6(doa[6]),
    .DOA5(doa[5]), .DOA4(doa[4]), .DOA3(doa[3]), .DOA2(doa[2]), .DOA1(doa[1]), .DOA0(doa[0]),
    .DIB17(dib[17]), .DIB16(dib[16]), .DIB15(dib[15]), .DIB14(dib[14]), .DIB13(dib[13]), .DIB12(dib[12]),
    .DIB11(dib[11]), .DIB10(dib[10]), .DIB9(dib[9]), .DIB8(dib[8]), .DIB7(dib[7]), .DIB6(dib[6]),
    .DIB5(dib[5]), .DIB4(dib[4]), .DIB3(dib[3]), .DIB2(dib[2]), .DIB1(dib[1]), .DIB0(dib[0]),
    .ADB13(adb[13]), .ADB12(adb[12]), .ADB11(adb[11]), .ADB10(adb[10]), .ADB9(adb[9]), .ADB8(adb[8]), .ADB7(adb[7]),
    .ADB6(adb[6]), .ADB5(adb[5]), .ADB4(adb[4]), .ADB3(adb[3]), .ADB2(adb[2]), .ADB1(adb[1]), .ADB0(adb[0]),
    .CEB(ceb), .OCEB(1'b1), .CLKB(clk), .WEB(web), .RSTB(1'b0), .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(dob[17]), .DOB16(dob[16]), .DOB15(dob[15]), .DOB14(dob[14]), .DOB13(dob[13]), .DOB12(dob[12]),
    .DOB11(dob[11]), .DOB10(dob[10]), .DOB9(dob[9]), .DOB8(dob[8]), .DOB7(dob[7]), .DOB6(dob[6]),
    .DOB5(dob[5]), .DOB4(dob[4]), .DOB3(dob[3]), .DOB2(dob[2]), .DOB1(dob[1]), .DOB0(dob[0])
  );

endmodule
/* verilator lint_on UNUSEDSIGNAL */

module models_tb;

  logic clk = 1'b0;
  int   errors = 0;

  always #5 clk = ~clk;

  task automatic check(input string what, input logic [35:0] seen, input logic [35:0] wanted);
    if (seen !== wanted) begin
      $display("MISMATCH %s: %h, expected %h", what, seen, wanted);
      errors++;
    end
  endtask

  // RAMS UNDER TEST
  // wide: 36-bit pseudo dual port, middle: 18 bits with READBEFOREWRITE on
  // port A, narrow: 9 bits with NORMAL on port A, nibble: 4 bits
  logic        wide_wea = 0, wide_ceb = 0, middle_wea = 0, narrow_wea = 0, nibble_wea = 0;
  logic [13:0] wide_ada = '0, wide_adb = '0, middle_ada = '0, narrow_ada = '0, nibble_ada = '0;
  logic [17:0] wide_dia = '0, wide_dib = '0, middle_dia = '0, narrow_dia = '0, nibble_dia = '0;
  logic [17:0] wide_doa, wide_dob, middle_doa, narrow_doa, nibble_doa;
  logic [17:0] unused_middle, unused_narrow, unused_nibble, unused_wide;

  ram_pins #(.WIDTH(36)) u_wide (
    .clk, .cea(1'b1), .wea(wide_wea), .ceb(wide_ceb), .web(1'b0), .ada(wide_ada), .adb(wide_adb),
    .dia(wide_dia), .dib(wide_dib), .doa(wide_doa), .dob(wide_dob)
  );

  ram_pins #(.WIDTH(18), .WRITEMODE_A("READBEFOREWRITE")) u_middle (
    .clk, .cea(1'b1), .wea(middle_wea), .ceb(1'b0), .web(1'b0), .ada(middle_ada), .adb('0),
    .dia(middle_dia), .dib('0), .doa(middle_doa), .dob(unused_middle)
  );

  ram_pins #(.WIDTH(9)) u_narrow (
    .clk, .cea(1'b1), .wea(narrow_wea), .ceb(1'b0), .web(1'b0), .ada(narrow_ada), .adb('0),
    .dia(narrow_dia), .dib('0), .doa(narrow_doa), .dob(unused_narrow)
  );

  ram_pins #(.WIDTH(4), .WRITEMODE_A("WRITETHROUGH")) u_nibble (
    .clk, .cea(1'b1), .wea(nibble_wea), .ceb(1'b0), .web(1'b0), .ada(nibble_ada), .adb('0),
    .dia(nibble_dia), .dib('0), .doa(nibble_doa), .dob(unused_nibble)
  );

  // MULTIPLIER UNDER TEST
  logic [17:0] mult_a = '0, mult_b = '0;
  logic        signed_a = 0, signed_b = 0;
  logic [35:0] product;

  MULT18X18D u_mult (
    .A17(mult_a[17]), .A16(mult_a[16]), .A15(mult_a[15]), .A14(mult_a[14]), .A13(mult_a[13]), .A12(mult_a[12]),
    .A11(mult_a[11]), .A10(mult_a[10]), .A9(mult_a[9]), .A8(mult_a[8]), .A7(mult_a[7]), .A6(mult_a[6]),
    .A5(mult_a[5]), .A4(mult_a[4]), .A3(mult_a[3]), .A2(mult_a[2]), .A1(mult_a[1]), .A0(mult_a[0]),
    .B17(mult_b[17]), .B16(mult_b[16]), .B15(mult_b[15]), .B14(mult_b[14]), .B13(mult_b[13]), .B12(mult_b[12]),
    .B11(mult_b[11]), .B10(mult_b[10]), .B9(mult_b[9]), .B8(mult_b[8]), .B7(mult_b[7]), .B6(mult_b[6]),
    .B5(mult_b[5]), .B4(mult_b[4]), .B3(mult_b[3]), .B2(mult_b[2]), .B1(mult_b[1]), .B0(mult_b[0]),
    .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .P35(product[35]), .P34(product[34]), .P33(product[33]), .P32(product[32]), .P31(product[31]), .P30(product[30]),
    .P29(product[29]), .P28(product[28]), .P27(product[27]), .P26(product[26]), .P25(product[25]), .P24(product[24]),
    .P23(product[23]), .P22(product[22]), .P21(product[21]), .P20(product[20]), .P19(product[19]), .P18(product[18]),
    .P17(product[17]), .P16(product[16]), .P15(product[15]), .P14(product[14]), .P13(product[13]), .P12(product[12]),
    .P11(product[11]), .P10(product[10]), .P9(product[9]), .P8(product[8]), .P7(product[7]), .P6(product[6]),
    .P5(product[5]), .P4(product[4]), .P3(product[3]), .P2(product[2]), .P1(product[1]), .P0(product[0])
  );

  // SEQUENCE
  // Inputs change on the falling edge and outputs are sampled on the next
  // one, so the rising edge in between does the work.
  task automatic tick;
    @(negedge clk);
  endtask

  initial begin
    tick();

    // 36 bits: full word, then lane 2 alone
    wide_wea = 1; wide_ada = {9'd3, 5'b01111}; {wide_dib, wide_dia} = 36'h9_8765_4321;
    tick();
    wide_ada = {9'd3, 5'b00100}; {wide_dib, wide_dia} = 36'h0_0AB0_0000;
    tick();
    wide_wea = 0; wide_ceb = 1; wide_adb = {9'd3, 5'b00000};
    tick();
    check("36-bit lane write", {wide_dob, wide_doa}, {36'h9_8765_4321 & ~(36'h1FF << 18)} | (36'h0_0AB0_0000 & (36'h1FF << 18)));
    wide_adb = {9'd4, 5'b00000};
    tick();
    check("36-bit untouched word", {wide_dob, wide_doa}, 36'h0);

    // 18 bits: READBEFOREWRITE shows the old word, byte enables in ADA[1:0]
    middle_wea = 1; middle_ada = {10'd5, 4'b0011}; middle_dia = 18'h2_1234;
    tick();
    middle_ada = {10'd5, 4'b0001}; middle_dia = 18'h0_5678;
    tick();
    check("18-bit read before write", middle_doa, 18'h2_1234);
    middle_wea = 0;
    tick();
    check("18-bit low lane write", middle_doa, (18'h2_1234 & 18'h3FE00) | (18'h0_5678 & 18'h001FF));

    // 9 bits: NORMAL keeps the output during a write
    narrow_wea = 1; narrow_ada = {11'd6, 3'b000}; narrow_dia = 18'h0_0155;
    tick();
    narrow_wea = 0;
    tick();
    check("9-bit read", narrow_doa[8:0], 9'h155);
    narrow_wea = 1; narrow_ada = {11'd7, 3'b000}; narrow_dia = 18'h0_00AA;
    tick();
    check("9-bit output held during write", narrow_doa[8:0], 9'h155);
    narrow_wea = 0;
    tick();
    check("9-bit second word", narrow_doa[8:0], 9'h0AA);

    // 4 bits: WRITETHROUGH shows the new word
    nibble_wea = 1; nibble_ada = {12'd9, 2'b00}; nibble_dia = 18'h0_000C;
    tick();
    check("4-bit write through", nibble_doa[3:0], 4'hC);
    nibble_wea = 0; nibble_ada = {12'd8, 2'b00};
    tick();
    check("4-bit other word", nibble_doa[3:0], 4'h0);

    // multiplier, unsigned and signed
    mult_a = 18'h3FFFF; mult_b = 18'h3FFFF;
    tick();
    check("unsigned product", product, 36'hF_FFF8_0001);
    signed_a = 1; signed_b = 1;
    tick();
    check("signed product", product, 36'h0_0000_0001);
    mult_a = 18'h3FFFE; mult_b = 18'h00003; signed_b = 0;
    tick();
    check("mixed product", product, 36'hF_FFFF_FFFA);

    if (errors == 0) $display("PASS models");
    else $display("FAIL models: %0d mismatches", errors);
    $finish;
  end

endmodule
