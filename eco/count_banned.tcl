# Banned instances by rule, master and part of the layout

source $::env(ECO_DIR)/load.tcl
read_db $::env(ECO_IN_DB)
set block [ord::get_db_block]
set banned [eco_banned]
set parts {logic clock_tree repair_buffers tie tap fill}

# Sort each standard cell into its part. Cells that the layout flow added carry no synthesis
# hierarchy in their names, and its buffers and inverters are the repair buffers.
proc cell_part {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  switch -glob -- $type {
    CORE_SPACER {return fill}
    CORE_WELLTAP - ENDCAP* {return tap}
    CORE_TIEHIGH - CORE_TIELOW {return tie}
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return clock_tree
    }
  }
  if {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]] && [string first . [$inst getName]] < 0} {
    return repair_buffers
  }
  return logic
}

# Count every standard cell of a banned master
set counts [dict create]
set cells 0
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  incr cells
  set master [[$inst getMaster] getName]
  if {[dict exists $banned $master]} {
    dict incr counts "$master [cell_part $inst]"
  }
}

# Write a row for each master found, and totals by rule and part with the zeros
set label $::env(ECO_COUNT_LABEL)
set file [open $::env(ECO_OUT_REPORT) w]
set header [format "%-16s %-26s" rule master]
foreach part $parts {
  append header [format " %14s" $part]
}
puts $file "banned $label: [format %-6s {}] $header [format %6s total]"
set rules [lsort -unique [dict values $banned]]
set grand 0
foreach rule $rules {
  set rule_totals [dict create]
  foreach master [lsort [dict keys $banned]] {
    if {[dict get $banned $master] ne $rule} {
      continue
    }
    set row [format "%-16s %-26s" $rule $master]
    set total 0
    foreach part $parts {
      set count [expr {[dict exists $counts "$master $part"] ? [dict get $counts "$master $part"] : 0}]
      append row [format " %14d" $count]
      dict incr rule_totals $part $count
      incr total $count
    }
    if {$total > 0} {
      puts $file "banned $label: [format %-6s master] $row [format %6d $total]"
    }
  }
  set row [format "%-16s %-26s" $rule all]
  set total 0
  foreach part $parts {
    set count [expr {[dict exists $rule_totals $part] ? [dict get $rule_totals $part] : 0}]
    append row [format " %14d" $count]
    incr total $count
  }
  puts $file "banned $label: [format %-6s rule] $row [format %6d $total]"
  incr grand $total
}
puts $file "banned $label: total $grand banned instances in $cells standard cells"
close $file

set file [open $::env(ECO_OUT_REPORT)]
puts [read $file]
close $file
