# Planned pins on a floorplan

if {[info exists ::env(TRIAL_ODB)] && $::env(TRIAL_ODB) ne ""} {
  # Take the level's own floorplan, with its macros and supply grid
  read_db $::env(TRIAL_ODB)
} else {
  # Build an empty floorplan from the kit, the macros and the synthesized netlist
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  foreach lef $::env(TRIAL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(TRIAL_NETLIST)
  link_design cabac
  initialize_floorplan -die_area $::env(TRIAL_DIE) -core_area $::env(TRIAL_CORE) -site asap7sc7p5t
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
}

# Place the pins as planned, then leave them for the order check
source $::env(TRIAL_PINS)
write_def $::env(TRIAL_DEF)
