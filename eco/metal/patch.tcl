# Metal-only patch of ph_mvd_l1_zero_flag

# Each lane takes a spare flop for the setting and eight spare gates, wired in place of their ties.
# No cell is added, moved or resized. The flop sits on an ungated leaf, so its enable is built in logic.
#
#   hold      = NOR2 (take_settings, flag_n)                 keep the flag between settings packets
#   next_n    = AOI21 (take_settings, setting, hold)
#   flop D    = INV (next_n)                                flag_n is the flop's QN
#   bi_kept_n = NAND2 (bi, flag_n)                          the MVD count sees PRED_BI only while the flag is clear
#   bi_kept   = INV (bi_kept_n)
#   keep_n    = NAND2 (lookup_take, bi)                      a PRED_BI CU loads
#   mask_n    = OAI21 (keep_n, flag_n, mask_next)
#   mask D    = INV (mask_n)                                clear the list-1 MVD slot as it loads with the flag set
#
# A net that only loses pins and reaches above the change's layers keeps the base's wires that still join its
# other pins (eco/metal/prune_def.py). Every other changed net is routed again.

read_db $::env(METAL_IN_DB)
source $::env(METAL_POINTS)
set block [ord::get_db_block]
set db [ord::get_db]
set ::metal_top_level $::env(METAL_TOP_LEVEL)

# Highest routing level of a net's wires in the base
proc top_level {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}

# Spares by group, free while every input sits on the group's tie net and no output is used
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match *_ff [$inst getName]]} {
      return 0
    }
    if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(core|lane\d)_(\d+)_(inv|nand2|nor2|aoi21|oai21|xor2|buf|ff)\d?$} [$inst getName] -> region group role]} {
    if {[spare_free $inst]} {
      dict lappend spares $role $inst
    }
  }
}
proc spare_tie {inst} {
  regexp {^(spare_[a-z0-9]+_\d+)_} [$inst getName] -> group
  return ${group}_low
}

set ::tie_levels {}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    dict set ::tie_levels [$net getName] [top_level $net]
  }
}
set high [llength [lmap {name level} $::tie_levels {expr {$level > $::metal_top_level ? $name : [continue]}}]]
puts "metal patch: $high of [dict size $::tie_levels] spare groups have tie wires above the change's layers and are passed over"

foreach role [lsort [dict keys $spares]] {
  puts "metal patch: [llength [dict get $spares $role]] free spares of role $role"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_instances {net} {
  set insts {}
  foreach iterm [$net getITerms] {
    lappend insts [$iterm getInst]
  }
  return $insts
}

# Take the free spare of a role nearest the centroid of some instances
proc take_spare {role anchors} {
  global spares
  set x 0
  set y 0
  foreach inst $anchors {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set x [expr {$x / [llength $anchors]}]
  set y [expr {$y / [llength $anchors]}]
  set best ""
  set best_distance 0
  foreach inst [dict get $spares $role] {
    lassign [center $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]

    # A group whose tie net reaches above the change's layers would change them when the tie is rerouted
    if {[dict get $::tie_levels [spare_tie $inst]] > $::metal_top_level} {
      continue
    }
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal patch: no free spare of role $role"
  }
  dict set spares $role [lsearch -all -inline -not -exact [dict get $spares $role] $best]
  $best setDoNotTouch 0
  return $best
}

# Nets whose pins change, and those that gain a pin
set changed {}
set gained {}
proc rewire {iterm net} {
  global changed gained
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed [$net getName] 1
  dict set gained [$net getName] 1
}

proc point_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "metal patch: no net $name"
  }
  return $net
}

# Of the nets that carry a signal, tap the one nearest the anchors whose wires stay on the layers that the
# change may route, so that rerouting it leaves the upper layers as they are
proc tap_net {names anchors} {
  set x 0
  set y 0
  foreach inst $anchors {
    lassign [center $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  set x [expr {$x / [llength $anchors]}]
  set y [expr {$y / [llength $anchors]}]
  set best ""
  set best_key {}
  foreach name $names {
    set net [point_net $name]
    set distance {}
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] cx cy
      set d [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance eq "" || $d < $distance} {
        set distance $d
      }
    }
    set key [list [expr {[top_level $net] > $::metal_top_level}] $distance]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
        || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $net
      set best_key $key
    }
  }
  if {[lindex $best_key 0]} {
    puts "metal patch: every net of [lindex $names 0] has wires above the change's layers; tapping [$best getName]"
  }
  return $best
}

proc new_net {name} {
  return [odb::dbNet_create [ord::get_db_block] $name]
}

proc driver_instance {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "metal patch: net [$net getName] has no driver"
}

# Gate with its inputs wired and its output on a new net
proc gate {role name inputs anchors} {
  set inst [take_spare $role $anchors]
  set pins [dict get {inv {A} nand2 {A B} nor2 {A B} aoi21 {A1 A2 B} oai21 {A1 A2 B}} $role]
  foreach pin $pins net $inputs {
    rewire [$inst findITerm $pin] $net
  }
  set out [new_net $name]
  rewire [$inst findITerm Y] $out
  puts "metal patch: $name on [$inst getName]"
  return [list $inst $out]
}

set used {}
dict for {lane points} $::metal_points {
  set mask_register [$block findInst [dict get $points mask_register]]
  if {$mask_register eq "NULL"} {
    error "metal patch: no register [dict get $points mask_register]"
  }
  set mask_next [point_net [dict get $points mask_next]]
  set config [driver_instance [point_net [dict get $points take_settings]]]
  set take_settings [tap_net [dict get $points take_settings_copies] [list $config $mask_register]]
  set setting [tap_net [dict get $points setting_copies] [list $config $mask_register]]
  set lookup_take [tap_net [dict get $points lookup_take_copies] [list $mask_register]]
  set bi [tap_net [dict get $points bi_copies] [list $mask_register]]
  puts "metal patch: lane $lane taps [lmap net [list $take_settings $setting $lookup_take $bi] {$net getName}]"
  set count_loads {}
  foreach load [dict get $points count_loads] {
    lassign $load inst_name pin polarity
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "metal patch: no instance $inst_name"
    }
    lappend count_loads [list [$inst findITerm $pin] $polarity]
  }

  # Flop of the setting, near what it reads and feeds
  set anchors [list [driver_instance $take_settings] [driver_instance $setting] [driver_instance $bi] $mask_register]
  set flop [take_spare ff $anchors]
  set flag_n [[$flop findITerm QN] getNet]
  puts "metal patch: lane $lane flag on [$flop getName], QN net [$flag_n getName]"
  lappend used $flop

  # Enable of the flag in logic
  lassign [gate nor2 eco_lane${lane}_hold [list $take_settings $flag_n] [list $flop [driver_instance $take_settings]]] g1 hold
  lassign [gate aoi21 eco_lane${lane}_next_n [list $take_settings $setting $hold] [list $flop $g1 [driver_instance $setting]]] g2 next_n
  lassign [gate inv eco_lane${lane}_next [list $next_n] [list $flop $g2]] g3 next
  rewire [$flop findITerm D] $next

  # PRED_BI for the MVD count, held off while the flag is set
  set load_insts {}
  foreach load $count_loads {
    lappend load_insts [[lindex $load 0] getInst]
  }
  lassign [gate nand2 eco_lane${lane}_bi_kept_n [list $bi $flag_n] [concat [list [driver_instance $bi] $flop] $load_insts]] g4 bi_kept_n
  set need_same 0
  foreach load $count_loads {
    if {[lindex $load 1] eq "same"} {
      set need_same 1
    }
  }
  if {$need_same} {
    lassign [gate inv eco_lane${lane}_bi_kept [list $bi_kept_n] [concat [list $g4] $load_insts]] g5 bi_kept
  }
  foreach load $count_loads {
    lassign $load iterm polarity
    rewire $iterm [expr {$polarity eq "same" ? $bi_kept : $bi_kept_n}]
  }

  # List-1 MVD slot cleared as a PRED_BI CU loads with the flag set
  lassign [gate nand2 eco_lane${lane}_keep_n [list $lookup_take $bi] [list [driver_instance $lookup_take] $mask_register]] g6 keep_n
  lassign [gate oai21 eco_lane${lane}_mask_n [list $keep_n $flag_n $mask_next] [list $g6 $flop $mask_register]] g7 mask_n
  lassign [gate inv eco_lane${lane}_mask [list $mask_n] [list $g7 $mask_register]] g8 mask
  rewire [$mask_register findITerm D] $mask

  foreach inst [list $g1 $g2 $g3 $g4 $g6 $g7 $g8] {
    lappend used $inst
  }
  if {$need_same} {
    lappend used $g5
  }
}

# Take the wires off every changed net, for the route of its own. A net that only loses pins and has wires
# above the change's layers keeps them here instead, and the DEF is pruned afterwards.
set routed [open $::env(METAL_OUT_NETS) w]
set pruned [open $::env(METAL_OUT_PRUNED) w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {[dict exists $gained $name] || [top_level $net] <= $::metal_top_level} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts $routed $name
  } else {
    puts $pruned $name
  }
}
close $routed
close $pruned
set file [open $::env(METAL_OUT_SPARES) w]
foreach inst $used {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file
puts "metal patch: [llength $used] spares used, [dict size $changed] nets changed"

write_db $::env(METAL_OUT_DB)
write_def $::env(METAL_OUT_DEF)
