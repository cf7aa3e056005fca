# Route of the patched nets alone

# The router moves neighbouring wires and clock trunks when it routes a changed net, whatever their
# wire type. In this scratch session every other net is held as special wiring, so that only the
# changed nets take tracks; their wiring is spliced into the patched DEF afterwards.
foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_IN_DEF)
set block [ord::get_db_block]

set changed {}
set file [open $::env(METAL_IN_NETS)]
foreach name [split [string trim [read $file]] "\n"] {
  if {[$block findNet $name] eq "NULL"} {
    error "metal route: no net $name"
  }
  dict set changed $name 1
}
close $file

# Hold every other net as special wiring, shape for shape
set held 0
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal route: $held nets held as special wiring, $shapes shapes; [dict size $changed] nets to route"

# Route on the lower layers only, so that the upper ones keep the base's wires
set_routing_layers -signal $::env(METAL_ROUTING_LAYERS)
global_route -congestion_report_file $::env(METAL_OUT_DIR)/congestion.rpt -verbose
detailed_route -output_drc $::env(METAL_OUT_DIR)/route_drc.rpt -verbose 1
write_def $::env(METAL_OUT_DEF)
