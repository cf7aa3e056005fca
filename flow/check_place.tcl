# Placement checks for CI

set check_dir $::env(CHECK_DIR)

# Load the saved stage and the constraints
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
puts "CHECK-BEGIN sdc $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "CHECK-END sdc"
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# List endpoints that no constraint times
check_setup -verbose -unconstrained_endpoints > $check_dir/unconstrained.rpt
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks > $check_dir/clocks.rpt
puts "CHECK-DONE setup"

# Check that each macro is fixed, inside the core, on the grid, on track and clear of the others
set core [$block getCoreArea]
set grid [$tech getManufacturingGrid]
set m4_pitch [expr {round(0.048 * $dbu)}]
set m4_offset [expr {round(0.012 * $dbu)}]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    puts "CHECK-MACRO $name is [$inst getPlacementStatus], not fixed"
    incr illegal
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "CHECK-MACRO $name lies outside the core"
    incr illegal
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    puts "CHECK-MACRO $name is off the manufacturing grid"
    incr illegal
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} {
          continue
        }
        set rect [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        [$inst getTransform] apply $rect
        set centre [expr {([$rect yMin] + [$rect yMax]) / 2}]
        if {($centre - $m4_offset) % $m4_pitch} {
          incr off_track
        }
      }
    }
  }
  if {$off_track} {
    puts "CHECK-MACRO $name has $off_track M4 pins off the track grid"
    incr illegal
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "CHECK-MACRO [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr illegal
    }
  }
}
puts "CHECK-DONE macros [llength $macros] illegal $illegal"

# Check that each supply net forms one grid and reaches every macro supply pin
set unconnected 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts "CHECK-SUPPLY $net_name does not exist"
    incr unconnected
    continue
  }
  if {[catch {check_power_grid -net $net_name -floorplanning -error_file $check_dir/grid_$net_name.rpt} message]} {
    puts "CHECK-SUPPLY $net_name: $message"
    incr unconnected
  }
}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "CHECK-SUPPLY [$inst getName]/[[$iterm getMTerm] getName] has no net"
      incr unconnected
      continue
    }
    # count the grid's vias that land on this pin
    set box [$inst getBBox]
    set landed 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        if {[$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] && [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          if {[[$via getBottomLayer] getName] eq "M4"} {
            incr landed
          }
        }
      }
    }
    if {$landed == 0} {
      puts "CHECK-SUPPLY [$inst getName]/[[$iterm getMTerm] getName] gets no via from the grid"
      incr unconnected
    }
  }
}
puts "CHECK-DONE supply unconnected $unconnected"
