# Ports of the block netlist

# Return {direction range name} for each port declaration of the netlist's module
proc block_ports {netlist} {
  set ports {}
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?([A-Za-z_][A-Za-z0-9_]*);} $line -> direction range name]} {
      lappend ports [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|endmodule)\y} $line]} {
      break
    }
  }
  close $file
  if {![llength $ports]} {
    error "views: no port declarations in $netlist"
  }
  return $ports
}

# Return {name direction} for each bit of those ports
proc block_port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port direction range name
    if {[regexp {\[([0-9]+):([0-9]+)\]} $range -> high low]} {
      for {set index $low} {$index <= $high} {incr index} {
        lappend bits [list "$name\[$index\]" $direction]
      }
    } else {
      lappend bits [list $name $direction]
    }
  }
  return $bits
}
