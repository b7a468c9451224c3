# Classes of R37's global route misses: geometry, clocks, estimates

source flow/scripts/common.tcl
source flow/dhe/common.tcl
read_db $build/10_global_route.odb
read_top_corners
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {v} { global dbu; return [format %.1f [expr {$v / double($dbu)}]] }
proc where {name} {
  global block
  set inst [sta::sta_to_db_inst [get_cells $name]]
  lassign [$inst getLocation] x y
  return "([um $x], [um $y])"
}

# Report slice scan links and their lengths
puts "=== scan links"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dhe_slice"} { continue }
  puts "slice [$inst getName] [$inst getOrient] box ([um [[$inst getBBox] xMin]], [um [[$inst getBBox] yMin]]) to ([um [[$inst getBBox] xMax]], [um [[$inst getBBox] yMax]])"
}
foreach name [list {u_noc_port/odd_slot[61]$_DFFE_PP_} {u_noc_port/odd_slot[59]$_DFFE_PP_} {u_back_end/u_reduction/tree_valid$_SDFF_PP0_} {u_back_end/u_egress/egr_data[64]$_SDFF_PP0_} {u_noc_port/even_beat_select[3]$_DFF_P_}] {
  puts "flop $name at [where $name]"
}
set core [$block getCoreArea]
puts "core ([um [$core xMin]], [um [$core yMin]]) to ([um [$core xMax]], [um [$core yMax]])"
foreach port {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  puts "port $port at ([um [$box xMin]], [um [$box yMin]])"
}

# Time on the global routes, then on placement estimates
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0
global_route -allow_congestion -congestion_iterations 3 -critical_nets_percentage 0
foreach mode {global_routing placement} {
  if {$mode eq "placement"} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -$mode
  read_sdc constraints/$level.func.sdc
  report_corners stdout "estimate $mode"
  puts "=== $mode: slice scan inputs"
  report_checks -path_delay max -corner slow -to [get_pins u_slice*/scan_in*] -group_path_count 32 -format end
  puts "=== $mode: gate enables"
  report_checks -path_delay max -corner slow -to [get_pins {u_back_end/u_reduction/u_tree_gate/icg*/ENA u_ingress/u_config_gate/icg*/ENA}] -group_path_count 30 -format end
  puts "=== $mode: beat registers"
  report_checks -path_delay max -corner slow -to [get_pins -hierarchical {u_noc_port/even_data*/D u_noc_port/odd_data*/D}] -group_path_count 12 -format end
  puts "=== $mode: worst 400"
  report_checks -path_delay max -corner slow -group_path_count 400 -format end -slack_max 0
}

# Report the beat select trees
puts "=== beat select trees"
proc walk {net depth} {
  global block
  set loads 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    incr loads
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] dx dy
  puts [format "%s%-40s %-22s at (%s, %s) loads %3d spread x %s..%s y %s..%s" [string repeat "  " $depth] [$driver getName] [[$driver getMaster] getName] [um $dx] [um $dy] $loads [um [tcl::mathfunc::min {*}$xs]] [um [tcl::mathfunc::max {*}$xs]] [um [tcl::mathfunc::min {*}$ys]] [um [tcl::mathfunc::max {*}$ys]]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
      walk [[$inst findITerm Y] getNet] [expr {$depth + 1}]
    }
  }
}
foreach bank {even odd} {
  for {set bit 0} {$bit < 4} {incr bit} {
    set flop [sta::sta_to_db_inst [get_cells "u_noc_port/${bank}_beat_select\[$bit\]\$_DFF_P_"]]
    walk [[$flop findITerm QN] getNet] 0
  }
}
