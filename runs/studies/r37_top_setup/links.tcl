# Scan link lengths of a chain report on a placed database

source flow/scripts/common.tcl
read_db $::env(STUDY_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc port_point {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc pin_point {inst pin} {
  lassign [[$inst findITerm $pin] getAvgXY] ok x y
  return [list $x $y]
}
set channel [open $::env(STUDY_REPORT)]
set chain ""
set items [dict create]
while {[gets $channel line] >= 0} {
  if {[regexp {^chain ([0-9]+)$} $line -> chain]} {
    dict set items $chain {}
  } elseif {$chain ne "" && [regexp {^\s+[0-9]+ flop (\S+)$} $line -> name]} {
    dict lappend items $chain [list flop $name]
  } elseif {$chain ne "" && [regexp {^\s+[0-9]+ slice (\S+) } $line -> name]} {
    dict lappend items $chain [list slice $name]
  }
}
close $channel
dict for {chain list} $items {
  if {$chain == 4} { continue }
  set kinds [dict create]
  set previous [list port [port_point scan_in\[$chain\]] {}]
  set gate_changes 0
  set last_gate ""
  foreach item [concat $list [list [list port scan_out\[$chain\]]]] {
    lassign $item kind name
    if {$kind eq "flop"} {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      set enter [list $x $y]
      set leave $enter
      set gate [[[$inst findITerm CLK] getNet] getName]
      if {$last_gate ne "" && $gate ne $last_gate} { incr gate_changes }
      set last_gate $gate
      set label top
    } elseif {$kind eq "slice"} {
      set inst [$block findInst $name]
      set enter [pin_point $inst scan_in\[$chain\]]
      set leave [pin_point $inst scan_out\[$chain\]]
      set label slice
    } else {
      set enter [port_point $name]
      set leave $enter
      set label port
    }
    lassign $previous previous_label previous_point previous_name
    set length [expr {(abs([lindex $enter 0] - [lindex $previous_point 0]) + abs([lindex $enter 1] - [lindex $previous_point 1])) / double($dbu)}]
    set key "$previous_label>$label"
    if {![dict exists $kinds $key]} { dict set kinds $key {0 0.0 {}} }
    lassign [dict get $kinds $key] count longest where
    incr count
    if {$length > $longest} {
      set longest $length
      set where "$previous_name > $name"
    }
    dict set kinds $key [list $count $longest $where]
    if {$length > 100.0 && ($previous_label eq "slice" || $label eq "slice")} {
      puts [format "chain %d long slice link %-6s %7.1f um  %s > %s" $chain $key $length $previous_name $name]
    }
    set previous [list $label $leave $name]
  }
  dict for {key value} $kinds {
    lassign $value count longest where
    puts [format "chain %d %-12s links %5d longest %7.1f um  %s" $chain $key $count $longest $where]
  }
  puts "chain $chain gate changes $gate_changes"
}
