# ECO 2's new cells sized alone
# Run from the project's root on ECO 2's edited database, before its route:
#   env LEVEL=dhe THREADS=4 DONT_USE_CELLS='...' DATABASE=build/eco2/dhe/eco_global_route.odb \
#     openroad -exit -no_init -threads 4 runs/studies/eco2_new_cell_sizing.tcl
# DONT_USE_CELLS takes the flow's list. Every base cell is held dont_touch, and
# setup repair may only size the new cells and swap their pins, so that it
# takes no gate from the ECO's budget. It reports the worst endpoints on
# placement estimates before and after. It is not a flow stage: R30's record
# gives its result.

source flow/scripts/common.tcl
source flow/scripts/timing.tcl
read_db $::env(DATABASE)
read_corner_libraries {slow fast}
set ::clock_tree_built 1
read_sdc constraints/dhe.func.sdc
source $platform_dir/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the worst endpoints
proc report_worst {label} {
  foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
    puts [format "%-7s %-60s %8.1f ps" $label [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
}
report_worst before

# Hold every base cell
set block [ord::get_db_block]
set new {}
foreach inst [$block getInsts] {
  if {[string match *eco2_* [$inst getName]]} {
    dict set new [$inst getName] [[$inst getMaster] getName]
  } else {
    $inst setDoNotTouch 1
  }
}
puts "new cells [dict size $new]"

# Size the new cells and swap their pins
repair_timing -setup -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_iterations 200 -verbose
report_worst after

# Count the resized new cells
set resized 0
dict for {name master} $new {
  if {[[[$block findInst $name] getMaster] getName] ne $master} {
    incr resized
  }
}
puts "new cells resized $resized of [dict size $new]"
