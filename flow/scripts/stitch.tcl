# Scan chain stitching

source flow/scripts/common.tcl
read_db $build/7_global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Plan the chains of each clock
# Top chains 0 to 3 run through the top's own flops and then through the same
# chain of all eight slices, so the top's share of each is chosen to even out
# the totals. Chain 4 is the NoC port's noc_clk domain.
if {$level eq "dhe_slice"} {
  set plan {clk {0 1 2 3}}
} else {
  set plan {clk {0 1 2 3} noc_clk {4}}
}

# Order the slices into one loop
# The chains enter the north row at its east end, run west along it, cross
# the spine at the west end and come back east along the south row, so that
# every link joins neighbours and each chain leaves its last slice beside the
# scan outputs on the east edge.
set north {}
set south {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dhe_slice"} {
    continue
  }
  set entry [list [$inst getName] [[$inst getBBox] xMin]]
  if {[$inst getOrient] eq "R0"} {
    lappend north $entry
  } else {
    lappend south $entry
  }
}
set slices [concat [lmap entry [lsort -integer -decreasing -index 1 $north] {lindex $entry 0}] \
  [lmap entry [lsort -integer -index 1 $south] {lindex $entry 0}]]

# Read the slice chain lengths
set slice_lengths [dict create]
if {[llength $slices] > 0} {
  set report [open build/dhe_slice/reports/scan_chains.rpt]
  while {[gets $report line] >= 0} {
    if {[regexp {^\s*([0-9]+)\s+clk\s+scan_in\[[0-9]+\]\s+scan_out\[[0-9]+\]\s+([0-9]+)\s} $line -> chain length]} {
      dict set slice_lengths $chain $length
    }
  }
  close $report
  if {[dict size $slice_lengths] != 4} {
    error "build/dhe_slice/reports/scan_chains.rpt lists [dict size $slice_lengths] chains, not 4"
  }
  puts "Slice chain lengths: [dict values $slice_lengths]"
}

# Trace a clock pin back to its port
# Clock gates and buffers pass the clock. An inverter would put its flops on
# the other edge, which no chain may mix with the rising edge.
proc clock_root {net} {
  global root_of_net
  set path {}
  while {![dict exists $root_of_net [$net getName]]} {
    lappend path [$net getName]
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
    if {$root ne ""} {
      dict set root_of_net [$net getName] $root
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
  }
  set root [dict get $root_of_net [$net getName]]
  foreach name $path {
    dict set root_of_net $name $root
  }
  return $root
}

# Sort the scan flops by clock
set root_of_net [dict create]
set domains [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  dict lappend domains [clock_root $clock_net] $inst
  incr flop_count
}
puts "Found $flop_count scan flops"
dict for {root flops} $domains {
  if {![dict exists $plan $root]} {
    error "[llength $flops] scan flops on clock $root, which has no chains"
  }
  puts "  clock $root: [llength $flops] flops"
}

# Pair each synchronizer's first stage with its second
# The second stage follows the first in the chain, so no chain ends on a first
# stage and a first stage feeds no other flop.
set second_of [dict create]
set seconds [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(.*_sync)/first_stage(.*)$} $name -> prefix bit]} {
    continue
  }
  set second [$block findInst $prefix/q$bit]
  if {$second eq "NULL"} {
    error "synchronizer stage $name has no second stage $prefix/q$bit"
  }
  dict set second_of $name $second
  dict set seconds [$second getName] 1
}
puts "Paired [dict size $second_of] synchronizer stages"

# Locate a port or an instance pin
proc port_location {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_location {inst_name pin} {
  global block
  lassign [[[$block findInst $inst_name] findITerm $pin] getAvgXY] ok x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc unit_location {unit} {
  lassign [[lindex $unit 0] getLocation] x y
  return [list $x $y]
}

# Chain each clock's flops
set chains [dict create]
dict for {root flops} $domains {

  # Reserve each chain's ends beside its ports and its first slice
  # The registers on the scan port paths are the flops nearest the pins among
  # those that the clock port drives without a gate, so that they sit on the
  # tree's main branch like the other port registers. A chain that goes on
  # into the slices ends on the free flop nearest its first slice's scan
  # input. A chain ending far from that slice would cross the die into it, a
  # link that the slice's clock model times against the top's tree and can
  # miss setup on; ending beside the slice puts any long link between two
  # top flops, on one tree.
  set free {}
  foreach inst $flops {
    set name [$inst getName]
    if {[llength [[[$inst findITerm CLK] getNet] getBTerms]] > 0 &&
        ![dict exists $second_of $name] && ![dict exists $seconds $name]} {
      lappend free $inst
    }
  }
  set heads [dict create]
  set tails [dict create]
  set reserved [dict create]
  foreach chain [dict get $plan $root] {
    set ends [list heads [port_location scan_in\[$chain\]]]
    if {![dict exists $slice_lengths $chain]} {
      lappend ends tails [port_location scan_out\[$chain\]]
    } else {
      lappend ends tails [pin_location [lindex $slices 0] scan_in\[$chain\]]
    }
    foreach {kind pin} $ends {
      set best ""
      set best_distance 0
      foreach inst $free {
        set here [distance $pin [unit_location [list $inst]]]
        if {![dict exists $reserved [$inst getName]] && ($best eq "" || $here < $best_distance)} {
          set best $inst
          set best_distance $here
        }
      }
      if {$best ne ""} {
        dict set $kind $chain $best
        dict set reserved [$best getName] 1
      }
    }
  }
  puts "Clock $root: [llength $free] ungated flops, [dict size $reserved] kept for the chain ends"

  # Group each synchronizer's stages into one unit
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    if {[dict exists $seconds $name] || [dict exists $reserved $name]} {
      continue
    }
    if {[dict exists $second_of $name]} {
      lappend units [list $inst [dict get $second_of $name]]
    } else {
      lappend units [list $inst]
    }
  }

  # Order the rest by clock gate, then by location
  # Each gate's branch of the tree has its own insertion delay, so a chain
  # that steps between branches at every few flops needed hold buffers on
  # 3,700 SI pins of the slice (10,747 buffers). Flops behind one gate stay
  # together, gates follow each other from west to east by their flops' mean
  # position, and within a gate the flops are walked in vertical strips,
  # north up one strip and down the next. The strip width follows the flop
  # density so that a step across a strip costs about as much as a step along.
  set xs [lmap unit $units {lindex [unit_location $unit] 0}]
  set ys [lmap unit $units {lindex [unit_location $unit] 1}]
  set x_low [tcl::mathfunc::min {*}$xs]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - $x_low + 1) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1)}]
  set strip [expr {max(int(sqrt(3.0 * $area / [llength $units])), $dbu)}]
  set gate_sums [dict create]
  foreach unit $units x $xs {
    set gate [[[[lindex $unit 0] findITerm CLK] getNet] getName]
    dict lappend gate_sums $gate $x
  }
  set gate_rank [dict create]
  set rank 0
  foreach entry [lsort -real -index 1 [lmap {gate positions} $gate_sums {
    list $gate [expr {double([tcl::mathop::+ {*}$positions]) / [llength $positions]}]
  }]] {
    dict set gate_rank [lindex $entry 0] $rank
    incr rank
  }
  set keyed {}
  foreach unit $units x $xs y $ys {
    set gate [[[[lindex $unit 0] findITerm CLK] getNet] getName]
    set column [expr {($x - $x_low) / $strip}]
    lappend keyed [list [dict get $gate_rank $gate] $column [expr {$column % 2 ? -$y : $y}] $unit]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lindex $entry 3
  }]
  puts [format "Clock %s: %d units behind %d gates, in strips of %.2f um" $root [llength $ordered] \
    [dict size $gate_rank] [expr {double($strip) / $dbu}]]

  # Give each chain its share of flops
  # Chains take the strips from west to east in the order of their inputs.
  set chain_list [lsort -command {apply {{a b} {
    expr {[lindex [port_location scan_in\[$a\]] 0] - [lindex [port_location scan_in\[$b\]] 0]}
  }}} [dict get $plan $root]]
  set total [expr {[llength $flops] + [llength $slices] * [tcl::mathop::+ 0 {*}[lmap chain $chain_list {
    expr {[dict exists $slice_lengths $chain] ? [dict get $slice_lengths $chain] : 0}}]]}]
  set count [llength $chain_list]
  set rank 0
  set shares {}
  foreach chain [lsort -integer $chain_list] {
    set target [expr {$total / $count + ($rank < $total % $count)}]
    incr rank
    if {[dict exists $slice_lengths $chain]} {
      set target [expr {$target - [llength $slices] * [dict get $slice_lengths $chain]}]
    }
    if {$target < 0} {
      error "chain $chain would need $target top flops to balance"
    }
    dict set shares $chain $target
  }

  # The last chain takes what is left, since a synchronizer pair is never split.
  set position 0
  set taken 0
  foreach chain $chain_list {
    set head [expr {[dict exists $heads $chain] ? [dict get $heads $chain] : ""}]
    set tail [expr {[dict exists $tails $chain] ? [dict get $tails $chain] : ""}]
    set share [expr {[dict get $shares $chain] - [llength $head] - [llength $tail]}]
    if {$chain eq [lindex $chain_list end]} {
      set share [llength $flops]
    }
    set segment {}
    set count 0
    while {$count < $share && $position < [llength $ordered]} {
      set unit [lindex $ordered $position]
      lappend segment $unit
      incr count [llength $unit]
      incr position
    }
    incr taken [expr {$count + [llength $head] + [llength $tail]}]

    # Turn the segment to suit its ends
    if {$head ne ""} {
      set start [unit_location [list $head]]
    } else {
      set start [port_location scan_in\[$chain\]]
    }
    if {$tail ne ""} {
      set finish [unit_location [list $tail]]
    } elseif {[dict exists $slice_lengths $chain]} {
      set finish [pin_location [lindex $slices 0] scan_in\[$chain\]]
    } else {
      set finish [port_location scan_out\[$chain\]]
    }
    if {[llength $segment] > 0} {
      set forward [expr {[distance $start [unit_location [lindex $segment 0]]] + [distance [unit_location [lindex $segment end]] $finish]}]
      set backward [expr {[distance $start [unit_location [lindex $segment end]]] + [distance [unit_location [lindex $segment 0]] $finish]}]
      if {$backward < $forward} {
        set segment [lreverse $segment]
      }
    }
    dict set chains $chain [concat $head {*}$segment $tail]
  }
  if {$taken != [llength $flops]} {
    error "clock $root: [expr {[llength $flops] - $taken}] flops left out of the chains"
  }
}

# Detach a net's driver
# A tie cell and its port buffer, which hold a scan output low until the chain
# is stitched, are removed once they drive nothing else.
proc detach_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set inputs {}
    set used 0
    foreach other [$inst getITerms] {
      if {[$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$other isOutputSignal]} {
        set used 1
      } else {
        lappend inputs [$other getNet]
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
      foreach input $inputs {
        if {[llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
          detach_driver $input
        }
      }
    }
  }
}

proc output_net {inst} {
  global block
  set term [$inst findITerm QN]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_scan]
    $term connect $net
  }
  return $net
}

# Drive a scan output port through a buffer beside the chain's end
proc drive_port {chain net near} {
  global block db
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  detach_driver $port_net
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}$near
  $buffer setPlacementStatus PLACED
}

# Disconnect the slices' scan pins
# Their nets from synthesis are replaced below, one net for each link.
foreach slice $slices {
  set inst [$block findInst $slice]
  foreach chain [dict keys $slice_lengths] {
    foreach pin [list scan_in\[$chain\] scan_out\[$chain\]] {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $iterm disconnect
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
          detach_driver $net
        }
      }
    }
  }
}

# Connect each chain
dict for {chain flops} $chains {
  set source [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      error "[$inst getName] already has a scan input"
    }
    $scan_input connect $source
    set source [output_net $inst]
  }

  if {[dict exists $slice_lengths $chain]} {
    foreach slice $slices {
      set inst [$block findInst $slice]
      [$inst findITerm scan_in\[$chain\]] connect $source
      set source [odb::dbNet_create $block scan_chain${chain}_$slice]
      [$inst findITerm scan_out\[$chain\]] connect $source
    }
    set near [pin_location [lindex $slices end] scan_out\[$chain\]]
  } else {
    set near [[lindex $flops end] getLocation]
  }
  drive_port $chain $source $near
}

# Sweep nets left empty
set swept 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr swept
  }
}
puts "Removed $swept empty nets"

# Check that every scan flop has its scan input
set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  error "$open scan flops without a scan input"
}

# Write the chain report
# The shift check reads the table and the order below it. Every SDFH stage
# drives the next from QN, so a chain inverts once for each flop on it.
set report [open $build/reports/scan_chains.rpt w]
puts $report "Scan chains of $level"
puts $report "Written by flow/scripts/stitch.tcl from the globally placed database."
puts $report ""
puts $report [format "%-6s %-8s %-12s %-12s %8s %8s %10s  %s" chain clock input output length flops wire_um polarity]
set order {}
dict for {root flops} $domains {
  foreach chain [dict get $plan $root] {
    set members [dict get $chains $chain]
    set wire 0
    set previous [port_location scan_in\[$chain\]]
    foreach inst $members {
      set here [unit_location [list $inst]]
      incr wire [distance $previous $here]
      set previous $here
    }
    set length [llength $members]
    if {[dict exists $slice_lengths $chain]} {
      incr length [expr {[llength $slices] * [dict get $slice_lengths $chain]}]
    }
    set polarity [expr {$length % 2 ? "inverted" : "true"}]
    set line [format "%-6d %-8s %-12s %-12s %8d %8d %10.1f  %s" $chain $root scan_in\[$chain\] scan_out\[$chain\] \
      $length [llength $members] [expr {double($wire) / $dbu}] $polarity]
    puts $report $line
    puts $line
    lappend order $chain
  }
}
foreach chain [lsort -integer $order] {
  puts $report ""
  puts $report "chain $chain"
  set position 0
  foreach inst [dict get $chains $chain] {
    puts $report [format "%8d flop %s" [incr position] [$inst getName]]
  }
  if {[dict exists $slice_lengths $chain]} {
    foreach slice $slices {
      set length [dict get $slice_lengths $chain]
      puts $report [format "%8d slice %s %d %d" [incr position] $slice $chain $length]
      incr position [expr {$length - 1}]
    }
  }
}
close $report

write_db $build/7_stitch.odb
