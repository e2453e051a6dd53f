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
