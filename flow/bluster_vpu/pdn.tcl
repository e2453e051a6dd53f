# NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP REGIONS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# At an offset of 0.3 a VDD strap ran along S3's back edge, 0.02 um from it, where the tie cells of S3's 453 unused
# feedthrough inputs turn down from M6, and the router left 47 markers there that no pass removed.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
# M8 and M9 carry no signals. Pairs every 6.25 um put three straps of a rail under each bump of the 50 um map
# (scripts/bump_sources.tcl), at 2.0 um, M8's widest, and 1.0 um apart, as M8.S.8 and M9.S.8 ask beside edges of
# 1 um and more. At 12.5 um the second pass dropped 3.1 to 3.9% on VDD at the slices' pins, with 7 mA in single M8
# straps between the pads' columns (0.4 ohm a square); the top draws about 4.8 W/mm2.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 and V8 arrays break the deck's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# M7 straps at twice the density of the top regions join the slice's M6 straps to the M8 and M9 mesh above.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells vpu_slice -grid_over_boundary
add_pdn_stripe -grid slices -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slices -layers {M7 M8}

# MEMORIES
# M5 straps at 1.8 um over the memories, as over the slice's banks: joined to the top's M5 straps only where those
# crossed them, every 5.4 um, the command queue macro dropped 2.75% against the top's 2.5% (runs/top_first_pass.rst).
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram7_64x256 fakeregfile_64x64} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid memories -layer M5 -width 0.216 -spacing 0.096 -pitch 1.8 -offset 0.6
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# MEMORY PIN COVERS
# The memories' layouts are stubs, so each M4-M5 via over them would stand alone in the GDS.
cover_macro_pins fakeram7_64x256 M4
cover_macro_pins fakeregfile_64x64 M4

# STRAPS AT THE OUTLINE
# pdngen runs a few M5 straps and the westmost M9 strap up to 23 nm past the outline, where the SoC's own wiring
# may lie. They are cut back to the outline.
set design [ord::get_db_block]
set die [$design getDieArea]
set clipped 0
foreach net {VDD VSS} {
  foreach swire [[$design findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || ([$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin]
          && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax])} {
        continue
      }
      odb::dbSBox_create $swire [$box getTechLayer] [expr {max([$box xMin], [$die xMin])}] \
        [expr {max([$box yMin], [$die yMin])}] [expr {min([$box xMax], [$die xMax])}] \
        [expr {min([$box yMax], [$die yMax])}] [$box getWireShapeType]
      odb::dbSBox_destroy $box
      incr clipped
    }
  }
}
puts "pdn: $clipped straps cut back to the outline"

# pdngen's pins of the supply ports follow the uncut straps: the pin along the westmost M9 strap ran 9 nm below the
# outline, and that sliver broke M9.W.2 and M9.L.1 in the second pass's GDS. Each supply pin is drawn again inside
# the outline.
set clipped 0
foreach net {VDD VSS} {
  set port [$design findBTerm $net]
  foreach pin [$port getBPins] {
    set boxes {}
    set outside 0
    foreach box [$pin getBoxes] {
      set edges [list [expr {max([$box xMin], [$die xMin])}] [expr {max([$box yMin], [$die yMin])}] \
        [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]]
      if {$edges ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {incr outside}
      lassign $edges x0 y0 x1 y1
      if {$x1 > $x0 && $y1 > $y0} {lappend boxes [list [$box getTechLayer] {*}$edges]}
    }
    if {$outside == 0} continue
    set new [odb::dbBPin_create $port]
    foreach box $boxes {odb::dbBox_create $new {*}$box}
    $new setPlacementStatus FIRM
    odb::dbBPin_destroy $pin
    incr clipped $outside
  }
}
puts "pdn: $clipped supply pin shapes cut back to the outline"

# UNUSED SLICE PINS
# The feedthrough pins at the ends of the chains have no net at the top. In the third pass the router landed a
# VIA67 of res_in[200] on M7 along S0's east edge onto the tip of S0's unused ft_res_out[1] on M6, and kept that
# short from its 30th pass to its 50th and last. Each unused pin gets an obstruction on its layer over its shape,
# reaching 0.2 um further along its length on both sides, so that no top wire or via lands on it or beside its end.
# They are made after the grid, which is built as before.
set design [ord::get_db_block]
set unused_pins 0
foreach inst [$design getInsts] {
  if {[[$inst getMaster] getName] ne "vpu_slice"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"
        || ($net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1)} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set box [$iterm getBBox]
    set reach [expr {round(0.2 * [$design getDbUnitsPerMicron])}]
    if {[$box dx] >= [$box dy]} {
      odb::dbObstruction_create $design $layer [expr {[$box xMin] - $reach}] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]
    } else {
      odb::dbObstruction_create $design $layer [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [expr {[$box yMax] + $reach}]
    }
    incr unused_pins
  }
}
puts "pdn: $unused_pins unused slice pins under obstructions"
