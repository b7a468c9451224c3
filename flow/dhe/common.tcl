# Top stage helpers

# Read the slow and fast views, the routed slice's models among them
# The kit has two fast SIMPLE_RVT views, and the older is the platform's.
proc read_top_corners {} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner process model} {slow SS views/dhe_slice_slow.lib fast FF views/dhe_slice_fast.lib} {
    foreach vt {LVT RVT SLVT} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]]
        read_liberty -corner $corner [lindex $files 0]
      }
    }
    read_liberty -corner $corner build/dhe_slice/$model
  }
}

# Move cells that repair left over a slice to its nearest edge
# Buffers on wires that cross a slice land inside it, up to 86 um from the
# nearest row, out of the legalizer's reach (DPL-0036). The channels' hard
# blockages count as slices and take no moved cell, and a cell moved out of
# a channel lands on no slice.
proc move_off_slices {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
      lappend blockages [$blockage getBBox]
    }
  }
  set blocks [concat $blocks $blockages]
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $blocks {
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
        continue
      }
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      set moves {}
      foreach {distance new_x new_y} [list \
        [expr {$x - [$box xMin]}] [expr {[$box xMin] - $width}] $y \
        [expr {[$box xMax] - $x}] [$box xMax] $y \
        [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $height}] \
        [expr {[$box yMax] - $y}] $x [$box yMax]] {
        if {$new_x < [$core xMin] || $new_x + $width > [$core xMax] ||
            $new_y < [$core yMin] || $new_y + $height > [$core yMax]} {
          continue
        }
        set clear 1
        foreach other [expr {$box in $blockages ? $blocks : $blockages}] {
          if {$new_x < [$other xMax] && $new_x + $width > [$other xMin] &&
              $new_y < [$other yMax] && $new_y + $height > [$other yMin]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          lappend moves [list $distance $new_x $new_y]
        }
      }
      if {[llength $moves] == 0} {
        break
      }
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance new_x new_y
      $inst setLocation $new_x $new_y
      incr moved
      break
    }
  }
  puts "Moved $moved cells off the slices"
}

# Write setup and hold slack at each corner to the log and a report
proc report_corners {channel label} {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set text [format "%-20s %-4s setup WNS %8.1f ps  TNS %11.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" \
      $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    puts $text
    puts $channel $text
  }
}

# Find the channels between neighbouring slices of each row
# Each channel is returned as {x_min y_min x_max y_max} in database units.
proc slice_channels {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dhe_slice"} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set channels {}
  dict for {bottom boxes} $rows {
    set boxes [lsort -integer -index 0 $boxes]
    foreach west [lrange $boxes 0 end-1] east [lrange $boxes 1 end] {
      lappend channels [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
    }
  }
  return $channels
}

# Find the clock stage's delay chains
# Each chain of clock_delay buffers runs from its head, whose input another
# cell drives, to the unit pin that its last buffer drives. The chains are
# returned by head as lists of instances.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc delay_chains {} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clock_delay_* [$inst getName]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set head 1
    foreach iterm [$input getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [string match clock_delay_* [[$iterm getInst] getName]]} {
        set head 0
      }
    }
    if {!$head} {
      continue
    }
    set chain [list $inst]
    while {1} {
      set loads [input_loads [output_net [lindex $chain end]]]
      if {[llength $loads] != 1 || ![string match clock_delay_* [[[lindex $loads 0] getInst] getName]]} {
        break
      }
      lappend chain [[lindex $loads 0] getInst]
    }
    dict set chains [$inst getName] $chain
  }
  return $chains
}

# Name the register clock pins below a clock net
# Names are the timer's, without the database's escapes.
proc registers_below {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential] || [$master isBlock]} {
        lappend registers [string map {\\ ""} [$inst getName]/[[$iterm getMTerm] getName]]
      } elseif {[output_net $inst] ne "NULL"} {
        lappend nets [output_net $inst]
      }
    }
  }
  return $registers
}

# Read a pin's clock arrival at a corner
proc pin_time {pin corner} {
  set clocks [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get [lindex [dict values $clocks] 0] $corner]]
}

# Take a buffer out of a net, its loads onto its input net
# The clock stage marks its cells and nets dont_touch, so the marks are
# lifted for the change and set again. The resizer's remove_buffers keeps
# buffers on clock nets (RSZ-0097), and odb's changes leave the timer's
# parasitics stale: the nets are routed and estimated again after it.
proc unbuffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [output_net $inst]
  set input_mark [$input isDoNotTouch]
  $input setDoNotTouch 0
  foreach iterm [input_loads $output] {
    set load [$iterm getInst]
    set mark [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $mark
  }
  $input setDoNotTouch $input_mark
  $inst setDoNotTouch 0
  $output setDoNotTouch 0
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Shorten the delay chains of late units
# The clock stage balances on placement estimates. Chain buffers in crowded
# rows, such as those of the NoC register slice's copies, are legalized apart
# and come out slower on the global routes than the stage counted, which puts
# their registers behind the clock's other units and their inputs short of
# hold. A unit more than 20 ps behind its clock's median loses the chain
# buffers that its delay per buffer gives, as far as its chain reaches. A
# clock whose register tree nests chains would lose a late unit's delay
# twice, once at its node.
proc trim_late_units {channel corner clocks} {
  set chains [delay_chains]
  set removed 0
  set names {}
  foreach clock $clocks {
    lassign [::clock_arrival::measure $clock] name pins means
    set latency {}
    dict for {pin corners} $pins {
      dict set latency [get_full_name $pin] [sta::time_sta_ui [dict get $corners $corner]]
    }
    set units {}
    dict for {head chain} $chains {
      set sum 0.0
      set count 0
      foreach register [registers_below [output_net [lindex $chain end]]] {
        if {[dict exists $latency $register]} {
          set sum [expr {$sum + [dict get $latency $register]}]
          incr count
        }
      }
      if {$count > 0} {
        dict set units $head [expr {$sum / $count}]
      }
    }
    if {[dict size $units] == 0} {
      continue
    }
    set sorted [lsort -real [dict values $units]]
    set median [lindex $sorted [expr {[llength $sorted] / 2}]]
    set trimmed 0
    dict for {head mean} $units {
      if {$mean <= $median + 20.0} {
        continue
      }
      set chain [dict get $chains $head]
      set start [pin_time [get_pins $head/A] $corner]
      set end [pin_time [get_pins [[lindex $chain end] getName]/Y] $corner]
      set step [expr {($end - $start) / [llength $chain]}]
      set count [expr {min([llength $chain], int(floor(($mean - $median) / $step + 0.5)))}]
      set text [format "%-8s unit of %-22s %6.1f ps, median %6.1f ps, chain %2d buffers of %5.1f ps, %2d removed" \
        $clock $head $mean $median [llength $chain] $step $count]
      puts $text
      puts $channel $text
      foreach inst [lrange $chain 0 [expr {$count - 1}]] {
        lappend names [$inst getName]
      }
      incr trimmed $count
    }
    puts $channel "$clock chain buffers removed $trimmed"
    incr removed $trimmed
  }


  foreach name $names {
    unbuffer [[ord::get_db_block] findInst $name]
  }
  return $removed
}

# Route globally and count the overflowing gcells
# The router writes its congestion report only when some gcell overflows, so
# a missing report counts none. The parasitics are estimated on the routes.
proc route_and_count {name {iterations 3}} {
  global build
  file delete $build/reports/$name.rpt
  global_route -allow_congestion -congestion_iterations $iterations -critical_nets_percentage 0 \
    -congestion_report_file $build/reports/$name.rpt -verbose
  set count 0
  if {[file exists $build/reports/$name.rpt]} {
    set congestion [open $build/reports/$name.rpt]
    set count [regexp -all {violation type} [read $congestion]]
    close $congestion
  }
  estimate_parasitics -global_routing
  return $count
}
