# ECO 1's top: the base top's database on the ECO 1 slice's abstract
# The base top is routed on the base slice's abstract. ECO 1's full route of
# the slice moved its wires near the pin edges, and R34, the base top streamed
# with the ECO 1 slice, had three shorts in lvs between the top's wires and
# the slice's there. The slices take the ECO 1 abstract here, whose
# obstructions the top's router then meets in the revision's route
# (flow/scripts/route_repair.tcl), which reads the database from
# eco_global_route.odb and keeps the base top's wires where they stand.

source flow/scripts/common.tcl
set revision $::env(REVISION)
set work build/$revision/$level
read_db build/$level/12_eco.odb

# Read the revision's abstract as a library of its own
# One named dhe_slice is in the database already. The finish stage keeps a
# top whose slices stand on dhe_slice_revision as it is.
set lef $work/dhe_slice_revision.lef
file copy -force build/$revision/dhe_slice/views/dhe_slice.lef $lef
read_lef -library $lef
set master [[[ord::get_db] findLib dhe_slice_revision] findMaster dhe_slice]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "dhe_slice"} {
    if {![$inst swapMaster $master]} {
      error "[$inst getName] did not take the abstract of $lef"
    }
    incr swapped
  }
}
if {$swapped != 8} {
  error "$swapped slices took the abstract of $lef, not 8"
}
puts "Gave $swapped slices the abstract of build/$revision/dhe_slice/views/dhe_slice.lef"

# Take the base abstract out
# Sign-off finds the slice's master by its name, and the first library that
# holds one answers.
odb::dbLib_destroy [[ord::get_db] findLib dhe_slice]
write_db $work/eco_global_route.odb
