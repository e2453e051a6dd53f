source flow/lib/platform.tcl
set block $::env(BLOCK)
set out_dir $::env(HANDOFF)
file mkdir $out_dir/netlist
read_db $::env(DATABASE)

# NETLIST
# Filler cells have no function and are left out, as in the flow's own netlist.
set fillers {}
foreach vt $vt_flavors {
  foreach cell $fill_cells {
    lappend fillers [regsub {_L$} $cell _$vt]
  }
}
write_verilog -remove_cells $fillers $out_dir/netlist/$block.v

# ABSTRACT
if {[info exists ::env(ABSTRACT)]} {
  file mkdir [file dirname $::env(ABSTRACT)]
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT)
}

# NOTCH
# write_abstract_lef blocks the whole bounding box of the outline, notch included, where the SoC places the scalar
# core. Each blockage that covers the bounding box is split into the rectangles of the outline's own area.
if {[info exists ::env(ABSTRACT)]} {
  set design [ord::get_db_block]
  set unit [expr {double([$design getDbUnitsPerMicron])}]
  set die [$design getDieArea]
  set polygon [$design getDieAreaPolygon]
  set points [$polygon getPoints]
  set corners {}
  for {set i 0} {$i < [odb::Points_size $points]} {incr i} {
    set point [odb::Points_get $points $i]
    lappend corners [list [$point x] [$point y]]
  }
  set xs [lmap corner $corners {lindex $corner 0}]
  set ys [lmap corner $corners {lindex $corner 1}]
  # Crossings of a ray to the east with the outline's upright edges
  proc inside {corners x y} {
    set count 0
    foreach a $corners b [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
      lassign $a ax ay
      lassign $b bx by
      if {$ax == $bx && $ax > $x && $y > min($ay, $by) && $y < max($ay, $by)} {
        incr count
      }
    }
    return [expr {$count % 2}]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set pieces {}
  if {[llength $xs] > 2} {
    # Slabs between successive y values of the outline, each as wide as the outline is at its middle
    for {set i 0} {$i < [llength $ys] - 1} {incr i} {
      set y0 [lindex $ys $i]
      set y1 [lindex $ys $i+1]
      set middle [expr {($y0 + $y1) / 2}]
      set inside {}
      for {set j 0} {$j < [llength $xs] - 1} {incr j} {
        set x [expr {([lindex $xs $j] + [lindex $xs $j+1]) / 2}]
        if {[inside $corners $x $middle]} {
          lappend inside [lindex $xs $j] [lindex $xs $j+1]
        }
      }
      if {[llength $inside] > 0} {
        lappend pieces [list [lindex $inside 0] $y0 [lindex $inside end] $y1]
      }
    }
  }
  if {[llength $pieces] > 0} {
    set channel [open $::env(ABSTRACT)]
    set text [read $channel]
    close $channel
    set lines {}
    set split 0
    foreach line [split $text \n] {
      if {[regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]
          && abs($x1 - $x0 - [$die dx] / $unit) < 0.05 && abs($y1 - $y0 - [$die dy] / $unit) < 0.05} {
        foreach piece $pieces {
          lassign $piece px0 py0 px1 py1
          lappend lines [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent [expr {$px0 / $unit}] [expr {$py0 / $unit}] \
            [expr {$px1 / $unit}] [expr {$py1 / $unit}]]
        }
        incr split
      } else {
        lappend lines $line
      }
    }
    if {$split == 0} {
      puts "handoff: no blockage of $::env(ABSTRACT) covers the outline's bounding box"
      exit 1
    }
    set channel [open $::env(ABSTRACT) w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    puts "handoff: $split blockages split into [llength $pieces] rectangles of the outline"
  }
}
