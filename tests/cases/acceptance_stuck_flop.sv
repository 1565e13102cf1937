module acceptance_stuck_flop;

  // The sign bit of notch 1's coefficient in tile 5 stays at X from the
  // second return of the rail on, as a flop that its reset misses would.
  initial begin
    wait (acceptance_tb.rail_returns == 2);
    @(negedge acceptance_tb.clk);
    force acceptance_tb.dut.u_tile5.\g_section[1].u_tracker.coef_a[17]$_SDFFE_PP0P_ .QN = 1'bx;
  end

endmodule

bind acceptance_tb acceptance_stuck_flop u_stuck_flop ();
