# Slice floorplan

source flow/scripts/common.tcl
read_db $build/2_scan.odb

# Size the core for 46% utilization
# Utilization counts standard cells, scan flops included, over the core less the macros.
set cell_area [standard_cell_area]
set macro_area [block_area]
set core_area [expr {$cell_area / 0.46 + $macro_area}]
puts [format "Standard cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Shape the core at 1.6:1
# At 1.5:1 the pin channels were 24 um wide and the feature-buffer channel
# overflowed at its mouth in global route. The wider core gives the channels
# room, and the strip below the row stays under 60%. The core must also hold
# the macro row, eight 16.72 um macros and four 10 um pin channels.
set core_width [expr {max(sqrt(1.6 * $core_area), 8 * 16.72 + 4 * 10.0)}]
set core_height [expr {$core_area / $core_width}]

# Snap the width to sites and M5 tracks, and the height to row pairs
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set core_height [expr {ceil($core_height / 0.54) * 0.54}]

# Create the die, rows and tracks
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Report the outline
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area)}]
set report [open $build/reports/floorplan.rpt w]
foreach text [list \
  [format "die                 %.3f x %.3f um" $die_width $die_height] \
  [format "core                %.3f x %.3f um (%.2f:1)" $core_width $core_height [expr {$core_width / $core_height}]] \
  [format "cell area           %.1f um2" $cell_area] \
  [format "macro area          %.1f um2" $macro_area] \
  [format "utilization         %.1f%%" [expr {100 * $utilization}]]] {
  puts $text
  puts $report $text
}
close $report

write_db $build/3_floorplan.odb
