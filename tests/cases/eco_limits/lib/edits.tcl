# ECO test edits

set block [ord::get_db_block]
set db [ord::get_db]

# Pick flops in a fixed order
# Flops are sorted by name and taken at even steps, so that a case touches the
# same flops on every run.
proc pick_flops {pattern count} {
  global block
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match SDFH* [[$inst getMaster] getName]] && [string match $pattern $name]} {
      lappend names $name
    }
  }
  set names [lsort $names]
  if {[llength $names] < $count} {
    error "only [llength $names] flops match $pattern"
  }
  set step [expr {[llength $names] / $count}]
  set picked {}
  for {set i 0} {$i < $count} {incr i} {
    lappend picked [$block findInst [lindex $names [expr {$i * $step}]]]
  }
  return $picked
}

# Place a new cell beside an existing one
# The cell takes the row and orientation of its neighbour and is not
# legalized, since the check judges only what moved and what was added.
proc place_beside {inst anchor offset} {
  lassign [$anchor getLocation] x y
  set site [[[$anchor getMaster] getSite] getWidth]
  $inst setOrient [$anchor getOrient]
  $inst setLocation [expr {$x + $offset * $site}] $y
  $inst setPlacementStatus PLACED
}

# Add a string of gates
# Inverters and NAND gates alternate, each NAND taking the string's input as
# its second input. The output net of the last gate is returned.
proc add_gates {prefix count anchor input} {
  global block db
  set inverter [$db findMaster INVx1_ASAP7_75t_R]
  set nand [$db findMaster NAND2xp5_ASAP7_75t_R]
  set net $input
  for {set i 0} {$i < $count} {incr i} {
    set master [expr {$i % 2 ? $nand : $inverter}]
    set gate [odb::dbInst_create $block $master ${prefix}_gate$i]
    set output [odb::dbNet_create $block ${prefix}_net$i]
    [$gate findITerm A] connect $net
    if {$i % 2} {
      [$gate findITerm B] connect $input
    }
    [$gate findITerm Y] connect $output
    place_beside $gate $anchor [expr {4 + 3 * ($i % 10)}]
    set net $output
  }
  return $net
}

# Add a flop in front of an existing flop
# The new flop takes the existing flop's scan input net and feeds that flop's
# scan input from its QN, so the chain gains one stage.
proc add_flop {name neighbour data clock} {
  global block db
  set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] $name]
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set scan_input [$neighbour findITerm SI]
  set chain_net [$scan_input getNet]
  $scan_input disconnect
  [$flop findITerm SI] connect $chain_net
  set link [odb::dbNet_create $block ${name}_scan]
  [$flop findITerm QN] connect $link
  $scan_input connect $link
  place_beside $flop $neighbour -6
  return $flop
}

proc clock_net_of {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc data_net_of {inst} {
  return [[$inst findITerm D] getNet]
}

# Legalize the new cells alone
# Every existing cell is locked while the detailed placer runs, as an ECO
# round does, and the fill is taken out first and put back after.
proc legalize {prefix} {
  global block
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match $prefix* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement FILLER*
}

# Find the driver of a clock net
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driving cell"
}

proc clocked_flops {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr count
    }
  }
  return $count
}

proc tie_low_net {} {
  global block
  foreach inst [$block getInsts] {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      return [[$inst findITerm L] getNet]
    }
  }
  error "no tie-low cell"
}
