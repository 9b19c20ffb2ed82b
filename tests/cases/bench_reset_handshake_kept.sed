# A start given in a core reset is kept while a request of the TAP's own is still in the handshake, so it runs after the reset.
/^module top_tap /,/^endmodule/{
  s/^  assign start_now  = start_update && reset_clear;$/  assign start_now  = start_update \&\& (mbist_request || request_seen || reset_clear);/
  s/^      start_held <= start_update && (!reset_clear || (handshake_busy && !(mbist_request || request_seen)));$/      start_held <= start_update \&\& !(mbist_request || request_seen) \&\& (handshake_busy || !reset_clear);/
  s/^        if ((start_now && (mbist_request || request_seen)) || start_kept) begin$/        if ((start_update \&\& (mbist_request || request_seen)) || start_kept) begin/
}
