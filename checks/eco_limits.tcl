# ECO limits database dump

set input $::env(INPUT)

proc fail {text} {
  puts "FAIL eco limits: $text"
  exit 1
}

proc net_name {iterm} {
  if {$iterm eq "NULL"} {
    return "-"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "-"
  }
  return [$net getName]
}

# Sort masters into kinds
# Buffers, inverters and the kit's hold delay cells pass a clock or a scan bit
# on from pin A to pin Y.
proc kind_of {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    return fill
  }
  if {[regexp {^TAPCELL} $name]} {
    return tap
  }
  if {[regexp {^ICG} $name]} {
    return gate
  }
  if {[regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} $name]} {
    return flop
  }
  if {[regexp {^(BUF|HB|INV)} $name]} {
    return buffer
  }
  return logic
}

# Read the database
puts "eco_limits: reading $input"
if {![file exists $input]} {
  fail "$input does not exist"
}
if {[catch {read_db $input} message]} {
  fail "$input cannot be read: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$input holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# Apply a test edit and write the edited copy
if {[info exists ::env(EDIT)]} {
  puts "eco_limits: applying $::env(EDIT)"
  if {[catch {source $::env(EDIT)} message]} {
    fail "$::env(EDIT) stopped: $message"
  }
  write_db $::env(EDITED)
  puts "eco_limits: wrote $::env(EDITED)"
  exit 0
}

set output $::env(OUTPUT)
set dump [open $output w]
puts $dump "design\t[$block getName]\t$dbu"

# Dump the instances
set kinds [dict create]
set fill 0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [kind_of $master]
  dict set kinds $inst $kind
  if {$kind eq "fill"} {
    incr fill
    continue
  }
  lassign [$inst getLocation] x y
  puts $dump [join [list instance [$inst getName] [$master getName] $kind $x $y [$inst getOrient] \
    [$inst getPlacementStatus]] "\t"]
  incr count
}
puts "eco_limits: [expr {$count + $fill}] instances, $fill of them fill"

# Dump the spare cells' connections
# A spare whose connections differ from the base database is a reused spare.
set spares 0
foreach inst [$block getInsts] {
  if {![string match spare* [$inst getName]]} {
    continue
  }
  incr spares
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    puts $dump [join [list spare [$inst getName] [[$iterm getMTerm] getName] [net_name $iterm]] "\t"]
  }
}
puts "eco_limits: $spares spare cells"

# Find the clock sinks
# Every flop and clock gate clock pin is a sink, and so is a macro pin named clk.
set sinks {}
foreach inst [$block getInsts] {
  set kind [dict get $kinds $inst]
  if {$kind in {flop gate}} {
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL"} {
      lappend sinks $iterm
    }
  } elseif {$kind eq "macro"} {
    foreach iterm [$inst getITerms] {
      if {[string tolower [[$iterm getMTerm] getName]] eq "clk"} {
        lappend sinks $iterm
      }
    }
  }
}

# Trace each sink back to its clock root
# The trace passes buffers, inverters and clock gates, and ends at a port or at
# any other driver, which is then the root.
set clock_nets [dict create]
set clock_cells [dict create]
foreach sink $sinks {
  set net [$sink getNet]
  while {$net ne "NULL" && ![dict exists $clock_nets $net]} {
    dict set clock_nets $net 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set kind [dict get $kinds $inst]
    if {$kind eq "buffer"} {
      set through [$inst findITerm A]
    } elseif {$kind eq "gate" && [[$driver getMTerm] getName] eq "GCLK"} {
      set through [$inst findITerm CLK]
    } else {
      break
    }
    dict set clock_cells $inst 1
    if {$through eq "NULL"} {
      break
    }
    set net [$through getNet]
  }
}

# Dump the clock cells with their nets
foreach inst [dict keys $clock_cells] {
  if {[dict get $kinds $inst] eq "gate"} {
    set in [$inst findITerm CLK]
    set out [$inst findITerm GCLK]
  } else {
    set in [$inst findITerm A]
    set out [$inst findITerm Y]
  }
  puts $dump [join [list clock [$inst getName] [[$inst getMaster] getName] [net_name $in] [net_name $out]] "\t"]
}

# Dump the clock nets with their driver and loads
foreach net [dict keys $clock_nets] {
  set driver "-"
  set flops 0
  set cells 0
  set others 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver "port:[$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver "cell:[$inst getName]"
    } elseif {[dict get $kinds $inst] eq "flop" && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    } elseif {[dict exists $clock_cells $inst]} {
      incr cells
    } else {
      incr others
    }
  }
  puts $dump [join [list clock_net [$net getName] $driver $flops $cells $others] "\t"]
}
puts "eco_limits: [dict size $clock_cells] clock cells on [dict size $clock_nets] clock nets, [llength $sinks] clock sinks"

# Dump the flops
set flops 0
dict for {inst kind} $kinds {
  if {$kind ne "flop"} {
    continue
  }
  puts $dump [join [list flop [$inst getName] [[$inst getMaster] getName] [net_name [$inst findITerm CLK]] \
    [net_name [$inst findITerm SI]] [net_name [$inst findITerm QN]]] "\t"]
  incr flops
}
puts "eco_limits: $flops flops"

# Find the next chain stages of a net
# A scan bit passes buffers and inverters on its way, and reaches the scan
# input of a flop, a block's scan input or a scan output port. Other output
# ports are functional loads of a flop's QN net.
proc scan_loads {net visited} {
  global kinds
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set kind [dict get $kinds $inst]
    if {$kind eq "flop" && $pin eq "SI"} {
      lappend found [list flop [$inst getName]]
    } elseif {$kind eq "macro" && [regexp {^scan_in\[([0-9]+)\]$} $pin -> index]} {
      lappend found [list block [$inst getName] $index]
    } elseif {$kind eq "buffer" && $pin eq "A"} {
      set next [[$inst findITerm Y] getNet]
      if {$next ne "NULL" && ![dict exists $visited $next]} {
        dict set visited $next 1
        lappend found {*}[scan_loads $next $visited]
      }
    }
  }
  return $found
}

# Walk every chain from its scan input port
set chains 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![string match scan_in* [$bterm getName]]} {
    continue
  }
  incr chains
  set start [$bterm getName]
  set net [$bterm getNet]
  set length 0
  set seen [dict create]
  set stages {}
  set end open
  while {$net ne "NULL"} {
    set loads [scan_loads $net [dict create $net 1]]
    if {[llength $loads] == 0} {
      set end open
      break
    }
    if {[llength $loads] > 1} {
      set end fork
      break
    }
    lassign [lindex $loads 0] kind name index
    if {$kind eq "port"} {
      set end "port:$name"
      break
    }
    if {[dict exists $seen $name]} {
      set end loop
      break
    }
    dict set seen $name 1
    set inst [$block findInst $name]
    if {$kind eq "flop"} {
      incr length
      lappend stages $name
      set net [[$inst findITerm QN] getNet]
    } else {
      lappend stages "$name/scan_out\[$index\]"
      set out [$inst findITerm scan_out\[$index\]]
      set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
    }
  }
  puts $dump [join [list chain $start $end $length] "\t"]
  set position 0
  foreach stage $stages {
    puts $dump [join [list stage $start [incr position] $stage] "\t"]
  }
  puts "eco_limits: chain from $start has $length flops and ends at $end"
}

puts $dump [join [list end $count $fill [dict size $clock_cells] [dict size $clock_nets] $flops $chains] "\t"]
close $dump
puts "eco_limits: wrote $output"
