set block $::env(BLOCK)
set database $::env(DATABASE)
set out_dir build/checks/$block
file mkdir $out_dir
if {![file exists $database]} {
  puts "measure_targets: $database is missing"
  exit 1
}
read_db $database
set design [ord::get_db_block]
set unit [$design getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# CELLS
# Taps count as cells and macros as macros. Fill and decap cells are left out.
set cell_area 0.0
set macro_area 0.0
set flavors [dict create L 0 R 0 SL 0]
set logic_cells 0
set slices 0
foreach inst [$design getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] eq "vpu_slice"} {
      incr slices
    }
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    fail "[$inst getName] ([$master getName]) has no threshold flavour"
    continue
  }
  dict incr flavors $flavor
  incr logic_cells
}
if {$logic_cells == 0} {
  puts "measure_targets: $database has no standard cells"
  exit 1
}

# SLVT SHARE
# The specification's limit is 28% of the cells, for each level and for the whole engine.
set slvt [dict get $flavors SL]
puts [format "SLVT %s: %d of %d cells, %.1f%%" $block $slvt $logic_cells [expr {100.0 * $slvt / $logic_cells}]]
if {100.0 * $slvt / $logic_cells > 28.0} {
  fail "$block has more than 28% SLVT cells"
}
set channel [open $out_dir/flavors.txt w]
puts $channel "$slvt $logic_cells"
close $channel

if {$block eq "bluster_vpu"} {
  set slice_file build/checks/vpu_slice/flavors.txt
  if {![file exists $slice_file]} {
    puts "measure_targets: $slice_file is missing, measure the slice first"
    exit 1
  }
  set channel [open $slice_file]
  set found [regexp {^(\d+) (\d+)$} [string trim [read $channel]] -> slice_slvt slice_cells]
  close $channel
  if {!$found} {
    puts "measure_targets: $slice_file is unreadable"
    exit 1
  }
  set all_slvt [expr {$slvt + $slices * $slice_slvt}]
  set all_cells [expr {$logic_cells + $slices * $slice_cells}]
  puts [format "SLVT all levels: %d of %d cells, %.1f%%" $all_slvt $all_cells [expr {100.0 * $all_slvt / $all_cells}]]
  if {100.0 * $all_slvt / $all_cells > 28.0} {
    fail "the engine has more than 28% SLVT cells"
  }
}

# SLICE UTILIZATION
# The target is 52% at RTL freeze, which is the synthesized area with the banks over the core. Placement and
# repair add to it, and that figure is given for reference.
if {$block eq "vpu_slice"} {
  set core [$design getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]
  set stat_file build/vpu_slice/reports/synth_stat.txt
  if {![file exists $stat_file]} {
    puts "measure_targets: $stat_file is missing"
    exit 1
  }
  set channel [open $stat_file]
  set found [regexp {Chip area for module '\\?vpu_slice': ([0-9.]+)} [read $channel] -> synthesized_area]
  close $channel
  if {!$found} {
    puts "measure_targets: no chip area in $stat_file"
    exit 1
  }
  set at_synthesis [expr {100.0 * ($synthesized_area + $macro_area) / $core_area}]
  set in_layout [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "utilization vpu_slice: %.1f%% at synthesis, %.1f%% in %s (core %.1f um2, macros %.1f um2)" \
    $at_synthesis $in_layout [file tail $database] $core_area $macro_area]
  # Two points either way counts as met, as in scripts/check_floorplan.tcl.
  if {abs($at_synthesis - 52.0) > 2.0} {
    fail [format "slice utilization at synthesis %.1f%% is not 52%%" $at_synthesis]
  }
}

# CHANNELS
# Slices whose boxes face each other across a gap form a channel. S0 and S1 face each other across the spine.
if {$block eq "bluster_vpu"} {
  set slices {}
  foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
    set inst [$design findInst $name]
    if {$inst eq "NULL"} {
      puts "measure_targets: $database has no $name"
      exit 1
    }
    lappend slices $name [$inst getBBox]
  }
  set channels 0
  foreach {first first_box} $slices {
    foreach {second second_box} $slices {
      if {$first >= $second || "$first $second" eq "u_slice0 u_slice1"} {
        continue
      }
      set x_overlap [expr {min([$first_box xMax], [$second_box xMax]) - max([$first_box xMin], [$second_box xMin])}]
      set y_overlap [expr {min([$first_box yMax], [$second_box yMax]) - max([$first_box yMin], [$second_box yMin])}]
      if {$x_overlap > 0} {
        set gap [expr {max([$second_box yMin] - [$first_box yMax], [$first_box yMin] - [$second_box yMax])}]
      } elseif {$y_overlap > 0} {
        set gap [expr {max([$second_box xMin] - [$first_box xMax], [$first_box xMin] - [$second_box xMax])}]
      } else {
        continue
      }
      set gap [expr {double($gap) / $unit}]
      puts [format "channel %s to %s: %.3f um" $first $second $gap]
      incr channels
      if {$gap > 12.0 || $gap < 0.0} {
        fail [format "channel %s to %s is %.3f um, the limit is 12 um" $first $second $gap]
      }
    }
  }
  if {$channels == 0} {
    fail "no two slices face each other"
  }
}

# IR DROP BY LEVEL
# Sign-off judges each level against its share. Their drops add, so the top's worst drop and the slice's own
# must stay within 3% of the supply together. Each figure comes from the level's last whole sign-off run.
if {$block eq "bluster_vpu"} {
  set total 0.0
  foreach {level share} {bluster_vpu 2.5 vpu_slice 0.5} {
    set report build/signoff/$level/report.json
    if {![file exists $report]} {
      puts "measure_targets: $report is missing"
      exit 1
    }
    set channel [open $report]
    set found [regexp {"ir_drop_pct":\s*([0-9.eE+-]+)} [read $channel] -> drop]
    close $channel
    if {!$found} {
      puts "measure_targets: no ir_drop_pct in $report"
      exit 1
    }
    puts [format "IR drop %s: %.2f%% against its share of %.1f%%" $level $drop $share]
    if {$drop > $share} {
      fail [format "%s drops %.2f%%, over its share of %.1f%%" $level $drop $share]
    }
    set total [expr {$total + $drop}]
  }
  puts [format "IR drop of both levels: %.2f%% against 3%%" $total]
  if {$total > 3.0} {
    fail [format "both levels drop %.2f%%, over 3%%" $total]
  }
}

# VERDICT
if {$failures > 0} {
  puts "measure_targets: $block has $failures failures"
  exit 1
}
puts "measure_targets: $block meets its targets"
