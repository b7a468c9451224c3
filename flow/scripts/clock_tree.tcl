# Clock tree

source flow/scripts/common.tcl
source flow/scripts/timing.tcl
read_db $build/8_detail_place.odb
read_corner_libraries {slow fast}
read_sdc constraints/$level.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Estimate clock wires on M5
# The platform prices clock wires at 51 ohm/um, and M5, where the tree runs,
# has 19. The tree is otherwise sized for wires nearly three times too slow.
set_wire_rc -clock -layer M5

# Take the macros' clock pins off their nets
# The tree builder gives macros a tree of their own, which clocked a top's
# SRAMs 150 ps ahead of its registers. Each macro pin is noted with the
# register nearest to it on the same net, to be hung on that register's
# branch once the tree is built.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin clocks] eq ""} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set nearest {}
    set best inf
    foreach sink [$net getITerms] {
      set master [[$sink getInst] getMaster]
      if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]] ||
          [$sink getIoType] ne "INPUT"} {
        continue
      }
      lassign [$sink getAvgXY] found sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest [list [[$sink getInst] getName] [[$sink getMTerm] getName]]
      }
    }
    lappend macro_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] $nearest $x $y]
    $iterm disconnect
  }
}
puts "Took [llength $macro_clocks] macro clock pins off the tree"

# Build the tree
# The builder's dummy loads stop it with CTS-0118 when both corners are
# loaded, so it balances without them. Leaves hold at most 16 sinks within
# 30 um: larger ones left 38 feature-buffer registers on one leaf at an
# 84 ps clock slew at the typical corner, over the 60 ps limit.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
  -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Hang each macro on its register's branch
# A buffer of the leaf driver's kind, fed from the leaf driver's input and
# placed at the macro pin, gives the macro about the register's latency
# without loading the leaf. insert_buffer appends one number to the buffer
# and net names, so they must differ, or the netlist has a cell and a wire
# of one name, which yosys refuses.
set count 0
foreach entry $macro_clocks {
  lassign $entry inst_name pin_name net_name nearest x y
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {$nearest eq ""} {
    $iterm connect [$block findNet $net_name]
    puts "$inst_name/$pin_name: no register on $net_name, left on the net"
    continue
  }
  lassign $nearest register register_pin
  set leaf [[[$block findInst $register] findITerm $register_pin] getNet]
  set driver [$leaf getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    $iterm connect $leaf
    puts "$inst_name/$pin_name: on [$leaf getName], which no buffer drives"
    continue
  }
  set driver_master [[$driver getInst] getMaster]
  set parent [[[$driver getInst] findITerm A] getNet]
  $iterm connect $parent
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell [$driver_master getName] \
    -load_pins [list $inst_name/$pin_name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name macro_clock_buffer_$count -net_name macro_clock_$count
  puts "$inst_name/$pin_name: on [$parent getName] through [$driver_master getName], beside $register"
  incr count
}

# Move registers off the trunk nets
# The builder left five registers on nets that also drive its buffers (R14,
# u_kv_bank/write_ce[2] among them), where the trunk's slew reached 160 ps at
# the typical corner against the 60 ps limit. Each such register goes down
# the tree to the nearest buffer's net below it, until a net that drives
# registers alone, so that it keeps its gate and takes a leaf's latency.
proc trunk_registers {} {
  set registers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    set buffers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend sinks $iterm
      } elseif {[string match BUF* [$master getName]] &&
                ![string match macro_clock* [[[[$iterm getInst] findITerm Y] getNet] getName]]} {
        incr buffers
      }
    }
    if {$buffers > 0} {
      lappend registers {*}$sinks
    }
  }
  return $registers
}

proc leaf_below {net x y} {
  while {1} {
    set nearest ""
    set best inf
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {[$sink isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL" || [string match macro_clock* [[$output getNet] getName]]} {
        continue
      }
      lassign [$sink getAvgXY] found sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest [$output getNet]
      }
    }
    if {$nearest eq ""} {
      return $net
    }
    set net $nearest
  }
}

set moved 0
foreach iterm [trunk_registers] {
  lassign [$iterm getAvgXY] found x y
  set trunk [$iterm getNet]
  set leaf [leaf_below $trunk $x $y]
  if {$leaf ne $trunk} {
    $iterm disconnect
    $iterm connect $leaf
    puts "[[$iterm getInst] getName]: clock from [$trunk getName] to [$leaf getName]"
    incr moved
  }
}
puts "Moved $moved registers from trunk nets to leaves"
if {[llength [trunk_registers]] > 0} {
  error "[llength [trunk_registers]] registers are still on trunk nets"
}

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Count port budgets from the built tree
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set report [open $build/reports/clock_tree.rpt w]
report_slack $report "before repair"

# Repair setup, then hold at both corners
# A 10 ps hold margin covers the routed parasitics and the few ps that the
# block loses inside the top.
repair_timing -setup -verbose
report_slack $report "after setup repair"
repair_timing -hold -hold_margin 10 -verbose
report_slack $report "after hold repair"

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_slack $report "legalized"
close $report
report_clock_skew >> $build/reports/clock_tree.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $build/reports/clock_tree.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $build/reports/clock_tree.rpt
report_checks -path_delay max -format full_clock_expanded >> $build/reports/clock_tree.rpt

write_db $build/9_clock_tree.odb
