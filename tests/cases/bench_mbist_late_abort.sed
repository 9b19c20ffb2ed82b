/^module top_mbist_ctrl /,/^endmodule/{
  s/^\(  logic        engine_done;\)$/\1\n  logic        engine_aborted;/
  s/^\(    \.aborted     (\)),$/\1engine_aborted),/
  s/^  assign status_aborted = rejected || (run_started \&\& !bist_busy \&\& !status_done);$/  assign status_aborted = engine_aborted || rejected;/
}
