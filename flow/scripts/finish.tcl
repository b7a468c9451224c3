# Fill and final views

source flow/scripts/common.tcl
source flow/scripts/timing.tcl
read_db $build/12_eco.odb
read_corner_libraries {slow fast}
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
file mkdir $build/final

# Give the slices the abstract of the slice build
# The top is laid out on the base slice's abstract, and an ECO 1 top keeps
# that layout with the ECO 1 slice, whose abstract differs in its cells'
# obstructions. Sign-off compares the placed master with the slice's LEF
# (R23's ECO 1 top: 11 differences). The abstract is read as a library of its
# own, since one named dhe_slice is in the database already. An ECO 2 top
# starts from the finished base top, whose slices stand on that abstract
# already, and keeps the base slice.
set revision_lib [[ord::get_db] findLib dhe_slice_revision]
if {$level eq "dhe" && $revision_lib ne "NULL"} {
  file copy -force build/dhe_slice/views/dhe_slice.lef $build/final/dhe_slice_revision.lef
  puts "The slices stand on the abstract of a finished top already"
} elseif {$level eq "dhe"} {
  set lef $build/final/dhe_slice_revision.lef
  file copy -force build/dhe_slice/views/dhe_slice.lef $lef
  read_lef -library $lef
  set master [[[ord::get_db] findLib dhe_slice_revision] findMaster dhe_slice]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "dhe_slice"} {
      if {![$inst swapMaster $master]} {
        error "[$inst getName] did not take the slice build's abstract"
      }
      incr swapped
    }
  }
  puts "Gave $swapped slices the abstract of build/dhe_slice/views/dhe_slice.lef"

  # Take the first abstract out
  # Sign-off finds the slice's master by its name, and the first library that
  # holds one answers (R27's ECO 1 top kept 11 differences with it in place).
  odb::dbLib_destroy [[ord::get_db] findLib dhe_slice]
}

# Fill the rows
# Each gap takes fill of its neighbours' threshold voltage, so all three are given.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect

# Connect the supply pins that global_connect skips
# It leaves dont_touch cells alone, such as the spare gates and their tie
# cells, so each such cell is released while its open supply pins are joined.
set block [ord::get_db_block]
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set joined 0
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {[dict exists $supplies $type] && [$iterm getNet] eq "NULL"} {
      $iterm connect [dict get $supplies $type]
      incr joined
    }
  }
  $inst setDoNotTouch 1
}
puts "Connected $joined supply pins of dont_touch cells"
check_placement -verbose

# Rename each net that bears an instance's name (flow/scripts/timing.tcl)
rename_instance_named_nets

# Write the database, DEF and netlist
# They are written before extraction, which drops the router's patches.
write_db $build/final/final.odb
write_def $build/final/final.def
write_verilog $build/final/final.v

# Extract parasitics and time the result
# The kit has one set of extraction rules, which serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final/final.spef
}
set report [open $build/reports/final.rpt w]
report_slack $report "extracted"

# Count the cells
# Fill and taps are left out, as in the placement report.
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set text [format "standard cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts $text
puts $report $text
close $report
report_checks -path_delay max -group_path_count 20 -format end >> $build/reports/final.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $build/reports/final.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $build/reports/final.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $build/reports/final.rpt

# Stream the layout with the platform's layer map
# The memories ship no layout, so their cells stay empty in the GDS.
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform_dir/lef/fakeram_256x128.lef
set gds_files [lmap vt {L R SL} {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
if {$level eq "dhe"} {
  lappend lefs build/dhe_slice/views/dhe_slice.lef
  lappend gds_files build/dhe_slice/final/final.gds
}
exec klayout -zz -rd design=$level -rd def_file=$build/final/final.def \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt -rd lef_files=[join $lefs ,] \
  -rd gds_files=[join $gds_files ,] -rd allow_empty=fakeram_.* \
  -rd out_file=$build/final/final.gds -r flow/scripts/stream.py >@ stdout 2>@ stderr
