// Pad registers, clock forwarding and read capture for one SDR SDRAM.
module sdram_io (
  input  logic        clk,
  input  logic        clk_shift,
  input  logic        rst,

  // FROM THE CONTROLLER
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output logic [31:0] rd_word,

  // PINS
  output logic        sd_clk,
  output logic        sd_cke,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic [1:0]  sd_ba,
  output logic [11:0] sd_a,
  output logic [3:0]  sd_dqm,
  inout  wire  [31:0] sd_dq
);

  // OUTPUT REGISTERS
  // Bank bit 1 of the left SDRAM is on pin AD3, whose pad register the
  // Trellis database cannot write to a bitstream, so that register stays in
  // the fabric on both sides. Timing exception: its path to the pad is given
  // two clocks, because the controller sets BA a clock ahead of every
  // command that samples it. The check below holds the controller to that.
  (* syn_useioff = 1 *) logic        cke_q, cs_n_q, ras_n_q, cas_n_q, we_n_q;
  (* syn_useioff = 1 *) logic        ba0_q;
  logic                              ba1_q;
  (* syn_useioff = 1 *) logic [11:0] a_q;

  // Kept, so that no pad register is merged with an equal register elsewhere
  // and left driving more than its pin.
  (* keep = 1 *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cke_q    <= 1'b0;
      cs_n_q   <= 1'b1;
      ras_n_q  <= 1'b1;
      cas_n_q  <= 1'b1;
      we_n_q   <= 1'b1;
      ba0_q    <= 1'b0;
      ba1_q    <= 1'b0;
      a_q      <= '0;
    end else begin
      cke_q    <= cke;
      cs_n_q   <= cs_n;
      ras_n_q  <= ras_n;
      cas_n_q  <= cas_n;
      we_n_q   <= we_n;
      ba0_q    <= ba[0];
      ba1_q    <= ba[1];
      a_q      <= a;
    end
  end

  // The four mask registers always hold the same value, so each is kept in
  // its own block to stop synthesis from merging them.
  for (genvar i = 0; i < 4; i++) begin : g_dqm
    (* syn_useioff = 1, keep = 1 *) logic dqm_q;

    (* keep = 1 *)
    always_ff @(posedge clk or posedge rst)
      if (rst) dqm_q <= 1'b1;
      else     dqm_q <= dqm[i];

    assign sd_dqm[i] = dqm_q;
  end

  assign sd_cke   = cke_q;
  assign sd_cs_n  = cs_n_q;
  assign sd_ras_n = ras_n_q;
  assign sd_cas_n = cas_n_q;
  assign sd_we_n  = we_n_q;
  assign sd_ba    = {ba1_q, ba0_q};
  assign sd_a     = a_q;

`ifndef SYNTHESIS
  // BANK HOLD CHECK
  // ACTIVE, READ, WRITE, PRECHARGE and MODE sample BA, so BA must not change
  // with any of them.
  logic [1:0] ba_before;
  logic       bank_sampled;

  assign bank_sampled = !cs_n_q && !(ras_n_q && cas_n_q) &&
                        !(!ras_n_q && !cas_n_q && we_n_q);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      ba_before <= '0;
    end else begin
      ba_before <= sd_ba;
      if (bank_sampled && sd_ba != ba_before)
        $error("sdram_io: BA changed from %0d to %0d with a command that samples it", ba_before, sd_ba);
    end
`endif

  // DQ PINS
  // An ECP5 I/O cell has a single clock, and DQ is captured on clk_shift,
  // so the DQ output registers run on the falling edge of clk_shift. A word
  // from the controller reaches the pin half a cycle plus the phase after
  // it leaves, a cycle ahead of its WRITE command, and the SDRAM samples it
  // T - phase after it changes.
  // The enable cannot sit in the I/O cell, because nextpnr puts an inverter
  // between an inferred tristate and the pad. It stays in the fabric, and
  // the controller opens it a clock early and closes it a clock late.
  (* syn_useioff = 1 *) logic [31:0] dq_in_q;
  (* syn_useioff = 1 *) logic [31:0] dq_out_q;
  logic                              dq_oe_q;

  // The input and output registers of a pin share the cell's set/reset,
  // so neither has one.
  (* keep = 1 *) always_ff @(negedge clk_shift) dq_out_q <= dq_out;
  (* keep = 1 *) always_ff @(posedge clk_shift) dq_in_q  <= sd_dq;

  always_ff @(negedge clk_shift or posedge rst)
    if (rst) dq_oe_q <= 1'b0;
    else     dq_oe_q <= dq_oe;

  assign sd_dq = dq_oe_q ? dq_out_q : 'z;

  // CLOCK
  // The SDRAM clock is the controller clock inverted, so every command and
  // write word is sampled in the middle of its cycle.
  ODDRX1F u_clock_out (
    .D0   (1'b0),
    .D1   (1'b1),
    .SCLK (clk),
    .RST  (1'b0),
    .Q    (sd_clk)
  );

  // READ CAPTURE
  // Timing exception: the moves between clk and clk_shift are single paths
  // whose lengths are set by the PLL phase of clk_shift, T - phase into clk
  // and T / 2 + phase out of it.
  always_ff @(posedge clk) rd_word <= dq_in_q;

endmodule
