# A start that waits in mbist_wanted is sent once the handshake is free, also with rst_n low, and the core in reset drops it.
/^module top_tap /,/^endmodule/{
  s/^      if (!handshake_busy && reset_clear && (start_now || mbist_wanted || start_kept)) begin$/      if (!handshake_busy \&\& (start_now || mbist_wanted || start_kept)) begin/
}
