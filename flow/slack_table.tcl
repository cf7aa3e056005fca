# Slack by clock and corner

# Slack of each failing end, or of the worst end of each group with count 1 and no limit
proc end_slacks {side scene group count limit} {
  set options [list -path_delay $side -scenes $scene -group_path_count $count -endpoint_path_count 1 -format end]
  if {$group ne "all"} {
    lappend options -path_group $group
  }
  if {$limit ne ""} {
    lappend options -slack_max $limit
  }
  with_output_to_variable text {report_checks {*}$options}
  set slacks {}
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) \((VIOLATED|MET)\)\s*$} $line -> slack]} {
      lappend slacks $slack
    }
  }
  return $slacks
}

# Print setup and hold WNS, TNS and failing ends for each clock and corner
proc slack_table {stage} {
  set groups [concat [lmap clock [all_clocks] {get_name $clock}] all]
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
      foreach group $groups {
        set worst [end_slacks $side $scene $group 1 ""]
        set failing [end_slacks $side $scene $group 1000000 0]
        set total [expr {[llength $failing] ? [tcl::mathop::+ {*}$failing] : 0.0}]
        puts [format "slack: %-10s %-5s %-10s %-8s WNS %9s ps  TNS %11.1f ps  failing %d" $stage $check $scene $group \
          [expr {[llength $worst] ? [format %.1f [tcl::mathfunc::min {*}$worst]] : "none"}] $total [llength $failing]]
      }
    }
  }
}

# Print each clock's arrival range, skew and largest slew at its registers
proc tree_table {} {
  foreach row [cts::measure -by_clock] {
    lassign $row clock first last skew slew
    puts [format "clock tree: %-8s arrivals %.1f to %.1f ps, skew %.1f ps, largest slew %.1f ps" $clock $first $last $skew $slew]
  }
}
