# PORT BUFFERS
# Every port but the clock and the supplies must meet exactly one buffer. A port that meets anything else, such as
# a scan input on a flop's SI pin, scan_en on every SE pin or a scan output on the last flop of its chain, gets a
# buffer of its own, placed at the pin and left for detailed placement to legalise.
set design [ord::get_db_block]
lassign $port_buffer buffer_cell buffer_in buffer_out
set buffer_master [[ord::get_db] findMaster $buffer_cell]
set added 0
foreach port [$design getBTerms] {
  set net [$port getNet]
  set name [$port getName]
  if {$net eq "NULL" || $name eq "clk" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$net getITerms]
  if {[llength $pins] == 1 && [string match BUF* [[[[lindex $pins 0] getInst] getMaster] getName]]} {
    continue
  }
  set label [regsub -all {[][]} $name _]
  set buffer [odb::dbInst_create $design $buffer_master port_buffer_$label]
  set port_net [odb::dbNet_create $design port_net_$label]
  $port disconnect
  $port connect $port_net
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm $buffer_in] connect $port_net
    [$buffer findITerm $buffer_out] connect $net
  } elseif {[$port getIoType] eq "OUTPUT"} {
    [$buffer findITerm $buffer_in] connect $net
    [$buffer findITerm $buffer_out] connect $port_net
  } else {
    error "port $name is neither input nor output"
  }
  set box [$port getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect
puts "ports: $added buffers added"
