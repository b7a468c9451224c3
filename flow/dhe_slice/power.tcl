# Slice power grid

source flow/scripts/common.tcl
read_db $build/5_pins.odb

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the standard-cell grid
# M6 carries the slice's supply pins for the top. Over the macro row its
# straps repeat with the bands, so each gap between two bands gets as many
# sets at 5.4 um as fit, and none enters a band. Below the row they run at
# 5.4 um all the way to the south edge, where the strip's logic draws most of
# the current: with the band pattern there too, the south edge dropped 2.1%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set bands [lsort -real -index 0 $bands]
set period [expr {[lindex $bands 1 0] - [lindex $bands 0 0]}]
set gap_bottom [lindex $bands 0 1]
set gap_top [lindex $bands 1 0]
for {set y [expr {$gap_bottom + 1.0}]} {$y + 0.672 <= $gap_top - 1.0} {set y [expr {$y + 5.4}]} {
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $period -offset [expr {$y - $core_bottom}]
}

# Fill the strip below the row
set strip_top [expr {[lindex $bands 0 0] - 1.0}]
set strip_sets [expr {int(floor(($strip_top - $core_bottom - 0.3 - 0.672) / 5.4)) + 1}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.3 \
  -number_of_straps $strip_sets
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the macros' M4 supply pins from the M5 straps
define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

write_db $build/6_power.odb
