# Nets left with router markers, routed again first

# A few macro pins on M4 sit one track from the macro's own supply stripes, and the router can leave them hemmed
# in when other nets took their way in first. Their nets are taken up and routed again, ahead of all others where
# the router has an option for that (ROUTE_REPAIR_PRIORITY, set with the tools).
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  set names {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      set name [string map {\\ {}} $name]
      if {$name ni {VDD VSS} && $name ni $names} {
        lappend names $name
      }
    }
  }
  close $handle
  if {[llength $names] == 0} {
    puts "route repair: no net left with a marker"
    break
  }
  puts "route repair: round $round, [llength $names] nets routed again first: $names"

  # Take up their wires and route them ahead of the others
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route repair: no net $name in the design"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set options [list -output_drc $report -droute_end_iter 64 -verbose 1]
  if {[info exists ::env(ROUTE_REPAIR_PRIORITY)] && $::env(ROUTE_REPAIR_PRIORITY) ne ""} {
    lappend options {*}$::env(ROUTE_REPAIR_PRIORITY) $names
  }
  detailed_route {*}$options
}
