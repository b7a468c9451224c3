# Detailed route of ECO 1's top on the base top's wires
# The database is the base top's routed and timing-swapped database on the
# ECO 1 slice's abstract (flow/eco/slice_abstract.tcl). The detailed router
# starts from the wires that stand, meets the ECO 1 slice's obstructions at
# its pin edges and routes again what they touch, with the base stage's
# layers and passes. R34 streamed the base top's wires unchanged with the
# ECO 1 slice, and lvs found three shorts at the pin edges.
#
# Each round of flow/scripts/route_repair.tcl costs this top about 65
# minutes, and on the base top (R39) a round that cleared the nets of the
# route's NoC shorts left the same shorts, so this top has one pass and no
# repair rounds. The route repair wrapper (flow/scripts/route_repair.sh)
# sets REPAIR_INPUT, REPAIR_OUTPUT, REPAIR_WORK and REPAIR_PINS, the pins
# without an access point that an earlier attempt stopped at, whose nets
# are cleared and routed again globally first.

source flow/scripts/common.tcl
set work $::env(REPAIR_WORK)
read_db $::env(REPAIR_INPUT)
set block [ord::get_db_block]

# Clear the nets of the pins without access and route them again globally
# flow/eco/top_route_pins.txt lists the pins at which the router stopped
# without an access point (DRT-1231) on the base top's wires in R39, two scan
# enable pins, each found by an attempt of about 25 minutes.
set pins {}
foreach path [list flow/eco/top_route_pins.txt $::env(REPAIR_PINS)] {
  set channel [open $path]
  foreach pin [split [string trim [read $channel]] \n] {
    if {$pin ne "" && $pin ni $pins} {
      lappend pins $pin
    }
  }
  close $channel
}
set report [open $work/reports/eco_route.rpt w]
if {[llength $pins]} {
  set_routing_layers -signal M2-M8 -clock M4-M7
  set_global_routing_layer_adjustment M2-M5 0.25
  set_global_routing_layer_adjustment M6 0.05
  set_global_routing_layer_adjustment M7 0.0
  set_global_routing_layer_adjustment M8 1.0
  global_route -start_incremental -allow_congestion
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no net on pin $pin, which an earlier attempt found without access"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # Disconnecting and connecting the pin marks the net changed in the
    # incremental global route, which gives it new guides.
    $iterm disconnect
    $iterm connect $net
    puts $report "pin without access  $pin, net [$net getName] cleared"
  }
  global_route -end_incremental -allow_congestion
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
puts "Round 1: the base top's wires routed again where they stand, $violations violations left"
write_db $::env(REPAIR_OUTPUT)
