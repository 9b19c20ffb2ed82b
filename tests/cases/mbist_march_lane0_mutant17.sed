/^module mbist_march /,/^endmodule/{
  s/^\(  parameter logic \[RAMS\*DATA_WIDTH-1:0\] DATA_MASK = '1\)$/\1,\n  parameter bit SKIP_READS = 1'b0/
  s/^        second <= 1'b0;$/        second <= SKIP_READS ? element_end : 1'b0;/
  s/^        second <= 1'b1;$/        second <= SKIP_READS ? element_end : 1'b1;/
}
/^module destage_lane /,/^endmodule/{
  s/^\(  parameter int EGRESS_DEPTH = 10\)$/\1,\n  parameter bit SKIP_READS = 1'b0/
  s/^\(    \.DATA_WIDTH (32)\)$/\1,\n    .SKIP_READS (SKIP_READS)/
}
s/^  destage_lane u_lane0 ($/  destage_lane #(.SKIP_READS (1'b1)) u_lane0 (/
