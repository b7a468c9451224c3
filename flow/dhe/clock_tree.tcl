# Top clock tree

source flow/scripts/common.tcl
source flow/dhe/common.tcl
read_db $build/8_detail_place.odb

# Read both corners
# The slow corner comes first, so it is the one that the tree builder sizes by.
read_top_corners

# Check that the top holds no SRAM
# The tree builder would put one on the slices' macro tree, clocked far ahead
# of the registers, so it would have to come off the tree first.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    error "[$inst getName] is an SRAM at the top, and this tree has no branch for it"
  }
}
set ::clock_tree_built 0
read_sdc constraints/$level.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Estimate clock wires on M5
# The platform's clock estimate is 51 ohm/um, M5 has 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Find the spine and the slices' clock pins
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set spine_bottom 0.0
set spine_top inf
set slice_columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dhe_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_top [expr {min($spine_top, [$box yMin] / double($dbu))}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax] / double($dbu))}]
  }
  lassign [[$inst findITerm clk] getAvgXY] found x y
  dict lappend slice_columns [format %.3f [expr {$x / double($dbu)}]] [$inst getName]
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2.0}]
set spine_centre [expr {($core_left + $core_right) / 2.0}]
puts [format "Spine %.2f to %.2f um, centre at x %.2f um, slice clock pins at x %s um" \
  $spine_bottom $spine_top $spine_centre [dict keys $slice_columns]]

# Space the repeaters by the clock wire's RC
# On its own a wire of length L has a 10-90% slew of about 0.9 r c L^2. Half
# of the 60 ps clock slew limit for the wire gives the longest segment.
# Ohm/m times F/m is s/m2, the same number as ps/um2.
set scene [sta::find_scene [lindex [sta::scenes] 0]]
set wire_resistance [est::wire_clk_resistance $scene]
set wire_capacitance [est::wire_clk_capacitance $scene]
set segment [expr {floor(sqrt(30.0 / (0.9 * $wire_resistance * $wire_capacitance)))}]
puts [format "Clock wire %.2f ohm/um and %.3f fF/um, repeaters at most %.0f um apart" \
  [expr {$wire_resistance * 1e-6}] [expr {$wire_capacitance * 1e9}] $segment]

# Add buffers and nets of the trunk
set trunk_cell BUFx12f_ASAP7_75t_L
set trunk_master [[ord::get_db] findMaster $trunk_cell]
proc add_buffer {name master x y input} {
  global block dbu
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Run a buffered wire along the spine's middle
# Repeaters split the run into equal segments no longer than the limit, and
# the net at its far end is returned.
proc add_run {input from to name} {
  global segment spine_middle trunk_master
  set pieces [expr {int(ceil(abs($to - $from) / $segment))}]
  for {set piece 1} {$piece < $pieces} {incr piece} {
    set x [expr {$from + ($to - $from) * $piece / double($pieces)}]
    set input [add_buffer ${name}_repeater_$piece $trunk_master $x $spine_middle $input]
  }
  return $input
}

# Place each synchronizer's first stage beside its second
# A second stage must sample a full period after its first, since that
# period is the time a metastable first stage has to resolve. Side by side,
# both stages fall under one leaf of either clock and are hung on one leaf net
# once the tree is built. The first stage and the inverter between the two
# move, since the first stage's input is a crossing or a reset with the whole
# bound of set_max_delay, while the second stage's outputs are timed in its
# own domain.
set synchronizers {}
foreach inst [$block getInsts] {
  if {![regexp {^(.*)/first_stage(.*)$} [$inst getName] -> prefix bit]} {
    continue
  }
  set second [$block findInst $prefix/q$bit]
  if {$second eq "NULL"} {
    error "synchronizer stage [$inst getName] has no second stage $prefix/q$bit"
  }
  set cells {}
  set net [[$second findITerm D] getNet]
  while {[set cell [[$net getFirstOutput] getInst]] ne $inst} {
    set inputs [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}}]
    if {[llength $inputs] != 1 || [llength $cells] == 4} {
      error "[$second getName] takes its input from [$cell getName], not through a short chain from [$inst getName]"
    }
    lappend cells $cell
    set net [lindex $inputs 0]
  }
  lassign [$second getLocation] x y
  set x [expr {$x + [[$second getMaster] getWidth]}]
  foreach cell [concat $cells [list $inst]] {
    $cell setLocation $x $y
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
  lappend synchronizers [list $inst $second]
}
puts "Placed the first stages of [llength $synchronizers] synchronizer bits beside their second stages"

# Take every sink off the clock port's net
set port_net [$block findNet clk]
set sinks {}
foreach iterm [$port_net getITerms] {
  lappend sinks $iterm
  $iterm disconnect
}

# Bring the clock from the east pin to the spine's centre
set root [add_buffer clock_root $trunk_master [expr {$core_right - 2.0}] $spine_middle $port_net]
set centre [add_buffer clock_centre $trunk_master $spine_centre $spine_middle \
  [add_run $root [expr {$core_right - 2.0}] $spine_centre clock_trunk]]

# Run lines along the spine's middle to taps
# A line leaves its start westward and eastward, with a buffer at each tap
# that drives the tap and the line's next run. The nets at the taps are
# returned by tap.
proc add_line {input from taps name} {
  global trunk_master spine_middle
  set nets {}
  foreach side {west east} {
    set side_taps {}
    foreach tap [lsort -real $taps] {
      if {($side eq "west") == ($tap < $from)} {
        lappend side_taps $tap
      }
    }
    if {$side eq "west"} {
      set side_taps [lreverse $side_taps]
    }
    set net $input
    set x $from
    set index 0
    foreach tap $side_taps {
      set net [add_run $net $x $tap ${name}_${side}_$index]
      set net [add_buffer ${name}_${side}_$index $trunk_master $tap $spine_middle $net]
      dict set nets $tap $net
      set x $tap
      incr index
    }
  }
  return $nets
}

# Run the slice lines from the centre
# Each slice column (a north and a south slice with their clock pins facing
# across the spine) has a drop buffer in the spine's middle. The drops come
# before the registers' delay, because each slice's registers stand the
# slice model's insertion delay behind its clock pin.
set drops {}
dict for {column net} [add_line $centre $spine_centre [dict keys $slice_columns] clock_slice_line] {
  set drop [add_buffer clock_slice_drop_[string map {. _} $column] $trunk_master $column $spine_middle $net]
  foreach slice [dict get $slice_columns $column] {
    [[$block findInst $slice] findITerm clk] connect $drop
  }
  dict set drops $column [list [$drop getName] [dict get $slice_columns $column]]
}

# Build the register tree from the centre
# The head buffer's input is where the registers' delay is added later. Below
# it a binary tree along the spine halves the core at each level, so that
# every leaf is reached through the same wire length and buffer count. Each
# of the 16 leaves serves 62 um of spine, the channels beside it included.
set head [add_buffer clock_head $trunk_master $spine_centre $spine_middle $centre]
set levels 4
set leaves {}
set parents [dict create [$head getName] {}]
proc add_tree {net low high level index ancestors} {
  global levels leaves parents trunk_master spine_middle
  if {$level == $levels} {
    lappend leaves [list $net $low $high $ancestors]
    return
  }
  set middle [expr {($low + $high) / 2.0}]
  foreach {child_low child_high} [list $low $middle $middle $high] child [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
    set child_x [expr {($child_low + $child_high) / 2.0}]
    set name clock_node_[expr {$level + 1}]_$child
    set run [add_run $net $middle $child_x $name]
    set child_net [add_buffer $name $trunk_master $child_x $spine_middle $run]
    dict set parents $name [$net getName]
    add_tree $child_net $child_low $child_high [expr {$level + 1}] $child [linsert $ancestors 0 $net]
  }
}
add_tree $head $core_left $core_right 0 0 {}
set leaf_width [expr {($core_right - $core_left) / [llength $leaves]}]
puts [format "Register tree of %d levels, %d leaves %.1f um wide" $levels [llength $leaves] $leaf_width]

# Sort the sinks into clock gates and free registers
proc input_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc register_centre {iterms} {
  global dbu
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x / double($dbu)}]
    set sum_y [expr {$sum_y + $y / double($dbu)}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}
proc register_names {iterms} {
  return [lmap iterm $iterms {string map {\\ {}} [[$iterm getInst] getName]}]
}
proc gate_output {inst} {
  return [[$inst findITerm GCLK] getNet]
}
set gates {}
set free {}
foreach iterm $sinks {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[string match ICG* [$master getName]]} {
    lappend gates $iterm
  } else {
    lassign [$iterm getAvgXY] found x y
    lappend free [list $iterm [expr {$x / double($dbu)}]]
  }
}

# Put a buffer at the centre of a group of registers
proc add_group_buffer {name input members} {
  global block dbu trunk_master
  lassign [register_centre $members] x y
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  set inst [odb::dbInst_create $block $trunk_master ${name}_buffer]
  $inst setLocation [expr {round($x * $dbu - [$trunk_master getWidth] / 2)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

# Hang the free registers on the leaves
# Each leaf drives one buffer at the centre of its free registers and the
# gates whose registers centre on it, so that the tree builder works only
# below the leaves, and gated and free branches start from the same point.
proc leaf_of {x} {
  global core_left leaf_width leaves
  return [expr {max(0, min([llength $leaves] - 1, int(floor(($x - $core_left) / $leaf_width))))}]
}
set tree_nets {}
set units {}
set attachments {}
for {set index 0} {$index < [llength $leaves]} {incr index} {
  set members {}
  foreach entry $free {
    if {[leaf_of [lindex $entry 1]] == $index} {
      lappend members [lindex $entry 0]
    }
  }
  if {[llength $members] == 0} {
    continue
  }
  set net [add_group_buffer clock_free_$index [lindex $leaves $index 0] $members]
  lappend tree_nets [$net getName]
  dict set units clock_free_${index}_buffer/A [register_names $members]
  dict set attachments clock_free_${index}_buffer/A [[lindex $leaves $index 0] getName]
}

# Hang each clock gate at the centre of its registers
# A gate whose registers lie under at most three leaves hangs on the leaf at
# their centre and drives them itself. A wider gate of the NoC clock, which
# has no register tree, drives a line along the spine with a buffer at the
# centre of its registers under each leaf, because the tree builder's
# clusters for a gate across the spine join registers 300 um apart. Each
# part is a unit of the balance. Wide gates of clk are split below.
set part_count 0
proc register_leaves {registers} {
  global dbu
  set parts {}
  foreach register $registers {
    lassign [$register getAvgXY] found x y
    dict lappend parts [leaf_of [expr {$x / double($dbu)}]] $register
  }
  return $parts
}
proc hang_gate {iterm input unit_list} {
  global block dbu tree_nets part_count trunk_master spine_middle attachments
  upvar #0 $unit_list units
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set output [gate_output $inst]
  set registers [input_sinks $output]
  lassign [register_centre $registers] x y
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
  $iterm disconnect
  $iterm connect $input
  set parts [register_leaves $registers]
  if {[dict size $parts] <= 3} {
    lappend tree_nets [$output getName]
    dict set units [$inst getName]/CLK [register_names $registers]
    dict set attachments [$inst getName]/CLK [$input getName]
    return
  }
  set root [add_buffer clock_gate_line_$part_count $trunk_master $x $spine_middle $output]
  set taps {}
  dict for {part members} $parts {
    lappend taps [lindex [register_centre $members] 0]
  }
  set tap_nets [add_line $root $x $taps clock_gate_line_$part_count]
  foreach {part members} $parts tap $taps {
    set net [add_group_buffer clock_part_$part_count [dict get $tap_nets $tap] $members]
    lappend tree_nets [$net getName]
    dict set units clock_part_${part_count}_buffer/A [register_names $members]
    dict set attachments clock_part_${part_count}_buffer/A [$input getName]
    incr part_count
  }
}

# Split each wide gate of clk into a copy for each leaf
# A wide gate hung high in the tree stands as far ahead of its registers as
# the tree below that node and its line along the spine take, while the
# register that launches its enable sits at a leaf, so the enable misses
# setup. Each copy takes the gate's enable and test enable, hangs on the leaf
# of its registers at their centre and drives only them, so that it stands
# where a narrow gate does. The NoC clock's gates keep their lines, since that
# clock has no register tree.
# A NoC gate's copy also gets a copy of the gate that drives its enable. One
# enable gate shared by the copies across the pin slice reaches the farthest
# copy late and with a slow slew, and misses setup. Each copy's own enable
# gate stands beside it, so that the long wires are the enable gate's inputs,
# which repair buffers. A register or a multi-output cell that drives an
# enable is not copied.
proc enable_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master getType] ne "CORE"} {
        return ""
      }
      set outputs 0
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal]} {
          incr outputs
        }
      }
      return [expr {$outputs == 1 ? $inst : ""}]
    }
  }
  return ""
}
set enable_copies 0
proc copy_enable {driver gate} {
  global block enable_copies
  set copy [odb::dbInst_create $block [$driver getMaster] [$gate getName]_enable]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set net [odb::dbNet_create $block [$gate getName]_enable_net]
  foreach iterm [$copy getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  lassign [$gate getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  incr enable_copies
  return $net
}
proc split_gate {iterm unit_list {clock_net ""}} {
  global block dbu tree_nets leaves attachments
  upvar #0 $unit_list units
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set output [gate_output $inst]
  set enable [[$inst findITerm ENA] getNet]
  set test_enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || $test_enable eq "NULL"} {
    error "[$inst getName] has an unconnected enable or test enable"
  }
  set driver [expr {$clock_net eq "" ? "" : [enable_driver $enable]}]
  set copy 0
  dict for {part members} [register_leaves [input_sinks $output]] {
    set input [expr {$clock_net eq "" ? [lindex $leaves $part 0] : $clock_net}]
    if {$copy == 0} {
      set gate $inst
      set net $output
    } else {
      set gate [odb::dbInst_create $block $master [$inst getName]_leaf_$part]
      [$gate findITerm ENA] connect $enable
      [$gate findITerm SE] connect $test_enable
      set net [odb::dbNet_create $block [$output getName]_leaf_$part]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach member $members {
        $member disconnect
        $member connect $net
      }
    }
    lassign [register_centre $members] x y
    $gate setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
    $gate setPlacementStatus PLACED
    if {$driver ne "" && $copy == 0 && [llength [$enable getITerms]] == 2} {
      # The first copy keeps the enable gate when it drives nothing else.
      lassign [$gate getLocation] gate_x gate_y
      $driver setLocation $gate_x $gate_y
    } elseif {$driver ne ""} {
      set enable_pin [$gate findITerm ENA]
      $enable_pin disconnect
      $enable_pin connect [copy_enable $driver $gate]
    }
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $input
    lappend tree_nets [$net getName]
    dict set units [$gate getName]/CLK [register_names $members]
    dict set attachments [$gate getName]/CLK [$input getName]
    incr copy
  }
  return $copy
}
set wide 0
set copies 0
set split_gates {}
foreach iterm $gates {
  set registers [input_sinks [gate_output [$iterm getInst]]]
  set indices [dict keys [register_leaves $registers]]
  if {[llength $indices] <= 3} {
    hang_gate $iterm [lindex $leaves [leaf_of [lindex [register_centre $registers] 0]] 0] units
  } else {
    set count [split_gate $iterm units]
    lappend split_gates [[$iterm getInst] getName]
    puts "Split [[$iterm getInst] getName] into $count copies, one a leaf"
    incr copies $count
    incr wide
  }
}
puts "Hung [llength $gates] clock gates ($wide of them wide, split into $copies copies) and [llength $free] free registers on [llength $leaves] leaves, [dict size $units] units"

# Split noc_clk's free registers from its gates
# The NoC clock keeps its own pin and has no trunk. Its gates and its free
# registers are hung below the pin in the same way, so that both kinds can
# be balanced there.
set noc_net [$block findNet noc_clk]
set noc_free {}
set noc_gates {}
foreach iterm [input_sinks $noc_net] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend noc_gates $iterm
  } else {
    lappend noc_free $iterm
  }
}
# Split the NoC gates of up to six leaves into a copy for each
# The NoC register slice's two gates clock 513 registers each under the pins
# across 166 um. Hung with a line, such a gate is clocked far ahead of the NoC
# registers' mean, and its enables, from the slice's valid flag and the FIFO's
# room, miss setup. Each copy hangs on the NoC clock at the centre of its
# registers, as a narrow gate does. The FIFO entries' gates span the spine
# and keep their lines, since split copies would take their enables 600 um.
set noc_units {}
set noc_split 0
foreach iterm $noc_gates {
  set registers [input_sinks [gate_output [$iterm getInst]]]
  set parts [dict size [register_leaves $registers]]
  if {$parts > 3 && $parts <= 6} {
    set count [split_gate $iterm noc_units $noc_net]
    puts "Split [[$iterm getInst] getName] into $count copies on the NoC clock"
    incr noc_split
  } else {
    hang_gate $iterm $noc_net noc_units
  }
}
puts "Hung [llength $noc_gates] NoC clock gates, $noc_split of them split, with $enable_copies enable gate copies"
# Move each flop that only enables a gate to that gate
# The FIFO's entry enables are registered, but the placer puts their flops by
# the write pointers, far from their gates, which stand ahead of their
# registers by their lines, so the enables miss setup. The flop and the
# inverters and buffers between it and the gate move beside the gate, so that
# the long wire is on the flop's input, which has the whole period.
proc enable_chain {net} {
  set chain {}
  while {1} {
    set driver {}
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } elseif {[[$pin getMTerm] getName] ne "SI"} {
        incr loads
      }
    }
    if {$driver eq {} || [$driver isFixed] || $loads != 1} {
      return {}
    }
    lappend chain $driver
    if {[[$driver getMaster] isSequential]} {
      return $chain
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return {}
    }
    set net [[lindex $inputs 0] getNet]
  }
}
set moved_enables 0
foreach iterm $noc_gates {
  set gate [$iterm getInst]
  set chain [enable_chain [[$gate findITerm ENA] getNet]]
  if {[llength $chain] == 0} {
    continue
  }
  lassign [$gate getLocation] x y
  foreach inst $chain {
    $inst setLocation $x $y
  }
  incr moved_enables
}
puts "Moved the enable flops of $moved_enables NoC clock gates beside them"

# Move the NoC reset synchronizer beside the FIFO's write counts
# Its output opens the register slice and the FIFO's take through a gate
# beside the write counts, and the take goes back to the register slice's
# clock gates. Placement puts the synchronizer by the register slice, far
# east of that gate, and the round trip makes the skid gate's enable miss
# setup.
set counts {}
set synchronizer {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match {u_noc_port/even_written*} $name] || [string match {u_noc_port/odd_written*} $name]} {
    lappend counts $inst
  } elseif {[string match {u_noc_port/u_noc_reset_sync/*} $name]} {
    lappend synchronizer $inst
  }
}
if {[llength $counts] == 0 || [llength $synchronizer] == 0} {
  error "found [llength $counts] write count and [llength $synchronizer] reset synchronizer cells in the NoC port"
}
set x 0
set y 0
foreach inst $counts {
  lassign [$inst getLocation] count_x count_y
  incr x $count_x
  incr y $count_y
}
set x [expr {$x / [llength $counts]}]
set y [expr {$y / [llength $counts]}]
foreach inst $synchronizer {
  $inst setLocation $x $y
}
puts "Moved [llength $synchronizer] cells of the NoC reset synchronizer to the write counts at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"

# Find the free NoC registers that launch a gate's enable
# The register slice's gates take their enables from the FIFO's take, which
# its reset and pointer synchronizers launch. A gate is clocked ahead of its
# registers by its own delay and the tree below it, so with these registers
# balanced with the gates' registers the skid gate's enable misses setup.
# These registers are clocked 100 ps ahead of the NoC registers' mean. A
# register on a port's path keeps the mean, for the port budgets, and so does
# a gated one.
proc cone_registers {iterm direction depth} {
  set found {}
  set seen {}
  set frontier [list [$iterm getNet]]
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      if {[llength [$net getBTerms]] > 0} {
        dict set found PORT 1
      }
      foreach pin [$net getITerms] {
        if {($direction eq "back") != [$pin isOutputSignal]} {
          continue
        }
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master getType] ne "CORE"} {
          dict set found [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {($direction eq "back") ? [$other isInputSignal] : [$other isOutputSignal]} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}
# Only the data input and the outputs count, since the scan pins reach the
# scan ports in every register.
proc port_register {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin getNet] eq "NULL"} {
      continue
    }
    if {[$pin isOutputSignal]} {
      set direction forward
    } elseif {[[$pin getMTerm] getName] eq "D"} {
      set direction back
    } else {
      continue
    }
    if {[dict exists [cone_registers $pin $direction 16] PORT]} {
      return 1
    }
  }
  return 0
}
set free_names {}
foreach iterm $noc_free {
  dict set free_names [[$iterm getInst] getName] $iterm
}
set lead_names {}
foreach unit [dict keys $noc_units] {
  set gate [$block findInst [file dirname $unit]]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  dict for {name inst} [cone_registers [$gate findITerm ENA] back 24] {
    if {$name ne "PORT" && [dict exists $free_names $name] && ![dict exists $lead_names $name] && ![port_register $inst]} {
      dict set lead_names $name [dict get $free_names $name]
    }
  }
}

# Lead each such synchronizer whole
# A second stage led alone would be clocked 100 ps ahead of its first stage,
# which leaves each bit 614 ps of the 714 ps period to resolve. A first stage
# therefore joins its second in the lead. Its input is a crossing or a reset,
# bounded by set_max_delay -ignore_clock_latency and held to no port budget,
# so the lead moves no bound. It only lengthens the time from the read
# pointer's first stage to the FIFO's entry write by the lead.
foreach pair $synchronizers {
  set names [lmap inst $pair {$inst getName}]
  if {![dict exists $lead_names [lindex $names 0]] && ![dict exists $lead_names [lindex $names 1]]} {
    continue
  }
  foreach name $names {
    if {![dict exists $free_names $name]} {
      error "synchronizer stage $name is not a free NoC register, so its synchronizer cannot lead whole"
    }
    dict set lead_names $name [dict get $free_names $name]
  }
}
set noc_lead [dict values $lead_names]
set noc_free [lmap iterm $noc_free {
  if {[dict exists $lead_names [[$iterm getInst] getName]]} {
    continue
  }
  set iterm
}]
puts "Clocking [llength $noc_lead] free NoC registers that launch gate enables ahead: [lsort [dict keys $lead_names]]"

# Hang noc_clk's free registers on lines along the spine
# Each leaf's share gets a buffer at its centre, as a wide gate's registers
# do. With all free NoC registers on one buffer, the tree builder's leaf
# clusters of the FIFO's write words spread too far, and their clock pins
# exceed the 60 ps slew limit at TT.
set noc_leads {}
foreach {kind registers lead} [list free $noc_free 0.0 lead $noc_lead 100.0] {
  if {[llength $registers] == 0} {
    continue
  }
  lassign [register_centre $registers] x y
  set line_root [add_buffer noc_clock_${kind}_line $trunk_master $x $spine_middle $noc_net]
  set parts [register_leaves $registers]
  set taps {}
  dict for {part members} $parts {
    lappend taps [lindex [register_centre $members] 0]
  }
  set tap_nets [add_line $line_root $x $taps noc_clock_${kind}_line]
  foreach {part members} $parts tap $taps {
    set net [add_group_buffer noc_clock_${kind}_$part [dict get $tap_nets $tap] $members]
    lappend tree_nets [$net getName]
    dict set noc_units noc_clock_${kind}_${part}_buffer/A [register_names $members]
    if {$lead > 0.0} {
      dict set noc_leads noc_clock_${kind}_${part}_buffer/A $lead
    }
  }
  puts "Hung [llength $registers] $kind NoC registers on [dict size $parts] leaf buffers"
}
lappend tree_nets noc_clk

# Legalize the trunk and the moved gates
detailed_placement
estimate_parasitics -placement

# Build the trees below the leaves and gates
# Only the listed nets get a tree, so the trunk stays as placed. The
# builder's dummy loads stop it with CTS-0118 when both corners are loaded.
# Clusters hold at most 16 sinks within 30 um, as in the slice, for the
# clock slew limit.
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $tree_nets " "] \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
  -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Join the inputs of the builder's clones
# The builder splits a driver with many sinks into clones named clone_N_NAME,
# and can leave a clone's input open, so that its registers get no clock.
# Each open input of a clone takes its original's net, and any other open
# input of a clock cell stops the stage. The clones are noted by original,
# so that the balance below delays a clone with its original.
set joined 0
set clones {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  if {[regexp {^clone_[0-9]+_(.+)$} [$inst getName] -> original] && [$block findInst $original] ne "NULL"} {
    dict lappend clones $original [$inst getName]
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] ne "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^clone_[0-9]+_(.+)$} [$inst getName] -> original] ||
        [set source [$block findInst $original]] eq "NULL" ||
        [set net [[$source findITerm $pin] getNet]] eq "NULL"} {
      if {[string match BUF* [[$inst getMaster] getName]] || [string match ICG* [[$inst getMaster] getName]]} {
        error "[$inst getName]/$pin is open after the tree was built"
      }
      continue
    }
    $iterm connect $net
    incr joined
  }
}
puts "Joined $joined open inputs of the tree builder's clones to their originals' nets"
detailed_placement
estimate_parasitics -placement

# Take the buffers off the split clock gates' enables
# Each copy of a split gate stands at its registers' centre, but the buffers
# on the shared enable were placed and sized for the one gate that global
# placement saw. The enable can then run out to that gate's place and back to
# the copies, and miss setup. The buffers between each split gate's enable
# pin and the logic that drives it come out here, so that the repair below
# buffers the net to the copies where they stand.
set enable_buffers 0
foreach name $split_gates {
  set net [[[$block findInst $name] findITerm ENA] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    unbuffer $driver
    incr enable_buffers
  }
}
puts "Took $enable_buffers buffers off the enables of [llength $split_gates] split clock gates"
estimate_parasitics -placement

# Repair slew and capacitance
# The tree builder clones clock gates to split their sinks, and each clone's
# enable then runs unbuffered to it. Buffers that the repair adds on the
# trees are measured by the balance below. The split gates' copies join their
# test enables to the scan enable's nets, which the functional SDC holds at
# 0, so the repair would see no slew there and leave a small buffer driving
# dozens of test enables across the spine. The case analysis is lifted for
# this repair.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Hang each second stage on its first stage's leaf
# The tree builder's clusters can still part two neighbours, and a leaf that
# the second stage leaves without sinks loses its buffer, and so on up.
set hung_stages 0
set removed_buffers 0
foreach pair $synchronizers {
  lassign $pair first second
  set leaf [[$first findITerm CLK] getNet]
  set clock_pin [$second findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq $leaf} {
    continue
  }
  $clock_pin disconnect
  $clock_pin connect $leaf
  incr hung_stages
  while {[llength [input_sinks $net]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed_buffers
    set net $input
  }
}
puts "Hung $hung_stages synchronizer second stages on their first stage's leaf, $removed_buffers emptied buffers removed"
estimate_parasitics -placement
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Measure each unit's mean register arrival at the slow corner
proc unit_means {clock units} {
  lassign [::clock_arrival::measure $clock] name pins means
  set latency {}
  dict for {pin corners} $pins {
    dict set latency [get_full_name [$pin instance]] [sta::time_sta_ui [dict get $corners slow]]
  }
  set result {}
  dict for {unit entry} $units {
    set sum 0.0
    set count 0
    foreach register $entry {
      if {[dict exists $latency $register]} {
        set sum [expr {$sum + [dict get $latency $register]}]
        incr count
      }
    }
    if {$count == 0} {
      error "no register of $unit has a clock arrival"
    }
    dict set result $unit [expr {$sum / $count}]
  }
  return $result
}
proc pin_arrival {name corner} {
  set pin [get_pins $name]
  set clocks [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get [lindex [dict values $clocks] 0] $corner]]
}

# Delay a pin's clock by a chain of small buffers
# Each buffer goes in just ahead of the pin, so that the chain grows toward it.
set trim_cell BUFx2_ASAP7_75t_L
set trim_delay 17.0
set trim_count 0
# A clone of the pin's cell takes the same delay, since a clone left ahead of
# the chain clocks its registers early. Each clone gets a chain of its own
# beside it, since one chain at the original drives a distant clone's input
# with a slow slew.
# A chain for a pin near the spine's edge goes 8 um from its middle, on the
# pin's side. Chains in the crowded rows along the spine's edges are
# legalized apart, and their buffers come out much slower than the stage
# counts, which puts their units behind the registers' mean by more than
# sign-off's port skew limit. Inside the spine the chains keep close to the
# stage's count.
proc add_delay {pin count} {
  global block dbu trim_cell trim_count clones spine_bottom spine_top spine_middle
  set inst [file dirname $pin]
  set insts [list $inst]
  if {[dict exists $clones $inst]} {
    lappend insts {*}[dict get $clones $inst]
  }
  foreach cell $insts {
    lassign [[$block findInst $cell] getLocation] x y
    set y_um [expr {double($y) / $dbu}]
    if {$y_um > $spine_top - 12.0} {
      set y_um [expr {$spine_middle + 8.0}]
    } elseif {$y_um < $spine_bottom + 12.0} {
      set y_um [expr {$spine_middle - 8.0}]
    }
    for {set step 0} {$step < $count} {incr step} {
      insert_buffer -buffer_cell $trim_cell -load_pins [list $cell/[file tail $pin]] \
        -location [list [expr {double($x) / $dbu}] $y_um] \
        -buffer_name clock_delay_$trim_count -net_name clock_delay_net_$trim_count
      incr trim_count
    }
  }
  return [expr {$count * [llength $insts]}]
}

# Delay every unit of a clock to its latest one
# The target stays that of the first round, so that a unit that overshoots
# by part of a buffer does not move it. In the first round each node of the
# register tree takes the delay that every unit below it needs, and each
# unit only the rest, because on-chip variation counts the delay below the
# point where two registers' clocks part against hold between them. That
# round fills nine tenths of each gap, since the buffer's delay is only
# learnt from its result.
# A unit given a lead is balanced that far ahead of the target.
proc balance {clock units {leads {}}} {
  global trim_delay attachments parents
  set means [unit_means $clock $units]
  set target [tcl::mathfunc::max {*}[dict values [dict filter $means script {unit mean} {expr {![dict exists $leads $unit]}}]]]
  set latest [lindex [lsort -real -decreasing -stride 2 -index 1 $means] 0]
  puts [format "%s balance: latest unit %s at %.1f ps, target %.1f ps" $clock $latest [dict get $means $latest] $target]
  for {set round 1} {$round <= 4} {incr round} {
    set gaps {}
    dict for {unit mean} $means {
      set lead [expr {[dict exists $leads $unit] ? [dict get $leads $unit] : 0.0}]
      dict set gaps $unit [expr {$round == 1 ? 0.9 * ($target - $lead - $mean) : $target - $lead - $mean}]
    }
    set applied {}
    set inserted 0
    if {$round == 1} {
      set shared {}
      dict for {unit gap} $gaps {
        if {![dict exists $attachments $unit]} {
          continue
        }
        for {set node [dict get $attachments $unit]} {[dict exists $parents $node]} {set node [dict get $parents $node]} {
          dict set shared $node [expr {[dict exists $shared $node] ? min([dict get $shared $node], $gap) : $gap}]
        }
      }
      set counts {}
      dict for {node gap} $shared {
        set parent [dict get $parents $node]
        set above [expr {[dict exists $shared $parent] ? [dict get $shared $parent] : 0.0}]
        set count [expr {int(floor(($gap - $above) / $trim_delay + 0.5))}]
        if {$count > 0} {
          incr inserted [add_delay $node/A $count]
          dict set counts $node $count
        }
      }
      dict for {unit gap} $gaps {
        if {![dict exists $attachments $unit]} {
          continue
        }
        set count 0
        for {set node [dict get $attachments $unit]} {[dict exists $parents $node]} {set node [dict get $parents $node]} {
          if {[dict exists $counts $node]} {
            incr count [dict get $counts $node]
          }
        }
        dict set applied $unit $count
        dict set gaps $unit [expr {$gap - $count * $trim_delay}]
      }
    }
    dict for {unit gap} $gaps {
      set count [expr {int(floor($gap / $trim_delay + 0.5))}]
      if {$count > 0} {
        incr inserted [add_delay $unit $count]
        dict incr applied $unit $count
      }
    }
    set low [tcl::mathfunc::min {*}[dict values $means]]
    set high [tcl::mathfunc::max {*}[dict values $means]]
    puts [format "%s balance round %d: %d units from %.1f to %.1f ps, target %.1f ps, buffer %.1f ps, %d buffers added" \
      $clock $round [dict size $means] $low $high $target $trim_delay $inserted]
    if {$inserted == 0} {
      break
    }
    set before $means
    set means [unit_means $clock $units]
    set gained 0.0
    set buffers 0
    dict for {unit count} $applied {
      if {$count > 0} {
        set gained [expr {$gained + [dict get $means $unit] - [dict get $before $unit]}]
        incr buffers $count
      }
    }
    set trim_delay [expr {max(5.0, $gained / $buffers)}]
  }
  return $means
}

# Balance the register units
balance clk $units

# Read each slice model's insertion delay
# The slice's registers stand this far behind its clock pin, midway between
# the model's shortest and longest clock tree paths.
set insertions {}
foreach {corner model} {slow views/dhe_slice_slow.lib fast views/dhe_slice_fast.lib} {
  set channel [open build/dhe_slice/$model]
  set text [read $channel]
  close $channel
  set pattern {_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\("([-0-9.]+)"}
  set paths {}
  foreach side {min max} {
    if {![regexp $side$pattern $text -> path]} {
      error "no $side clock tree path in build/dhe_slice/$model"
    }
    lappend paths $path
  }
  dict set insertions $corner [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
}
puts "Slice insertion delay [dict get $insertions slow] ps at SS and [dict get $insertions fast] ps at FF"

# Delay the registers behind the slices, then each slice to its place
# The registers' delay goes ahead of the tree's head, common to them all.
# Each slice column's clock pins then get the delay that puts them the
# model's insertion ahead of the registers' mean.
proc drop_arrival {column} {
  global drops
  set sum 0.0
  foreach slice [lindex [dict get $drops $column] 1] {
    set sum [expr {$sum + [pin_arrival $slice/clk slow]}]
  }
  return [expr {$sum / [llength [lindex [dict get $drops $column] 1]]}]
}
proc register_mean {corner} {
  lassign [::clock_arrival::measure clk] name pins means
  return [sta::time_sta_ui [dict get $means $corner]]
}
set lead 0.0
dict for {column drop} $drops {
  set lead [expr {max($lead, [drop_arrival $column] - ([register_mean slow] - [dict get $insertions slow]))}]
}
set count [expr {int(ceil(($lead + 5.0) / $trim_delay))}]
puts [format "Registers need %.1f ps more than the slices: %d buffers ahead of the head" $lead $count]
add_delay clock_head/A $count
for {set round 1} {$round <= 3} {incr round} {
  set required [expr {[register_mean slow] - [dict get $insertions slow]}]
  set added 0
  dict for {column drop} $drops {
    set count [expr {int(floor(($required - [drop_arrival $column]) / $trim_delay + 0.5))}]
    if {$count > 0} {
      add_delay [lindex $drop 0]/A $count
      incr added $count
    }
  }
  puts [format "Slice round %d: pins due at %.1f ps, %d buffers added" $round $required $added]
  if {$added == 0} {
    break
  }
}

# Balance the NoC clock's units
balance noc_clk $noc_units $noc_leads

# Hold the clock network as built
# Setup repair otherwise swaps clock buffers to SLVT, which speeds up the
# registers' delay ahead of the head and leaves the slices' clock pins late
# against the registers' mean. Every buffer and inverter between the clock
# pins and the registers becomes dont_touch.
set nets [list $port_net $noc_net]
set held 0
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [input_sinks $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      lappend nets [gate_output $inst]
    } elseif {![$master isBlock] && ![$master isSequential]} {
      $inst setDoNotTouch 1
      incr held
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
puts "Held $held clock buffers and inverters"

# Legalize the tree
detailed_placement
estimate_parasitics -placement

# Read the constraints again with the tree built
# The port budgets now count from the registers' mean clock arrival.
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the registers' clock arrivals at each corner
# Sign-off's SDC helper measures them, so they count as its port budgets do.
proc report_arrivals {channel label} {
  global insertions
  foreach clock {clk noc_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    foreach corner {slow fast} {
      set times {}
      dict for {pin corners} $pins {
        lappend times [sta::time_sta_ui [dict get $corners $corner]]
      }
      set times [lsort -real $times]
      set mean [sta::time_sta_ui [dict get $means $corner]]
      set text [format "%-20s %-4s %-7s registers %5d  arrival mean %6.1f ps  from %6.1f to %6.1f ps" \
        $label $corner $clock [llength $times] $mean [lindex $times 0] [lindex $times end]]
      puts $text
      puts $channel $text
      if {$clock ne "clk"} {
        continue
      }
      # A slice's registers see its clock pin's arrival plus its model's insertion delay.
      foreach pin [get_pins u_slice*/clk] {
        set arrival [pin_arrival [get_full_name $pin] $corner]
        set text [format "%-20s %-4s %-16s pin %6.1f ps  registers %+6.1f ps from the mean" \
          $label $corner [get_full_name $pin] $arrival [expr {$arrival + [dict get $insertions $corner] - $mean}]]
        puts $text
        puts $channel $text
      }
    }
  }
}

# Report each synchronizer's stage arrivals at each corner
proc report_synchronizers {channel label} {
  global synchronizers
  foreach pair $synchronizers {
    set names [lmap inst $pair {string map {\\ {}} [$inst getName]}]
    set nets [lmap inst $pair {[[$inst findITerm CLK] getNet] getName}]
    set leaf [expr {[lindex $nets 0] eq [lindex $nets 1] ? "one leaf" : "two leaves"}]
    foreach corner {slow fast} {
      set times [lmap name $names {
        set clocks [::clock_arrival::at_vertex [lindex [[sta::find_pin $name/CLK] vertices] 0] rise]
        sta::time_sta_ui [dict get [lindex [dict values $clocks] 0] $corner]
      }]
      set text [format "%-20s %-4s %-7s %-44s first %6.1f ps  second %6.1f ps, %+6.1f ps from the first, %s" \
        $label $corner [lindex [dict keys $clocks] 0] [lindex $names 1] {*}$times \
        [expr {[lindex $times 1] - [lindex $times 0]}] $leaf]
      puts $text
      puts $channel $text
    }
  }
}

# Report the trees before repair
set report [open $build/reports/clock_tree.rpt w]
report_arrivals $report "tree built"
report_synchronizers $report "tree built"
report_corners $report "tree built"
report_clock_skew

# Repair setup, then hold at both corners
# A 10 ps hold margin covers the routed parasitics and the error of the
# slices' estimated insertion delay.
# Buffer removal is left out, because it takes the buffers off long scan
# links, such as the NoC FIFO's across the spine and the one into u_slice3,
# and leaves their slew and setup far worse than the tree left them.
set cells_before [llength [$block getInsts]]
repair_timing -setup -max_iterations 800 -skip_buffer_removal -verbose
report_corners $report "setup repaired"
set cells_setup [llength [$block getInsts]]

# Clock the late input ports' capturing registers later
# Sign-off times an input from the register nearest the clock's mean, with
# both clock paths derated in full, so an input that reaches a register
# clocked ahead of that mean (egr_ready at the step control's state) misses
# setup. A register that captures a failing input of clk takes up to two
# delay buffers on its clock pin, as far as its own launch paths' setup slack
# and its input's hold slack allow with 10 ps to spare.
set lag_ends {}
foreach path [find_timing_paths -from [get_ports {egr_ready ing_*}] -path_delay max \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max 0 -corner slow] {
  lappend lag_ends [get_property $path endpoint] [get_property $path slack]
}
set lags {}
foreach {name slack} $lag_ends {
  set register [get_cells -of_objects $name]
  set launch inf
  foreach output [get_pins -of_objects $register -filter "direction == output"] {
    set launch [expr {min($launch, [get_property $output slack_max])}]
  }
  set hold [get_property $name slack_min]
  set count [expr {min(2, int(ceil(-$slack / $trim_delay)), int(floor(($launch - 10.0) / $trim_delay)), \
    int(floor(($hold - 10.0) / $trim_delay)))}]
  if {$count > 0} {
    set clock_pin [get_pins -of_objects $register -filter "name == CLK"]
    dict lappend lags [list [get_full_name [get_nets -of_objects $clock_pin]] $count] $clock_pin
  }
}
set lag_buffers 0
dict for {key pins} $lags {
  lassign $key net count
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] px py
    set x [expr {$x + $px / double($dbu) / [llength $pins]}]
    set y [expr {$y + $py / double($dbu) / [llength $pins]}]
  }
  for {set step 0} {$step < $count} {incr step} {
    set buffer [insert_buffer -buffer_cell $trim_cell -load_pins $pins -location [list $x $y] \
      -buffer_name clock_lag_$lag_buffers -net_name clock_lag_net_$lag_buffers]
    [sta::sta_to_db_inst $buffer] setDoNotTouch 1
    incr lag_buffers
  }
}
puts "Clocked [llength [concat {*}[dict values $lags]]] registers on late inputs later with $lag_buffers delay buffers"
estimate_parasitics -placement

repair_timing -hold -hold_margin 10 -verbose
report_corners $report "hold repaired"
set cells_hold [llength [$block getInsts]]

# Legalize and check
move_off_slices
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_arrivals $report "legalized"
report_synchronizers $report "legalized"
report_corners $report "legalized"

# Count the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
foreach text [list \
  "standard cells      $cells" \
  [format "SLVT cells          %d (%.1f%%)" $slvt [expr {100.0 * $slvt / $cells}]] \
  "clock buffers       $held" \
  "clock delay buffers $trim_count" \
  "setup repair cells  [expr {$cells_setup - $cells_before}]" \
  "lag buffers         $lag_buffers" \
  "hold buffers        [expr {$cells_hold - $cells_setup - $lag_buffers}]"] {
  puts $text
  puts $report $text
}
close $report
report_clock_skew >> $build/reports/clock_tree.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $build/reports/clock_tree.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $build/reports/clock_tree.rpt

write_db $build/9_clock_tree.odb
