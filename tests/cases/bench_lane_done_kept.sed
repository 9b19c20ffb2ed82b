# Only the top's engine clears done for a start that test mode holds off, so each lane engine keeps the done of its last run while MBIST_STATUS reads aborted.
/^module mbist_march /,/^endmodule/{
  s/^      if (start) begin$/      if (start \&\& PORTS == 1) begin/
}
