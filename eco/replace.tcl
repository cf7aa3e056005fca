# Banned cell replacement

source $::env(ECO_DIR)/load.tcl
eco_load $::env(ECO_IN_DB)
eco_read_spef $::env(ECO_FROZEN_SPEF)
set block [ord::get_db_block]
set banned [eco_banned]

# SLVT families that the kit offers at unit drive keep SLVT, the speed that the path was given it for,
# at their smallest unit size. Only the driver ahead sees more load, 1.3 to 3 times the pin capacitance.
set unit_drive {
  INV INVx1 NAND2 NAND2x1 NOR2 NOR2x1 NAND3 NAND3x1 NOR3 NOR3x1
  AOI21 AOI21x1 OAI21 OAI21x1 OAI22 OAI22x1 XOR2 XOR2x1 XNOR2 XNOR2x1
}

# The other SLVT families exist only below unit drive (A2O1A1I, MAJI, NAND4, NAND5, OAI211, OAI32 and the
# rest). They take the LVT cell of the same name and size, whose LEF has the same outline, pins and
# obstructions, so the cell keeps its place and its wires and loses only the speed of its threshold.
set same_size_flavour L

# Four-input AND-OR-invert cells are split into an AOI21x1 and one two-input gate, both of the original
# flavour. The AOI21 takes the inputs with the least slack, which so pass one stage as before, and the
# two-input gate takes the others. AO22 or AO211 with an inverter would put three stages on every input.
# AOI21x1 is the smallest AOI21 that neither list bars, and AND2x2 and OR2x2 are the kit's smallest.
#   AOI22   !(A1 A2 + B1 B2)  = AOI21(late pair, AND2(early pair))
#   AOI211  !(A1 A2 + B + C)  = AOI21(A1, A2, OR2(B, C)), since the pair cannot be split
#   AOI31   !(A1 A2 A3 + B)   = AOI21(latest A, AND2(two earliest A), B)
set split_helper {AOI22 AND2x2 AOI211 OR2x2 AOI31 AND2x2}

# Gather the banned cells with the setup slack of each input
set plan {}
foreach master [lsort [dict keys $banned]] {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    set slacks [dict create]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set slack [get_property $pin slack_max]
      dict set slacks [get_property $pin lib_pin_name] [expr {$slack eq "INF" ? 1e9 : $slack}]
    }
    lappend plan [list [sta::sta_to_db_inst $cell] $master $slacks]
  }
}
puts "eco: [llength $plan] banned cells to replace"

# Find an allowed master by name, or stop
proc allowed_master {name} {
  global banned
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
    error "eco: the kit has no $name"
  }
  if {[dict exists $banned $name]} {
    error "eco: $name is banned itself"
  }
  return $master
}

# Input pins in order of rising slack
proc by_slack {slacks pins} {
  return [lsort -command [list apply {{slacks a b} {
    expr {[dict get $slacks $a] < [dict get $slacks $b] ? -1 : [dict get $slacks $a] > [dict get $slacks $b]}
  }} $slacks] $pins]
}

# Replace one cell by an AOI21 and a helper gate, the AOI21 under the original name
set added 0
proc split_cell {inst family flavour slacks} {
  global block split_helper added
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
  }

  # Wire the AOI21 inputs A1, A2 and B, and the helper's A and B, from the original pins
  switch $family {
    AOI22 {
      lassign [by_slack $slacks {A1 A2 B1 B2}] late
      set pairs [expr {$late in {A1 A2} ? {{A1 A2} {B1 B2}} : {{B1 B2} {A1 A2}}}]
      lassign $pairs direct other
      set main [list A1 [lindex $direct 0] A2 [lindex $direct 1] B helper]
      set helper [list A [lindex $other 0] B [lindex $other 1]]
    }
    AOI211 {
      set main {A1 A1 A2 A2 B helper}
      set helper {A B B C}
    }
    AOI31 {
      lassign [by_slack $slacks {A1 A2 A3}] latest early1 early2
      set main [list A1 $latest A2 helper B B]
      set helper [list A $early1 B $early2]
    }
    default {
      error "eco: no split for $family"
    }
  }
  set main_master [allowed_master AOI21x1_ASAP7_75t_$flavour]
  set helper_master [allowed_master [dict get $split_helper $family]_ASAP7_75t_$flavour]

  # Build the two cells where the original stood; legalization finds the helper a place nearby
  odb::dbInst_destroy $inst
  incr added
  set helper_name "kit_update_cell_$added"
  set link [odb::dbNet_create $block "kit_update_net_$added"]
  set new_main [odb::dbInst_create $block $main_master $name]
  set new_helper [odb::dbInst_create $block $helper_master $helper_name]
  foreach {pin from} $main {
    [$new_main findITerm $pin] connect [expr {$from eq "helper" ? $link : [dict get $nets $from]}]
  }
  foreach {pin from} $helper {
    [$new_helper findITerm $pin] connect [dict get $nets $from]
  }
  [$new_main findITerm Y] connect [dict get $nets Y]
  [$new_helper findITerm Y] connect $link
  $new_main setOrient $orient
  $new_main setLocation $x $y
  $new_main setPlacementStatus PLACED
  $new_helper setOrient $orient
  $new_helper setLocation $x $y
  $new_helper setPlacementStatus PLACED
  return $helper_name
}

# Swap a master and keep the cell's lower left corner, which a mirrored cell would otherwise move
proc swap_in_place {inst master} {
  lassign [$inst getLocation] x y
  $inst swapMaster $master
  $inst setLocation $x $y
}

# Take the fill out, so that the new and larger cells find room
remove_fillers

# Replace each banned cell
set report [open $::env(ECO_OUT_REPORT) w]
set touched {}
set helpers {}
set swapped 0
set split 0
foreach item $plan {
  lassign $item inst master slacks
  set name [$inst getName]
  if {![regexp {^(\w+?)x(p?[0-9]+\w*)_ASAP7_75t_(\w+)$} $master -> family drive flavour]} {
    error "eco: cannot read the family of $master"
  }
  if {[dict get $banned $master] eq "aoi_four_input"} {
    if {![dict exists $split_helper $family]} {
      error "eco: no split for $master"
    }
    set helper [split_cell $inst $family $flavour $slacks]
    puts $report "replace: $name $master split AOI21x1_ASAP7_75t_$flavour [dict get $split_helper $family]_ASAP7_75t_$flavour $helper"
    lappend touched $name
    lappend helpers $helper
    incr split
  } elseif {[dict exists $unit_drive $family]} {
    set target [dict get $unit_drive $family]_ASAP7_75t_$flavour
    swap_in_place $inst [allowed_master $target]
    puts $report "replace: $name $master unit_drive $target"
    lappend touched $name
    incr swapped
  } else {
    set target ${family}x${drive}_ASAP7_75t_$same_size_flavour
    swap_in_place $inst [allowed_master $target]
    puts $report "replace: $name $master same_size $target"
    lappend touched $name
    incr swapped
  }
}
global_connect
puts $report "replace: $swapped swapped, $split split, $added cells added"
close $report
puts "eco: $swapped swapped, $split split, $added cells added"

# Keep the changed cells and their nets for legalization and routing. Of the replaced cells only
# those that now overlap a neighbour may move, so that the others keep their frozen places.
set cells [concat $touched $helpers]
set overlapping [eco_overlapping $touched $helpers]
puts "eco: [llength $overlapping] of the [llength $touched] replaced cells overlap a neighbour"
eco_write_list $::env(ECO_OUT_CELLS) $cells
eco_write_list $::env(ECO_OUT_MOVABLE) [concat $overlapping $helpers]
eco_write_list $::env(ECO_OUT_NETS) [eco_cell_nets $cells]
write_db $::env(ECO_OUT_DB)
