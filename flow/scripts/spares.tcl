# Spare cell groups

# Gates of a spare group, with their count
# ASAP7 has no two-input multiplexer cell, so AO22 and AOI22 stand in for it.
set spare_gates {
  NAND2x1_ASAP7_75t_L 4
  NOR2x1_ASAP7_75t_L 4
  INVx1_ASAP7_75t_L 4
  AOI21x1_ASAP7_75t_L 2
  OAI21x1_ASAP7_75t_L 2
  AOI22x1_ASAP7_75t_L 2
  AO22x1_ASAP7_75t_L 2
  XOR2x1_ASAP7_75t_L 2
  XNOR2x1_ASAP7_75t_L 2
  BUFx2_ASAP7_75t_L 2
  BUFx4_ASAP7_75t_L 2
}

# Find the median location of the cells whose names match a pattern
proc spare_anchor {pattern} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced] && [string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    error "no placed cell matches the spare anchor $pattern"
  }
  set middle [expr {[llength $xs] / 2}]
  return [list [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle] [llength $xs]]
}

# Add one spare group beside the cells that match an anchor pattern
# The group is laid out in rows from its corner, shifted by offset (um) from
# the anchor's median, and the legalizer then finds each cell a site. Every
# input is tied low by a tie cell of its own, so that no tie net fans out.
# Supply pins are joined here, since global_connect skips dont_touch cells.
# The gates and tie cells are dont_touch. The flops are not, since a
# dont_touch flop stops the tree builder (ODB-0370): their clock pin goes on
# the clock port's net, so that the tree gives them a leaf, their enable on
# scan_en and their scan input stays open for the chain stitch.
proc add_spare_group {name anchor offset flops flop_master clock_port} {
  global spare_gates
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # Collect the cells of the group
  set masters {}
  for {set i 0} {$i < $flops} {incr i} {
    lappend masters $flop_master
  }
  foreach {master count} $spare_gates {
    for {set i 0} {$i < $count} {incr i} {
      lappend masters $master
    }
  }

  # Find the group's corner
  lassign [spare_anchor $anchor] anchor_x anchor_y anchor_count
  lassign $offset offset_x offset_y
  set row_height [[$db findMaster $flop_master] getHeight]
  set row_width [expr {round(12.0 * $dbu)}]
  set x0 [expr {max([$core xMin], min($anchor_x + round($offset_x * $dbu), [$core xMax] - $row_width))}]
  set y0 [expr {max([$core yMin], min($anchor_y + round($offset_y * $dbu), [$core yMax] - 24 * $row_height))}]

  # Create and tie each cell
  set clock_net [[$block findBTerm $clock_port] getNet]
  set scan_enable [$block findNet scan_en]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
  set x $x0
  set y $y0
  set counts [dict create]
  foreach master_name $masters {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for the spare group $name"
    }
    set kind [expr {$master_name eq $flop_master ? "flop" : [string tolower [regsub {x[0-9p]+_ASAP7.*$} $master_name {}]]}]
    dict incr counts $kind
    set index [expr {[dict get $counts $kind] - 1}]
    set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$index]
    set tie [odb::dbInst_create $block $tie_master spare_${name}_tie_${kind}_$index]
    set tie_net [odb::dbNet_create $block spare_${name}_low_${kind}_$index]
    [$tie findITerm L] connect $tie_net
    foreach cell [list $inst $tie] {
      foreach iterm [$cell getITerms] {
        switch -- [$iterm getSigType] {
          POWER {$iterm connect [$block findNet VDD]}
          GROUND {$iterm connect [$block findNet VSS]}
        }
      }
    }
    foreach iterm [$inst getITerms] {
      set term [$iterm getMTerm]
      if {[$iterm getSigType] in {POWER GROUND} || [$term getIoType] ne "INPUT"} {
        continue
      }
      switch -- [$term getName] {
        CLK {$iterm connect $clock_net}
        SE {$iterm connect $scan_enable}
        SI {}
        default {$iterm connect $tie_net}
      }
    }
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    $tie setDoNotTouch 1

    # Place the cell and its tie cell side by side
    foreach cell [list $inst $tie] {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr x [[$cell getMaster] getWidth]
    }
    if {$x - $x0 >= $row_width} {
      set x $x0
      incr y [expr {2 * $row_height}]
    }
  }
  puts [format "Spare group %s: %d cells beside %d cells of %s, from (%.2f, %.2f) um" $name \
    [llength $masters] $anchor_count $anchor [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]
  dict for {kind count} $counts {
    puts [format "  %-8s %3d" $kind $count]
  }
}
