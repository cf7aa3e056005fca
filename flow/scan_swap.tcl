# Scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]

# Find or make the scan enable net
set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
  error "scan swap: no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Put a cell of another master in the place of one, with its name and connections.
# The scan twin has two more pins, so odb's own master swap refuses it.
proc replace_master {inst master} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set new [odb::dbInst_create $block $master "${name}_scan_swap"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      set target [$new findITerm $pin]
      if {$target eq "NULL"} {
        error "scan swap: [$master getName] has no pin $pin"
      }
      $target connect $net
    }
  }
  $new setOrient [$inst getOrient]
  $new setLocation {*}[$inst getLocation]
  odb::dbInst_destroy $inst
  $new rename $name
  return $new
}

# Swap each plain flop for its scan twin of the same drive and flavour
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> edge drive flavour]} {
    if {[regexp {^DFF|^DH|^DL} $master]} {
      lappend kept "[$inst getName] $master"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}${flavour}]
  if {$twin eq "NULL"} {
    error "scan swap: no scan twin SDF${edge}x${drive}${flavour} for [$inst getName]"
  }
  set new [replace_master $inst $twin]
  [$new findITerm SE] connect $scan_en_net
  incr swapped
}

# Report the registers left out of the chains
puts "scan swap: $swapped flops now scan flops, [llength $kept] sequential cells kept"
foreach line $kept {
  puts "scan swap: kept $line"
}
foreach line $kept {
  if {![string match "*DFFASRHQN*" $line]} {
    error "scan swap: $line has no scan twin"
  }
}

# Read the constraints again, because those that named a swapped flop went with it
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
