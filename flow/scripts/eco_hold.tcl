# Hold ECO on the routed database
# Run by the ECO stage after the threshold-voltage swaps. Each endpoint that
# misses hold on the extracted routes gets delay buffers at its load pin, as
# few as its hold margin needs and as many as its setup slack allows. The new
# buffers are legalized with every other cell fixed, the wires of the nets
# whose pins changed are dropped, and only those nets are routed again, in
# the global router's incremental mode and by the detailed router. Clock nets
# and the clock tree get no buffers.
#
# Environment, set by the ECO stage (flow/scripts/eco.tcl):
#   ECO_HOLD_PINS  a file of pins at which an earlier attempt's detailed route
#                  stopped without an access point (DRT-1231); their nets'
#                  wires are dropped and routed again with the ECO's nets
#   ECO_HOLD_LIST  1 to list the hold misses alone and write no database, when
#                  the ECO's route could not be completed

source flow/scripts/common.tcl
source flow/scripts/timing.tcl
read_db $build/12_eco.odb
read_corner_libraries {slow fast}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# Time the routes on the ECO stage's extraction
# The wires are those that the ECO stage extracted before its swaps, which
# keep every cell's outline. This session extracts nothing, since
# extract_parasitics rewrites every net's wire in the session that runs it.
# The nets named like instances take the names that the SPEF gives them.
rename_instance_named_nets
foreach corner {slow fast} {
  read_spef -corner $corner $build/eco_routed.spef
}
read_sdc constraints/$level.func.sdc
set report [open $build/reports/eco_hold.rpt w]
report_slack $report "swapped"

# Margins, in ps
# The buffers are timed on their pins' loads alone, without the wires that
# the route adds, so hold is repaired to a margin above zero. Setup keeps at
# least its own margin, or its slack before the ECO where that is less.
set hold_margin 4.0
set setup_margin 5.0
set buffer_cell BUFx2_ASAP7_75t_R
set most_buffers 4

# Find the endpoints that miss hold at any corner
# The path ends are read out before any other query, since a new search
# frees them.
proc hold_misses {} {
  set pins {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0.0 -unique_paths_to_endpoint] {
    lappend pins [get_property $path_end endpoint]
  }
  return $pins
}

# A pin's worst slack over the corners, in ps
proc pin_slack {pin min_max} {
  set slack [get_property $pin slack_$min_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e9
  }
  return $slack
}

set block [ord::get_db_block]
set misses [hold_misses]
puts $report "hold misses         [llength $misses] endpoints"
if {[llength $misses] == 0} {
  puts $report "no hold misses, the database stands as the swaps left it"
  close $report
  exit
}

# List the misses alone when the ECO's route could not be completed
# The database stands as the swaps left it, and each miss is listed with its
# hold and setup slack.
if {[info exists ::env(ECO_HOLD_LIST)] && $::env(ECO_HOLD_LIST) eq "1"} {
  puts $report "hold buffers        none: the ECO's detailed route could not be completed"
  foreach pin $misses {
    puts $report [format "left                %s: hold %.1f ps, setup %.1f ps, not buffered" \
      [get_full_name $pin] [pin_slack $pin min] [pin_slack $pin max]]
  }
  close $report
  exit
}

# Start the incremental global route before any change
# The layers and margins are those of the level's global route stage.
if {$level eq "dhe_slice"} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2 0.3
  set_global_routing_layer_adjustment M3 0.1
  set_global_routing_layer_adjustment M4 0.1
  set_global_routing_layer_adjustment M5-M6 0.05
  set top_layer M6
} else {
  set_routing_layers -signal M2-M8 -clock M4-M7
  set_global_routing_layer_adjustment M2-M5 0.25
  set_global_routing_layer_adjustment M6 0.05
  set_global_routing_layer_adjustment M7 0.0
  set_global_routing_layer_adjustment M8 1.0
  set top_layer M7
}
global_route -start_incremental -allow_congestion

# Clear the nets of the pins at which an earlier attempt stopped
# The detailed router takes every standing wire as its start and stops at a
# pin whose wire lands where the pin has no access point in this session
# (DRT-1231); at the top these have been scan enable pins of untouched nets.
# Such a net's wire is dropped and the net routed again with the ECO's nets.
# Disconnecting and connecting the pin marks the net changed in the
# incremental global route, which gives it new guides.
set touched [dict create]
if {[info exists ::env(ECO_HOLD_PINS)] && [file exists $::env(ECO_HOLD_PINS)]} {
  set channel [open $::env(ECO_HOLD_PINS)]
  foreach name_of_pin [split [string trim [read $channel]] \n] {
    if {$name_of_pin eq ""} {
      continue
    }
    set iterm [$block findITerm $name_of_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "no net on pin $name_of_pin, which an earlier attempt found without access"
    }
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] 1
    puts $report "pin without access  $name_of_pin, net [$net getName] cleared"
  }
  close $channel
}

# Insert the buffers, one at a time, each timed before the next
# A buffer goes between the endpoint's net and its load pin, at the pin. An
# endpoint that is not a cell's pin (an output port) and one whose setup
# slack has no room for a buffer are left listed.
set inserted {}
set left {}
set count 0
foreach pin $misses {
  set name_of_pin [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {![string match *dbITerm $iterm]} {
    lappend left [list $name_of_pin "not a cell pin"]
    continue
  }
  set setup_floor [expr {min($setup_margin, [pin_slack $pin max])}]
  set buffers 0
  while {[pin_slack $pin min] < $hold_margin} {
    if {$buffers == $most_buffers} {
      break
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set units [$block getDbUnitsPerMicron]
    incr count
    set name eco_hold_$count
    # insert_buffer appends a number to the names that it is given
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name $name -net_name ${name}_net]]
    if {[pin_slack $pin max] < $setup_floor} {
      # Take the buffer out again: setup has no room for it
      set input_net [[$buffer findITerm A] getNet]
      $iterm disconnect
      $iterm connect $input_net
      set output_net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
      incr count -1
      break
    }
    dict set touched [$net getName] 1
    dict set touched [[$iterm getNet] getName] 1
    lappend inserted [$buffer getName]
    incr buffers
  }
  set hold [pin_slack $pin min]
  if {$hold < 0} {
    lappend left [list $name_of_pin [format "hold %.1f ps, setup %.1f ps after %d buffers" \
      $hold [pin_slack $pin max] $buffers]]
  }
}
puts $report "hold buffers        [llength $inserted] ($buffer_cell)"
puts $report "nets routed again   [dict size $touched]"
report_slack $report "buffered, unrouted"

# Legalize the new buffers alone
# Every other cell is fixed while the placer runs and takes its status back.
set status [dict create]
set new [dict create]
foreach name $inserted {
  dict set new $name 1
}
foreach inst [$block getInsts] {
  if {[dict exists $new [$inst getName]] || ![$inst isPlaced]} {
    continue
  }
  dict set status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus FIRM
}
detailed_placement
dict for {name placement} $status {
  [$block findInst $name] setPlacementStatus $placement
}
foreach name $inserted {
  set inst [$block findInst $name]
  $inst setPlacementStatus PLACED
}

# Route the touched nets again
# Their wires are dropped, so that the routers see them as new; every other
# wire stands.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_hold_congestion.rpt
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
detailed_route -output_drc $build/reports/eco_hold_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter 24
set drc [open $build/reports/eco_hold_drc.rpt]
set violations [regexp -all {violation type} [read $drc]]
close $drc
puts $report "router violations   $violations after the ECO route"
foreach item $left {
  puts $report "left                [lindex $item 0]: [lindex $item 1]"
}
close $report
write_db $build/12_eco.odb
