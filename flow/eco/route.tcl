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

# Close the slice's pin edge strip while it is routed
# The base detailed route keeps the 0.24 um strip along the pin edge free of
# the slice's own wires on M2, M3, M4 and M6, so that each pin leaves the edge
# by its own M5 stub and the top's router meets no end-of-line keep-out there.
# Every wire is routed again here, so the strip is closed the same way, from
# the global route on, and taken off before the database is written.
set keep_outs {}
if {$level eq "dhe_slice"} {
  set die [$block getDieArea]
  set strip_top [expr {[$die yMin] + round(0.24 * [$block getDbUnitsPerMicron])}]
  foreach layer {M2 M3 M4 M6} {
    lappend keep_outs [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] $strip_top]
  }
  puts "Closed the pin edge strip on M2, M3, M4 and M6"

  # Keep the top's strip as the base abstract shows it
  # The top routes M2 to M5 within 3 um of a slice's pin edge wherever the
  # base abstract is free. R27's ECO 1 top met 50 obstructions of the ECO 1
  # abstract there, since the full route moved the slice's wires. Every place
  # of the strip that is neither a base obstruction nor a pin is closed on
  # those layers while the slice is routed.
  set allowed {}
  set channel [open build/dhe_slice/views/dhe_slice.lef]
  set layer ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;} $line -> x0 y0 x1 y1]} {
      if {$layer in {M2 M3 M4 M5} && $y0 < 3.0} {
        dict lappend allowed $layer [list $x0 $y0 $x1 [expr {min($y1, 3.0)}]]
      }
    }
  }
  close $channel
  if {[$die xMin] != 0 || [$die yMin] != 0} {
    error "the slice's die does not start at the abstract's origin"
  }
  set dbu [$block getDbUnitsPerMicron]
  set die_right [expr {[$die xMax] / double($dbu)}]
  set closed 0
  foreach layer {M2 M3 M4 M5} {
    set rects [expr {[dict exists $allowed $layer] ? [dict get $allowed $layer] : {}}]
    set edges [list 0.0 3.0]
    foreach rect $rects {
      lappend edges [lindex $rect 1] [lindex $rect 3]
    }
    set edges [lsort -real -unique $edges]
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
      if {$low < 0.0 || $high > 3.0 || $high <= $low} {
        continue
      }
      set spans {}
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$y0 <= $low && $y1 >= $high} {
          lappend spans [list $x0 $x1]
        }
      }
      set x 0.0
      foreach span [concat [lsort -real -index 0 $spans] [list [list $die_right $die_right]]] {
        lassign $span x0 x1
        if {$x0 > $x} {
          lappend keep_outs [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
            [expr {round($x * $dbu)}] [expr {round($low * $dbu)}] \
            [expr {round($x0 * $dbu)}] [expr {round($high * $dbu)}]]
          incr closed
        }
        set x [expr {max($x, $x1)}]
      }
    }
  }
  puts "Closed $closed pieces of the top's 3 um strip on M2 to M5 outside the base abstract"
}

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
