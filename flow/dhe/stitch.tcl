# Top scan stitching

source flow/scripts/stitch.tcl

# Buffer each link between slices
# A slice's scan output is a weak pin of its timing model, and repair leaves a
# net that it drives alone, so one link 900 um long reached a 3.4 ns slew.
# Each link gets a buffer just outside the driving slice's pin edge, and
# repair then buffers the wire from there.
set buffers 0
foreach chain [lsort -integer [dict keys $slice_lengths]] {
  foreach slice [lrange $slices 0 end-1] {
    set net [$block findNet scan_chain${chain}_$slice]
    if {$net eq "NULL"} {
      error "no scan link net scan_chain${chain}_$slice"
    }
    set inst [$block findInst $slice]
    set pin [$inst findITerm scan_out\[$chain\]]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] scan_link_buffer${chain}_$slice]
    set pin_net [odb::dbNet_create $block scan_chain${chain}_${slice}_pin]
    $pin disconnect
    $pin connect $pin_net
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm Y] connect $net
    lassign [pin_location $slice scan_out\[$chain\]] x y
    set box [$inst getBBox]
    if {$y - [$box yMin] < [$box yMax] - $y} {
      set y [expr {[$box yMin] - [[$buffer getMaster] getHeight]}]
    } else {
      set y [$box yMax]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr buffers
  }
}
puts "Buffered $buffers links between slices"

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

write_db $build/7_stitch.odb
