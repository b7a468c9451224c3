# Global route paths of R37's top

source flow/scripts/common.tcl
source flow/dhe/common.tcl
read_db $build/[expr {[info exists ::env(STUDY_DB)] ? $::env(STUDY_DB) : "10_global_route"}].odb
read_top_corners
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Route as the hold session does
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0
global_route -allow_congestion -congestion_iterations 3 -critical_nets_percentage 0
estimate_parasitics -global_routing
read_sdc constraints/$level.func.sdc
report_corners stdout "probe routed"

# Report the classes
set out [open build/probe/paths.rpt w]
proc show {args} {
  global out
  puts $out "=== $args"
  puts $out [eval [linsert $args 0 report_checks -path_delay max -corner slow -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 1 ]]
}
show -to u_slice3/scan_in[0]
show -to u_slice5/scan_in[0]
show -to u_slice6/scan_in[2]
show -to {u_noc_port/even_data[263]$_DFF_P_/D}
foreach pin [get_pins u_back_end/u_reduction/u_tree_gate/icg*/ENA] {
  puts $out [format "%-60s %8.1f" [get_full_name $pin] [sta::time_sta_ui [sta::pin_slack $pin max]]]
}
show -to [get_pins u_back_end/u_reduction/u_tree_gate/icg*/ENA]
show -to [get_pins u_ingress/u_config_gate/icg*/ENA]
puts $out [report_checks -path_delay max -corner slow -group_path_count 60 -format end]
close $out
