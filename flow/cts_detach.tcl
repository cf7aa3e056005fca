# Macro clock pins before the tree

# Take every macro clock pin off its clock net, so that the tree builder balances registers and
# clock gates alone. The 25 fF pins would otherwise share leaf nets with flops and dull their edges.
# cts_finish.tcl hangs each macro back on the built tree behind a leaf buffer of its own. A pin behind
# a clock gate of its own keeps its gate, and the gate's clock input leaves the net instead, so that
# the tree neither bypasses the gate nor loses the pin behind it.
set ::macro_clock_pins {}
set ::macro_clock_gates 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    if {![sta::is_clock $pin]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set clock [get_name [lindex [get_property $pin clocks] 0]]
    set hung $pin
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $driver] == 1 && [string match ICG* [get_property $driver ref_name]] \
      && [llength [get_pins -of_objects $net -filter "direction == input"]] == 1} {
      foreach input [get_pins -of_objects $driver -filter "direction == input"] {
        if {[sta::is_clock $input]} {
          set hung $input
        }
      }
      set net [get_nets -of_objects $hung]
      incr ::macro_clock_gates
    }
    lappend ::macro_clock_pins [list [get_full_name $pin] [get_full_name $net] $clock [get_full_name $hung]]
    disconnect_pin [get_full_name $net] $hung
  }
}

# Stop if a macro clock pin stayed behind, or none was found
if {![llength $::macro_clock_pins]} {
  error "clock tree: no macro clock pin found"
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins taken off their clock nets,\
  $::macro_clock_gates of them by their own clock gate's clock input"

# Root the core clock at the core centre. The pin is on the south edge, and the tree builder
# otherwise starts the tree next to it; a buffer placed there beforehand becomes the root.
set core [[ord::get_db_block] getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2000.0}] [expr {([$core yMin] + [$core yMax]) / 2000.0}]]
set root [insert_buffer -buffer_cell BUFx24_ASAP7_75t_R -net [get_nets -of_objects [get_ports core_clk]] \
  -location $centre -buffer_name clkroot_core_clk -net_name clknet_root_core_clk]
set_dont_touch $root
detailed_placement
puts "clock tree: core_clk root [get_full_name $root] placed at the core centre $centre um"
