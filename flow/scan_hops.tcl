# Scan hops of a saved stage

read_db $::env(HOPS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Name the leaf net of a flop's clock and its driver's centre
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return [list - 0 0]
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    return [list [$net getName] 0 0]
  }
  return [list [$net getName] {*}[centre [$driver getInst]]]
}

# Walk back from each scan input through buffers to the flop or port that drives it
set file [open $::env(HOPS_OUT) w]
puts $file "capture launch hold_buffers buffers distance_um same_leaf leaf_distance_um capture_leaf launch_leaf"
set hops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set holds 0
  set buffers 0
  set launch ""
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set cell [$driver getInst]
    if {[regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
      incr buffers
      if {[regexp {^hold[0-9]+$} [$cell getName]]} {
        incr holds
      }
      set net [[lindex [lmap iterm [$cell getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
      continue
    }
    set launch $cell
    break
  }
  if {$launch eq "" || [$launch findITerm CLK] eq "NULL"} {
    continue
  }
  lassign [centre $inst] x1 y1
  lassign [centre $launch] x2 y2
  lassign [clock_leaf $inst] leaf1 lx1 ly1
  lassign [clock_leaf $launch] leaf2 lx2 ly2
  puts $file [format "%s %s %d %d %.2f %d %.2f %s %s" [$inst getName] [$launch getName] $holds $buffers \
    [expr {double(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}] [expr {$leaf1 eq $leaf2}] \
    [expr {double(abs($lx1 - $lx2) + abs($ly1 - $ly2)) / $dbu}] $leaf1 $leaf2]
  incr hops
}
close $file
puts "scan hops: $::env(HOPS_ODB), $hops hops between flops"
