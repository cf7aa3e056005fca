# Scan chain stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_chains 7
set strip_height [expr {round(5.4 * $dbu)}]

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set iterm $next
  }
  return ""
}

# Tell whether a flop's data comes from a flop of another clock within a few cells.
# The synchronizers clear their first stage with a synchronous reset, so a gate stands between.
proc samples_other_clock {inst others} {
  set queue [list [list [$inst findITerm D] 0]]
  set visited 0
  while {[llength $queue] && $visited < 64} {
    lassign [lindex $queue 0] iterm depth
    set queue [lrange $queue 1 end]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} {
        continue
      }
      set driver [$candidate getInst]
      incr visited
      if {[dict exists $others $driver]} {
        return 1
      }
      if {[$driver findITerm CLK] ne "NULL" || $depth >= 4} {
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [list $input [expr {$depth + 1}]]
        }
      }
    }
  }
  return 0
}

# Remove the dead cone that tied a scan output low
proc remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Sort the scan flops by clock
set flops(core_clk) {}
set flops(out_clk) {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![info exists flops($clock)]} {
    error "scan stitch: [$inst getName] is clocked from '$clock', not from core_clk or out_clk"
  }
  lassign [$inst getLocation] x y
  set strip [expr {$y / $strip_height}]
  set key [expr {$strip % 2 ? -$x : $x}]
  lappend flops($clock) [list $strip $key $inst]
}

# Mark first stages of synchronizers, by their name in the RTL or by data from the other clock
set first_stage [dict create]
foreach {clock other} {core_clk out_clk out_clk core_clk} {
  set others [dict create]
  foreach entry $flops($other) {
    dict set others [lindex $entry 2] 1
  }
  foreach entry $flops($clock) {
    set inst [lindex $entry 2]
    if {[string match "*first_stage*" [$inst getName]] || [samples_other_clock $inst $others]} {
      dict set first_stage $inst 1
    }
  }
}

# Cut each clock's serpentine order into chains of equal length
set chains {}
foreach {clock count} [list core_clk $core_chains out_clk 1] {
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $flops($clock)]] {
    lappend ordered [lindex $entry 2]
  }
  set total [llength $ordered]
  if {$total < $count} {
    error "scan stitch: $total $clock flops for $count chains"
  }
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    lappend chains $clock [lrange $ordered $start [expr {$end - 1}]]
    set start $end
  }
}

# Keep a synchronizer's first stage off the end of a chain
set fixed {}
set moved 0
foreach {clock members} $chains {
  set last [expr {[llength $members] - 1}]
  if {[dict exists $first_stage [lindex $members $last]]} {
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      if {![dict exists $first_stage [lindex $members $index]]} {
        set tail [lindex $members $last]
        lset members $last [lindex $members $index]
        lset members $index $tail
        incr moved
        break
      }
    }
  }
  lappend fixed $clock $members
}
set chains $fixed

# Stitch QN to SI, so each stage inverts the shifted bit
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# chain position clock stored_inverted instance (netlist name, without escapes)"
set chain 0
foreach {clock members} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    puts $chain_file "$chain $position $clock [expr {$position % 2}] [string map {\\ {}} [$inst getName]]"
    set previous [output_net $inst]
    incr position
  }
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL"} {
    error "scan stitch: no port scan_out\[$chain\]"
  }
  set tied [$out_port getNet]
  if {$tied ne "NULL"} {
    $out_port disconnect
    remove_dead_driver $tied
  }
  $out_port connect $previous
  puts [format "scan stitch: chain %d on %s, %d flops, scan_out inverted %s" $chain $clock \
    [llength $members] [expr {[llength $members] % 2 ? "yes" : "no"}]]
  incr chain
}
close $chain_file
puts "scan stitch: [dict size $first_stage] synchronizer first stages, $moved moved off a chain end"
