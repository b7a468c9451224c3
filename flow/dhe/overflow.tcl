# Overflow that stops the top's global route
# The detailed route follows the global routes. An overflowing gcell over a
# slice, in a channel between slices or north or south of the rows lies where
# the top has only the M6 bands and M7, and an overflowing wire there can come
# out of the detailed route shorted to a supply strap. In the spine every
# layer is the top's, and the detailed router clears a few overflowing gcells
# there. Overflow in the spine is therefore reported and left to the detailed
# router, and any other stops the stage.

# Return the spine's span in um, from the south row's top to the north row's
# bottom
proc spine_span {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set bottoms {}
  set tops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dhe_slice"} {
      set box [$inst getBBox]
      lappend bottoms [$box yMin]
      lappend tops [$box yMax]
    }
  }
  if {[llength $bottoms] != 8} {
    error "found [llength $bottoms] slices, not 8"
  }
  set north_bottom [tcl::mathfunc::max {*}$bottoms]
  set south_top [tcl::mathfunc::min {*}$tops]
  return [list [expr {$south_top / double($dbu)}] [expr {$north_bottom / double($dbu)}]]
}

# Count a congestion report's overflowing gcells outside the spine
# Each entry of the report has one bbox line. An entry whose line does not
# parse stops the stage, since it cannot be placed.
proc overflows_off_spine {report_file} {
  if {![file exists $report_file]} {
    return 0
  }
  lassign [spine_span] low high
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  set entries [regexp -all {violation type} $text]
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
  if {[llength $boxes] != 5 * $entries} {
    error "$report_file: $entries entries but [expr {[llength $boxes] / 5}] bbox lines"
  }
  set off 0
  foreach {all x1 y1 x2 y2} $boxes {
    if {$y1 < $low || $y2 > $high} {
      puts [format "Overflow off the spine at (%.2f, %.2f) - (%.2f, %.2f) um" $x1 $y1 $x2 $y2]
      incr off
    }
  }
  return $off
}
