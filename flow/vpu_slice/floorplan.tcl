# OUTLINE
set core_top [expr {$side - $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $side $side] \
  -core_area [list $core_margin $core_margin $core_top $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# BANK MACROS
# Two columns, copy 0 at the back edge and copy 1 beside it, bank 0 below bank 1. Both are mirrored so that
# their pins face the lanes and the front edge.
set banks [lsort [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? [$inst getName] : [continue]}
}]]
if {[llength $banks] != 4} {
  error "expected four fakeregfile_128x64 banks, found [llength $banks]"
}
set bank_width 8.36
set bank_height 33.6
set stack_gap 1.08
set column_x [list $core_margin [expr {$core_margin + $bank_width + $column_gap}]]
set stack_y [expr {round(($side - 2 * $bank_height - $stack_gap) / 2 / 0.27) * 0.27}]
set row_y [list $stack_y [expr {$stack_y + $bank_height + $stack_gap}]]
foreach name $banks column {0 0 1 1} row {0 1 0 1} {
  place_macro -macro_name $name -orientation MY \
    -location [list [lindex $column_x $column] [lindex $row_y $row]]
}

# PINS
# Own ports sit on M4 at the front edge (east). Each feedthrough has its spine side on M6 at the front edge, level
# with the own port of the same bit, and its far side on M6 at the same height on the back edge, so that it runs
# straight across. Tracks under the M6 straps are left free.
set buses {
  wr_in   ft_wr_in   ft_wr_out
  res_out ft_res_out ft_res_in
  src_out ft_src_out ft_src_in
  misc    {}         {}
  opd_in  ft_opd_in  ft_opd_out
  ctl_in  ft_ctl_in  ft_ctl_out
}
set misc_ports {clk rst_n slice_id* scan_en scan_mode scan_in* scan_out*}

set slots {}
foreach {own front back} $buses {
  if {$own eq "misc"} {
    # Sorted by name: a sort of the port objects orders them by their handles, which differ from run to run.
    foreach pattern $misc_ports {
      foreach name [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]] {
        lappend slots $name {} {}
      }
    }
    continue
  }
  set width [llength [get_ports $own*]]
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend slots "$own\[$bit\]" "$front\[$bit\]" "$back\[$bit\]"
  }
}

# pdngen centres the first strap (VSS) at the offset above the core, and VDD follows it.
set strap_band [expr {2 * $strap_width + $strap_spacing}]
set strap_base [expr {$core_margin + $strap_offset - $strap_width / 2}]
set clearance 0.056
set m6_tracks {}
for {set y 0.016} {$y < $side} {set y [expr {$y + 0.064}]} {
  set phase [expr {fmod($y - $strap_base + $strap_pitch, $strap_pitch)}]
  if {$phase > $strap_band + $clearance && $phase < $strap_pitch - $clearance && $y > 1.0 && $y < $side - 1.0} {
    lappend m6_tracks $y
  }
}
set m4_tracks {}
for {set y 0.012} {$y < $side} {set y [expr {$y + 0.048}]} {
  if {$y > 1.0 && $y < $side - 1.0} {
    lappend m4_tracks $y
  }
}

set slot_count [expr {[llength $slots] / 3}]
set slot_pitch [expr {($side - 4.0) / $slot_count}]
set m4_next 0
set m6_next 0
set slot 0
foreach {own front back} $slots {
  set target [expr {2.0 + ($slot + 0.5) * $slot_pitch}]
  incr slot
  if {$front ne ""} {
    while {[lindex $m6_tracks $m6_next] < $target - $slot_pitch / 2} {
      incr m6_next
    }
    set target [lindex $m6_tracks $m6_next]
    incr m6_next
    place_pin -pin_name $front -layer M6 -location [list [expr {$side - 0.128}] $target] -pin_size {0.256 0.032}
    place_pin -pin_name $back -layer M6 -location [list 0.128 $target] -pin_size {0.256 0.032}
  }
  while {[lindex $m4_tracks $m4_next] < $target - 0.024} {
    incr m4_next
  }
  place_pin -pin_name $own -layer M4 -location [list [expr {$side - 0.128}] [lindex $m4_tracks $m4_next]] -pin_size {0.256 0.024}
  incr m4_next
}
