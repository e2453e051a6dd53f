# OUTLINE
# An L: the north-east corner is left to the scalar core and its instruction cache.
set slice [expr {[[[ord::get_db] findMaster vpu_slice] getWidth] / 1000.0}]
set slice_x [list $outer_strip [expr {$outer_strip + $slice + $spine}] \
  [expr {$outer_strip + $slice + $spine}] [expr {$outer_strip + 2 * $slice + $spine + $channel_x}]]
set slice_y [list [expr {$south_west + $channel_y}] [expr {$slice + $channel_y}] 0 0]
set width [expr {[lindex $slice_x 3] + $slice + $outer_strip}]
set height [expr {[lindex $slice_y 0] + $slice}]
set notch_x [expr {[lindex $slice_x 1] + $slice + $notch_strip}]
set notch_y [lindex $slice_y 1]
set outline [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
initialize_floorplan -site $site -die_area $outline -core_area $outline
source $platform_dir/openRoad/make_tracks.tcl

# The rows along the south and north edges would have their VSS rail on the outline. At the south pdngen drops
# its vias there, and at the north it trims the M1 and M2 rails to 9 nm, half their width, which breaks M2.W.1.
# The row under the notch is cut back to the notch's west edge.
set notch_dbu [expr {round($notch_y * 1000)}]
set height_dbu [expr {round($height * 1000)}]
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == $height_dbu} {
    odb::dbRow_destroy $row
  } elseif {[$box yMax] == $notch_dbu} {
    set sites [expr {round($notch_x / 0.054)}]
    odb::dbRow_create [ord::get_db_block] [$row getName] [$row getSite] [$box xMin] [$box yMin] \
      [$row getOrient] HORIZONTAL $sites [$row getSpacing]
    odb::dbRow_destroy $row
  }
}

# MACROS BY MASTER
proc instances_of {master} {
  lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq $master ? [$inst getName] : [continue]}
  }]
}

# SLICES
# S0 faces east, the others face west towards the spine. S3 reaches it through the feedthroughs of S2.
foreach name [instances_of vpu_slice] x $slice_x y $slice_y orientation {R0 MY MY MY} {
  place_macro -macro_name $name -orientation $orientation -location [list $x $y]
}

# STAGING BUFFERS
# Stacked at the spine side of the south-west region, with their pins facing the spine. Each has a pin on every M4
# track of two 12.3 um fields, so no rows are left between its pin edge and the spine, where every pin turns to M5
# (doc/floorplan.rst, "Staging buffers"). Their bottom edges sit on the M4 pitch, so every pin is on a track.
set buffer_x [expr {$outer_strip + $slice - $buffer_escape - 33.25}]
set buffer_y [list $buffer_bottom [expr {$buffer_bottom + 46.8 + $buffer_gap}]]
foreach name [instances_of fakeram7_64x256] y $buffer_y {
  place_macro -macro_name $name -orientation MY -location [list $buffer_x $y]
}

# Rows are cut from the pin edge to the spine, and over the buffers' width in the gap between them. Rows left in the
# gap, 0.72 um between the two halos, took a clock buffer that only the M2 rails could feed, and the second pass
# dropped 10.6% there.
proc cut_rows {x0 x1 y0 y1} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set pieces {}
    if {[$box xMin] < $x0} {
      lappend pieces [$box xMin] [expr {($x0 - [$box xMin]) / [$site getWidth]}]
    }
    if {[$box xMax] > $x1} {
      lappend pieces $x1 [expr {([$box xMax] - $x1) / [$site getWidth]}]
    }
    set name [$row getName]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    foreach {x sites} $pieces {
      odb::dbRow_create [ord::get_db_block] ${name}_$x $site $x [$box yMin] $orient HORIZONTAL $sites $spacing
    }
  }
}
set x1 [expr {round(($outer_strip + $slice) * 1000)}]
cut_rows [expr {round(($buffer_x + 33.25) * 1000)}] $x1 0 \
  [expr {round(([lindex $buffer_y 1] + 46.8 + $macro_halo) * 1000)}]
cut_rows [expr {round($buffer_x * 1000)}] $x1 [expr {round(([lindex $buffer_y 0] + 46.8) * 1000)}] \
  [expr {round([lindex $buffer_y 1] * 1000)}]

# COMMAND QUEUE
# At the north end of the spine, clear of the rotator core at mid height.
set spine_x [expr {$outer_strip + $slice}]
place_macro -macro_name [instances_of fakeregfile_64x64] -orientation MY \
  -location [list [expr {$spine_x + ($spine - 8.36) / 2}] [expr {$height - $macro_halo - 28.0}]]

# PINS
# Pins follow each other along an edge at a fixed step from a start on the track grid. A pin's centre sits half
# its length inside the outline. An M5 pin on a horizontal edge skips the M5 strap pairs and 0.1 um beside them,
# since its wire leaves upright on M5: pins under the straps were shorted to VSS in the first routed top.
proc place_edge_pins {patterns layer x y step_x step_y} {
  set size [expr {$step_x != 0 ? {0.024 0.256} : {0.256 0.024}}]
  foreach pattern $patterns {
    foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
      while {$layer eq "M5" && fmod($x - $::m5_strap_offset + 0.112 + 5.4, 5.4) < 0.536} {
        set x [expr {$x + $step_x}]
      }
      place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
      set x [expr {$x + $step_x}]
      set y [expr {$y + $step_y}]
    }
  }
}

# Command pins on the notch's south edge and response pins on its west edge, both from the inner corner
place_edge_pins {cmd_*} M5 [expr {$notch_x + 1.02}] [expr {$notch_y - 0.128}] 0.192 0
place_edge_pins {rsp_*} M4 [expr {$notch_x - 0.128}] [expr {$notch_y + 1.02}] 0 0.192

# AXI4 on the south edge and AXI4-Lite on the west edge of the south-west region
place_edge_pins {m_axi_*} M5 1.02 0.128 0.096 0
place_edge_pins {s_axil_* ctrl_rst_n} M4 0.128 30.012 0 0.192

# Clock, reset and scan on the south edge of the spine. S3's chains (18 to 21) leave from the south edge of the
# channel between S2 and S3: from the spine, the 150 um to S3 missed setup in func mode by 6.6 ps in flat timing
# (runs/own_checks_routed.rst).
set far_scan [concat [lmap bit {18 19 20 21} {string cat scan_in\[$bit\]}] [lmap bit {18 19 20 21} {string cat scan_out\[$bit\]}]]
set near_scan [lmap name [lsort -dictionary [lmap port [get_ports {scan_in* scan_out*}] {get_full_name $port}]] {
  expr {$name in $far_scan ? [continue] : $name}
}]
place_edge_pins [concat {clk rst_n ctrl_clk_en scan_en scan_mode} $near_scan] M5 [expr {$spine_x + 1.02}] 0.128 0.192 0
place_edge_pins $far_scan M5 [expr {[lindex $slice_x 2] + $slice + 1.02}] 0.128 0.192 0
