# Timing corners and slack reports

# Read the timing views of the named corners
# Each corner is one of slow, fast and typical. The memory has only a
# typical view, which serves every corner under the SDC's macro derate.
# The fast RVT gates come in two releases: the older one is the platform's.
proc read_corner_libraries {corners} {
  global platform_dir level
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get {slow SS fast FF typical TT} $corner]
    foreach vt {LVT RVT SLVT} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        set files [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2?????.lib*]]
        read_liberty -corner $corner [lindex $files 0]
      }
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x128.lib
    if {$level eq "dhe"} {
      read_liberty -corner $corner build/dhe_slice/views/dhe_slice_$corner.lib
    }
  }
}

# Rename each net that bears an instance's name
# A SPEF node is written as net:index, and the timer reads a node of a net
# named like an instance as a pin of that instance. The top's clock stage
# named each trunk and line buffer's output net after the buffer, and R20's
# routed top lost those nets' wire nodes on reading its SPEF (STA-1652 on
# clock_gate_line_85_east_2:73 and over a thousand more): its eco stage read
# -96.3 ps of hold at SS, and its finish, with the nets renamed, -0.7 ps.
# Each such net takes the suffix _net, before any SPEF is written; its wires
# and connections stay as they are.
proc rename_instance_named_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
      continue
    }
    if {[$block findNet ${name}_net] ne "NULL"} {
      error "net $name bears an instance's name and ${name}_net is taken"
    }
    $net rename ${name}_net
    incr renamed
  }
  puts "Renamed $renamed nets that bore an instance's name"
}

# Write setup and hold slack at each corner to the log and a report
proc report_slack {channel label} {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set text [format "%-24s %-8s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %7.1f ps  TNS %8.1f ps" \
      $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    puts $text
    puts $channel $text
  }
}

# Margins of repair_design inside the slew and capacitance limits, in percent
# The slice keeps 20% for the routed wires. The top repairs to the limits.
proc design_margins {} {
  global level
  if {$level eq "dhe_slice"} {
    return {-slew_margin 20 -cap_margin 20}
  }
  return {}
}
