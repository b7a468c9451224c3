# Top global route

source flow/scripts/common.tcl
source flow/dhe/common.tcl
read_db $build/9_clock_tree.odb
read_top_corners
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Keep the top's wires over a slice on M7 and in its M6 bands
# The routed slice's abstract shows its wires, and the top keeps off the gaps
# between them, which the slice's own spacing rules do not cover.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dhe_slice"} {
    continue
  }
  # Leave a 3 um strip along the pin edge, which faces the spine, for pin access.
  set box [$inst getBBox]
  set low [$box yMin]
  set high [$box yMax]
  if {[$inst getOrient] eq "MX"} {
    set high [expr {$high - 3 * $dbu}]
  } else {
    set low [expr {$low + 3 * $dbu}]
  }
  foreach layer {M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$box xMin] $low [$box xMax] $high
  }
}
set channel [open build/dhe_slice/dhe_slice_bands.txt]
set bands [split [string trim [read $channel]] \n]
close $channel
set blocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dhe_slice"} {
    continue
  }
  set box [$inst getBBox]
  set height [expr {[$box getDY] / double($dbu)}]
  set free {}
  foreach band $bands {
    lassign $band low high
    if {[$inst getOrient] eq "MX"} {
      lappend free [list [expr {$height - $high}] [expr {$height - $low}]]
    } else {
      lappend free [list $low $high]
    }
  }
  set y 0.0
  foreach interval [concat [lsort -real -index 0 $free] [list [list $height $height]]] {
    lassign $interval low high
    if {$low > $y} {
      odb::dbObstruction_create $block $m6 [$box xMin] [expr {[$box yMin] + round($y * $dbu)}] \
        [$box xMax] [expr {[$box yMin] + round($low * $dbu)}]
      incr blocked
    }
    set y $high
  }
}
puts "Blocked M6 over the slices outside [llength $bands] bands in $blocked pieces"

# Keep the channels between the slices free below M7, but for the M6 bands
# The slices' M6 straps end 1.08 um from their edges, and a NoC wire dropping
# from M7 in the S1 and S2 channel would short to them there. The bands hold
# no slice shapes and go on across each channel, because a NoC wire that moves
# sideways in a band has no other way past the channel than a drop at its
# edge, where it shorts.
foreach channel [slice_channels] {
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$channel
  }
  lassign $channel x_min y_min x_max y_max
  set height [expr {($y_max - $y_min) / double($dbu)}]
  set free {}
  foreach band $bands {
    lassign $band low high
    if {$y_min < [[$block getDieArea] yMax] / 2} {
      lappend free [list [expr {$height - $high}] [expr {$height - $low}]]
    } else {
      lappend free [list $low $high]
    }
  }
  set y 0.0
  foreach interval [concat [lsort -real -index 0 $free] [list [list $height $height]]] {
    lassign $interval low high
    if {$low > $y} {
      odb::dbObstruction_create $block $m6 $x_min [expr {$y_min + round($y * $dbu)}] \
        $x_max [expr {$y_min + round($low * $dbu)}]
    }
    set y $high
  }
}

# Find the M7 columns beyond the supply straps' ends
# pdngen ends each M7 strap at its last via to M8, up to 5.5 um short of the
# core's edge. Each column from a strap's end to the edge, 0.05 um wider on
# each side, is returned as {x_min y_min x_max y_max} in database units.
proc strap_end_columns {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {round(0.05 * [$block getDbUnitsPerMicron])}]
  set spans {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
          continue
        }
        set key [list [$box xMin] [$box xMax]]
        if {[dict exists $spans $key]} {
          lassign [dict get $spans $key] low high
          dict set spans $key [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
        } else {
          dict set spans $key [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set columns {}
  dict for {key span} $spans {
    lassign $key x_min x_max
    lassign $span low high
    set x_min [expr {$x_min - $margin}]
    set x_max [expr {$x_max + $margin}]
    if {$high < [$core yMax]} {
      lappend columns [list $x_min $high $x_max [$core yMax]]
    }
    if {$low > [$core yMin]} {
      lappend columns [list $x_min [$core yMin] $x_max $low]
    }
  }
  return $columns
}

# Keep M7 off the columns beyond the supply straps' ends
# A NoC wire that comes down M7 in a strap's column past the strap's end has
# no way on but M6 there, and shorts to the strap.
set columns [strap_end_columns]
foreach column $columns {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] {*}$column
}
puts "Blocked M7 beyond the supply straps' ends in [llength $columns] columns"

# Buffer the clock leaves that reach far
# The tree builder's lower levels drive some registers, such as the fill
# lanes' high bits, the requantizer's first stage and the ingress headers,
# from far off, and their clock pins exceed the 60 ps slew limit at TT. The
# registers more than 45 um from their clock net's driver get a buffer of
# their own at their middle. Clock gates are left out, since each one sets
# its registers' arrival.
set reach [expr {45 * $dbu}]
set far_sinks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [$inst getLocation] x y
  if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
    dict lappend far_sinks [[$pin getNet] getName] $pin
  }
}
set leaf_buffers 0
dict for {name pins} $far_sinks {
  set x 0.0
  set y 0.0
  set loads {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] px py
    set x [expr {$x + $px / double($dbu) / [llength $pins]}]
    set y [expr {$y + $py / double($dbu) / [llength $pins]}]
    lappend loads [sta::find_pin [[$pin getInst] getName]/CLK]
  }
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
    -buffer_name clock_reach_$leaf_buffers -net_name clock_reach_net_$leaf_buffers]
  [sta::sta_to_db_inst $buffer] setDoNotTouch 1
  incr leaf_buffers
  puts [format "Buffered %d far registers of %s at (%.1f, %.1f) um" [llength $pins] $name $x $y]
}
puts "Buffered the far registers of $leaf_buffers clock nets"
detailed_placement

# Route on M2 to M7
# M8 and M9 carry only power. Over a slice, the top crosses on the free M6
# bands and on M7, which the slices leave empty. Clocks stay on M4 and above.
# The global router copies a block's obstructions on the layer below its top
# routing layer onto that top layer, which would leave M7 without a track over
# the slices' M6 straps. The range therefore ends on M8, which gets no
# capacity, and the detailed router keeps to M7.
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M8 1.0

# Derate M6 and M7 less
# Over a slice they are the top's only layers, and the NoC wires and the
# spine's overflow meet there. M7 takes no derating, since the router already
# halves it over the slices' M6 obstructions, where the NoC wires cross.
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.0

# Route for congestion alone
# Timing-driven routing recomputes each long scan enable branch in every maze
# pass. Three rounds of rip-up are enough to show where the top overflows,
# and each round takes minutes on this design.
file delete $build/reports/congestion.rpt
global_route -allow_congestion -congestion_iterations 3 -critical_nets_percentage 0 \
  -congestion_report_file $build/reports/congestion.rpt -verbose

# Count the overflowing gcells
set overflows 0
if {[file exists $build/reports/congestion.rpt]} {
  set congestion [open $build/reports/congestion.rpt]
  set overflows [regexp -all {violation type} [read $congestion]]
  close $congestion
}
set report [open $build/reports/global_route.rpt w]
puts $report "overflowing gcells  $overflows"
puts "Overflowing gcells: $overflows"

# Time on the global routes
estimate_parasitics -global_routing
report_corners $report "routed globally"

# Shorten the NoC clock's late delay chains
# Only noc_clk is trimmed, because the register tree of clk nests chains,
# where a trim would take a late unit's delay off twice.
# After the trim every net is routed again, since odb's changes leave the
# timer's parasitics stale.
set trimmed [trim_late_units $report slow noc_clk]
puts $report "chain buffers removed $trimmed"
set overflows [route_and_count congestion_trimmed]
puts $report "overflowing gcells  $overflows after the trim"
puts "Overflowing gcells after the trim: $overflows"

# Stop before the detailed route on overflow off the spine
# Overflow off the spine gets thirty more rounds of rip-up. If any stays
# after them, the stage stops, with its database written for the congestion
# map (see flow/dhe/overflow.tcl).
source flow/dhe/overflow.tcl
if {[overflows_off_spine $build/reports/congestion_trimmed.rpt] > 0} {
  set overflows [route_and_count congestion_rerouted 30]
  set off [overflows_off_spine $build/reports/congestion_rerouted.rpt]
  puts $report "overflowing gcells  $overflows after 30 rounds, $off off the spine"
  puts "Overflowing gcells after 30 rounds: $overflows, $off off the spine"
  if {$off > 0} {
    close $report
    write_db $build/10_global_route_overflow.odb
    error "$off gcells overflow off the spine on the global routes (see $build/reports/congestion_rerouted.rpt)"
  }
}
report_corners $report "chains trimmed"

# Leave setup repair to the eco stage
# Setup repair on the global routes also inserts hold buffers, which push the
# register slice's delay chains apart and break hold on the NoC inputs. Hold
# alone is repaired below, in a session of its own.
close $report
report_checks -path_delay max -group_path_count 20 -format end >> $build/reports/global_route.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $build/reports/global_route.rpt

write_db $build/10_global_route.odb

# Repair hold in a session of its own
# After the trim, odb's changes leave this session's parasitics stale, and
# repair in it stops on EST-0104.
exec openroad -exit -no_init -threads $::env(THREADS) flow/dhe/hold.tcl >@ stdout 2>@ stderr
