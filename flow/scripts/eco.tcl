# Timing ECO on the routed database

source flow/scripts/common.tcl
source flow/scripts/timing.tcl
read_db $build/11_detail_route.odb
read_corner_libraries {slow fast}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Time the routes on extracted parasitics
# Nets named like instances are renamed first, or their SPEF nodes are lost.
rename_instance_named_nets
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_routed.spef
}

# Read the constraints again on the extracted parasitics
# The port budgets count from the register nearest the clock's mean, chosen
# when the SDC is read. Read before the parasitics, R32's top took a fill
# lane register 72 ps after the mean of clk at SS as the inputs' reference.
read_sdc constraints/$level.func.sdc
set report [open $build/reports/eco.rpt w]
report_slack $report "routed"

# Find the misses
set setup_miss 0
set hold_miss 0
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene max] < 0} {
    set setup_miss 1
  }
  if {[sta::worst_slack_scene $scene min] < 0} {
    set hold_miss 1
  }
}
# With no miss, the routed database is copied unchanged
# extract_parasitics rewrites every net's wire in this session: on R37's
# ECO 1 slice the wires' entries fell from 4,371,988 to 807,854, and the
# database written from here had 35,109 routing markers in sign-off, 22,811
# V1 enclosure markers in its GDS and 19 M2 wires missing from it, where the
# route had left 5 violations.
if {!$setup_miss && !$hold_miss} {
  puts $report "no misses, the routed database is copied unchanged"
  close $report
  file copy -force $build/11_detail_route.odb $build/12_eco.odb
  file delete $build/reports/eco_hold.rpt
  exit
}

# Route on the global route's layers and margins
# The top's keep-outs over the slices are obstructions in the database. The
# incremental global route starts before any change, since a master swap
# without it crashed in the router's callback (R14).
if {$level eq "dhe_slice"} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2 0.3
  set_global_routing_layer_adjustment M3 0.1
  set_global_routing_layer_adjustment M4 0.1
  set_global_routing_layer_adjustment M5-M6 0.05
} else {
  # Derate as the top's global route stage does: with 0.25 on M6 and M7 over
  # the slices, R23's hold repair stopped on GRT-0232.
  set_routing_layers -signal M2-M8 -clock M4-M7
  set_global_routing_layer_adjustment M2-M5 0.25
  set_global_routing_layer_adjustment M6 0.05
  set_global_routing_layer_adjustment M7 0.0
  set_global_routing_layer_adjustment M8 1.0
}
global_route -start_incremental -allow_congestion

# Note each cell's master and place
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}

# Repair setup by threshold-voltage swaps alone
# A swap between threshold voltages keeps the cell's outline and pins, so
# the routed wires stand as they are. R14's incremental detailed route after
# resizing stopped on a connectivity break in an untouched net and crashed,
# as R6's trial had, and did so again when the last gasp's 47 size-ups and
# two hold buffers within the 3 ps margin sent R14 there, on bus_data[101],
# a net that neither touched.
if {$setup_miss} {
  repair_timing -setup -sequence vt_swap -skip_last_gasp -skip_pin_swap -verbose
  report_slack $report "swapped"
}

# Count the swaps and any cell whose outline changed
proc changed_cells {} {
  global block before
  set swapped 0
  set reshaped {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend reshaped $inst
      continue
    }
    lassign [dict get $before $name] master location
    if {$master ne [$inst getMaster]} {
      incr swapped
    }
    if {[$master getWidth] != [[$inst getMaster] getWidth] || $location ne [$inst getLocation]} {
      lappend reshaped $inst
    }
  }
  return [list $swapped $reshaped]
}
lassign [changed_cells] swapped reshaped
puts $report "swapped cells       $swapped, [llength $reshaped] new, moved or resized"

# Apply swaps alone to the routed database in a session of its own
# In this session the incremental global route marks every net of a swapped
# cell dirty and drops its wires: R14's first finish had 186 nets open,
# one or more on each of its 91 swapped cells. A fresh session without the
# router swaps the masters by odb and keeps the wires.
proc write_swapped {report} {
  global build block before
  set channel [open $build/eco_swaps.txt w]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [$inst getMaster]} {
      puts $channel [list $name [[$inst getMaster] getName]]
    }
  }
  close $channel
  close $report
  exec openroad -exit -no_init -threads 1 flow/scripts/eco_swap.tcl >@ stdout 2>@ stderr
  hold_eco
  exit
}

# Run the hold ECO, again after each pin without an access point
# The detailed router stops at a pin whose standing wire lands where the pin
# has no access point in the ECO's session (DRT-1231). Each attempt adds that
# pin to the ones whose nets the next attempt routes again
# ($build/eco_hold_pins.txt), up to four attempts. When the route cannot be
# completed, the database stands as the swaps left it and the hold misses are
# listed with their slack ($build/reports/eco_hold.rpt). Any other failure
# fails the stage.
proc hold_eco {} {
  global build
  set pins $build/eco_hold_pins.txt
  close [open $pins w]
  set command [list openroad -exit -no_init -threads $::env(THREADS) flow/scripts/eco_hold.tcl]
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    set log $build/logs/eco_hold_$attempt.log
    puts "Hold ECO attempt $attempt, log in $log"
    if {![catch {exec env ECO_HOLD_PINS=$pins {*}$command >& $log}]} {
      puts "Hold ECO attempt $attempt: done"
      return
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> pin]} {
      puts [join [lrange [split $text \n] end-20 end] \n]
      error "hold ECO attempt $attempt failed without a pin to clear"
    }
    puts "Hold ECO attempt $attempt: the router stopped at pin $pin, which has no access point"
    set channel [open $pins a]
    puts $channel $pin
    close $channel
  }
  puts "Hold ECO: the route stopped at a pin without access in each of 4 attempts; the hold misses are listed"
  set log $build/logs/eco_hold_list.log
  exec env ECO_HOLD_LIST=1 {*}$command >& $log
  set channel [open $build/reports/eco_hold.rpt a]
  puts $channel "route attempts      4, each stopped at a pin without an access point:"
  set pins_channel [open $pins]
  foreach pin [split [string trim [read $pins_channel]] \n] {
    puts $channel "                    $pin"
  }
  close $pins_channel
  close $channel
}

# Repair hold in a session of its own
# The swaps are written first, by odb alone. The hold ECO then buffers the
# endpoints that miss hold and routes the nets that it changed again.
write_swapped $report
