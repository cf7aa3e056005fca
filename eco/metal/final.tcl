# Database, DEF and netlist of the spliced layout

foreach lef $::env(METAL_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_IN_DEF)
set block [ord::get_db_block]
set out $::env(METAL_OUT_DIR)
write_db $out/6_final.odb
write_def $out/6_final.def

# Write the netlist without the physical cells (fill, decap, taps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    switch -glob -- [$master getType] {
      CORE_SPACER - CORE_WELLTAP - ENDCAP* {
        lappend physical [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical $out/6_final.v
puts "metal final: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
