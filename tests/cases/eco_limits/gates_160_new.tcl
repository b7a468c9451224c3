# One hundred and sixty new gates
source [file join [file dirname [info script]] lib edits.tcl]

# Add the gates in strings of twenty
foreach neighbour [pick_flops u_sequencer/* 8] index {0 1 2 3 4 5 6 7} {
  add_gates eco$index 20 $neighbour [data_net_of $neighbour]
}
legalize eco
