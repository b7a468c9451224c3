# Sizing-only setup repair on R37's global routes

source flow/scripts/common.tcl
source flow/dhe/common.tcl
read_db $build/10_global_route.odb
read_top_corners
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0
global_route -allow_congestion -congestion_iterations 3 -critical_nets_percentage 0
estimate_parasitics -global_routing
read_sdc constraints/$level.func.sdc

proc class_report {label} {
  report_corners stdout $label
  foreach {name pattern} {beat {u_noc_port/even_data*/D u_noc_port/odd_data*/D} scan {u_slice*/scan_in*}} {
    set pins [expr {$name eq "beat" ? [get_pins -hierarchical $pattern] : [get_pins $pattern]}]
    set worst 0.0
    set total 0.0
    set count 0
    foreach pin $pins {
      set slack [expr {[get_property $pin slack_max] * 1e12}]
      if {$slack < 0} {
        incr count
        set total [expr {$total + $slack}]
        set worst [expr {min($worst, $slack)}]
      }
    }
    puts [format "%-24s %-4s worst %7.1f ps, %4d failing, TNS %9.1f ps" $label $name $worst $count $total]
  }
}
class_report "global routes"

# Repair setup by sizing and threshold swaps alone
# The clock stage repaired setup on placement estimates, which read these
# paths as met. No buffer is added or removed, so the routes stand.
set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental -allow_congestion
repair_timing -setup -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -max_iterations 600 -verbose
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
set changed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "cells resized or swapped $changed"
read_sdc constraints/$level.func.sdc
class_report "sized on global routes"
report_checks -path_delay max -corner slow -group_path_count 30 -format end
