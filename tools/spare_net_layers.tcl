# Routing layers of the spare nets

# Keep every spare group's tie net below M4 and each spare flop's scan hop below M6, so that a metal-only
# change that holds M6 and above can rewire any group
set spare_block [ord::get_db_block]
set spare_ties {}
set spare_hops {}
foreach spare_net [$spare_block getNets] {
  if {[string match spare_*_low [$spare_net getName]]} {
    lappend spare_ties [$spare_net getName]
  }
}
foreach spare_inst [$spare_block getInsts] {
  if {[string match spare_*_ff [$spare_inst getName]]} {
    set spare_net [[$spare_inst findITerm QN] getNet]
    if {$spare_net ne "NULL"} {
      lappend spare_hops [$spare_net getName]
    }
  }
}
if {$spare_ties eq "" || $spare_hops eq ""} {
  error "spare net layers: [llength $spare_ties] tie nets and [llength $spare_hops] scan hops found"
}
set_net_routing -layers M2-M3 [get_nets $spare_ties]
set_net_routing -layers M2-M5 [get_nets $spare_hops]
puts "spare net layers: [llength $spare_ties] tie nets on M2 to M3, [llength $spare_hops] scan hops on M2 to M5"
