set database $::env(DATABASE)
set output $::env(OUTPUT)

if {![file exists $database]} {
  puts "pin_map: $database is missing"
  exit 1
}
read_db $database
set design [ord::get_db_block]
set unit [expr {double([$design getDbUnitsPerMicron])}]
set die [$design getDieArea]

proc um {value} {
  format %.3f [expr {$value / $::unit}]
}

# OUTLINE
set outline {}
set points [[$design getDieAreaPolygon] getPoints]
for {set i 0} {$i < [odb::Points_size $points]} {incr i} {
  set point [odb::Points_get $points $i]
  lappend outline [list [$point x] [$point y]]
}
if {[lindex $outline 0] ne [lindex $outline end]} {
  lappend outline [lindex $outline 0]
}
set corners [lmap point [lrange $outline 0 end-1] {format "(%s, %s)" [um [lindex $point 0]] [um [lindex $point 1]]}]

# PINS
# A pin is drawn inward from the outline, so the end that lies on an outline segment is its outer end, and the
# segment names the edge. A segment off the outline's bounding box is an edge of the notch.
set failures {}
set pins {}
foreach port [$design getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$port getName]
  set boxes {}
  foreach pin [$port getBPins] {
    lappend boxes {*}[$pin getBoxes]
  }
  if {[llength $boxes] != 1} {
    lappend failures "$name has [llength $boxes] pin shapes, not one"
    continue
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set vertical [expr {$y1 - $y0 > $x1 - $x0}]
  set cx [expr {($x0 + $x1) / 2}]
  set cy [expr {($y0 + $y1) / 2}]

  set edge ""
  foreach a [lrange $outline 0 end-1] b [lrange $outline 1 end] {
    lassign $a ax ay
    lassign $b bx by
    if {$vertical && $ay == $by && $cx > min($ax, $bx) && $cx < max($ax, $bx)} {
      if {$y0 == $ay} {
        set facing south
      } elseif {$y1 == $ay} {
        set facing north
      } else {
        continue
      }
      set edge [expr {$ay == [$die yMin] || $ay == [$die yMax] ? $facing : \
        "notch [dict get {north south south north} $facing] (y = [um $ay])"}]
    } elseif {!$vertical && $ax == $bx && $cy > min($ay, $by) && $cy < max($ay, $by)} {
      if {$x0 == $ax} {
        set facing west
      } elseif {$x1 == $ax} {
        set facing east
      } else {
        continue
      }
      set edge [expr {$ax == [$die xMin] || $ax == [$die xMax] ? $facing : \
        "notch [dict get {east west west east} $facing] (x = [um $ax])"}]
    }
  }
  if {$edge eq ""} {
    lappend failures "$name at ([um $x0], [um $y0]) has no end on the outline"
    continue
  }

  # Position along the edge
  set along [expr {$vertical ? $cx : $cy}]
  regexp {^(.*?)(?:\[(\d+)\])?$} $name -> bus bit
  lappend pins [list $name $bus $bit [string tolower [$port getIoType]] $edge $layer $along]
}

if {[llength $pins] == 0} {
  lappend failures "$database has no placed signal pins"
}
if {[llength $failures] > 0} {
  foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
  }
  if {[llength $failures] > 20} {
    puts "FAIL and [expr {[llength $failures] - 20}] more"
  }
  puts "pin_map: [llength $failures] failures, nothing written"
  exit 1
}

# SUPPLY STRAPS
# The straps of each supply net on the highest layer that carries them, where the bumps land.
set top_level 0
foreach net {VDD VSS} {
  foreach wire [[$design findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
if {$top_level == 0} {
  puts "pin_map: $database has no supply straps"
  exit 1
}
set straps {}
foreach net {VDD VSS} {
  set centres {}
  set widths {}
  set lengths {}
  foreach wire [[$design findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] != $top_level} {
        continue
      }
      set strap_layer [[$box getTechLayer] getName]
      set wide [expr {[$box xMax] - [$box xMin]}]
      set tall [expr {[$box yMax] - [$box yMin]}]
      set run [expr {$tall > $wide ? "north-south" : "east-west"}]
      lappend centres [expr {$tall > $wide ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      lappend widths [expr {min($wide, $tall)}]
      lappend lengths [expr {max($wide, $tall)}]
    }
  }
  if {[llength $centres] < 2} {
    puts "pin_map: $net has [llength $centres] straps on routing level $top_level"
    exit 1
  }
  set centres [lsort -integer $centres]
  set pitch {}
  foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
    lappend pitch [expr {$b - $a}]
  }
  lappend straps [list $net $strap_layer $run [llength $centres] [um [tcl::mathfunc::min {*}$widths]] \
    [um [tcl::mathfunc::min {*}$pitch]] [um [lindex $centres 0]] [um [lindex $centres end]] \
    "[um [tcl::mathfunc::min {*}$lengths]] to [um [tcl::mathfunc::max {*}$lengths]]"]
}

# TABLES
proc table {channel title header rows} {
  puts $channel ".. list-table:: $title"
  puts $channel "   :header-rows: 1\n"
  foreach row [linsert $rows 0 $header] {
    set first 1
    foreach cell $row {
      puts $channel [expr {$first ? "   * - $cell" : "     - $cell"}]
      set first 0
    }
  }
  puts $channel ""
}

# Edges in the order west, south, east, north, then those of the notch
set found [lsort -unique [lmap pin $pins {lindex $pin 4}]]
set edges {}
foreach edge {west south east north} {
  if {$edge in $found} {
    lappend edges $edge
  }
}
lappend edges {*}[lsearch -all -inline $found notch*]

# Pins by edge and layer, with the smallest step between neighbours
set edge_rows {}
foreach edge $edges {
  foreach layer [lsort -unique [lmap pin $pins {expr {[lindex $pin 4] eq $edge ? [lindex $pin 5] : [continue]}}]] {
    set positions [lsort -integer [lmap pin $pins {
      expr {[lindex $pin 4] eq $edge && [lindex $pin 5] eq $layer ? [lindex $pin 6] : [continue]}
    }]]
    set step ""
    foreach a [lrange $positions 0 end-1] b [lrange $positions 1 end] {
      if {$step eq "" || $b - $a < $step} {
        set step [expr {$b - $a}]
      }
    }
    lappend edge_rows [list $edge $layer [llength $positions] [um [lindex $positions 0]] \
      [um [lindex $positions end]] [expr {$step eq "" ? "" : [um $step]}]]
  }
}

# Ports, each bus on one row, by edge and then by its first pin along the edge
set port_rows {}
foreach bus [lsort -unique [lmap pin $pins {lindex $pin 1}]] {
  set members [lsort -integer -index 6 [lmap pin $pins {if {[lindex $pin 1] ne $bus} continue; set pin}]]
  set bus_edges [lsort -unique [lmap pin $members {lindex $pin 4}]]
  set bus_layers [lsort -unique [lmap pin $members {lindex $pin 5}]]
  if {[llength $bus_edges] != 1 || [llength $bus_layers] != 1} {
    puts "pin_map: $bus is split over edges {$bus_edges} and layers {$bus_layers}"
    exit 1
  }
  set bits [lmap pin $members {lindex $pin 2}]
  if {[llength $members] == 1} {
    set order ""
  } elseif {$bits eq [lsort -integer $bits]} {
    set order "ascending"
  } elseif {$bits eq [lsort -integer -decreasing $bits]} {
    set order "descending"
  } else {
    set order "mixed"
  }
  set first [lindex $members 0]
  set edge [lindex $bus_edges 0]
  lappend port_rows [list [lsearch -exact $edges $edge] [lindex $first 6] [list "``$bus``" [lindex $first 3] \
    [llength $members] $edge [lindex $bus_layers 0] [um [lindex $first 6]] [um [lindex $members end 6]] $order]]
}
set port_rows [lmap row [lsort -integer -index 0 [lsort -integer -index 1 $port_rows]] {lindex $row 2}]

set channel [open $output w]
puts $channel ".. Generated by scripts/pin_map.tcl from $database, do not edit.\n"
puts $channel "Outline corners (um): [join $corners {, }].\n"
table $channel "Pins by edge" {Edge Layer Pins "From (um)" "To (um)" "Smallest step (um)"} $edge_rows
table $channel "Ports by edge" {Port Direction Pins Edge Layer "From (um)" "To (um)" "Bit order"} $port_rows
table $channel "Supply straps on the top layer" {Net Layer Run Straps "Width (um)" "Pitch (um)" "First centre (um)" \
  "Last centre (um)" "Length (um)"} $straps
close $channel
puts "pin_map: [llength $pins] pins, [llength $port_rows] ports, written to $output"
