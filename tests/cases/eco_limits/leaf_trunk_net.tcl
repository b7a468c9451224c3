# New flop on a clock trunk net
source [file join [file dirname [info script]] lib edits.tcl]

# Climb from a flop's leaf to the first net that clocks no flop
set neighbour [lindex [pick_flops u_attention/* 1] 0]
set trunk [clock_net_of $neighbour]
while {[clocked_flops $trunk] > 0} {
  set trunk [[[clock_driver $trunk] findITerm A] getNet]
}
puts "eco case: new flop on [$trunk getName]"

# Add the flop on the trunk
add_flop eco_flop $neighbour [data_net_of $neighbour] $trunk
legalize eco
