# Top scan stitching

source flow/scripts/stitch.tcl

# Buffer the slices' scan pins
# A slice's scan output is a weak pin of its timing model, and repair leaves a
# net that it drives alone, however long. The model's scan input has no slew
# limit either, so repair ignores the slew at an input that a long wire
# reaches. Each scan input gets a buffer just outside its pin, and so does
# each scan output that feeds another slice. Repair then buffers the wires
# between them.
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
# A chain that starts with the top's own flops takes its port's net straight
# to the first scan input, and repair, which buffers ports only before the
# stitch, would leave that port unbuffered and short of hold. The buffer
# stands at the port, and repair buffers the wire beyond it.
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

# Put the far loads of the reduction's control behind a buffer of their own
# The gathered control registers also feed the output pipeline by the
# requantizer, 330 um east. Repair buffers each such net as one tree, so a
# near load such as the pop decision can sit at the end of a chain that runs
# east to the far loads and back, and the pop lane misses setup. Each net of
# these registers, and of the inverters on their QN, loses the buffers that
# timing-driven global placement put on it. If it then has loads both within
# 60 um of its driver and beyond 100 um, a buffer beside the driver takes the
# far loads, so that repair buffers the long wire apart from the near ones.
source flow/dhe/common.tcl
set control_registers {pass index lane group owner owner_group drain pop_lane fill read_pointer write_pointer tree_last}
set prefix u_back_end/u_reduction/
proc iterm_place {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  return [list $x $y]
}
set isolated 0
set far_loads 0
set unbuffered 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match $prefix* $name] || ![[$inst getMaster] isSequential] ||
      ![regexp {^([a-z_]+)(\\?\[|\$)} [string range $name [string length $prefix] end] -> base] ||
      $base ni $control_registers} {
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      lappend nets [list $net $iterm]
      foreach load [$net getITerms] {
        set driven [$load getInst]
        if {[$load isInputSignal] && [string match INV* [[$driven getMaster] getName]]} {
          foreach output [$driven getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [list [$output getNet] $output]
            }
          }
        }
      }
    }
  }
  foreach entry $nets {
    lassign $entry net driver
    while {1} {
      set buffers {}
      foreach load [input_loads $net] {
        if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
          lappend buffers [$load getInst]
        }
      }
      if {[llength $buffers] == 0} {
        break
      }
      foreach buffer $buffers {
        unbuffer $buffer
        incr unbuffered
      }
    }
    lassign [iterm_place $driver] x y
    set near 0
    set far {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lassign [iterm_place $load] load_x load_y
      set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]
      if {$distance <= 60} {
        incr near
      } elseif {$distance > 100} {
        lappend far $load
      }
    }
    if {$near == 0 || [llength $far] == 0} {
      continue
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] reduction_far_buffer$isolated]
    set far_net [odb::dbNet_create $block reduction_far_net$isolated]
    foreach load $far {
      $load disconnect
      $load connect $far_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $far_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr isolated
    incr far_loads [llength $far]
  }
}
if {$isolated == 0} {
  error "no reduction control net has both near and far loads"
}
puts "Took $unbuffered placement buffers off the reduction's control nets and put $far_loads far loads of $isolated nets behind buffers of their own"

write_db $build/7_stitch.odb
