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

# Take the wires off the nets that the router cannot keep
# These are the nets of the base route's violations, which the router rips up
# first, and the nets of pins that an earlier attempt found without an access
# point. The router builds their wires again on their guides.
set names {}
set drc [open $build/reports/detail_route_drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $drc]] {
  lappend names [string map {\\ {}} $name]
}
close $drc
set pins [open $work/eco_reroute_pins.txt]
foreach pin [split [string trim [read $pins]] "\n"] {
  if {$pin eq ""} {
    continue
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for pin $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on pin $pin"
  }
  lappend names [[$iterm getNet] getName]
}
close $pins
set cleared 0
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "Cleared the wires of $cleared nets"

detailed_route -output_drc $work/reports/eco_drc.rpt -verbose 1 -droute_end_iter 8
set drc [open $work/reports/eco_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
set report [open $work/reports/eco_route.rpt w]
puts $report "nets cleared        $cleared"
puts $report "router violations   $violations"
close $report
puts "Router violations: $violations"
write_db $work/12_eco.odb
