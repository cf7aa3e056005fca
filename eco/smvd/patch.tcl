# Netlist patch of the symmetric-MVD change on the routed database

source $::env(ECO_DIR)/load.tcl
eco_load $::env(SMVD_IN_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set start [eco_cell_state]
set start_nets [eco_net_pins]

set file [open $::env(SMVD_PATCH)]
set patch [eval [read $file]]
close $file

# Instance names as the database holds them, with the brackets of hierarchical names escaped
proc odb_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  return [string map {"\[" "\\\[" "\]" "\\\]"} $name]
}

# Take the fill out, so that legalization finds room for the new cells
remove_fillers

# Remove the base cells that only the replaced cones used
set removed {}
foreach name [dict get $patch remove] {
  set name [odb_name $name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "smvd patch: no instance $name to remove"
  }
  odb::dbInst_destroy $inst
  lappend removed $name
}

# Make the new nets
foreach name [dict get $patch nets] {
  if {[$block findNet $name] ne "NULL"} {
    error "smvd patch: net $name exists already"
  }
  odb::dbNet_create $block $name
}

proc patch_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "smvd patch: no net $name"
  }
  return $net
}

# Add the cells of the copied cones. A new register takes the scan twin of its master, since every
# register of the base is on a chain.
set added {}
set registers {}
foreach cell [dict get $patch add] {
  set name [odb_name [dict get $cell name]]
  set master_name [dict get $cell master]
  if {[dict get $cell register]} {
    if {![regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
      error "smvd patch: register $name has master $master_name, which has no scan twin"
    }
    set master_name SDF${edge}x${drive}${flavour}
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "smvd patch: no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "smvd patch: could not create $name"
  }
  dict for {pin net_name} [dict get $cell connections] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "smvd patch: $master_name has no pin $pin"
    }
    $iterm connect [patch_net $net_name]
  }
  lappend added $name
  if {[dict get $cell register]} {
    lappend registers [list $name [odb_name [dict get $cell clock_gate]]]
  }
}

# Move the changed points' pins onto the new cones
foreach change [dict get $patch connect] {
  set inst [$block findInst [odb_name [dict get $change instance]]]
  if {$inst eq "NULL"} {
    error "smvd patch: no instance [dict get $change instance]"
  }
  set iterm [$inst findITerm [dict get $change pin]]
  if {$iterm eq "NULL"} {
    error "smvd patch: [dict get $change instance] has no pin [dict get $change pin]"
  }
  $iterm disconnect
  $iterm connect [patch_net [dict get $change net]]
}

# Drop nets that the removal left without a pin
set dropped 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] || [llength [$net getBTerms]]} {
    continue
  }
  odb::dbNet_destroy $net
  incr dropped
}
puts "smvd patch: [llength $removed] cells removed, [llength $added] added, [llength [dict get $patch connect]] pins moved, $dropped nets dropped"

# Start each new cell at the mean place of the placed cells that it shares nets with, repeated so
# that cells deep in a cone take their places from the cells around them
proc neighbour_places {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst isPlaced]} {
        lappend points [$other_inst getLocation]
      }
    }
  }
  return $points
}

set core [$block getCoreArea]
for {set pass 0} {$pass < 12} {incr pass} {
  foreach name $added {
    set inst [$block findInst $name]
    set points [neighbour_places $inst]
    if {![llength $points]} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set x [expr {min(max(round($x / [llength $points]), [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max(round($y / [llength $points]), [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
foreach name $added {
  if {![[$block findInst $name] isPlaced]} {
    error "smvd patch: $name shares no net with a placed cell"
  }
}

# Leaf nets below a clock gate: follow the gated clock through the tree's buffers to the nets that
# clock registers
proc gate_leaves {gate_name} {
  set block [ord::get_db_block]
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "smvd patch: $gate_name is not a clock gate in the base"
  }
  set leaves {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set flops {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
    if {[llength $flops]} {
      lappend leaves [list $net $flops]
    }
  }
  return $leaves
}

# Hang each new register on the leaf of its own clock gate whose registers lie nearest, and stitch
# it into the chain just ahead of the nearest of them, so that its scan hop stays short and on one
# gated net. Its scan enable comes from the same tree branch as that neighbour's.
set stitched {}
foreach entry $registers {
  lassign $entry name gate_name
  if {$gate_name eq "" || $gate_name eq "null"} {
    error "smvd patch: register $name has no clock gate; an ungated leaf is not allowed"
  }
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best {}
  set best_distance inf
  foreach leaf [gate_leaves $gate_name] {
    lassign $leaf net flops
    foreach flop $flops {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $net $flop]
      }
    }
  }
  if {![llength $best]} {
    error "smvd patch: clock gate $gate_name clocks no scan flop in the base"
  }
  lassign $best leaf_net neighbour
  [$inst findITerm CLK] connect $leaf_net
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set scan_in [[$neighbour findITerm SI] getNet]
  [$inst findITerm SI] connect $scan_in
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "smvd_net_scan_$name"]
    [$inst findITerm QN] connect $output
  }
  [$neighbour findITerm SI] disconnect
  [$neighbour findITerm SI] connect $output
  lappend stitched [list $name $gate_name [$leaf_net getName] [$neighbour getName] [format %.1f [expr {$best_distance / 1000.0}]]]
  puts "smvd patch: $name on [$leaf_net getName] below $gate_name, ahead of [$neighbour getName] ([format %.1f [expr {$best_distance / 1000.0}]] um)"
}

global_connect

# Nets whose pins changed, to be routed again
set nets [dict create]
dict for {name pins} [eco_net_pins] {
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
    dict set nets $name 1
  }
}
foreach name [eco_cell_nets $added] {
  dict set nets $name 1
}
puts "smvd patch: [dict size $nets] nets to route again, [llength $stitched] registers stitched"

eco_write_list $::env(SMVD_OUT_NETS) [lsort [dict keys $nets]]
eco_write_list $::env(SMVD_OUT_ADDED) $added
eco_write_list $::env(SMVD_OUT_REMOVED) $removed
eco_write_list $::env(SMVD_OUT_STITCHED) $stitched
write_db $::env(SMVD_OUT_DB)
