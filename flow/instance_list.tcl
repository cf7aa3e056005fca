# Instance list of a saved stage

read_db $::env(LIST_ODB)
set block [ord::get_db_block]

proc buffer_like {inst} {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Mark the buffers and inverters of the scan enable tree
set tag [dict create]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "instance list: no scan_en net"
}
set nets [list [$scan_enable getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [buffer_like $inst] && ![dict exists $tag $inst]} {
      dict set tag $inst scan_enable
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
}

# Sort every other buffer by the pins that its output reaches through buffers: scan inputs alone, or data
proc reached_pins {inst} {
  set kinds {}
  set nets [list [output_net $inst]]
  set seen 0
  while {[llength $nets] && $seen < 256} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    incr seen
    if {[llength [$net getBTerms]]} {
      lappend kinds data
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[buffer_like $load]} {
        lappend nets [output_net $load]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend kinds scan_hop
      } else {
        lappend kinds data
      }
    }
  }
  set kinds [lsort -unique $kinds]
  if {$kinds eq "scan_hop"} {
    return scan_hop
  }
  return data
}

# Write each instance with its master and tag
set file [open $::env(LIST_OUT) w]
set count 0
foreach inst [$block getInsts] {
  if {[dict exists $tag $inst]} {
    set kind [dict get $tag $inst]
  } elseif {[buffer_like $inst]} {
    set kind [reached_pins $inst]
  } else {
    set kind -
  }
  puts $file "[$inst getName] [[$inst getMaster] getName] $kind"
  incr count
}
close $file
puts "instance list: $::env(LIST_ODB), $count instances, [dict size $tag] in the scan enable tree"
