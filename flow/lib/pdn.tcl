source flow/lib/open.tcl
read_db $build_dir/2_floorplan.odb
read_constraints constraints/$block.func.sdc

# MACRO PIN COVERS
# Draws a special wire of the net over every supply pin shape of the named master's instances on one layer. The
# cover stops trim um short of each end of the pin, but never short of a via that pdngen put on the pin. The router
# keeps only the LEF's end-of-line spacing (24 nm) from a pin's end, and a routed wire 36 nm past the end of a cover
# that ran the pin's full length broke the deck's 40 nm horizontal spacing (M4.S.2) in the slice's layout.
proc cover_macro_pins {master_name layer_name {trim 0.048}} {
  set block [ord::get_db_block]
  set trim [expr {round($trim * [$block getDbUnitsPerMicron])}]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne $master_name} continue
    set width [$master getWidth]
    set height [$master getHeight]
    set origin [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {error "cover_macro_pins: [$inst getName] is $orient"}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      set net [[$inst findITerm [$mterm getName]] getNet]
      set swire [lindex [$net getSWires] 0]
      if {$swire eq ""} {error "cover_macro_pins: [$net getName] has no special wire"}
      # The vias' shapes on this layer over the macro, from every special wire of the net.
      set vias {}
      foreach sw [$net getSWires] {
        foreach sbox [$sw getWires] {
          if {![$sbox isVia] || [$sbox xMax] <= [$origin xMin] || [$sbox xMin] >= [$origin xMax]
              || [$sbox yMax] <= [$origin yMin] || [$sbox yMin] >= [$origin yMax]} continue
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {set via [$sbox getTechVia]}
          lassign [$sbox getViaXY] vx vy
          foreach vbox [$via getBoxes] {
            if {[$vbox getTechLayer] ne $layer} continue
            lappend vias [list [expr {$vx + [$vbox xMin]}] [expr {$vy + [$vbox yMin]}] \
              [expr {$vx + [$vbox xMax]}] [expr {$vy + [$vbox yMax]}]]
          }
        }
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $layer} continue
          set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
          if {$orient in {MY R180}} {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
          if {$orient in {MX R180}} {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
          set x0 [expr {[$origin xMin] + $x0}]; set x1 [expr {[$origin xMin] + $x1}]
          set y0 [expr {[$origin yMin] + $y0}]; set y1 [expr {[$origin yMin] + $y1}]
          # Horizontal pins are trimmed at their x ends, vertical ones at their y ends.
          set cover [list $x0 $y0 $x1 $y1]
          set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
          set lo [expr {[lindex $cover $axis] + $trim}]
          set hi [expr {[lindex $cover $axis+2] - $trim}]
          foreach v $vias {
            lassign $v vx0 vy0 vx1 vy1
            if {$vx1 <= $x0 || $vx0 >= $x1 || $vy1 <= $y0 || $vy0 >= $y1} continue
            set lo [expr {min($lo, [lindex $v $axis])}]
            set hi [expr {max($hi, [lindex $v $axis+2])}]
          }
          set cover [lreplace [lreplace $cover $axis $axis $lo] $axis+2 $axis+2 $hi]
          odb::dbSBox_create $swire $layer {*}$cover STRIPE
          incr count
        }
      }
    }
  }
  if {$count == 0} {error "cover_macro_pins: no $layer_name supply pins on $master_name"}
  puts "pin covers $master_name $layer_name $count"
}

source flow/$block/pdn.tcl

# SUPPLY CHECK
# Every instance must have both supply pins on a net, and each net must reach every instance through the grid.
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/reports/power_grid_$net.rpt
}

write_db $build_dir/3_pdn.odb
