# SCAN CHAINS
# The flops are cut into equal horizontal bands, one chain a band, and each band is walked in columns of
# alternating direction. SDFH has only QN, so every chain inverts at each flop.
set design [ord::get_db_block]
set flops {}
foreach inst [$design getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 2 $flops]
set chain_length [expr {([llength $flops] + $scan_chains - 1) / $scan_chains}]

set column_width [expr {int(5.0 * [$design getDbUnitsPerMicron])}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $chain_length}] [expr {($chain + 1) * $chain_length - 1}]]
  set walk {}
  foreach flop $band {
    set column [expr {[lindex $flop 1] / $column_width}]
    set height [expr {$column % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
    lappend walk [list [lindex $flop 0] $column $height]
  }
  set walk [lsort -integer -index 1 [lsort -integer -index 2 $walk]]

  # A chain never ends on a spare flop. At the top the spares in the channels lie up to 170 um from the scan_out
  # pins, and in the first run of release 1.2 three chains ended there, -6.6 ps at SS after repair. The last
  # functional flop of the walk goes to the end instead.
  set last [expr {[llength $walk] - 1}]
  while {$last > 0 && [string match spare_* [[lindex $walk $last 0] getName]]} {
    incr last -1
  }
  set walk [concat [lreplace $walk $last $last] [list [lindex $walk $last]]]

  set scan_in [$design findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $design "scan_chain_${chain}_in"]
    $scan_in connect $previous
  }
  foreach step $walk {
    set flop [lindex $step 0]
    set data_in [$flop findITerm SI]
    if {[$data_in getNet] ne "NULL"} {
      $data_in disconnect
    }
    $data_in connect $previous
    set data_out [$flop findITerm QN]
    set previous [$data_out getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $design "[$flop getName]_scan"]
      $data_out connect $previous
    }
  }

  # The tie cells behind scan_out went before placement (scan_swap.tcl).
  set scan_out [$design findBTerm "scan_out\[$chain\]"]
  if {[$scan_out getNet] ne "NULL"} {
    error "scan_out\[$chain\] is still driven by [[$scan_out getNet] getName]"
  }
  $scan_out connect $previous
  puts "scan: chain $chain has [llength $walk] flops"
}
