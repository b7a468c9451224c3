# Top scan stitching

source flow/scripts/stitch.tcl

# Buffer the slices' scan pins
# A slice's scan output is a weak pin of its timing model, and repair leaves a
# net that it drives alone, so one link 900 um long reached a 3.4 ns slew.
# The model's scan input has no slew limit either, so repair left 491 ps at
# the inputs that a long wire reached. Each scan input gets a buffer just
# outside its pin, and so does each scan output that feeds another slice.
# Repair then buffers the wires between them.
proc buffer_pin {chain slice pin name} {
  global block db
  set iterm [[$block findInst $slice] findITerm $pin\[$chain\]]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] scan_${name}_buffer${chain}_$slice]
  set pin_net [odb::dbNet_create $block scan_chain${chain}_${slice}_$name]
  $iterm disconnect
  $iterm connect $pin_net
  if {$pin eq "scan_out"} {
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm Y] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pin_net
  }

  # Put the buffer outside the pin edge
  lassign [pin_location $slice $pin\[$chain\]] x y
  set box [[$block findInst $slice] getBBox]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - [[$buffer getMaster] getHeight]}]
  } else {
    set y [$box yMax]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set buffers 0
foreach chain [lsort -integer [dict keys $slice_lengths]] {
  foreach slice $slices {
    buffer_pin $chain $slice scan_in in
    incr buffers
  }
  foreach slice [lrange $slices 0 end-1] {
    buffer_pin $chain $slice scan_out out
    incr buffers
  }
}
puts "Placed $buffers buffers at the slices' scan pins"

# Move the buffer of a scan output that a top flop drives under its pin
# The stitch puts it beside the last flop, and repair leaves the wire from
# there to the pin alone. Under the pin, the long wire is the flop's, which
# repair buffers.
set core [$block getCoreArea]
dict for {chain flops} $chains {
  if {[dict exists $slice_lengths $chain]} {
    continue
  }
  set buffer [$block findInst scan_out_buffer$chain]
  set master [$buffer getMaster]
  lassign [port_location scan_out\[$chain\]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
}

# Buffer each scan input port that reaches a register
# A chain that starts with the top's own flops took its port's net straight
# to the first scan input, so repair, which buffers ports only before the
# stitch, left R21's scan_in[4] unbuffered (hold -76.1 ps at SS and a port
# without a buffer). The buffer stands at the port, and repair buffers the
# wire beyond it.
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set sinks [$net getITerms]
  set unbuffered 0
  foreach iterm $sinks {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set unbuffered 1
    }
  }
  if {!$unbuffered} {
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] scan_in_buffer$chain]
  set chain_net [odb::dbNet_create $block scan_in_chain$chain]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $chain_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $chain_net
  set master [$buffer getMaster]
  lassign [port_location scan_in\[$chain\]] x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "Placed $port_buffers buffers at scan input ports that reached a register"

write_db $build/7_stitch.odb
