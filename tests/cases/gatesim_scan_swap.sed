# Swap the scan data of the first and the last scan flop in the netlist. Run
# with sed -z, so that the whole netlist is one line.
s/\.SCD(\([^)]*\))\(.*\)\.SCD(\([^)]*\))/.SCD(\3)\2.SCD(\1)/
