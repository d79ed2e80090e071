// Shortened SDRAM power-up wait for the four-state run.
module xcheck_params;

  // The 200 us wait would take the whole run, and the unit netlists carry no
  // parameters, so the count is set here rather than through the top level.
  defparam slice_top.u_retention_l.u_ctrl.INIT_CYCLES = 400;
  defparam slice_top.u_retention_r.u_ctrl.INIT_CYCLES = 400;

endmodule
