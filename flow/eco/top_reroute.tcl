# Global and detailed route of ECO 2's top
# The database is the base top's final database with ECO 2's cells
# (flow/eco/apply.tcl). It keeps the base global route stage's obstructions:
# M2 to M5 over the slices but for the pin edge strip, M6 outside the bands
# over the slices and across the channels, M1 to M5 in the channels, and M7
# beyond the supply straps' ends. Every signal wire is cleared and routed
# again with the base stage's layers and adjustments, and the base stage's
# stop on overflow off the spine (flow/dhe/overflow.tcl) holds here too: an
# overflowing wire over a slice or a channel, where the top has only the M6
# bands and M7, can come out of the detailed route shorted to a supply strap.

source flow/scripts/common.tcl
source flow/dhe/overflow.tcl
set work build/$::env(REVISION)/$level
read_db $work/eco_global_route.odb
set block [ord::get_db_block]

# Clear every signal wire
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "Cleared the wires of $cleared nets"

# Route globally as the base stage does
# The range ends on an empty M8, so that the global router keeps M7's tracks
# over the slices' M6 obstructions (flow/dhe/global_route.tcl says why).
set_routing_layers -signal M2-M8 -clock M4-M7
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.0
set_global_routing_layer_adjustment M8 1.0

# Route for congestion and count the overflowing gcells
proc route_and_count {name iterations} {
  global work
  file delete $work/reports/$name.rpt
  global_route -allow_congestion -congestion_iterations $iterations -critical_nets_percentage 0 \
    -congestion_report_file $work/reports/$name.rpt -verbose
  set count 0
  if {[file exists $work/reports/$name.rpt]} {
    set congestion [open $work/reports/$name.rpt]
    set count [regexp -all {violation type} [read $congestion]]
    close $congestion
  }
  return $count
}

set report [open $work/reports/eco_route.rpt w]
puts $report "nets cleared        $cleared"
set overflows [route_and_count eco_congestion 3]
set off [overflows_off_spine $work/reports/eco_congestion.rpt]
puts $report "overflowing gcells  $overflows, $off off the spine"
puts "Overflowing gcells: $overflows, $off off the spine"

# Stop before the detailed route on overflow off the spine
# Overflow off the spine gets thirty more rounds of rip-up, as in the base
# stage. If any stays after them, the stage stops with its database written
# for the congestion map.
if {$off > 0} {
  set overflows [route_and_count eco_congestion_rerouted 30]
  set off [overflows_off_spine $work/reports/eco_congestion_rerouted.rpt]
  puts $report "overflowing gcells  $overflows after 30 rounds, $off off the spine"
  puts "Overflowing gcells after 30 rounds: $overflows, $off off the spine"
  if {$off > 0} {
    close $report
    write_db $work/eco_global_route_overflow.odb
    error "$off gcells overflow off the spine on the global routes (see $work/reports/eco_congestion_rerouted.rpt)"
  }
}

# Route in detail up to M7, as the base stage does
set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -output_drc $work/reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter 24
set drc [open $work/reports/eco_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
puts $report "router violations   $violations"
close $report
puts "Router violations: $violations"
write_db $work/11_detail_route.odb
