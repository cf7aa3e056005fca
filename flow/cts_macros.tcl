# Macro clock pins on the built tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Latest arrival at the slow corner, averaged over pins
proc mean_arrival {pins} {
  set times [lmap pin $pins {get_property $pin arrival_max_rise}]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Centre of a pin in microns
proc pin_centre {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

# Walk each clock's free tree, the buffers and inverters that no clock gate precedes, and note each
# cell's depth and the depth of the net that it drives
set depth [dict create]
set nets_at [dict create]
set detached_nets [lsort -unique [lmap entry $::macro_clock_pins {lindex $entry 1}]]
foreach source_net $detached_nets {
  set clock [lindex [lsearch -inline -index 1 $::macro_clock_pins $source_net] 2]
  set front [list [list [get_nets $source_net] 0]]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item net level
      set drives_cells 0
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          dict set depth [get_full_name $cell] [expr {$level + 1}]
          lappend next [list [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] [expr {$level + 1}]]
          set drives_cells 1
        }
      }
      if {$drives_cells} {
        dict lappend nets_at $clock,$level [get_full_name $net]
      }
    }
    set front $next
  }
}

# Group the detached clock pins by macro and clock, each with the pin that goes back on the tree, its
# own clock gate's clock input where it has one
set groups [dict create]
set hung_pins [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry pin_name net_name clock hung_name
  set cell_name [get_full_name [get_cells -of_objects [get_pins $pin_name]]]
  dict lappend groups [list $cell_name $clock] $pin_name
  dict lappend hung_pins [list $cell_name $clock] $hung_name
}
set detached [lmap entry $::macro_clock_pins {lindex $entry 0}]

# Keep the macro pins' edges as sharp as the registers' at the slow corner, which leaves the
# typical corner well inside sign-off's 60 ps
set max_slew 40.0

# Hang each group behind a buffer of its own at the depth of the leaf buffers that clock the flops
# it talks to. Its parent is the net at the level above that lies nearest the macro, or the leaves'
# own parent if that serves better, and its size brings the macro pin nearest the flops' mean arrival.
set index 0
set report {}
dict for {key pin_names} $groups {
  lassign $key cell_name clock
  set cell [get_cells $cell_name]
  set pins [get_pins $pin_names]
  set hung [get_pins [dict get $hung_pins $key]]

  # Find the registers of this clock that feed the macro or take its data
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_full_name $pin] ni $detached} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set clock_pins {}
  set leaves [dict create]
  foreach neighbour [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
    [get_fanout -from $outputs -endpoints_only -only_cells]] {
    if {[get_full_name $neighbour] eq "" || ![get_property $neighbour is_sequential] \
      || [get_property $neighbour is_memory] || [string match ICG* [get_property $neighbour ref_name]]} {
      continue
    }
    set clock_pin [get_pins -of_objects $neighbour -filter "is_register_clock==1"]
    if {[llength $clock_pin] != 1 || $clock ni [lmap found [get_property $clock_pin clocks] {get_name $found}]} {
      continue
    }
    if {$clock_pin in $clock_pins} {
      continue
    }
    lappend clock_pins $clock_pin
    set leaf [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]]
    if {[dict exists $depth $leaf]} {
      dict incr leaves $leaf
    }
  }
  if {![dict size $leaves]} {
    error "clock tree: $cell_name talks to no register on a free branch of $clock"
  }
  set target [mean_arrival $clock_pins]

  # Take the leaf buffer that clocks most of them
  set leaf_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set leaf [get_cells $leaf_name]
  set leaf_parent [get_full_name [get_nets -of_objects [get_pins -of_objects $leaf -filter "direction == input"]]]
  set leaf_master [get_property $leaf ref_name]
  set level [expr {[dict get $depth $leaf_name] - 1}]

  # Place the buffer just outside the pin channel, on the side that the pins face
  lassign [pin_centre [lindex $pins 0]] pin_x pin_y
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set side [expr {$pin_x * 1000 < ([$box xMin] + [$box xMax]) / 2.0 ? -1 : 1}]
  set x [expr {$pin_x + $side * 5.0}]

  # Take the nets of the parent level nearest the buffer, and those of the level above, whose
  # shorter path makes up for a long wire to a macro far from its flops. A macro behind its own clock
  # gate looks one level higher as well, to make up for the gate's delay.
  set parents [list $leaf_parent]
  set ups [expr {$hung eq $pins ? {0 1} : {0 1 2}}]
  foreach up $ups {
    if {![dict exists $nets_at $clock,[expr {$level - $up}]]} {
      continue
    }
    set ranked {}
    foreach net_name [dict get $nets_at $clock,[expr {$level - $up}]] {
      set near 1e9
      foreach pin [get_pins -of_objects [get_nets $net_name]] {
        lassign [pin_centre $pin] px py
        set near [expr {min($near, abs($px - $x) + abs($py - $pin_y))}]
      }
      lappend ranked [list $near $net_name]
    }
    foreach item [lrange [lsort -real -index 0 $ranked] 0 1] {
      if {[lindex $item 1] ni $parents} {
        lappend parents [lindex $item 1]
      }
    }
  }

  # Put each clock gate beside its macro pin, so that the gated net stays short
  foreach pin $pins hung_pin $hung {
    if {$hung_pin ne $pin} {
      lassign [pin_centre $pin] gate_x gate_y
      [sta::sta_to_db_inst [get_cells -of_objects $hung_pin]] setLocation \
        [expr {round(($gate_x + $side * 2.0) * $dbu)}] [expr {round($gate_y * $dbu)}]
    }
  }

  # Insert the buffer, then try each parent and size
  foreach pin $hung {
    connect_pin $leaf_parent $pin
  }
  set buffer [insert_buffer -buffer_cell $leaf_master -load_pins $hung -location [list $x $pin_y] \
    -buffer_name clkbuf_macro_$index -net_name clknet_macro_$index]
  set buffer_input [get_pins -of_objects $buffer -filter "direction == input"]
  set family [expr {[string match INV* $leaf_master] ? "INVx*" : "BUFx*"}]
  set flavour [lindex [split $leaf_master _] end]
  set masters [lmap candidate [get_lib_cells */${family}_ASAP7_75t_$flavour] {get_name $candidate}]
  set best ""
  set current $leaf_parent
  foreach parent $parents {
    disconnect_pin $current $buffer_input
    connect_pin $parent $buffer_input
    set current $parent
    estimate_parasitics -placement
    foreach master $masters {
      if {[regexp {xp|x1p} $master]} {
        continue
      }
      replace_cell $buffer $master
      set gap [expr {[mean_arrival $pins] - $target}]
      set slew [tcl::mathfunc::max {*}[lmap pin $hung {get_property $pin slew_max}]]
      set score [expr {abs($gap) + ($slew > $max_slew ? 1000 + $slew : 0)}]
      if {$best eq "" || $score < [lindex $best 2]} {
        set best [list $parent $master $score]
      }
    }
  }
  lassign $best parent master gap
  disconnect_pin $current $buffer_input
  connect_pin $parent $buffer_input
  replace_cell $buffer $master
  set_dont_touch $buffer
  lappend report [list $buffer $cell_name $clock $pins $clock_pins $parent [expr {$parent eq $leaf_parent}]]
  incr index
}

# Legalize the new buffers and report each macro against its registers
detailed_placement
estimate_parasitics -placement
foreach entry $report {
  lassign $entry buffer cell_name clock pins clock_pins parent own
  puts [format "clock tree: %-56s %-8s %-20s on %-24s %4d registers, %+6.1f ps from their mean, slew %.1f ps" \
    $cell_name $clock [get_property $buffer ref_name] [expr {$own ? "the leaves' parent" : $parent}] \
    [llength $clock_pins] [expr {[mean_arrival $pins] - [mean_arrival $clock_pins]}] \
    [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max}]]]
}
