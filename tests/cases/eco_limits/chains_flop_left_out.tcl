# New flop left out of the chains
source [file join [file dirname [info script]] lib edits.tcl]

# Add a flop on a clock leaf with its scan input tied low
set neighbour [lindex [pick_flops u_attention/* 1] 0]
set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] eco_flop]
[$flop findITerm D] connect [data_net_of $neighbour]
[$flop findITerm CLK] connect [clock_net_of $neighbour]
[$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
[$flop findITerm SI] connect [tie_low_net]
[$flop findITerm QN] connect [odb::dbNet_create $block eco_flop_output]
place_beside $flop $neighbour -6
legalize eco
