# Scratch study: the top's clock tree with its wide clock gates split
# Run from the project's root on a build that holds build/dhe/8_detail_place.odb:
#   env LEVEL=dhe THREADS=6 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*' \
#     openroad -exit -no_init -threads 6 runs/studies/split_clock_gates.tcl
# It runs the top's clock tree stage (flow/dhe/clock_tree.tcl) up to its
# timing repair, with every clock gate whose registers span more than 80 um
# split first, and writes build/dhe/9a_split_gates.odb and
# build/dhe/reports/split_gates.rpt. It is not a flow stage: R15's record
# gives its result and why the flow does not split.

# Split each clock gate whose registers spread wider than max_span um
# A gate that clocks registers across the die has a deep tree below it, and
# the tree builder then clocks it that much ahead of the registers that
# launch its enable: the NoC slot gates, each over 514 registers along
# 757 um of the spine, were clocked 480 ps ahead of their enables' registers.
# The registers are cut in halves across their longer side until each part
# spans at most max_span, and each part gets a copy of the gate at its
# centre, on the same clock, enable and test enable.
proc split_clock_gates {max_span} {
  set block [ord::get_db_block]
  set limit [expr {round($max_span * [$block getDbUnitsPerMicron])}]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  set split 0
  set copies 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
      }
    }
    set parts [split_sinks $sinks $limit]
    if {[llength $parts] < 2} {
      continue
    }
    incr split
    set master [$gate getMaster]
    set index 0
    foreach part $parts {
      set x 0
      set y 0
      foreach sink $part {
        incr x [lindex $sink 1]
        incr y [lindex $sink 2]
      }
      set x [expr {$x / [llength $part]}]
      set y [expr {$y / [llength $part]}]
      if {$index == 0} {
        # The first part keeps the gate and its net
        $gate setLocation $x $y
      } else {
        set copy [odb::dbInst_create $block $master "[$gate getName]_part$index"]
        foreach pin {CLK ENA SE} {
          [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$output getName]_part$index"]
        [$copy findITerm GCLK] connect $net
        foreach sink $part {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        incr copies
      }
      incr index
    }
  }
  puts "Split $split clock gates, adding $copies copies"
}

# Cut a list of {iterm x y} in halves until each part spans at most limit
proc split_sinks {sinks limit} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {($width <= $limit && $height <= $limit) || [llength $sinks] < 16} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

# Run the tree stage with the split ahead of the tree, up to its timing repair
set channel [open flow/dhe/clock_tree.tcl]
set stage [read $channel]
close $channel
set cut [string first "# Repair setup, then hold at both corners" $stage]
if {$cut < 0} {
  error "flow/dhe/clock_tree.tcl has no timing repair section to stop at"
}
set stage [string range $stage 0 [expr {$cut - 1}]]
set marker "# Estimate clock wires on M5"
if {[string first $marker $stage] < 0} {
  error "flow/dhe/clock_tree.tcl has no '$marker' line to split the gates ahead of"
}
set stage [string map [list $marker "split_clock_gates 80\ndetailed_placement\ncheck_placement -verbose\n$marker"] $stage]
set stage [string map [list {$build/reports/clock_tree.rpt} {$build/reports/split_gates.rpt}] $stage]
eval $stage
close $report
write_db $build/9a_split_gates.odb
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end -corner slow >> $build/reports/split_gates.rpt
