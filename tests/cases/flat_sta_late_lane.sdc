# Functional constraints with the clock of u_lane2 about 5 ns late: the cells
# on the lane's clock input get an assigned delay of 5 ns, which moves the
# arrival at every register of the lane.
source constraints/destage_top.func.sdc
foreach load [get_pins -of_objects [get_nets u_lane2/clk] -filter "direction == input"] {
  set buffer [get_cells -of_objects $load]
  set_assigned_delay -cell -from $load -to [get_pins -of_objects $buffer -filter "direction == output"] 5.0
}
