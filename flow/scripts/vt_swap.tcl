# Threshold-voltage swap

# Swap SLVT cells for LVT where setup slack allows
# Cells with the most slack go first, all at once, and any whose worst path
# then falls below the margin goes back. Cells on a clock's network or
# without a data slack are left alone, since a swap in the clock's path moved
# arrivals and broke hold.
proc swap_slvt_by_slack {margin target_pct} {
  set block [ord::get_db_block]
  set cells 0
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      lappend candidates $inst
    }
  }
  set slvt [llength $candidates]
  set needed [expr {$slvt - int(floor($target_pct * $cells / 100.0))}]
  if {$needed <= 0} {
    puts [format "SLVT %d of %d cells (%.1f%%), no swap needed" $slvt $cells [expr {100.0 * $slvt / $cells}]]
    return
  }
  set ranked {}
  foreach inst $candidates {
    set slack [instance_setup_slack $inst]
    if {$slack > $margin && $slack < 1e8} {
      lappend ranked [list $inst $slack]
    }
  }

  # Swap the cells with the most slack
  set swapped {}
  foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 [expr {$needed - 1}]] {
    set inst [lindex $entry 0]
    set old_master [[$inst getMaster] getName]
    set new_master [string range $old_master 0 end-2]L
    if {[[ord::get_db] findMaster $new_master] eq "NULL"} {
      continue
    }
    replace_cell [sta::find_instance [$inst getName]] $new_master
    lappend swapped [list $inst $old_master]
  }

  # Put back the cells whose paths lost the margin
  set reverted 0
  while {1} {
    report_worst_slack -max -digits 1
    set kept {}
    set round 0
    foreach entry $swapped {
      lassign $entry inst old_master
      if {[instance_setup_slack $inst] < $margin} {
        replace_cell [sta::find_instance [$inst getName]] $old_master
        incr round
      } else {
        lappend kept $entry
      }
    }
    set swapped $kept
    incr reverted $round
    if {$round == 0} {
      break
    }
  }
  set slvt [expr {$slvt - [llength $swapped]}]
  puts [format "Swapped %d SLVT cells to LVT, %d put back, SLVT now %d of %d cells (%.1f%%)" \
    [llength $swapped] $reverted $slvt $cells [expr {100.0 * $slvt / $cells}]]
}

# Worst setup slack through an instance, in ps
# A cell that drives a clock gets no slack.
proc instance_setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin clocks] ne ""} {
      return 1e9
    }
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
