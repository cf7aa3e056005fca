# Byte FIFO read sides in their bands' east gaps

# The tall outline's output arbiter stands at the middle of the east edge, and global placement draws the outer
# lanes' FIFO read pointers towards it, out of their bands. The pointers drive the macro's read port, whose pins
# face the gap, so after global placement each lane's read-side pointers that stand outside its gap are moved to
# the nearest point inside it, and detailed placement legalizes them there. A placement region would also push
# the gap's write side and snapshot logic out, which the band check refuses.
uplevel #0 [list source $::env(FLOORPLAN_PLAN)]

proc east_gap_guide {} {
  set channel 4.0
  set members {read_pointer* read_gray* u_write_pointer_sync.*}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach band $::floorplan_bands {
    lassign $band name bottom top
    set lane [string range $name 4 end]
    set prefix "gen_lanes\\\[$lane\\\].u_lane"
    set snapshot [$block findInst "$prefix.u_snapshot.u_store.u_macro"]
    set fifo [$block findInst "$prefix.u_byte_fifo.u_buffer.u_macro"]
    if {$snapshot eq "NULL" || $fifo eq "NULL"} {
      error "east gap guide: band $name has no snapshot and byte FIFO"
    }

    # Gap between the snapshot's channel and the FIFO
    set left [expr {[[$snapshot getBBox] xMax] + round($channel * $dbu)}]
    set right [[$fifo getBBox] xMin]
    set low [expr {round($bottom * $dbu)}]
    set high [expr {round($top * $dbu)}]

    # Read pointer, its Gray copy and the write pointer's synchronizer
    set count 0
    set moved 0
    foreach inst [$block getInsts] {
      set instance [string map {\\ {}} [$inst getName]]
      set member 0
      foreach pattern $members {
        if {[string match "gen_lanes\\\[$lane\\\].u_lane.u_byte_fifo.$pattern" $instance]} {
          set member 1
          break
        }
      }
      if {!$member} {
        continue
      }
      incr count
      set box [$inst getBBox]
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      set x [expr {min(max([$box xMin], $left), $right - $width)}]
      set y [expr {min(max([$box yMin], $low), $high - 2 * $height)}]
      if {$x != [$box xMin] || $y != [$box yMin]} {
        $inst setLocation $x $y
        incr moved
      }
    }
    if {$count == 0} {
      error "east gap guide: no read-side flop of lane $lane"
    }
    puts [format "east gap guide: %s, %d of %d read-side flops moved into %.2f to %.2f um" $name $moved $count \
      [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
  }
}
