# Macro placement

source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find each macro by master and instance path
set placed {}
foreach entry $floorplan_macros {
  lassign $entry master path x y orient
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string map {\\ ""} [$inst getName]] eq $path} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro placement: [llength $found] instances of $master named $path"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  lappend placed $inst
  lassign [$inst getLocation] placed_x placed_y
  puts [format "macro %-55s %-20s %9.3f %9.3f %s" $path $master \
    [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}] [$inst getOrient]]
}

# Stop on a macro that the plan leaves out
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0} {
    error "macro placement: [$inst getName] ([[$inst getMaster] getName]) is not in the floorplan"
  }
}

puts "macro placement: [llength $placed] macros"
