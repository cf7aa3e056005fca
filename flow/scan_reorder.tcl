# Scan chain order by clock leaf

# Reorder each chain after the tree is built, so that its flops follow one another leaf by leaf. A hop
# between two leaves sees their skew, which the hold repair pays for in buffers even in functional mode,
# because the scan input's hold check has no condition on the scan enable. Each chain keeps its flops,
# its first and its last, so the ports, the chain lengths and the inversion at scan_out stay as stitched.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc reorder_length {order} {
  set total 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    lassign [[lindex $order $index] getLocation] x1 y1
    lassign [[lindex $order [expr {$index - 1}]] getLocation] x2 y2
    incr total [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  }
  return $total
}

proc reorder_qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Take the nearest of a list of {x y item} entries to a point
proc reorder_nearest {entries x y} {
  set best 0
  set best_distance {}
  set index 0
  foreach entry $entries {
    set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Read the stitched chains
set by_name [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set by_name [string map {\\ {}} [$inst getName]] $inst
  }
}
set chains [dict create]
set handle [open $::env(SCAN_CHAIN_FILE)]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line chain position clock inverted name
  if {![dict exists $by_name $name]} {
    error "scan reorder: chain $chain position $position names $name, which is not a scan flop"
  }
  dict lappend chains $chain [list $clock [dict get $by_name $name]]
}
close $handle

# Group each chain's inner flops by leaf
set crossings_before 0
set crossings_after 0
set length_before 0
set length_after 0
set orders [dict create]
dict for {chain entries} $chains {
  set members [lmap entry $entries {lindex $entry 1}]
  set leaf_of [dict create]
  foreach inst $members {
    dict set leaf_of $inst [[[$inst findITerm CLK] getNet] getName]
  }
  for {set index 1} {$index < [llength $members]} {incr index} {
    if {[dict get $leaf_of [lindex $members $index]] ne [dict get $leaf_of [lindex $members [expr {$index - 1}]]]} {
      incr crossings_before
    }
  }
  incr length_before [reorder_length $members]
  set groups [dict create]
  foreach inst [lrange $members 1 end-1] {
    lassign [$inst getLocation] x y
    dict lappend groups [dict get $leaf_of $inst] [list $x $y $inst]
  }
  set leaves {}
  dict for {leaf flops} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      incr sum_x [lindex $flop 0]
      incr sum_y [lindex $flop 1]
    }
    lappend leaves [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}] $leaf]
  }
  # Walk from the first flop to the nearest leaf, through its flops nearest first, then on to the next leaf
  set order [list [lindex $members 0]]
  lassign [[lindex $members 0] getLocation] x y
  while {[llength $leaves]} {
    set index [reorder_nearest $leaves $x $y]
    set flops [dict get $groups [lindex [lindex $leaves $index] 2]]
    set leaves [lreplace $leaves $index $index]
    while {[llength $flops]} {
      set next [reorder_nearest $flops $x $y]
      lassign [lindex $flops $next] x y inst
      lappend order $inst
      set flops [lreplace $flops $next $next]
    }
  }
  lappend order [lindex $members end]
  if {[llength $order] != [llength $members]} {
    error "scan reorder: chain $chain has [llength $members] flops but [llength $order] after ordering"
  }
  incr length_after [reorder_length $order]
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[dict get $leaf_of [lindex $order $index]] ne [dict get $leaf_of [lindex $order [expr {$index - 1}]]]} {
      incr crossings_after
    }
  }
  dict set orders $chain [list [lindex [lindex $entries 0] 0] $order]
}

# Stitch QN to SI in the new order, and note the buffers that fed a scan input before
set old_drivers {}
dict for {chain entry} $orders {
  lassign $entry clock order
  for {set index 1} {$index < [llength $order]} {incr index} {
    set si [[lindex $order $index] findITerm SI]
    set old [$si getNet]
    $si disconnect
    if {$old ne "NULL"} {
      lappend old_drivers $old
    }
    $si connect [reorder_qn_net [lindex $order [expr {$index - 1}]]]
  }
}

# Remove the buffers left driving nothing
set removed 0
while {[llength $old_drivers]} {
  set net [lindex $old_drivers 0]
  set old_drivers [lrange $old_drivers 1 end]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend old_drivers [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr removed
}

# Write the chains again in their new order
set handle [open $::env(SCAN_CHAIN_FILE) w]
puts $handle "# chain position clock stored_inverted instance (netlist name, without escapes)"
dict for {chain entry} $orders {
  lassign $entry clock order
  set position 0
  foreach inst $order {
    puts $handle "$chain $position $clock [expr {$position % 2}] [string map {\\ {}} [$inst getName]]"
    incr position
  }
}
close $handle
puts [format "scan reorder: %d chains, hops between leaves %d before and %d after, hop length %.0f um before and %.0f um after" \
  [dict size $orders] $crossings_before $crossings_after [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]
puts "scan reorder: $removed buffers left driving nothing removed"
