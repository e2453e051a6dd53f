set mode $::env(MODE)
set out_dir build/checks/flat
file mkdir $out_dir
foreach file [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST)] {
  if {![file exists $file]} {
    puts "flat_timing: $file is missing"
    exit 1
  }
}

# LIBRARIES
# The macros have a typical view only, read at both corners, and the SDC derates them.
source flow/lib/platform.tcl
suppress_msg 1212
set corner $::env(CORNER)
foreach lib $lib_files($corner) {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}

# FLAT NETLIST
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bluster_vpu

# PARASITICS
# Each slice instance takes the one slice extraction under its own path.
if {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""} {
  foreach file [list $::env(TOP_SPEF) $::env(SLICE_SPEF)] {
    if {![file exists $file]} {
      puts "flat_timing: $file is missing"
      exit 1
    }
  }
  read_spef $::env(TOP_SPEF)
  foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
  set ::clock_tree_built 1
  set source "extracted parasitics, propagated clocks"
} else {
  set source "no parasitics and ideal clocks (placed databases), so every figure is an estimate"
}

# CONSTRAINTS
# With parasitics, port delays count from the register clock pin that the top's own session picks for each clock
# (scripts/port_reference.tcl), so that flat timing and the top's sign-off judge the ports against the same edge.
set sdc constraints/bluster_vpu.$mode.sdc
if {[info exists ::env(PORT_REFERENCE)] && $::env(PORT_REFERENCE) ne ""} {
  set channel [open $::env(PORT_REFERENCE)]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  set text [read [set channel [open $sdc]]]
  close $channel
  foreach line $lines {
    if {![regexp {^port_reference: (\S+) (\S+)$} $line -> clock pin]} {
      puts "flat_timing: unparsed line in $::env(PORT_REFERENCE): $line"
      exit 1
    }
    set text [string map [list "\[at_mean_arrival $clock\]" "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $text]
    puts "flat_timing: port delays of $clock count from $pin"
  }
  if {[regexp {at_mean_arrival\s+(\S+)\]} $text -> clock]} {
    puts "flat_timing: $::env(PORT_REFERENCE) names no reference pin for $clock"
    exit 1
  }
  set sdc $out_dir/${mode}_$corner.sdc
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
}
read_sdc $sdc
# at_mean_arrival also sets every clock propagated once the tree is built; with the pins named, that is done here.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
puts "flat_timing: $mode at $corner with $source"

# CROSSINGS
# Each crossing is named by the pins that its paths run through.
set crossings {}
foreach slice {0 1 2 3} {
  lappend crossings "S$slice to spine" [get_pins "u_slice$slice/src_out* u_slice$slice/res_out*"]
  lappend crossings "spine to S$slice" [get_pins "u_slice$slice/ctl_in* u_slice$slice/opd_in* u_slice$slice/wr_in*"]
}
lappend crossings "through S2 feedthroughs" [get_pins u_slice2/ft_*]
lappend crossings "command and response ports" [get_ports {cmd_* rsp_*}]
lappend crossings "AXI4 ports" [get_ports m_axi_*]
lappend crossings "AXI4-Lite ports" [get_ports {s_axil_* ctrl_rst_n}]
lappend crossings "scan ports" [get_ports {scan_in* scan_out*}]
# Func mode holds scan_en at 0, so its paths are timed in shift mode alone.
if {$mode eq "shift"} {
  lappend crossings "scan enable" [concat [get_ports scan_en] [get_pins u_slice*/scan_en]]
}
lappend crossings "resets and clock enable" [concat [get_ports {rst_n ctrl_clk_en}] [get_pins u_slice*/rst_n]]

# A search frees the paths of the one before, so each gives back its slack and endpoint at once.
proc worst_path {delay through} {
  set worst {}
  foreach end [find_timing_paths -path_delay $delay -through $through -group_path_count 1 -sort_by_slack] {
    set slack [expr {[$end slack] * 1e12}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$end pin]]]
    }
  }
  return $worst
}

# REPORT
set report $out_dir/${mode}_$corner.rpt
file delete $report
set failures 0
puts [format "%-28s %10s %10s  %s" crossing "setup (ps)" "hold (ps)" "worst setup endpoint"]
foreach {name pins} $crossings {
  if {[llength $pins] == 0} {
    puts "FAIL $name: no pin matches"
    incr failures
    continue
  }
  set setup [worst_path max $pins]
  set hold [worst_path min $pins]
  set figures {}
  foreach worst [list $setup $hold] {
    lappend figures [expr {$worst eq "" ? "untimed" : [format %.1f [lindex $worst 0]]}]
  }
  puts [format "%-28s %10s %10s  %s" $name {*}$figures [lindex $setup 1]]
  # Setup is judged at the slow corner only.
  lassign $figures setup_figure hold_figure
  foreach figure [expr {$corner eq "SS" ? $figures : [list $hold_figure]}] {
    if {$figure eq "untimed" || $figure < 0} {
      incr failures
    }
  }
  set channel [open $report a]
  puts $channel "CROSSING $name"
  close $channel
  report_checks -path_delay min_max -through $pins -digits 1 >> $report
}

# VERDICT
if {$failures > 0} {
  puts "flat_timing: $mode at $corner has $failures failing figures"
  exit 1
}
puts "flat_timing: $mode at $corner met"
