# Detailed route of the changed nets

source $::env(ECO_DIR)/load.tcl
eco_load $::env(SMVD_IN_DB)
set block [ord::get_db_block]

# Route the nets that lost their wires, the other nets' wires loaded as they stand
detailed_route -output_drc $::env(SMVD_OUT_DRC) -verbose 1
if {![design_is_routed]} {
  error "smvd route: nets are left unrouted"
}
write_db $::env(SMVD_OUT_DB)

# Write the DEF that sign-off's extraction reads, without routing obstructions
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(SMVD_OUT_DEF)
