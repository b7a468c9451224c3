# New flop on a new clock net
source [file join [file dirname [info script]] lib edits.tcl]

# Gate the leaf clock with a logic gate onto a new net
set neighbour [lindex [pick_flops u_attention/* 1] 0]
set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] eco_clock_and]
set clock [odb::dbNet_create $block eco_clock]
[$gate findITerm A] connect [clock_net_of $neighbour]
[$gate findITerm B] connect [data_net_of $neighbour]
[$gate findITerm Y] connect $clock
place_beside $gate $neighbour 4

# Add the flop on that net
add_flop eco_flop $neighbour [data_net_of $neighbour] $clock
legalize eco
