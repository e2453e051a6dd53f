read_db $::env(ODB)
set block [ord::get_db_block]
set scale [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(BOXES) w]

proc box {out kind rect scale} {
  puts $out [format "%s %.3f %.3f %.3f %.3f" $kind \
    [expr {[$rect xMin] / double($scale)}] [expr {[$rect yMin] / double($scale)}] \
    [expr {[$rect xMax] / double($scale)}] [expr {[$rect yMax] / double($scale)}]]
}

# OUTLINE
box $out die [$block getDieArea] $scale

# INSTANCES
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [$master getType]
  if {[string match "BLOCK*" $class]} {
    set kind [expr {[string match "fake*" [$master getName]] ? "macro" : "block"}]
  } elseif {[$master isFiller] || [string match "*TAP*" [$master getName]]} {
    continue
  } elseif {[string match "spare_*" [$inst getName]]} {
    # Drawn 0.5 um larger on each side, so that a group shows at the picture's scale
    set rect [$inst getBBox]
    set grow [expr {$scale / 2}]
    puts $out [format "spare %.3f %.3f %.3f %.3f" [expr {([$rect xMin] - $grow) / double($scale)}] \
      [expr {([$rect yMin] - $grow) / double($scale)}] [expr {([$rect xMax] + $grow) / double($scale)}] \
      [expr {([$rect yMax] + $grow) / double($scale)}]]
    continue
  } elseif {[string match "*DFF*" [$master getName]] || [string match "SDF*" [$master getName]]} {
    set kind flop
  } elseif {[string match "*BUF*" [$master getName]] || [string match "*INV*" [$master getName]]} {
    set kind buffer
  } else {
    set kind cell
  }
  box $out $kind [$inst getBBox] $scale
}

# PINS
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      box $out pin $shape $scale
    }
  }
}

# BLOCKAGES
foreach blockage [$block getBlockages] {
  box $out blockage [$blockage getBBox] $scale
}
close $out
