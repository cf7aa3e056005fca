# Spare cells for metal-only changes

# A group of spare cells stands in every tile of the standard-cell area, and in smaller tiles over each
# lane's motion binarizer and configuration, where the motion syntax lives. The scheme is generic: no
# end is given slack for any change. Each group has one tie cell that holds every spare input low.
#
# spare_flops, before the scan stitch: one scan flop a group, its clock on core_clk and its scan enable on
# scan_en, left free, so that the stitch puts it in its region's chain and the tree builder hangs it on an
# ungated leaf.
# spare_gates, after global placement: the group's gates, inputs tied, outputs open, dont_touch.
#
# Names: spare_<region>_<group>_<role>, region "core" for the general tiles and "laneN" for the dense ones.

namespace eval spare {
  variable tile_um 20.0
  variable lane_tile_um 10.0
  variable lanes 4
  # the share of a lane's binarizer and configuration registers that its dense tiles cover, cut evenly
  # from both ends in x and in y
  variable lane_span 0.8
  variable macro_halo_um 1.08
  variable flop_master SDFHx1_ASAP7_75t_R
  variable tie_master TIELOx1_ASAP7_75t_R
  # role, master, input pins
  variable gates {
    {inv0  INVx1_ASAP7_75t_R   {A}}
    {inv1  INVx1_ASAP7_75t_R   {A}}
    {nand2 NAND2x1_ASAP7_75t_R {A B}}
    {nor2  NOR2x1_ASAP7_75t_R  {A B}}
    {aoi21 AOI21x1_ASAP7_75t_R {A1 A2 B}}
    {oai21 OAI21x1_ASAP7_75t_R {A1 A2 B}}
    {xor2  XOR2x1_ASAP7_75t_R  {A B}}
    {buf0  BUFx2_ASAP7_75t_R   {A}}
    {buf1  BUFx2_ASAP7_75t_R   {A}}
  }
}

proc spare::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  return $master
}

proc spare::tiles_file {} {
  return [file join $::env(RESULTS_DIR) spare_tiles.txt]
}

# Macro outlines with their halo, in database units
proc spare::macro_boxes {} {
  set block [ord::get_db_block]
  set halo [expr {round($spare::macro_halo_um * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

proc spare::free {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# The free point of a tile nearest its center, on a grid of five by five, or nothing
proc spare::tile_point {x0 y0 x1 y1 boxes} {
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]
  set best {}
  set best_distance {}
  for {set i 0} {$i < 5} {incr i} {
    for {set j 0} {$j < 5} {incr j} {
      set x [expr {$x0 + ($x1 - $x0) * (2 * $i + 1) / 10}]
      set y [expr {$y0 + ($y1 - $y0) * (2 * $j + 1) / 10}]
      if {![spare::free $x $y $boxes]} {
        continue
      }
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  return $best
}

# Points of the tiles over a box, each tile size um or a little less so that they fit evenly
proc spare::tile_points {x0 y0 x1 y1 size boxes} {
  set columns [expr {max(1, round(double($x1 - $x0) / $size))}]
  set rows [expr {max(1, round(double($y1 - $y0) / $size))}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set tx0 [expr {$x0 + ($x1 - $x0) * $column / $columns}]
      set tx1 [expr {$x0 + ($x1 - $x0) * ($column + 1) / $columns}]
      set ty0 [expr {$y0 + ($y1 - $y0) * $row / $rows}]
      set ty1 [expr {$y0 + ($y1 - $y0) * ($row + 1) / $rows}]
      set point [spare::tile_point $tx0 $ty0 $tx1 $ty1 $boxes]
      if {$point ne ""} {
        lappend points $point
      }
    }
  }
  return $points
}

# The box that holds the middle lane_span of a lane's binarizer and configuration registers
proc spare::lane_box {lane} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    # the database escapes the brackets of a flattened name
    if {![regexp {^gen_lanes\\?\[(\d+)\\?\]\.u_lane\.u_(?:binarizer|config)\.} [$inst getName] -> owner]
        || $owner != $lane} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] < 10} {
    error "spare cells: lane $lane has [llength $xs] binarizer and configuration registers"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set cut [expr {int([llength $xs] * (1 - $spare::lane_span) / 2)}]
  set last [expr {[llength $xs] - 1 - $cut}]
  return [list [lindex $xs $cut] [lindex $ys $cut] [lindex $xs $last] [lindex $ys $last] [llength $xs]]
}

# Snap a point to the nearest row and site
proc spare::snap {x y} {
  set block [ord::get_db_block]
  set best {}
  set best_distance {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set site [[$row getSite] getWidth]
      set sx [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
      set best [list $sx [$box yMin] [$row getOrient]]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spare cells: no row under ($x, $y)"
  }
  return $best
}

proc spare::place {inst x y} {
  lassign [spare::snap $x $y] sx sy orient
  $inst setOrient $orient
  $inst setLocation $sx $sy
  $inst setPlacementStatus PLACED
}

# Decide the tiles and create each group's flop and tie cell
proc spare_flops {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [spare::macro_boxes]
  set core [$block getCoreArea]

  # General tiles over the whole core
  set groups {}
  set size [expr {round($spare::tile_um * $dbu)}]
  foreach point [spare::tile_points [$core xMin] [$core yMin] [$core xMax] [$core yMax] $size $boxes] {
    lappend groups [list core {*}$point]
  }
  set general [llength $groups]

  # Dense tiles over each lane's binarizer and configuration
  set size [expr {round($spare::lane_tile_um * $dbu)}]
  for {set lane 0} {$lane < $spare::lanes} {incr lane} {
    lassign [spare::lane_box $lane] x0 y0 x1 y1 registers
    set points [spare::tile_points $x0 $y0 $x1 $y1 $size $boxes]
    puts [format "spare cells: lane %d binarizer and configuration, %d registers, box (%.2f %.2f) (%.2f %.2f) um, %d tiles" \
      $lane $registers [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] \
      [expr {double($y1) / $dbu}] [llength $points]]
    foreach point $points {
      lappend groups [list lane$lane {*}$point]
    }
  }

  # Flop and tie cell of each group
  set clock [[$block findBTerm core_clk] getNet]
  if {$clock eq "NULL"} {
    error "spare cells: core_clk drives nothing"
  }
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$scan_enable eq "NULL"} {
    error "spare cells: scan_en drives nothing"
  }
  set flop [spare::master $spare::flop_master]
  set tie [spare::master $spare::tie_master]
  set file [open [spare::tiles_file] w]
  set index 0
  foreach group $groups {
    lassign $group region x y
    set prefix [format "spare_%s_%03d" $region $index]
    set tie_inst [odb::dbInst_create $block $tie ${prefix}_tie]
    spare::place $tie_inst $x $y
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    [$tie_inst findITerm L] connect $tie_net
    $tie_inst setDoNotTouch 1
    set flop_inst [odb::dbInst_create $block $flop ${prefix}_ff]
    spare::place $flop_inst $x $y
    [$flop_inst findITerm D] connect $tie_net
    [$flop_inst findITerm CLK] connect $clock
    [$flop_inst findITerm SE] connect $scan_enable
    puts $file "$prefix $x $y"
    incr index
  }
  close $file
  global_connect
  puts "spare cells: $index groups ($general general, [expr {$index - $general}] over the lanes), one flop and one tie cell each"
}

# Create each group's gates at its tile, inputs on the group's tie net, outputs open
proc spare_gates {} {
  set block [ord::get_db_block]
  set path [spare::tiles_file]
  if {![file exists $path]} {
    error "spare cells: no $path; the flops' step writes it"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set count 0
  foreach line $lines {
    lassign $line prefix x y
    set tie_net [$block findNet ${prefix}_low]
    if {$tie_net eq "NULL"} {
      error "spare cells: no tie net ${prefix}_low"
    }
    foreach gate $spare::gates {
      lassign $gate role name pins
      set inst [odb::dbInst_create $block [spare::master $name] ${prefix}_$role]
      spare::place $inst $x $y
      foreach pin $pins {
        [$inst findITerm $pin] connect $tie_net
      }
      $inst setDoNotTouch 1
      incr count
    }
    $tie_net setDoNotTouch 1
  }
  global_connect
  puts "spare cells: $count gates in [llength $lines] groups, dont_touch"
}
