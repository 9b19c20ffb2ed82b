# Makes the clock-to-output arc of lane_ready 1 ns later in a lane view: every
# delay value of the pin's rising_edge group gains 1.0, its transitions stay.

/^    pin\("lane_ready"\)/ {
  inside = 1
}

inside && /^    }/ {
  inside = 0
}

inside && /cell_rise|cell_fall/ {
  delay = 1
}

inside && /rise_transition|fall_transition/ {
  delay = 0
}

inside && delay && /values\("/ {
  match($0, /"[^"]*"/)
  count = split(substr($0, RSTART + 1, RLENGTH - 2), numbers, ",")
  shifted = ""
  for (i = 1; i <= count; i++) {
    shifted = shifted (i > 1 ? "," : "") sprintf("%.5f", numbers[i] + 1.0)
  }
  $0 = substr($0, 1, RSTART) shifted substr($0, RSTART + RLENGTH - 1)
  changed++
}

{
  print
}

END {
  if (changed != 2) {
    print "lane_ready: " changed + 0 " delay tables shifted, not 2" > "/dev/stderr"
    exit 1
  }
}
