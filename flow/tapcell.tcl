# Tap and endcap cells

source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cut the rows out of the pin channels, so that no cell, tap or endcap stands there
set cut 0
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_top [expr {$row_y + [$site getHeight]}]
  set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
  set pieces [list [list $row_x $row_end]]
  foreach box $floorplan_channels {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    if {$row_y >= $y2 || $row_top <= $y1} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece start end
      if {$end <= $x1 || $start >= $x2} {
        lappend kept $piece
        continue
      }
      set left_end [expr {$row_x + (($x1 - $row_x) / $site_width) * $site_width}]
      set right_start [expr {$row_x + (($x2 - $row_x + $site_width - 1) / $site_width) * $site_width}]
      if {$left_end > $start} {
        lappend kept [list $start $left_end]
      }
      if {$right_start < $end} {
        lappend kept [list $right_start $end]
      }
    }
    set pieces $kept
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list $row_x $row_end]} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set direction [$row getDirection]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece start end
    odb::dbRow_create $block ${name}_$index $site $start $row_y $orient $direction \
      [expr {($end - $start) / $site_width}] $spacing
    incr index
  }
  incr cut
}
puts "tapcell: $cut rows cut at the pin channels"

# Place taps and endcaps, and cut the rows round the macros
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Block the channels and the macro keep-outs for the global placer, which does not go by rows.
# They hold no rows after the cuts above, so no tap or endcap lies under them.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set boxes {}
foreach box $floorplan_channels {
  lappend boxes [lmap value $box {expr {round($value * $dbu)}}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
set core [$block getCoreArea]
foreach box $boxes {
  lassign $box x1 y1 x2 y2
  odb::dbBlockage_create $block [expr {max($x1, [$core xMin])}] [expr {max($y1, [$core yMin])}] \
    [expr {min($x2, [$core xMax])}] [expr {min($y2, [$core yMax])}]
}
puts "tapcell: [llength $boxes] placement blockages over channels and keep-outs"
