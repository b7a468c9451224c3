# Functional ECO on the routed database

source flow/scripts/common.tcl
source flow/scripts/timing.tcl
set revision $::env(REVISION)
set work build/$revision/$level
read_db $build/final/final.odb
read_corner_libraries {slow fast}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $work/reports/eco_apply.rpt w]

# Take out the fill
# The finish stage fills the rows again around the new cells.
remove_fillers

# Route on the base stages' layers and margins
# The top's range ends on an empty M8 and M7 takes no derate, as in its base
# stage.
if {$level eq "dhe_slice"} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2 0.3
  set_global_routing_layer_adjustment M3 0.1
  set_global_routing_layer_adjustment M4 0.1
  set_global_routing_layer_adjustment M5-M6 0.05
} else {
  set_routing_layers -signal M2-M8 -clock M4-M7
  set_global_routing_layer_adjustment M2-M5 0.25
  set_global_routing_layer_adjustment M6 0.05
  set_global_routing_layer_adjustment M7 0.0
  set_global_routing_layer_adjustment M8 1.0
}
global_route -start_incremental

# Note each cell's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set base_nets [dict create]
foreach net [$block getNets] {
  dict set base_nets [$net getName] 1
}

# Read the edits
set edits [open $work/eco_edits.txt]
set lines [split [read $edits] "\n"]
close $edits
set new_nets {}
set gates {}
set registers {}
set inputs [dict create]
set reconnects {}
foreach line $lines {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  # Split on spaces, since the names hold escaped brackets
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    net {lappend new_nets [lindex $fields 1]}
    gate {lappend gates [lrange $fields 1 end]}
    register {lappend registers [lrange $fields 1 end]}
    input {dict lappend inputs [lindex $fields 1] [lrange $fields 2 end]}
    reconnect {lappend reconnects [lrange $fields 1 end]}
    default {error "unparsed edit line: $line"}
  }
}
puts $report "edits: [llength $gates] gates, [llength $registers] registers, [llength $reconnects] reconnected inputs"

# Find the database net of a base driver, before any change
proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the database has no instance $name"
  }
  return $inst
}

proc driver_net {leaf pin} {
  set inst [find_inst $leaf]
  if {$pin eq "Q" && [string match SDFH* [[$inst getMaster] getName]]} {
    set inst [find_inst ${leaf}_q]
    set pin Y
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on $leaf/$pin"
  }
  return [$iterm getNet]
}

set resolved [dict create]
proc resolve {source} {
  global block resolved new_net
  if {[dict exists $resolved $source]} {
    return [dict get $resolved $source]
  }
  switch -- [lindex $source 0] {
    pin {set net [driver_net [lindex $source 1] [lindex $source 2]]}
    port {
      set bterm [$block findBTerm [lindex $source 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port [lindex $source 1]"
      }
      set net [$bterm getNet]
    }
    new {set net [dict get $new_net [lindex $source 1]]}
    const {return $source}
    default {error "unknown source $source"}
  }
  dict set resolved $source $net
  return $net
}

dict for {leaf sources} $inputs {
  foreach source $sources {
    if {[lindex $source 1] ne "new"} {
      resolve [lrange $source 1 end]
    }
  }
}
foreach edit $reconnects {
  if {[lindex $edit 2] ne "new"} {
    resolve [lrange $edit 2 end]
  }
}

# Find the unused spares
# A spare's inputs are tied, so one whose output drives no gate is free.
# Spare flops already sit on a clock leaf and in a chain, whose next scan
# input is their only load.
proc unused {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI"} {
        return 0
      }
    }
  }
  return 1
}

set spare_flops {}
set spare_gates [dict create]
foreach inst [$block getInsts] {
  if {![string match spare* [$inst getName]] || ![unused $inst]} {
    continue
  }
  if {[[$inst getMaster] isSequential]} {
    lappend spare_flops $inst
  } else {
    dict lappend spare_gates [[$inst getMaster] getName] $inst
  }
}
puts $report "unused spares       [llength $spare_flops] flops, [llength [concat {*}[dict values $spare_gates]]] gates"

# Take a spare flop for each new register
# The spare keeps its clock leaf and its place in the chain, takes the
# register's name, and its output net carries the register's output.
set new_net [dict create]
set spare_registers [dict create]
set renamed [dict create]
set ahead [dict create]
foreach register $registers {
  if {[llength $spare_flops] == 0} {
    break
  }
  set leaf [lindex $register 0]
  set spare [lindex $spare_flops 0]
  set spare_flops [lrange $spare_flops 1 end]
  foreach source [dict get $inputs $leaf] {
    if {[lindex $source 0] eq "QN"} {
      dict set new_net [lindex $source 2] [[$spare findITerm QN] getNet]
    }
  }
  puts $report "register $leaf: spare [$spare getName]"
  dict set renamed [$spare getName] $leaf
  $spare rename $leaf
  dict set spare_registers $leaf $spare
}

# Create the new nets
foreach name $new_nets {
  if {![dict exists $new_net $name]} {
    dict set new_net $name [odb::dbNet_create $block $name]
  }
}

# Name new cells after their module
set prefix $::env(ECO_PREFIX)
set count 0
proc new_name {leaf} {
  global prefix count
  incr count
  set module [file dirname $leaf]
  if {$module eq "."} {
    return ${prefix}_$count
  }
  return $module/${prefix}_$count
}

# Find the value of a net that a tie cell drives
proc tie_value {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match TIE* [$master getName]]} {
      return [string match TIEHI* [$master getName]]
    }
  }
  return ""
}

# Connect an input to its source
# A constant gets a tie cell of its own beside the pin, and so does an input
# whose source is a base tie cell, since the base gives each tie cell one load.
set touched [dict create]
set ties 0
proc connect_source {inst pin source} {
  global block db touched ties
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set value ""
  if {[lindex $source 0] eq "const"} {
    set value [lindex $source 1]
  } else {
    set net [resolve $source]
    set value [tie_value $net]
  }
  if {$value ne ""} {
    set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
    set tie [odb::dbInst_create $block $master [new_name [$inst getName]]]
    set net [odb::dbNet_create $block [$tie getName]_net]
    [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
    incr ties
  }
  $iterm connect $net
  dict set touched [$net getName] 1
}

# Create the new gates
set created {}
foreach gate $gates {
  lassign $gate leaf cell_type pin net_name
  set master [$db findMaster $cell_type]
  if {$master eq "NULL"} {
    error "no master $cell_type"
  }
  set inst [odb::dbInst_create $block $master [new_name $leaf]]
  [$inst findITerm $pin] connect [dict get $new_net $net_name]
  foreach source [dict get $inputs $leaf] {
    connect_source $inst [lindex $source 0] [lrange $source 1 end]
  }
  lappend created $inst
}

# Create the new registers
# Each is a scan flop named as the register, clocked from the leaf net of the
# nearest register on its clock, and put in the chain just ahead of it.
set chained {}
foreach register $registers {
  lassign $register leaf cell_type
  set peers [lrange $register 2 end]
  if {[dict exists $spare_registers $leaf]} {
    set inst [dict get $spare_registers $leaf]
    foreach source [dict get $inputs $leaf] {
      set pin [lindex $source 0]
      if {$pin ne "QN"} {
        [$inst findITerm $pin] disconnect
        connect_source $inst $pin [lrange $source 1 end]
      }
    }
    continue
  }
  regexp {_ASAP7_75t_(\S+)$} $cell_type -> vt
  set master [$db findMaster SDFHx1_ASAP7_75t_$vt]
  set inst [odb::dbInst_create $block $master $leaf]
  foreach source [dict get $inputs $leaf] {
    set pin [lindex $source 0]
    if {$pin eq "QN"} {
      [$inst findITerm QN] connect [dict get $new_net [lindex $source 2]]
    } else {
      connect_source $inst $pin [lrange $source 1 end]
    }
  }
  lappend created $inst
  lappend chained [list $inst $peers]
}

# Reconnect the changed inputs
set old_nets [dict create]
foreach edit $reconnects {
  lassign $edit leaf pin
  if {$leaf eq "port"} {
    set bterm [$block findBTerm $pin]
    dict set old_nets [[$bterm getNet] getName] [$bterm getNet]
    $bterm disconnect
    set net [resolve [lrange $edit 2 end]]
    $bterm connect $net
    dict set touched [$net getName] 1
    continue
  }
  set inst [find_inst $leaf]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    dict set old_nets [[$iterm getNet] getName] [$iterm getNet]
  }
  $iterm disconnect
  connect_source $inst $pin [lrange $edit 2 end]
}

# Place the new cells at the middle of the pins they join
proc pin_middle {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $created {
    set middle [pin_middle $inst]
    if {$middle ne ""} {
      $inst setLocation {*}$middle
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    set middle [pin_middle $inst]
    if {$middle eq ""} {
      error "new cell [$inst getName] joins no placed pin"
    }
    $inst setLocation {*}$middle
    $inst setPlacementStatus PLACED
  }
}

# Move each new gate onto an unused spare of its master within 15 um
# The spare's tied inputs are freed first, and the new cell goes.
set reused 0
set gone {}
set near [expr {15 * $dbu}]
foreach inst $created {
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isSequential] || ![dict exists $spare_gates $master]} {
    continue
  }
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  set best {}
  foreach spare [dict get $spare_gates $master] {
    set distance [expr {abs([[$spare getBBox] xMin] - $x) + abs([[$spare getBBox] yMin] - $y)}]
    if {$distance <= $near} {
      set best $spare
      set near_best $distance
      break
    }
  }
  if {$best eq ""} {
    continue
  }
  dict set spare_gates $master [lsearch -all -inline -not -exact [dict get $spare_gates $master] $best]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set spare_term [$best findITerm [[$iterm getMTerm] getName]]
    set old [$spare_term getNet]
    if {$old ne "NULL"} {
      dict set touched [$old getName] 1
    }
    $spare_term disconnect
    $iterm disconnect
    $spare_term connect $net
  }
  puts $report "gate [$inst getName]: spare [$best getName]"
  lappend gone $inst
  odb::dbInst_destroy $inst
  incr reused
}
set created [lmap inst $created {expr {$inst in $gone ? [continue] : $inst}}]
puts $report "reused spare gates  $reused"

# Give each new gate the fastest flavour
# The patch maps its cone for area in the regular flavour, and it joins paths
# that the base closed at about zero slack. The flavours share one footprint.
set swapped 0
foreach inst $created {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem]} {
    continue
  }
  set fast [$db findMaster ${stem}SL]
  if {$fast ne "NULL"} {
    $inst swapMaster $fast
    incr swapped
  }
}
puts $report "new gates in SLVT  $swapped"

# Clock and chain the new registers
proc nearest {inst names} {
  global block
  set x [[$inst getBBox] xMin]
  set y [[$inst getBBox] yMin]
  set best {}
  set distance inf
  foreach name $names {
    set peer [$block findInst $name]
    if {$peer eq "NULL"} {
      continue
    }
    set d [expr {abs([[$peer getBBox] xMin] - $x) + abs([[$peer getBBox] yMin] - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $peer
    }
  }
  if {$best eq ""} {
    error "no peer of [$inst getName] in the database"
  }
  return $best
}

foreach entry $chained {
  lassign $entry inst peers
  set peer [nearest $inst $peers]
  foreach pin {CLK SE} {
    set net [[$peer findITerm $pin] getNet]
    [$inst findITerm $pin] connect $net
    dict set touched [$net getName] 1
  }
  set scan_input [$peer findITerm SI]
  set chain_net [$scan_input getNet]
  [$inst findITerm SI] connect $chain_net
  $scan_input disconnect
  $scan_input connect [[$inst findITerm QN] getNet]
  dict set touched [$chain_net getName] 1
  dict set touched [[[$inst findITerm QN] getNet] getName] 1
  dict lappend ahead [$peer getName] [$inst getName]
  puts $report "register [$inst getName]: clock [[[$inst findITerm CLK] getNet] getName], chained ahead of [$peer getName]"
}

# Write the chain report of the revision
# Each new flop stands just ahead of its peer, and a spare takes the name of
# the register it became. Each flop inverts, so an odd count of new flops
# turns a chain's polarity. Wire lengths are the base route's.
set base_report [open $build/reports/scan_chains.rpt]
set lines [split [read $base_report] "\n"]
close $base_report
set added [dict create]
set chain ""
foreach line $lines {
  if {[regexp {^chain (\d+)$} $line -> number]} {
    set chain $number
  } elseif {$chain ne "" && [regexp {^\s*\d+ flop (\S+)$} $line -> name] && [dict exists $ahead $name]} {
    dict incr added $chain [llength [dict get $ahead $name]]
  }
}
set chains_out [open $work/reports/scan_chains.rpt w]
set chain ""
set offset 0
foreach line $lines {
  if {[string match "Written by *" $line]} {
    puts $chains_out "Written by flow/eco/apply.tcl from the base chain report and the ECO's new flops."
    continue
  }
  if {[regexp {^(\d+)(\s+\S+\s+\S+\s+\S+\s+)(\d+)(\s+)(\d+)(\s+\S+\s+)(true|inverted)$} $line -> number middle length gap flops wire polarity]} {
    set extra [expr {[dict exists $added $number] ? [dict get $added $number] : 0}]
    if {$extra % 2} {
      set polarity [expr {$polarity eq "true" ? "inverted" : "true"}]
    }
    puts $chains_out [format "%s%s%5d%s%5d%s%s" $number $middle [expr {$length + $extra}] $gap \
                        [expr {$flops + $extra}] $wire $polarity]
    continue
  }
  if {[regexp {^chain (\d+)$} $line -> chain]} {
    set offset 0
    puts $chains_out $line
    continue
  }
  if {[regexp {^\s*(\d+) (flop|slice) (.*)$} $line -> position kind rest]} {
    set name [lindex [split $rest " "] 0]
    if {$kind eq "flop" && [dict exists $ahead $name]} {
      foreach new [dict get $ahead $name] {
        puts $chains_out [format "%8d flop %s" [expr {$position + $offset}] $new]
        incr offset
      }
    }
    if {$kind eq "flop" && [dict exists $renamed $name]} {
      set rest [dict get $renamed $name]
    }
    puts $chains_out [format "%8d %s %s" [expr {$position + $offset}] $kind $rest]
    continue
  }
  puts $chains_out $line
}
close $chains_out

# Sweep the gates that no longer drive anything
# Registers, blocks, clock cells and spares stay.
set swept 0
set swept_cells {}
proc sweep {net} {
  global block swept touched swept_cells
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match spare* [$driver getName]] ||
      [$net getSigType] eq "CLOCK" || [$master getType] ne "CORE"} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend swept_cells $driver
  odb::dbInst_destroy $driver
  incr swept
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
  foreach input $inputs {
    dict set touched [$input getName] 1
    sweep $input
  }
}
dict for {name net} $old_nets {
  dict set touched $name 1
  if {[$block findNet $name] ne "NULL"} {
    sweep $net
  }
}
puts $report "new cells           [llength $created], tie cells $ties"
puts $report "swept cells         $swept"

# Buffer the new loads of slow base nets
# A new cell stands at the middle of its pins, so a base flop can drive new
# loads far from it: in R18 the MASK command flop took 12 of them and their
# inputs read 0.5 ns of slew at SS. Where a base net's slew at a new load is
# over the base repair's target on placement estimates, one buffer beside the
# driver takes all its new loads, so that the driver sees its base loads and
# a short stub again, and the repair below sizes the buffer for the branch.
estimate_parasitics -placement
set margins [design_margins]
set slew_margin [expr {[dict exists $margins -slew_margin] ? [dict get $margins -slew_margin] : 0}]
set slew_limit [sta::max_slew_check_limit]
if {!($slew_limit > 0 && $slew_limit < 1e6)} {
  error "no slew limit to repair to (read $slew_limit)"
}
set slew_target [expr {$slew_limit * (100 - $slew_margin) / 100.0}]
set new_loads [dict create]
foreach inst $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} ||
        ![dict exists $base_nets [$net getName]]} {
      continue
    }
    dict lappend new_loads [$net getName] [list $inst [[$iterm getMTerm] getName]]
  }
}
set buffered 0
dict for {name loads} $new_loads {
  set worst 0
  set pins {}
  foreach load $loads {
    lassign $load inst pin
    set sta_pin [get_pins [$inst getName]/$pin]
    set worst [expr {max($worst, [get_property $sta_pin slew_max])}]
    lappend pins $sta_pin
  }
  if {$worst <= $slew_target} {
    continue
  }
  set driver [[$block findNet $name] getFirstOutput]
  if {$driver eq "NULL"} {
    error "base net $name has no driving cell to buffer beside"
  }
  lassign [$driver getAvgXY] found x y
  set buffer [new_name [[lindex $loads 0 0] getName]]
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  # Take the names as given, since insert_buffer appends a number to both
  set made [insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $pins -location [list $x $y] \
    -buffer_name $buffer -net_name ${buffer}_net]
  set inst [$block findInst [get_full_name $made]]
  if {$inst eq "NULL"} {
    error "insert_buffer made no buffer on $name"
  }
  $inst rename $buffer
  [[$inst findITerm Y] getNet] rename ${buffer}_net
  lappend created $inst
  puts $report [format "buffered %s: %d new loads at %.0f ps, buffer %s at %.1f %.1f um" \
    $name [llength $loads] $worst $buffer $x $y]
  incr buffered
}
puts $report "buffered base nets  $buffered, slew target [format %.0f $slew_target] ps"

# Repair the new nets alone
# Every base net is held dont_touch while repair_design sizes and buffers
# the nets that the new cells drive with the base stage's margins, so that
# no base driver is resized and no base net is buffered.
set held {}
foreach net [$block getNets] {
  if {[dict exists $base_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
repair_design {*}$margins
foreach net $held {
  $net setDoNotTouch 0
}

# Name the repair's buffers as new cells and check that no base cell changed
set known [dict create]
foreach inst $created {
  dict set known [$inst getName] 1
}
set repaired 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  } elseif {![dict exists $known $name] && ![dict exists $spare_registers $name]} {
    $inst rename [new_name $name]
    lappend created $inst
    incr repaired
  }
}
puts $report "repair buffers      $repaired"
if {$resized > 0} {
  error "repair_design changed $resized base cells"
}

# Size the new cells for setup
# The patch's cone joins base paths that the base closed at about zero slack.
# With every base cell held, setup repair may only size the new cells and
# swap their pins, and adds no gate. On R27's ECO 2 top this took the
# requantizer's worst path from -219.4 to -154.5 ps on placement estimates.
set new_masters [dict create]
foreach inst $created {
  dict set new_masters [$inst getName] [[$inst getMaster] getName]
}
set cells_before_sizing [llength [$block getInsts]]
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_masters [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
estimate_parasitics -placement
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_iterations 200 -verbose
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
set sized 0
dict for {name master} $new_masters {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "setup repair removed the new cell $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    incr sized
  }
}
puts $report "sized new cells     $sized of [dict size $new_masters]"
if {[llength [$block getInsts]] != $cells_before_sizing} {
  error "setup repair added or removed cells while sizing the new ones"
}

# Legalize the new cells alone
detailed_placement
foreach inst $locked {
  if {$inst ni $swept_cells} {
    $inst setPlacementStatus PLACED
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
puts $report "moved base cells    $moved"

# Take the wires off every net whose pins changed
set rerouted 0
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts $report "rerouted nets       $rerouted of [dict size $touched] touched"
global_route -end_incremental
close $report
write_db $work/eco_global_route.odb
