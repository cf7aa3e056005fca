# Session set-up of the ECO

source $::env(FLOW_DIR)/shift_mode.tcl
source $::env(FLOW_DIR)/slack_table.tcl

# Read both corners' libraries, a database and the functional constraints behind the built tree
proc eco_load {database} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
  read_db $database

  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]

  # Take wire estimates from the updated layer RC
  source $::env(KIT_UPDATE_DIR)/layer_rc.tcl

  # Route on the flow's layers with the platform's global route adjustment
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

  # Bar the banned cells and the flow's own list from every repair
  set barred [get_lib_cells -quiet [dict keys [eco_banned]]]
  set_dont_use [concat $barred [get_lib_cells -quiet $::env(FLOW_DONT_USE)]]
}

# Masters of the kit update's banned list, with their rule
proc eco_banned {} {
  set banned [dict create]
  set file [open $::env(KIT_UPDATE_DIR)/banned_cells.txt]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 2} {
      error "eco: banned list line '$line' is not 'MASTER RULE'"
    }
    dict set banned {*}$line
  }
  close $file
  if {[dict size $banned] == 0} {
    error "eco: the banned list is empty"
  }
  return $banned
}

# Read one extraction into every scene, since one read serves only the first at hold
proc eco_read_spef {spef} {
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    read_spef -corner $scene $spef
  }
}

# Placement status of every instance, to lock the unchanged ones around legalization
proc eco_lock_except {names} {
  set movable [dict create]
  foreach name $names {
    dict set movable $name 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Instances by name with their master, lower left corner and orientation, to find what a step changed
proc eco_cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Names of the cells that are new, resized or moved since an earlier state
proc eco_changed_cells {before} {
  set changed {}
  dict for {name now} [eco_cell_state] {
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      lappend changed $name
    }
  }
  return $changed
}

# Items of the first list that the second lacks
proc eco_not_in {items others} {
  set known [dict create]
  foreach item $others {
    dict set known $item 1
  }
  set left {}
  foreach item $items {
    if {![dict exists $known $item]} {
      lappend left $item
    }
  }
  return $left
}

# Signal nets of a list of cells
proc eco_cell_nets {names} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict keys $nets]
}

# Pins of every signal net, to find the nets that a step joined or split
proc eco_net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $pins
}

# Take the wires off nets whose pins changed or moved, so that the router routes them anew
proc eco_destroy_wires {net_names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Write a list, one item a line
proc eco_write_list {path items} {
  set file [open $path w]
  foreach item $items {
    puts $file $item
  }
  close $file
}

proc eco_read_list {path} {
  set file [open $path]
  set items [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
  return $items
}

# Cells of a list whose outline overlaps another placed cell in its row, ignoring some cells
proc eco_overlapping {names ignored} {
  set block [ord::get_db_block]
  set skip [dict create]
  foreach name $ignored {
    dict set skip $name 1
  }
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || ![string match CORE* [[$inst getMaster] getType]] || [dict exists $skip [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set overlapping {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    foreach other [dict get $rows [$box yMin]] {
      lassign $other x1 x2 other_name
      if {$other_name ne $name && $x1 < [$box xMax] && $x2 > [$box xMin]} {
        lappend overlapping $name
        break
      }
    }
  }
  return $overlapping
}
