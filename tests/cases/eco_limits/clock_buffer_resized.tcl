# Clock leaf buffer resized
source [file join [file dirname [info script]] lib edits.tcl]

# Resize the buffer that drives a flop's clock leaf
set neighbour [lindex [pick_flops u_attention/* 1] 0]
set buffer [clock_driver [clock_net_of $neighbour]]
puts "eco case: resizing [$buffer getName] from [[$buffer getMaster] getName]"
$buffer swapMaster [$db findMaster BUFx12f_ASAP7_75t_L]
