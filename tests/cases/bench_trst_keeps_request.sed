# trst_n no longer clears the TAP's BIST request, so a start that the core has not yet sampled is taken after a TAP reset.
/^module top_tap /,/^endmodule/{
  /^    if (!trst_n) begin$/{
    N
    N
    s/^\(    if (!trst_n) begin\n      mbist_wanted  <= 1'b0;\)\n      mbist_request <= 1'b0;$/\1/
  }
}
