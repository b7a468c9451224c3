# Top pin placement

source flow/scripts/common.tcl
read_db $build/4_macros.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the spine and the S1 and S2 channel from the placed slices
set north {}
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dhe_slice"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    lappend north [list [$box xMin] [$box xMax]]
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
set north [lsort -integer -index 0 $north]
set channel_middle [expr {([lindex $north 1 1] + [lindex $north 2 0]) / 2.0 / $dbu}]
set spine_bottom [expr {$south_top / double($dbu)}]
set spine_top [expr {$north_bottom / double($dbu)}]
puts [format "Spine %.2f to %.2f um, S1 and S2 channel at x %.2f um" $spine_bottom $spine_top $channel_middle]

# Spread the cells once to see where each port's logic sits
# The spread takes a target of 0.6, because the 232 um slice leaves 44% of
# the space beside the slices to the top's cells, and 0.5 diverges there.
global_placement -skip_io -density 0.6

# Keep pins clear of the M7 supply straps
# The straps are pairs 0.768 um wide at a 5.4 um pitch from 1.0 um past the
# core's west edge. A pin under a strap leaves its gcell no M7 track, and the
# gcell overflows.
proc clear_of_straps {x} {
  global block dbu
  set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  while {1} {
    set phase [expr {fmod($x - $core_left - 1.0, 5.4)}]
    if {$phase < 0} {
      set phase [expr {$phase + 5.4}]
    }
    if {$phase > 0.768 + 0.15 && $phase < 5.4 - 0.15} {
      return $x
    }
    set x [expr {$x + 0.096}]
  }
}

# Put the ports of scan chain 4 right over the channel
# The chain runs on noc_clk through the NoC port's flops. Over a slice, a wire
# to them would have to jog sideways in an M6 band, and over the channel its
# buffers can stand under the pin.
set chain_ports {scan_in[4] scan_out[4]}
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach port $chain_ports offset {-0.64 0.64} {
  place_pin -pin_name $port -layer M7 -location [list [clear_of_straps [expr {$channel_middle + $offset}]] $die_top] \
    -pin_size {0.032 0.2} -force_to_die_boundary
}

# Spread the NoC port on the north edge around the S1 and S2 channel
# Its wires come down to the spine on M7, over the north row. Packed one track
# apart, the pins would take nearly every M7 track over 44 um, more than M7
# over the slice takes down after derating and the supply straps, and the
# spine's own overflow cannot reach the M6 bands there. At a pitch of four or
# six tracks, placement can still leave several NoC wires in one gcell column
# over a slice, where they overflow and short in the detailed route. The pins
# therefore go on every eighth track. The controls come first, west of the
# data bits, and the run of pins, strap gaps included, is centred on the
# channel.
set noc_ports [lmap port [get_ports {noc_clk noc_rst_n noc_tvalid noc_tready noc_tlast}] {get_full_name $port}]
for {set bit 511} {$bit >= 0} {incr bit -1} {
  lappend noc_ports noc_tdata\[$bit\]
}
set pitch [expr {8 * [[[ord::get_db_tech] findLayer M7] getPitch] / double($dbu)}]
proc noc_pin_columns {start} {
  global noc_ports pitch channel_middle
  set x $start
  set columns {}
  foreach port $noc_ports {
    if {abs($x - $channel_middle) < 1.0} {
      set x [expr {$x + 2.0}]
    }
    set x [clear_of_straps $x]
    lappend columns $x
    set x [expr {$x + $pitch}]
  }
  return $columns
}
set columns [noc_pin_columns $channel_middle]
set span [expr {[lindex $columns end] - [lindex $columns 0]}]
set columns [noc_pin_columns [expr {$channel_middle - $span / 2.0}]]
foreach port $noc_ports x $columns {
  place_pin -pin_name $port -layer M7 -location [list $x $die_top] -pin_size {0.032 0.2} -force_to_die_boundary
}
puts [format "NoC pins from x %.2f to %.2f um" [lindex $columns 0] [lindex $columns end]]

# Put every other port on the east edge beside the spine
set east_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $noc_ports && $name ni $chain_ports} {
    lappend east_ports $name
  }
}
set_io_pin_constraint -pin_names $east_ports \
  -region [format "right:%.2f-%.2f" $spine_bottom $spine_top]

# Pack the east pins one track apart
# The spine's edge must hold both 256-bit streams and their controls, so
# they go ungrouped.
place_pins -hor_layers {M4 M6} -ver_layers M7 \
  -min_distance 1 -min_distance_in_tracks

write_db $build/5_pins.odb
