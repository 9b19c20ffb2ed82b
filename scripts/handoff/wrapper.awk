# The block's ports as chip ports, around one instance of the block. Reads
# the port declarations of the netlist's module named by the variable level.

$1 == "module" && $2 == level {
  inside = 1
  next
}

inside && /^ *(input|output|inout) / {
  line = $0
  sub(/;.*$/, "", line)
  sub(/^ +/, "", line)
  count = split(line, words, / +/)
  name = words[count]
  declarations[++ports] = line ";"
  names[ports] = name
  next
}

inside && /^ *(wire|sg13g2_|RM_|destage_|endmodule)/ {
  exit
}

END {
  if (ports == 0) {
    print "no port of " level " was found" > "/dev/stderr"
    exit 1
  }
  printf "module %s_chip (", level
  for (i = 1; i <= ports; i++) {
    printf "%s%s", names[i], (i < ports ? ", " : ");\n")
  }
  for (i = 1; i <= ports; i++) {
    printf "  %s\n", declarations[i]
  }
  printf "  %s u_block (", level
  for (i = 1; i <= ports; i++) {
    printf ".%s(%s)%s", names[i], names[i], (i < ports ? ", " : ");\n")
  }
  print "endmodule"
}
