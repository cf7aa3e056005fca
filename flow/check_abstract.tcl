# Check of the LEF abstract

source $::env(FLOW_DIR)/views_ports.tcl
set failures 0
proc result {passed text} {
  if {$passed} {
    puts "views-check PASS $text"
  } else {
    puts "views-check FAIL $text"
    incr ::failures
  }
}

# Read the abstract on the kit's technology
read_lef $::env(VIEWS_TECH_LEF)
read_lef -library $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster cabac]
if {$master eq "NULL" || $master eq ""} {
  error "views: $::env(VIEWS_LEF) holds no macro cabac"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set microns [expr {1.0 / $dbu}]

# Compare the outline with the die
lassign $::env(VIEWS_DIE) die_x1 die_y1 die_x2 die_y2
set width [expr {[$master getWidth] * $microns}]
set height [expr {[$master getHeight] * $microns}]
result [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"
result [expr {abs($width - ($die_x2 - $die_x1)) < 0.0005 && abs($height - ($die_y2 - $die_y1)) < 0.0005}] \
  "size $width x $height, die [expr {$die_x2 - $die_x1}] x [expr {$die_y2 - $die_y1}]"

# Match the signal pins with the netlist's ports, each on M1 to M7 and on the outline
set routing {M1 M2 M3 M4 M5 M6 M7}
set expected [dict create]
foreach bit [block_port_bits [block_ports $::env(VIEWS_NETLIST)]] {
  dict set expected [lindex $bit 0] [string toupper [lindex $bit 1]]
}
set port_count [dict size $expected]
set signals 0
set pin_layers {}
set supplies [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set layers {}
  set on_edge 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= [$master getWidth] || [$box yMax] >= [$master getHeight]} {
        set on_edge 1
      }
    }
  }
  set layers [lsort -unique $layers]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name $layers
    continue
  }
  incr signals
  lappend pin_layers {*}$layers
  if {![dict exists $expected $name]} {
    result 0 "pin $name is no port of the netlist"
    continue
  }
  set direction [dict get $expected $name]
  dict unset expected $name
  if {[$mterm getIoType] ne $direction} {
    result 0 "pin $name is [$mterm getIoType], the netlist's port $direction"
  }
  set outside [lmap layer $layers {if {$layer in $routing} continue; set layer}]
  if {![llength $layers] || [llength $outside]} {
    result 0 "pin $name on $layers, outside M1 to M7"
  }
  if {!$on_edge} {
    result 0 "pin $name does not reach the outline"
  }
}
result [expr {![dict size $expected]}] "every port has a pin ([dict size $expected] missing: [join [lrange [dict keys $expected] 0 9] {, }])"
result [expr {$signals == $port_count}] "$signals signal pins for $port_count port bits, on [lsort -unique $pin_layers]"

# Check the supply pins on M8 and M9 only
foreach net {VDD VSS} {
  if {![dict exists $supplies $net]} {
    result 0 "no supply pin $net"
    continue
  }
  set layers [dict get $supplies $net]
  set outside [lmap layer $layers {if {$layer in {M8 M9}} continue; set layer}]
  result [expr {[llength $layers] && ![llength $outside]}] "supply pin $net on $layers"
}

# Check the obstructions on every routing layer
set blocked {}
foreach box [$master getObstructions] {
  lappend blocked [[$box getTechLayer] getName]
}
set blocked [lsort -unique $blocked]
foreach layer $routing {
  result [expr {$layer in $blocked}] "obstruction on $layer"
}
puts "views: obstructions on $blocked"

if {$failures} {
  error "views: the abstract failed $failures checks"
}
puts "views: the abstract passes"
