# Clock leaf buffer moved
source [file join [file dirname [info script]] lib edits.tcl]

# Move the buffer that drives a flop's clock leaf by ten sites
set neighbour [lindex [pick_flops u_attention/* 1] 0]
set buffer [clock_driver [clock_net_of $neighbour]]
puts "eco case: moving [$buffer getName]"
lassign [$buffer getLocation] x y
$buffer setLocation [expr {$x + 10 * [[[$buffer getMaster] getSite] getWidth]}] $y
