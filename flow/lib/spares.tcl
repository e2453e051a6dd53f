# SPARE CELLS
# Groups of spare cells for a later metal-only change, placed after global placement on a regular grid, then at
# the centroids of the control registers, then wherever a register would still lie farther than the level's reach
# from a group. Inputs go to the group's low tie cell and outputs stay open, and a high tie cell with an open
# output gives a change its constant 1. The logic cells, the tie cells and the tie nets are dont_touch, so that
# repair and buffer removal leave them. The flop is left free, since a dont_touch flop stops
# the tree builder (ODB-0370): it sits on the register clock, takes its D from the tie cell and is stitched into a
# chain like any other flop, so that one used by a change is already clocked and scanned.
set design [ord::get_db_block]
set unit [$design getDbUnitsPerMicron]
# Logic in RVT, which most of the logic at both levels uses, and the flop in the flops' LVT. The kit has no
# two-input multiplexer, so AO22 with a spare inverter on the select stands in.
set spare_group {INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R
  OAI21x1_ASAP7_75t_R XOR2x1_ASAP7_75t_R AO22x1_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R SDFHx1_ASAP7_75t_L}

proc spare_dbu {value} {
  expr {round($value * $::unit)}
}

# BLOCKED POINTS
# A group keeps spare_clearance from every macro and spare_edge from the die edge, where the pins are.
set blocked {}
foreach inst [$design getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set clear [spare_dbu $spare_clearance]
    lappend blocked [list [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
      [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
  }
}
set core [$design getCoreArea]
set die [$design getDieArea]
set edge [spare_dbu $spare_edge]
set inner [list [expr {[$die xMin] + $edge}] [expr {[$die yMin] + $edge}] [expr {[$die xMax] - $edge}] \
  [expr {[$die yMax] - $edge}]]

proc spare_free {x y} {
  lassign $::inner x0 y0 x1 y1
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
    return 0
  }
  foreach box $::blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
      return 0
    }
  }
  return 1
}

# REGISTERS
set registers {}
foreach inst [$design getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend registers [list [$inst getName] $x $y]
  }
}
if {[llength $registers] == 0} {
  error "spares: no registers to cover"
}

# GRID
set anchors {}
set pitch [spare_dbu $spare_pitch]
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    if {[spare_free $x $y]} {
      lappend anchors [list $x $y grid]
    }
  }
}
set grid_groups [llength $anchors]

# CONTROL LOGIC
# One more group for each spare_control_flops registers of a control unit, at the centroids of equal runs of its
# registers taken along the unit's longer side.
foreach pattern $spare_control {
  set unit_registers [lsearch -all -inline -glob -index 0 $registers $pattern]
  if {[llength $unit_registers] == 0} {
    error "spares: control pattern $pattern matches no register"
  }
  set xs [lmap register $unit_registers {lindex $register 1}]
  set ys [lmap register $unit_registers {lindex $register 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set unit_registers [lsort -integer -index [expr {$wide ? 1 : 2}] $unit_registers]
  set count [expr {max(1, round(double([llength $unit_registers]) / $spare_control_flops))}]
  set run [expr {double([llength $unit_registers]) / $count}]
  for {set part 0} {$part < $count} {incr part} {
    set members [lrange $unit_registers [expr {round($part * $run)}] [expr {round(($part + 1) * $run) - 1}]]
    set cx [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
    set cy [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 2}]] / double([llength $members]))}]
    lappend anchors [list $cx $cy control]
  }
}
set control_groups [expr {[llength $anchors] - $grid_groups}]

# COVERAGE
# A group spreads over about 4 um and legalisation moves it a little, so a register must lie within the reach
# less 5 um of an anchor here.
proc nearest_anchor {x y} {
  set best {}
  foreach anchor $::anchors {
    set distance [expr {abs([lindex $anchor 0] - $x) + abs([lindex $anchor 1] - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}
set cover [spare_dbu [expr {$spare_reach - 5.0}]]
set coverage_groups 0
while 1 {
  set worst {}
  foreach register $registers {
    lassign $register name x y
    set distance [nearest_anchor $x $y]
    if {$distance > $cover && ($worst eq "" || $distance > [lindex $worst 0])} {
      set worst [list $distance $x $y]
    }
  }
  if {$worst eq ""} {
    break
  }
  lappend anchors [list [lindex $worst 1] [lindex $worst 2] coverage]
  incr coverage_groups
}

# GROUPS
# Each group fills two rows from its anchor, with two free sites between cells for the legaliser.
set rows [lsort -integer -index 0 [lmap row [$design getRows] {
  list [lindex [$row getOrigin] 1] $row
}]]
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
set high_master [[ord::get_db] findMaster [lindex $tie_high 0]]
# A spare flop takes its scan enable from the nearest flop. Global placement has already buffered scan_en, and
# in the first run of release 1.2 the spare flops of the top hung on the port's own net, at 1.6 ns of slew.
set enables {}
foreach inst [$design getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend enables [list $x $y [[$inst findITerm SE] getNet]]
  }
}
proc nearest_enable {x y} {
  set best {}
  foreach enable $::enables {
    set distance [expr {abs([lindex $enable 0] - $x) + abs([lindex $enable 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $enable 2]]
    }
  }
  return [lindex $best 1]
}
set clock_net [[$design findBTerm clk] getNet]
if {[llength $enables] == 0 || $clock_net eq "NULL"} {
  error "spares: no scan enable or clock net to connect the spare flops to"
}
set spare_cells {}
set spare_ties {}
set spare_tie_nets {}
set index 0
foreach anchor $anchors {
  lassign $anchor x y
  set row_index [lsearch -integer -sorted -bisect -index 0 $rows $y]
  set row_index [expr {max(0, min($row_index, [llength $rows] - 2))}]
  set site_width [[[lindex $rows $row_index 1] getSite] getWidth]
  set tie [odb::dbInst_create $design $tie_master spare_${index}_tielo]
  set high [odb::dbInst_create $design $high_master spare_${index}_tiehi]
  set tie_net [odb::dbNet_create $design spare_${index}_tie_lo]
  [$tie findITerm [lindex $tie_low 1]] connect $tie_net
  set members [concat [list $tie $high] [lmap cell $spare_group {
    set kind [string tolower [regsub {_ASAP7_75t_.*} $cell {}]]
    odb::dbInst_create $design [[ord::get_db] findMaster $cell] spare_${index}_${kind}_[incr serial($index)]
  }]]
  set cursor $x
  set half [expr {([llength $members] + 1) / 2}]
  foreach member $members position [lsearch -all $members *] {
    if {$position == $half} {
      set cursor $x
    }
    set row [lindex $rows [expr {$row_index + ($position >= $half)}] 1]
    $member setOrient [$row getOrient]
    $member setLocation $cursor [lindex [$row getOrigin] 1]
    $member setPlacementStatus PLACED
    set cursor [expr {$cursor + [[$member getMaster] getWidth] + 2 * $site_width}]
    if {$member in [list $tie $high]} {
      continue
    }
    foreach iterm [$member getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      switch [[$iterm getMTerm] getName] {
        CLK {$iterm connect $clock_net}
        SE {$iterm connect [nearest_enable $cursor [lindex [$row getOrigin] 1]]}
        SI {}
        default {$iterm connect $tie_net}
      }
    }
    if {[string match SDFH* [[$member getMaster] getName]]} {
      continue
    }
    lappend spare_cells [$member getName]
  }
  lappend spare_ties [$tie getName] [$high getName]
  lappend spare_tie_nets [$tie_net getName]
  incr index
}
global_connect
set_dont_touch [get_cells [concat $spare_cells $spare_ties]]
set_dont_touch [get_nets $spare_tie_nets]
puts [format "spares: %d groups (%d on the grid, %d at control logic, %d for coverage), %d cells" [llength $anchors] \
  $grid_groups $control_groups $coverage_groups [expr {[llength $anchors] * ([llength $spare_group] + 2)}]]
