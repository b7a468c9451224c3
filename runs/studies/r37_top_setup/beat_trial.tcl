# Beat select trees on R37's global routes: upsizing trial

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

# Collect the buffers below each beat select register
set tree {}
proc walk {net} {
  global tree
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend tree $inst
      walk [[$inst findITerm Y] getNet]
    }
  }
}
foreach bank {even odd} {
  for {set bit 0} {$bit < 4} {incr bit} {
    walk [[[sta::sta_to_db_inst [get_cells "u_noc_port/${bank}_beat_select\[$bit\]\$_DFF_P_"]] findITerm QN] getNet]
  }
}
set masters {}
foreach inst $tree { dict incr masters [[$inst getMaster] getName] }
puts "beat select tree buffers [llength $tree]: $masters"

proc beat_report {label} {
  report_corners stdout $label
  set worst 0.0
  set total 0.0
  set count 0
  foreach pin [get_pins -hierarchical {u_noc_port/even_data*/D u_noc_port/odd_data*/D}] {
    set slack [sta::time_sta_ui [get_property $pin slack_max]]
    if {$slack < 0} {
      incr count
      set total [expr {$total + $slack}]
      set worst [expr {min($worst, $slack)}]
    }
  }
  puts [format "%-28s beat registers: worst %7.1f ps, %4d failing, TNS %9.1f ps" $label $worst $count $total]
}
beat_report "baseline"
report_checks -path_delay max -corner slow -to [get_pins -hierarchical {u_noc_port/even_data*/D u_noc_port/odd_data*/D}] -fields {slew cap fanout} -digits 1

# Trial: the weak fanout buffers set the delay
# Each BUFx2, BUFx3 and BUFx4 of the trees takes a BUFx6f at its place.
set sized 0
foreach inst $tree {
  set name [[$inst getMaster] getName]
  if {[regexp {^BUFx(2|3|4)_ASAP7_75t_(.*)$} $name -> size vt]} {
    replace_cell [get_cells [$inst getName]] BUFx6f_ASAP7_75t_$vt
    incr sized
  }
}
puts "sized up $sized tree buffers"
estimate_parasitics -global_routing
beat_report "tree buffers at BUFx6f"
report_checks -path_delay max -corner slow -to [get_pins -hierarchical {u_noc_port/even_data*/D u_noc_port/odd_data*/D}] -fields {slew cap fanout} -digits 1
