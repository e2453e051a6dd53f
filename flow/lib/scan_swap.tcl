# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and flavour, with SE on scan_en. SI is stitched after placement.
set design [ord::get_db_block]
set scan_port [$design findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $design scan_en]
  $scan_port connect $scan_enable
}
set swapped 0
foreach inst [$design getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor]} {
    continue
  }
  # swapMaster refuses a master with more pins, so the flop is made anew under its own name.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $design [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

foreach inst [$design getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DLL|DHL|SDFL|DFFL|DFFASR)} $master_name]} {
    error "[$inst getName] ($master_name) has no scan twin"
  }
}

# TIED SCAN OUTPUTS
# The RTL ties the own chains' scan_out low, and synthesis may have put a port buffer behind the tie cell. Both
# go here, because a buffer destroyed after timing-driven placement crashes repair_design. A port driven by
# anything else, such as a slice's chain, is left alone.
set removed 0
foreach port [$design getBTerms] {
  set net [$port getNet]
  if {![string match {scan_out*} [$port getName]] || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set driver [[lindex [$net getITerms] 0] getInst]
  set cells [list $driver]
  set nets [list $net]
  if {[string match BUF* [[$driver getMaster] getName]]} {
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getITerms]] != 2 || [llength [$input getBTerms]] != 0} {
      continue
    }
    set driver [[$input getFirstOutput] getInst]
    lappend cells $driver
    lappend nets $input
  }
  if {![string match TIE* [[$driver getMaster] getName]]} {
    continue
  }
  $port disconnect
  foreach cell $cells {
    odb::dbInst_destroy $cell
  }
  foreach dead $nets {
    odb::dbNet_destroy $dead
  }
  incr removed
}
puts "scan: tie cells taken off $removed scan outputs"
