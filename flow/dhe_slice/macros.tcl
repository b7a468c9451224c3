# Slice macro placement

source flow/scripts/common.tcl
read_db $build/3_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the memories
# Each fakeram is named by the wrapper path that holds it, west to east.
set slot_patterns {
  WT0 {^u_tile_buffer[./]u_wt0[./]}
  WT1 {^u_tile_buffer[./]u_wt1[./]}
  FB0 {^u_feature_buffer[./]u_fb0[./]}
  FB1 {^u_feature_buffer[./]u_fb1[./]}
  K0  {^u_kv_bank[./]u_k0[./]}
  K1  {^u_kv_bank[./]u_k1[./]}
  V0  {^u_kv_bank[./]u_v0[./]}
  V1  {^u_kv_bank[./]u_v1[./]}
}
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend memories $inst
  }
}
if {[llength $memories] != 8} {
  error "expected 8 fakeram_256x128 instances, found [llength $memories]"
}
set slot_insts [dict create]
dict for {slot pattern} $slot_patterns {
  set matches [lsearch -all -inline -regexp [lmap inst $memories {$inst getName}] $pattern]
  if {[llength $matches] != 1} {
    error "slot $slot matches [llength $matches] memories: $matches"
  }
  dict set slot_insts $slot [lindex $matches 0]
}

# Place the row along the north edge
# Each pair faces its pins (west edge at R0) into the channel between its two
# macros, so the west macro is mirrored. Pairs stand back to back and all
# spare width goes to the four channels. The feature-buffer channel carries
# both macros' read data down to the array and overflowed at 24 um, so it is
# 8 um wider than the others.
set macro_width 16.72
set macro_height 84.0
set feature_extra 8.0
set channel [expr {floor(($core_right - $core_left - 8 * $macro_width - $feature_extra) / 4 / 0.054) * 0.054}]
set row_y [expr {$core_bottom + floor(($core_top - $core_bottom - $macro_height) / 0.27) * 0.27}]
set x $core_left
set channels {}
foreach {west east} {WT0 WT1 FB0 FB1 K0 K1 V0 V1} {
  set width [expr {$west eq "FB0" ? $channel + $feature_extra : $channel}]
  place_macro -macro_name [dict get $slot_insts $west] -location [list $x $row_y] -orientation MY
  place_macro -macro_name [dict get $slot_insts $east] -location [list [expr {$x + $macro_width + $width}] $row_y] -orientation R0
  dict set channels $west [list [expr {$x + $macro_width}] [expr {$x + $macro_width + $width}]]
  set x [expr {$x + 2 * $macro_width + $width}]
}
puts [format "Macro row at y %.2f um, pin channels %.2f um wide, %.2f um beside the feature buffer" \
  $row_y $channel [expr {$channel + $feature_extra}]]
foreach slot {WT0 WT1 FB0 FB1 K0 K1 V0 V1} {
  set inst [$block findInst [dict get $slot_insts $slot]]
  set box [$inst getBBox]
  puts [format "  %-4s %-40s %-3s (%.3f, %.3f)" $slot [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Keep a third of M6 free in three bands over the macro row
# The top routes its broadcast and reduction buses east to west through them.
# Each band is a ninth of the core height, 13 um at the planned 118 um, and
# centred in its third of the row.
set m6 [[ord::get_db_tech] findLayer M6]
set die [$block getDieArea]
set band_height [expr {($core_top - $core_bottom) / 9.0}]
foreach third {0 1 2} {
  set middle [expr {$row_y + (2 * $third + 1) * $macro_height / 6.0}]
  set low [expr {round(($middle - $band_height / 2) * $dbu)}]
  set high [expr {round(($middle + $band_height / 2) * $dbu)}]
  odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $high
  puts [format "M6 band %.2f to %.2f um" [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}

# Thin the logic in the pin channels
# Placed at the core's density, the channels filled with q store and KV bank
# logic whose nets crossed the back-to-back macros on M5 and M6 alone, and a
# first global route overflowed 34,352 times over those macros. Partial
# blockages hold the placer to half the weight and feature channels and a
# quarter of the K and V channels, whose shared addresses still crossed K1
# and V0 at 30%. Held to 30% and 20%, the channels pushed the strip to 90%
# in places after the tree, and detailed routing stalled there.
foreach slot {WT0 FB0 K0 V0} {
  lassign [dict get $channels $slot] channel_left channel_right
  set blockage [odb::dbBlockage_create $block \
    [expr {round($channel_left * $dbu)}] [expr {round($row_y * $dbu)}] \
    [expr {round($channel_right * $dbu)}] [$core yMax]]
  set density [expr {$slot in {K0 V0} ? 25 : 50}]
  $blockage setMaxDensity $density
  puts [format "Channel %.2f to %.2f um held to %d%%" $channel_left $channel_right $density]
}

# Cut the rows under the macros and insert taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 \
  -halo_width_y 1.0

write_db $build/4_macros.odb
