# Lane fences for global placement

# The cells of each lane's coding core are fenced into its band while the global placer runs, so that the
# four lanes stay in their bands north to south. The west gap and the east strip stay outside every fence,
# for the lanes' queues and FIFOs and the shared logic. The fences are removed after global placement, so
# that the buffers of repair and the tree may stand anywhere.

# The flow sources hooks inside a procedure, so the plan is read at the global level
uplevel #0 [list source $::env(FLOORPLAN_PLAN)]
namespace eval lane_fences {}

# Band within the fence span, in database units
proc lane_fences::box {bottom top} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $::floorplan_fence_span left right
  return [lmap value [list $left $bottom $right $top] {expr {round($value * $dbu)}}]
}

proc lane_fences_create {} {
  set block [ord::get_db_block]
  set path $::env(LANE_GROUPS_FILE)
  if {![file exists $path]} {
    error "lane fences: no $path"
  }

  # Instances by their netlist name
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }

  # A region and a group a lane, over its band less the shared boxes
  foreach band $::floorplan_bands {
    lassign $band name bottom top
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lane_fences::box $bottom $top]
    odb::dbGroup_create $region $name
  }

  # Members from the lane list of the synthesized netlist
  set file [open $path]
  set members [dict create]
  set missing 0
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line]} {
      continue
    }
    lassign $line name lane
    if {![dict exists $by_name $name]} {
      incr missing
      continue
    }
    [$block findGroup $lane] addInst [dict get $by_name $name]
    dict incr members $lane
  }
  close $file
  if {$missing} {
    puts "lane fences: $missing listed cells are no longer in the design"
  }
  foreach band $::floorplan_bands {
    set name [lindex $band 0]
    puts [format "lane fences: %s, %d cells" $name [dict get $members $name]]
  }
}

# Put cells made since the fences, such as the spare flops, into the fence that holds them
proc lane_fences_adopt {pattern} {
  set block [ord::get_db_block]
  set adopted 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          [$block findGroup [$region getName]] addInst $inst
          incr adopted
          break
        }
      }
      if {[$inst getGroup] ne "NULL"} {
        break
      }
    }
  }
  puts "lane fences: $adopted cells matching $pattern joined the fence that holds them"
}

proc lane_fences_remove {} {
  set block [ord::get_db_block]
  set removed 0
  foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
    incr removed
  }
  puts "lane fences: $removed fences removed"
}
