# Route repair on a routed database
# The detailed router can leave a few violations after its passes, among
# them shorts, which lvs fails on. This stage keeps every other wire. In each
# round it takes the signal nets named by the last route's violations, drops
# their wires, routes them again globally (each such net is marked changed
# for the incremental global route) and then in detail, where the router
# keeps the wires that stand and starts from them. It stops when no
# violation is left, when a round leaves no fewer than the one before, or
# after three rounds; it keeps the round that left the fewest and lists what
# is left.
#
# Environment: LEVEL, REPAIR_WORK (the level's build folder), REPAIR_INPUT
# (the routed database), REPAIR_VIOLATIONS (the router's violation report of
# that database, or "none": then the first round clears no net and routes in
# detail on what stands), REPAIR_PINS (a file of pins whose nets the first
# round clears too), REPAIR_OUTPUT (the database to write). The stage's
# wrapper, flow/scripts/route_repair.sh, sets them.

source flow/scripts/common.tcl
set work $::env(REPAIR_WORK)
read_db $::env(REPAIR_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Route on the layers and global margins of the level's route
if {$level eq "dhe_slice"} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2 0.3
  set_global_routing_layer_adjustment M3 0.1
  set_global_routing_layer_adjustment M4 0.1
  set_global_routing_layer_adjustment M5-M6 0.05
} else {
  set_routing_layers -signal M2-M8 -clock M4-M7
  set_global_routing_layer_adjustment M2-M5 0.25
  set_global_routing_layer_adjustment M6 0.05
  set_global_routing_layer_adjustment M7 0.0
  set_global_routing_layer_adjustment M8 1.0
}

# Read the signal nets that a violation report names
# The report escapes brackets (u_array/next_activations\[14\]). Supply nets,
# cells, macros and obstructions are left alone.
proc violation_nets {path} {
  global block
  set channel [open $path]
  set text [read $channel]
  close $channel
  set names {}
  foreach line [split $text \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    foreach source [regexp -all -inline {net:\S+} $sources] {
      # A bus bit inside a module keeps its escapes in the database's name.
      set name [string range $source 4 end]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set name [string map {\\ {}} $name]
        set net [$block findNet $name]
      }
      if {$net eq "NULL"} {
        error "violation report $path names net $name, which the database does not hold"
      }
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

proc count_violations {path} {
  set channel [open $path]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

# Drop the nets' wires and route them again globally
# Disconnecting and connecting one pin marks the net changed in the
# incremental global route, which then gives it new guides.
proc clear_nets {names} {
  global block
  global_route -start_incremental -allow_congestion
  foreach name $names {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental -allow_congestion
}

# Close the slice's pin edge strip while it is routed, as its route stages do
proc strip_keep_outs {} {
  global level block dbu
  set keep_outs {}
  if {$level eq "dhe_slice"} {
    set die [$block getDieArea]
    set strip_top [expr {[$die yMin] + round(0.24 * $dbu)}]
    foreach layer {M2 M3 M4 M6} {
      lappend keep_outs [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$die xMin] [$die yMin] [$die xMax] $strip_top]
    }
  }
  return $keep_outs
}
set keep_outs [strip_keep_outs]
if {$level eq "dhe"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

set report [open $work/reports/route_repair.rpt w]
set seed $::env(REPAIR_VIOLATIONS)
if {$seed eq "none"} {
  set names {}
  puts $report "input violations    not listed"
} else {
  set names [violation_nets $seed]
  puts $report "input violations    [count_violations $seed] on [llength $names] signal nets"
}
# Add the nets of the pins that an earlier attempt found without access
set channel [open $::env(REPAIR_PINS)]
foreach pin [split [string trim [read $channel]] \n] {
  if {$pin eq ""} {
    continue
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on pin $pin, which an earlier attempt found without access"
  }
  set name [[$iterm getNet] getName]
  if {$name ni $names} {
    lappend names $name
  }
  puts $report "pin without access  $pin, net $name"
}
close $channel

# Route, and keep the round that leaves the fewest violations
# A later round of the same nets can leave more violations than an earlier
# one, so each round's database is written, the strip's keep-outs taken off,
# and the best one is kept.
proc write_round {path} {
  global keep_outs level block dbu
  foreach obstruction $keep_outs {
    odb::dbObstruction_destroy $obstruction
  }
  write_db $path
  set keep_outs [strip_keep_outs]
}
set output $::env(REPAIR_OUTPUT)
set last -1
set best 0
set rounds {}
for {set round 1} {$round <= 3} {incr round} {
  if {[llength $names]} {
    if {$level eq "dhe"} {
      set_routing_layers -signal M2-M8 -clock M4-M7
    }
    clear_nets $names
    if {$level eq "dhe"} {
      set_routing_layers -signal M2-M7 -clock M4-M7
    }
  }
  set drc $work/reports/route_repair_$round.rpt
  detailed_route -output_drc $drc -verbose 1 -droute_end_iter 8
  set violations [count_violations $drc]
  puts $report "round $round             cleared [llength $names] nets: [lsort $names]"
  puts $report "round $round             router violations $violations"
  flush $report
  puts "Round $round: cleared [llength $names] nets, $violations violations left"
  write_round $output.round$round
  lappend rounds $round
  if {$best == 0 || $violations < $best_violations} {
    set best $round
    set best_violations $violations
  }
  if {$violations == 0 || ($last >= 0 && $violations >= $last)} {
    break
  }
  set last $violations
  set names [violation_nets $drc]
}
puts $report "kept round          $best"
puts $report "router violations   $best_violations"
close $report
file copy -force $work/reports/route_repair_$best.rpt $work/reports/route_repair_drc.rpt
file rename -force $output.round$best $output
foreach round $rounds {
  file delete $output.round$round
}
