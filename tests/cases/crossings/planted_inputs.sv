// Crossings that the check must refuse, one top module each.

// A 4-bit training state decoded in its own clock, so the step from 0111
// to 1000 can show the decode for a moment.
module planted_decoded_state (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_n,
  input  logic step,
  output logic up_seen
);

  logic       rst_a, rst_b;
  logic [3:0] state;

  reset_sync u_rst_a (.clk(clk_a), .arst(!rst_n), .rst(rst_a));
  reset_sync u_rst_b (.clk(clk_b), .arst(!rst_n), .rst(rst_b));

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a)     state <= '0;
    else if (step) state <= (state == 4'd9) ? 4'd0 : state + 4'd1;

  sync_bit u_up (.clk(clk_b), .rst(rst_b), .d(state == 4'd9), .q(up_seen));

endmodule

// Two registers of one clock joined in front of one synchronizer.
module planted_two_registers (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_n,
  input  logic ready,
  input  logic error,
  output logic flag_seen
);

  logic rst_a, rst_b, ready_a, error_a;

  reset_sync u_rst_a (.clk(clk_a), .arst(!rst_n), .rst(rst_a));
  reset_sync u_rst_b (.clk(clk_b), .arst(!rst_n), .rst(rst_b));

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a) {ready_a, error_a} <= '0;
    else       {ready_a, error_a} <= {ready, error};

  sync_bit u_flag (.clk(clk_b), .rst(rst_b), .d(ready_a | error_a), .q(flag_seen));

endmodule

// A register of the synchronizer's own clock.
module planted_own_clock (
  input  logic clk_b,
  input  logic rst_n,
  input  logic ready,
  output logic ready_seen
);

  logic rst_b, ready_b;

  reset_sync u_rst_b (.clk(clk_b), .arst(!rst_n), .rst(rst_b));

  always_ff @(posedge clk_b) ready_b <= ready;

  sync_bit u_ready (.clk(clk_b), .rst(rst_b), .d(ready_b), .q(ready_seen));

endmodule

// A reset synchronizer released by a decoded count.
module planted_decoded_reset (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_n,
  output logic rst_b
);

  logic       rst_a;
  logic [2:0] count;

  reset_sync u_rst_a (.clk(clk_a), .arst(!rst_n), .rst(rst_a));

  always_ff @(posedge clk_a or posedge rst_a)
    if (rst_a) count <= '0;
    else       count <= count + 3'd1;

  reset_sync u_rst_b (.clk(clk_b), .arst(count == 3'd5), .rst(rst_b));

endmodule

// An asynchronous reset from another clock into a plain register.
module planted_foreign_reset (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_n,
  input  logic data,
  output logic data_b
);

  logic rst_a;

  reset_sync u_rst_a (.clk(clk_a), .arst(!rst_n), .rst(rst_a));

  always_ff @(posedge clk_b or posedge rst_a)
    if (rst_a) data_b <= 1'b0;
    else       data_b <= data;

endmodule

// A RAM written in one clock and read in another, outside a cdc_fifo.
module planted_shared_ram (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       write,
  input  logic [1:0] address,
  input  logic [3:0] data,
  output logic [3:0] data_b
);

  logic [3:0] store [4];

  always_ff @(posedge clk_a)
    if (write) store[address] <= data;

  always_ff @(posedge clk_b) data_b <= store[address];

endmodule

// Two outputs of one PLL with logic between their registers.
module planted_related_logic (
  input  logic ref_clk,
  input  logic a,
  input  logic b,
  output logic y
);

  logic clk_op, clk_os, a_op, b_op;

  EHXPLLL #(.CLKFB_DIV(5), .CLKOP_DIV(6), .CLKOS_DIV(6), .CLKOS_ENABLE("ENABLED"), .CLKOS_CPHASE(6))
    u_pll (.CLKI(ref_clk), .CLKFB(clk_op), .CLKOP(clk_op), .CLKOS(clk_os));

  always_ff @(posedge clk_op) {a_op, b_op} <= {a, b};

  always_ff @(posedge clk_os) y <= a_op ^ b_op;

endmodule
