# Detailed route of an ECO

source flow/scripts/common.tcl
set revision $::env(REVISION)
set work build/$revision/$level
read_db $work/eco_global_route.odb
set block [ord::get_db_block]
if {$level eq "dhe_slice"} {
  set_routing_layers -signal M2-M6 -clock M4-M6
} else {
  set_routing_layers -signal M2-M7 -clock M4-M7
}

# Route the ECO's database again as the base stages did
# On the routed slice, a detailed route of the ECO's nets alone stopped at
# pins without an access point on untouched nets (DRT-1231). With the base
# route's violation nets and those nets cleared as well it started from 22,354
# violations and had 7,319 left after five passes, and with every wire cleared
# on the incremental global route's guides it had 6,524 left after ten, where
# the base route had 938. The wires are therefore cleared and the database is
# routed globally and in detail with the base stages' settings.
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

if {$level eq "dhe_slice"} {
  set_global_routing_layer_adjustment M2 0.3
  set_global_routing_layer_adjustment M3 0.1
  set_global_routing_layer_adjustment M4 0.1
  set_global_routing_layer_adjustment M5-M6 0.05
  set iterations 30
} else {
  set_routing_layers -signal M2-M8 -clock M4-M7
  set_global_routing_layer_adjustment M2-M5 0.25
  set_global_routing_layer_adjustment M6 0.05
  set_global_routing_layer_adjustment M7 0.0
  set_global_routing_layer_adjustment M8 1.0
  set iterations 3
}
global_route -allow_congestion -congestion_iterations $iterations -critical_nets_percentage 0 -verbose \
  -congestion_report_file $work/reports/eco_congestion.rpt

# Close the slice's pin edge strip while it is routed
# The base detailed route keeps the 0.24 um strip along the pin edge free of
# the slice's own wires on M2, M3, M4 and M6, so that each pin leaves the edge
# by its own M5 stub and the top's router meets no end-of-line keep-out there.
# Every wire is routed again here, so the strip is closed the same way and
# taken off before the database is written.
set keep_outs {}
if {$level eq "dhe_slice"} {
  set die [$block getDieArea]
  set strip_top [expr {[$die yMin] + round(0.24 * [$block getDbUnitsPerMicron])}]
  foreach layer {M2 M3 M4 M6} {
    lappend keep_outs [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] $strip_top]
  }
  puts "Closed the pin edge strip on M2, M3, M4 and M6"
}

# Route in detail up to M7
# The top's global range ends on an empty M8, as in its base stage, so that
# the global router keeps M7's tracks over the slices.
if {$level eq "dhe"} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
detailed_route -output_drc $work/reports/eco_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter 24
set drc [open $work/reports/eco_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
set report [open $work/reports/eco_route.rpt w]
puts $report "nets cleared        $cleared"
puts $report "router violations   $violations"
close $report
puts "Router violations: $violations"

# Take the strip's keep-outs off
foreach obstruction $keep_outs {
  odb::dbObstruction_destroy $obstruction
}
write_db $work/11_detail_route.odb
