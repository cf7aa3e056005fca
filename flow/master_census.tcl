# Instances by master

read_db $::env(CENSUS_ODB)
set block [ord::get_db_block]

# Count the instances of each master
set counts [dict create]
foreach inst [$block getInsts] {
  dict incr counts [[$inst getMaster] getName]
}

# Write one line per master, named by stage
set file [open $::env(CENSUS_OUT) w]
puts $file "# stage $::env(CENSUS_STAGE) instances [llength [$block getInsts]]"
foreach master [lsort [dict keys $counts]] {
  puts $file "$master [dict get $counts $master]"
}
close $file
puts "master census: $::env(CENSUS_STAGE) [dict size $counts] masters, [llength [$block getInsts]] instances"
