# Flat timing across the hierarchy

set mode $::env(MODE)
set corner $::env(CORNER)
set top_netlist $::env(TOP_NETLIST)
set slice_netlist $::env(SLICE_NETLIST)
set top_parasitics $::env(TOP_PARASITICS)
set slice_parasitics $::env(SLICE_PARASITICS)
set sdc $::env(SDC)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set session "$mode $corner"

proc fail {text} {
  global session
  puts "FAIL flat_timing: $session: $text"
  exit 1
}

foreach file [list $top_netlist $slice_netlist $top_parasitics $slice_parasitics $sdc] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}

# Read the corner's timing views
# The SRAM has only a typical view, so it is read at both corners and derated below.
puts "flat_timing: $session: reading the $corner libraries"
# The releases are the platform's, since the FF corner also ships a later SIMPLE file.
foreach vt {LVT RVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set found [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${release}.lib*]
    if {[llength $found] != 1} {
      fail "no $group $vt library of $release for $corner"
    }
    read_liberty $found
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib

# Link both levels
puts "flat_timing: $session: linking $top_netlist with $slice_netlist"
read_verilog $slice_netlist
read_verilog $top_netlist
if {[catch {link_design dhe} message]} {
  fail "link_design: $message"
}
set slices [get_cells -quiet -filter "ref_name == dhe_slice" *]
if {[llength $slices] == 0} {
  fail "the top has no instance of dhe_slice"
}
puts "flat_timing: $session: [llength $slices] slice instances, [llength [get_cells -hierarchical -quiet *]] instances in all"

# Read the parasitics of the top and of every slice copy
puts "flat_timing: $session: parasitics of the top from $top_parasitics"
if {![read_spef $top_parasitics]} {
  fail "read_spef could not read $top_parasitics"
}
foreach slice $slices {
  set name [get_full_name $slice]
  puts "flat_timing: $session: parasitics of $name from $slice_parasitics"
  if {![read_spef -path $name $slice_parasitics]} {
    fail "read_spef could not read $slice_parasitics for $name"
  }
}
# Find drivers without parasitics, leaving out input ports and cell outputs that drive nothing
# Synthesis leaves some inverters on register outputs that nothing reads, and
# their nets have no wire to extract.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found \d+ partially unannotated drivers} $annotation]} {
  fail "report_parasitic_annotation cannot be read: $annotation"
}
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> driver]} {
    continue
  }
  if {[get_ports -quiet $driver] ne ""} {
    set net [get_nets -quiet $driver]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
      incr unloaded
      continue
    }
  } elseif {[set pin [get_pins -quiet $driver]] ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
                       && [llength [get_ports -quiet -of_objects $net]] == 0)} {
      incr unloaded
      continue
    }
  }
  lappend unannotated $driver
}
puts "flat_timing: $session: $unloaded drivers without parasitics drive nothing and are left out"
puts "flat_timing: $session: [llength $unannotated] loaded drivers without full parasitics"
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] drivers lack parasitics, such as [lrange $unannotated 0 4]"
}

# Constrain as the level's sign-off does
# The clock trees are built, so the SDC times port budgets from the mean register arrival.
set ::clock_tree_built 1
puts "flat_timing: $session: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  fail "read_sdc: $message"
}
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Report setup and hold
set failures {}
foreach {check side} {setup max hold min} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  puts [format "flat_timing: %s: %s WNS %.1f ps, TNS %.1f ps" $session $check $worst $total]
  if {$worst < 0} {
    lappend failures [format "%s WNS %.1f ps" $check $worst]
    report_checks -path_delay $side -group_path_count 5 -format end
    report_checks -path_delay $side -digits 1
  }
}
# Report the worst paths across the slices' edges, into and out of them
# These are the paths that each level's own timing sees only through the slice's timing model.
foreach {check side} {setup max hold min} {
  foreach {direction pin_direction} {into input "out of" output} {
    set edge [get_pins -quiet -of_objects $slices -filter "direction == $pin_direction"]
    set paths [find_timing_paths -path_delay $side -through $edge -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "flat_timing: $session: no $check path $direction the slices"
      continue
    }
    set path [lindex $paths 0]
    puts [format "flat_timing: %s: worst %s path %s the slices %.1f ps, to %s" $session $check $direction \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  }
}

if {[llength $failures] > 0} {
  fail [join $failures {, }]
}
puts "PASS flat_timing: $session: no negative setup or hold slack"
