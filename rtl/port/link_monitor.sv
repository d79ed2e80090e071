// Receive silence timer and the port's link-down level.
module link_monitor (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [15:0] silence_us,
  input  logic        us_tick,
  input  logic        good_frame,
  input  logic        phy_link_up,
  input  logic        clock_present,
  input  logic        inband_up,
  output logic        link_down,
  output logic        went_down
);

  logic [16:0] quiet_us;
  logic        silent, cause;

  // The first tick can follow a good frame at once, so the limit is passed
  // only when the count is over it.
  assign silent = !good_frame && quiet_us > {1'b0, silence_us};
  assign cause  = silent || !enable || !phy_link_up || !clock_present || !inband_up;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      quiet_us  <= '0;
      link_down <= 1'b1;
      went_down <= 1'b0;
    end else begin
      if (good_frame)                   quiet_us <= '0;
      else if (us_tick && quiet_us != '1) quiet_us <= quiet_us + 1'b1;

      if (cause)           link_down <= 1'b1;
      else if (good_frame) link_down <= 1'b0;

      went_down <= cause && !link_down;
    end

endmodule
