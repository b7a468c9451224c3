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

# Take the wires off every signal net and route again on the guides
# On the routed slice, a detailed route of the ECO's nets alone stopped at
# pins without an access point on untouched nets (DRT-1231), and with the
# base route's violation nets and those nets cleared as well it started from
# 22,354 violations and had 7,319 left after five passes. The base route's
# guides are kept in the database and the new nets have their own from the
# incremental global route, so the router starts as the base route did.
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
write_db $work/12_eco.odb
