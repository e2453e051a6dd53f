source flow/lib/open.tcl
read_db $build_dir/2_floorplan.odb
read_constraints constraints/$block.func.sdc

# MACRO PIN COVERS
# Draws a special wire of the net over every supply pin shape of the named master's instances on one layer.
proc cover_macro_pins {master_name layer_name} {
  set block [ord::get_db_block]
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
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne $layer} continue
          set x0 [$box xMin]; set x1 [$box xMax]; set y0 [$box yMin]; set y1 [$box yMax]
          if {$orient in {MY R180}} {lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1}
          if {$orient in {MX R180}} {lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1}
          odb::dbSBox_create $swire $layer [expr {[$origin xMin] + $x0}] [expr {[$origin yMin] + $y0}] \
            [expr {[$origin xMin] + $x1}] [expr {[$origin yMin] + $y1}] STRIPE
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
