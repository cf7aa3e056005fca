# Scan enable buffer tree

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout 24
set strip_height [expr {round(5.4 * $dbu)}]
set buffer [$db findMaster BUFx4_ASAP7_75t_R]
if {$buffer eq "NULL"} {
  error "scan enable tree: no BUFx4_ASAP7_75t_R"
}

set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "scan enable tree: scan_en drives nothing"
}
set root [$port getNet]

# Order the loads along a serpentine, so that each group lies close together
proc serpentine {iterms strip_height} {
  set keyed {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set strip [expr {$y / $strip_height}]
    lappend keyed [list $strip [expr {$strip % 2 ? -$x : $x}] $iterm]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Build a tree on each net of scan_en, behind the port buffer too, that has too many loads
proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Take out the buffers and inverters that timing-driven placement put on scan_en, where the level asks
# for it, and hang every load on the port buffer's net again, so that the tree below is the whole tree.
# Placement's own repair buffers the 12,000 loads in 17 levels. Keeping the net from that repair
# during placement instead moved the cells and cost 60 ps of setup at global route on cabac.
if {[info exists ::env(SCAN_ENABLE_TREE_REBUILD)] && $::env(SCAN_ENABLE_TREE_REBUILD) == 1} {
  set loads [input_loads $root]
  if {[llength $loads] == 1 && [regexp {^input[0-9]+$} [[[lindex $loads 0] getInst] getName]]} {
    set root [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set nets [list [list $root 0]]
  set cells {}
  set leaves {}
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend cells $inst
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
      } elseif {$inverted} {
        error "scan enable tree: [$inst getName] takes scan_en inverted"
      } else {
        lappend leaves $iterm
      }
    }
  }
  foreach inst $cells {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  foreach iterm $leaves {
    $iterm connect $root
  }
  puts "scan enable tree: [llength $cells] buffers and inverters of placement taken out, [llength $leaves] loads on [$root getName]"
}

set nets [list $root]
set heavy {}
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads [input_loads $net]
  if {[llength $loads] > $fanout} {
    lappend heavy $net
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
}

set total 0
set buffers 0
set levels 0
foreach net $heavy {
  set loads [input_loads $net]
  incr total [llength $loads]
  set level 0
  while {[llength $loads] > $fanout} {
    set inputs {}
    set ordered [serpentine $loads $strip_height]
    for {set start 0} {$start < [llength $ordered]} {incr start $fanout} {
      set group [lrange $ordered $start [expr {$start + $fanout - 1}]]
      # Name the buffer apart from its net, since a Verilog netlist may not give a cell and a wire one name
      set branch [odb::dbNet_create $block "scan_en_tree_${buffers}"]
      set inst [odb::dbInst_create $block $buffer "scan_en_buffer_${buffers}"]
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        $iterm connect $branch
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      [$inst findITerm Y] connect $branch
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $inst setPlacementStatus PLACED
      lappend inputs [$inst findITerm A]
      incr buffers
    }
    set loads $inputs
    incr level
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  set levels [expr {max($levels, $level)}]
}
puts "scan enable tree: $total loads on [llength $heavy] nets given $buffers buffers in $levels levels"

# Report the whole tree, with what placement has buffered already
set nets [list $root]
set cells 0
set leaves 0
set widest 0
set deepest 0
set levels_of [dict create [$root getName] 0]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set level [dict get $levels_of [$net getName]]
  set deepest [expr {max($deepest, $level)}]
  set loads [input_loads $net]
  set widest [expr {max($widest, [llength $loads])}]
  foreach iterm $loads {
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      incr cells
      lappend nets [$output getNet]
      dict set levels_of [[$output getNet] getName] [expr {$level + 1}]
    } else {
      incr leaves
    }
  }
}
puts "scan enable tree: $leaves loads behind $cells buffers and inverters, $deepest levels, largest fanout $widest"

# Connect the supply pins of the new buffers
global_connect
