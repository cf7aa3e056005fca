# Pin placement by interface

source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]

proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {$names eq ""} {
    error "pin placement: no port matches $patterns"
  }
  return $names
}

# Upstream links on the west edge
set_io_pin_constraint -region left:* -pin_names [ports_like {cu_* bin_*}]

# Bitstream and its clock on the east edge, in the band between the byte FIFOs
lassign $floorplan_east_pin_band band_bottom band_top
set_io_pin_constraint -region right:${band_bottom}-${band_top} -pin_names [ports_like {bs_* out_clk out_rst_n}]

# Core clock, reset and test on the south edge
set_io_pin_constraint -region bottom:* -pin_names [ports_like {core_clk core_rst_n scan_* test_mode}]
