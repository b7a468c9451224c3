# Twenty gates and one flop on a clock leaf
source [file join [file dirname [info script]] lib edits.tcl]

# Pick the neighbour
set neighbour [lindex [pick_flops u_attention/* 1] 0]
puts "eco case: new flop in front of [$neighbour getName] on [[clock_net_of $neighbour] getName]"

# Add the logic and the flop
set data [add_gates eco 20 $neighbour [data_net_of $neighbour]]
add_flop eco_flop $neighbour $data [clock_net_of $neighbour]

# Legalize the new cells
legalize eco
