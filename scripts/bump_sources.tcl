# BUMP SOURCES
# Writes the [power] sources of signoff/bluster_vpu.toml: the SoC feeds each rail from flip-chip bumps with 16 um
# pads at 50 um a rail, and the drop analysis takes source points along the M9 straps under each pad. VDD pads
# sit in columns over VDD straps and VSS pads in the columns halfway between, on VSS straps, both in rows at
# 25 + 50j um, so each rail's pads are 50 um apart and both rails get the four rows that the die's height holds
# (doc/floorplan.rst, "Bumps"). A pad must lie wholly on the die; a pad over the notch keeps only the points that
# fall on a strap.
#   DATABASE=build/bluster_vpu/6_final.odb openroad -exit scripts/bump_sources.tcl
# The block between the markers in the configuration is replaced. A pad with no point on a strap of its rail, or
# a rail without pads, stops the script.
set database $::env(DATABASE)
set config signoff/bluster_vpu.toml
set layer M9
set pitch 50.0
set pad 16.0
set step 3.0   ;# um between points along a strap

if {![file exists $database]} {
  puts "bump_sources: $database is missing"
  exit 1
}
read_db $database
set design [ord::get_db_block]
set unit [expr {double([$design getDbUnitsPerMicron])}]
set die [$design getDieArea]
set die_x [expr {[$die xMax] / $unit}]
set die_y [expr {[$die yMax] / $unit}]

# Strap boxes of each rail on the top layer, in um
foreach rail {VDD VSS} {
  set straps($rail) {}
  foreach wire [[$design findNet $rail] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      lappend straps($rail) [list [expr {[$box xMin] / $unit}] [expr {[$box yMin] / $unit}] \
        [expr {[$box xMax] / $unit}] [expr {[$box yMax] / $unit}]]
    }
  }
  if {[llength $straps($rail)] == 0} {
    puts "bump_sources: $rail has no $layer straps"
    exit 1
  }
}

proc on_strap {rail x y} {
  foreach box $::straps($rail) {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Column phase: the centre of the first VDD strap far enough from the west edge for a whole pad, and for VSS the
# centre of the VSS strap nearest 25 um to its right.
set half [expr {$pad / 2}]
set column(VDD) {}
foreach box [lsort -real -index 0 $straps(VDD)] {
  set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  if {$centre >= $half} {
    set column(VDD) $centre
    break
  }
}
set best {}
foreach box $straps(VSS) {
  set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
  lappend best [list [expr {abs($centre - $column(VDD) - $pitch / 2)}] $centre]
}
set column(VSS) [lindex [lsort -real -index 0 $best] 0 1]
set row(VDD) [expr {$pitch / 2}]
set row(VSS) [expr {$pitch / 2}]

set block "# BUMPS: written by scripts/bump_sources.tcl from $database; do not edit by hand\n\[power\]\n"
foreach rail {VDD VSS} {
  set points {}
  set pads 0
  for {set x $column($rail)} {$x + $half <= $die_x} {set x [expr {$x + $pitch}]} {
    if {$x - $half < 0} {
      continue
    }
    for {set y $row($rail)} {$y + $half <= $die_y} {set y [expr {$y + $pitch}]} {
      if {$y - $half < 0} {
        continue
      }
      # Points on every strap of the rail under the pad, at the strap's centre line
      set found 0
      foreach box $straps($rail) {
        lassign $box x0 y0 x1 y1
        set centre [expr {($x0 + $x1) / 2}]
        if {$centre < $x - $half || $centre > $x + $half} {
          continue
        }
        for {set dy -$half} {$dy <= $half} {set dy [expr {$dy + $step}]} {
          set py [expr {$y + $dy}]
          if {[on_strap $rail $centre $py]} {
            lappend points [format {["%s", %.3f, %.3f]} $layer $centre $py]
            incr found
          }
        }
      }
      if {$found == 0} {
        # A pad wholly over the notch has no strap below it, and the SoC places no bump there.
        if {![on_strap $rail $x $y] && ![on_strap VDD $x $y] && ![on_strap VSS $x $y]} {
          continue
        }
        puts "bump_sources: $rail pad at ($x, $y) has no point on a $layer strap"
        exit 1
      }
      incr pads
    }
  }
  if {$pads == 0} {
    puts "bump_sources: $rail has no pads"
    exit 1
  }
  puts "bump_sources: $rail $pads pads, [llength $points] points"
  append block "sources.$rail = \[\n  [join $points ",\n  "],\n\]\n"
}
append block "# END BUMPS\n"

set channel [open $config r]
set text [read $channel]
close $channel
if {![regexp -indices {# BUMPS:[^\n]*\n.*?# END BUMPS\n} $text span]} {
  puts "bump_sources: $config has no BUMPS block"
  exit 1
}
set text [string replace $text [lindex $span 0] [lindex $span 1] $block]
set channel [open $config w]
puts -nonewline $channel $text
close $channel
puts "bump_sources: $config written"
