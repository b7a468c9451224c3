# Slice global placement

source flow/scripts/common.tcl
source flow/scripts/spares.tcl
read_db $build/6_power.odb

# Place for routability
# A target of 0.58 keeps every region under the 60% ceiling at floorplan.
# Timing-driven mode is left off: its rebuffering pass took 25 minutes on the
# 110,000-cell slice, past the time that CI gives the whole flow.
global_placement -density 0.58 -routability_driven

# Release the partial blockages
# They guide the global placer only. The legalizer reads them as hard
# blockages and could not place the cells that the placer left in them.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Add the spare group beside the score unit
# It stands in the K channel, where the score unit's cells reach up beside
# the K macros' pins.
add_spare_group score {u_attention/u_score_pipeline/*} {-10 20} 16 SDFHx1_ASAP7_75t_L clk

write_db $build/7_global_place.odb
