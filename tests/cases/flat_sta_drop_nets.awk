# The first 20 nets of a SPEF lose their parasitics.
/^\*D_NET / {
  nets += 1
  dropping = nets <= 20
}
!dropping {
  print
}
/^\*END/ {
  dropping = 0
}
