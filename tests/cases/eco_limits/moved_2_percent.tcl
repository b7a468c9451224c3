# Two percent of the cells moved
source [file join [file dirname [info script]] lib edits.tcl]

# Count the cells and pick the logic gates to move
# Buffers, inverters and clock gates stay, so that no clock cell moves.
set cells 0
set gates {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    continue
  }
  incr cells
  if {![[$inst getMaster] isBlock] && ![regexp {^(BUF|HB|INV|ICG|SDF)} $master]} {
    lappend gates [$inst getName]
  }
}
set count [expr {($cells * 2 + 99) / 100}]
set gates [lsort $gates]
set step [expr {[llength $gates] / $count}]
puts "eco case: moving $count of $cells cells by one site"

# Move each by one site
for {set i 0} {$i < $count} {incr i} {
  set inst [$block findInst [lindex $gates [expr {$i * $step}]]]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [[[$inst getMaster] getSite] getWidth]}] $y
}
