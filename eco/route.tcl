# Detailed route of the changed nets

source $::env(ECO_DIR)/load.tcl
eco_load $::env(ECO_IN_DB)

# Take the wires off every changed net, since wires that end at a pin's old place are not sound
set nets [eco_read_list $::env(ECO_IN_NETS)]
puts "eco: wires taken off [eco_destroy_wires $nets] of [llength $nets] changed nets"

# Route them, the other nets' wires loaded as they stand
detailed_route -output_drc $::env(ECO_OUT_DRC) -verbose 1
if {![design_is_routed]} {
  error "eco: nets are left unrouted"
}
write_db $::env(ECO_OUT_DB)
