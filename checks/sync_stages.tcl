# Synchronizer stage clocking check

set input $::env(INPUT)
set parasitics $::env(PARASITICS)
set corners {slow fast typical}
set level dhe
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source flow/scripts/timing.tcl

# Let a second stage lead its first by at most 5 ps
# Both stages hang side by side on one leaf net, so their clock pins differ
# only by that net's wire, under 1 ps between neighbours and a few ps across a
# 30 um cluster. A second stage one leaf buffer up the tree leads by 12 ps at
# FF and 20 ps at SS. The 5 ps cost 0.7% of the noc_clk period's resolution
# time.
set tolerance 5.0

proc fail {text} {
  puts "FAIL sync_stages: $text"
  exit 1
}

# Read the database
puts "sync_stages: dhe from $input"
foreach file [concat [list $input] [expr {$parasitics eq "" ? {} : [list $parasitics]}]] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
if {[catch {read_db $input} message]} {
  fail "read_db: $message"
}

# Plant a bad input when asked
if {$::env(FAULT) ne ""} {
  puts "sync_stages: planting $::env(FAULT)"
  source $::env(FAULT)
}

# Pair each first stage with its second
set block [ord::get_db_block]
set pairs {}
foreach inst [$block getInsts] {
  if {![regexp {^(.*)/first_stage(.*)$} [$inst getName] -> prefix bit]} {
    continue
  }
  set second [$block findInst $prefix/q$bit]
  if {$second eq "NULL"} {
    fail "synchronizer stage [$inst getName] has no second stage $prefix/q$bit"
  }
  foreach stage [list $inst $second] {
    if {[$stage findITerm CLK] eq "NULL" || [[$stage findITerm CLK] getNet] eq "NULL"} {
      fail "synchronizer stage [$stage getName] has no clock"
    }
  }
  lappend pairs [list $inst $second]
}
if {[llength $pairs] == 0} {
  fail "no synchronizer stage (a first_stage register beside its q) in $input"
}
puts "sync_stages: [llength $pairs] synchronizer bits"

# Read the timing views of every corner
puts "sync_stages: reading the $corners libraries"
if {[catch {read_corner_libraries $corners} message]} {
  fail "the timing views: $message"
}

# Time the clocks
if {$parasitics ne ""} {
  puts "sync_stages: parasitics from $parasitics"
  foreach corner $corners {
    if {[catch {read_spef -corner $corner $parasitics} message]} {
      fail "read_spef: $message"
    }
  }
} else {
  puts "sync_stages: parasitics estimated from placement, clock wires on M5"
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
if {[catch {read_sdc constraints/dhe.func.sdc} message]} {
  fail "read_sdc: $message"
}
set_propagated_clock [all_clocks]

# Compare the stages' clock arrivals at each corner
# An arrival is the sign-off helper's, midway between early and late, and is
# read once the timer has searched the whole design.
sta::worst_slack_cmd max
set failures {}
set worst {}
foreach pair $pairs {
  set names [lmap stage $pair {string map {\\ {}} [$stage getName]}]
  set nets [lmap stage $pair {[[$stage findITerm CLK] getNet] getName}]
  lassign [[lindex $pair 0] getLocation] first_x first_y
  lassign [[lindex $pair 1] getLocation] second_x second_y
  set apart [expr {(abs($first_x - $second_x) + abs($first_y - $second_y)) / double([$block getDbUnitsPerMicron])}]
  set arrivals {}
  foreach name $names {
    set pin [sta::find_pin $name/CLK]
    if {$pin eq "NULL" || $pin eq ""} {
      fail "the timer has no pin $name/CLK"
    }
    set clocks [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict size $clocks] != 1} {
      fail "$name/CLK is reached by [dict size $clocks] clocks ([dict keys $clocks])"
    }
    lappend arrivals $clocks
  }
  set clock [lindex [dict keys [lindex $arrivals 0]] 0]
  if {[dict keys [lindex $arrivals 1]] ne $clock} {
    fail "[lindex $names 0] is clocked by $clock and [lindex $names 1] by [dict keys [lindex $arrivals 1]]"
  }
  set leaf [expr {[lindex $nets 0] eq [lindex $nets 1] ? "one leaf [lindex $nets 0]" : "leaves [join $nets { and }]"}]
  if {[lindex $nets 0] ne [lindex $nets 1]} {
    lappend failures "[lindex $names 1] hangs on [lindex $nets 1], its first stage on [lindex $nets 0]"
  }
  foreach corner $corners {
    set times {}
    foreach clocks $arrivals {
      if {![dict exists $clocks $clock $corner]} {
        fail "no $corner arrival of $clock at [lindex $names [llength $times]]/CLK"
      }
      lappend times [sta::time_sta_ui [dict get $clocks $clock $corner]]
    }
    lassign $times first second
    set lead [expr {$first - $second}]
    puts [format "sync_stages: %-7s %-7s %-44s first %6.1f ps  second %6.1f ps  lead %+6.1f ps  %s, %.1f um apart" \
      $clock $corner [lindex $names 1] $first $second $lead $leaf $apart]
    if {![dict exists $worst $corner] || $lead > [lindex [dict get $worst $corner] 0]} {
      dict set worst $corner [list $lead [lindex $names 1]]
    }
    if {$lead > $tolerance} {
      lappend failures [format "%s leads its first stage by %.1f ps at %s" [lindex $names 1] $lead $corner]
    }
  }
}
dict for {corner entry} $worst {
  puts [format "sync_stages: %-7s largest lead of a second stage %+6.1f ps (%s)" $corner {*}$entry]
}

if {[llength $failures] > 0} {
  foreach text [lrange $failures 0 9] {
    puts "sync_stages: $text"
  }
  fail [format "%d faults on %d synchronizer bits: a second stage more than %.0f ps ahead of its first, or on another leaf" \
    [llength $failures] [llength $pairs] $tolerance]
}
puts [format "PASS sync_stages: every one of %d synchronizer bits has both stages on one leaf, the second at most %.0f ps ahead, at %s" \
  [llength $pairs] $tolerance [join $corners {, }]]
