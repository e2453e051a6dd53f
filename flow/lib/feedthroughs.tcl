# FEEDTHROUGH BUFFERS
# A feedthrough is one buffer from an input port to an output port. The placer sees two equal two-pin nets and
# leaves the buffer anywhere on the line between the ports, and where it lands beside the output the input's
# BUFx2 driver carries the whole wire across the block. Each such buffer is moved to the first free point inward
# from its input pin, so that the driver sees only the buffer's pin and the buffer, which repair can size, drives
# the long wire. It takes the master that the block names (feedthrough_buffer), since the placement estimate
# reads the routed wire across the block short and repair left it at BUFx2: in the first run of release 1.2 a
# BUFx2 at the front edge drove ft_opd_out[50] at 178 ps of slew, and BUFx4f there gained 28 ps at global route.
set design [ord::get_db_block]
set unit [$design getDbUnitsPerMicron]
set die [$design getDieArea]
set halo [expr {round($macro_halo * $unit)}]
set step [expr {round(0.54 * $unit)}]
set macros {}
foreach inst [$design getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

proc feedthrough_free {x y} {
  foreach box $::macros {
    if {$x >= [$box xMin] - $::halo && $x <= [$box xMax] + $::halo && $y >= [$box yMin] - $::halo && $y <= [$box yMax] + $::halo} {
      return 0
    }
  }
  return 1
}

set moved 0
foreach port [$design getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getNet] eq "NULL"} {
    continue
  }
  set loads [[$port getNet] getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }
  set output_net [[$buffer findITerm Y] getNet]
  if {$output_net eq "NULL" || [llength [$output_net getITerms]] != 1 || [llength [$output_net getBTerms]] != 1} {
    continue
  }
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set dx 0
  set dy 0
  if {$x <= [$die xMin] + $step} {
    set dx $step
  } elseif {$x >= [$die xMax] - $step} {
    set dx -$step
  } elseif {$y <= [$die yMin] + $step} {
    set dy $step
  } else {
    set dy -$step
  }
  set x [expr {$x + 2 * $dx}]
  set y [expr {$y + 2 * $dy}]
  while {![feedthrough_free $x $y]} {
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
  $buffer swapMaster [[ord::get_db] findMaster $feedthrough_buffer]
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  incr moved
}
puts "feedthroughs: $moved buffers moved to their input pins"
