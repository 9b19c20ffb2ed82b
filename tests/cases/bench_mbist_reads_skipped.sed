/^module mbist_march /,/^endmodule/{
  s/^        second <= 1'b0;$/        second <= element_end;/
  s/^        second <= 1'b1;$/        second <= element_end;/
}
