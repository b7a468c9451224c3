# Nine new flops
source [file join [file dirname [info script]] lib edits.tcl]

# Add each flop in front of a neighbour on its clock leaf
set index 0
foreach neighbour [pick_flops * 9] {
  add_flop eco_flop$index $neighbour [data_net_of $neighbour] [clock_net_of $neighbour]
  incr index
}
legalize eco
