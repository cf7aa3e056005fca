# Barred masters from the start of a stage

# Bar the masters before the stage repairs anything. The flow's own floorplan and detailed placement
# scripts set no list, yet the floorplan repair and the setup repair after detailed placement pick masters.
set_dont_use $::env(DONT_USE_CELLS)
puts "dont use: [llength $::env(DONT_USE_CELLS)] patterns, [llength [get_lib_cells -quiet -filter dont_use==true */*]] library cells barred"
