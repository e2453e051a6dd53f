set block $::env(BLOCK)
set build_dir build/$block
source flow/lib/platform.tcl
source flow/$block/setup.tcl
set_thread_count $::env(FLOW_THREADS)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

# LIBRARIES
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
# A stage that repairs hold names its corners before this file, and the others get the one corner.
if {![info exists corners]} {
  set corners [list $corner]
}
define_corners {*}$corners
foreach scene $corners {
  foreach lib $lib_files($scene) {
    read_liberty -corner $scene $lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $scene $lib_dir/$macro.lib
  }
  foreach lib $block_libs {
    read_liberty -corner $scene [string map [list CORNER $scene] $lib]
  }
}

# SLACK BY CORNER
proc report_slack {} {
  foreach scene $::corners {
    puts [format "slack %s setup %.1f hold %.1f" $scene [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  report_tns -digits 1
}

# STRICT CONSTRAINTS
# OpenSTA only warns when a pattern matches nothing, so while an SDC is read every pattern of a query must match.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query lenient_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [lenient_QUERY {*}$args]
      if {"-quiet" in $args || "-of_objects" in $args} {
        return $found
      }
      set options [lrange $args 0 end-1]
      foreach pattern [lindex $args end] {
        if {[llength [lenient_QUERY {*}$options $pattern]] == 0} {
          error "QUERY $options $pattern matches nothing"
        }
      }
      return $found
    }]
  }
  set failed [catch {uplevel #0 [list source $file]} message]
  foreach query $queries {
    rename $query {}
    rename lenient_$query $query
  }
  if {$failed} {
    error "$file: $message"
  }
}

# Every endpoint must be timed, every clock must reach its registers, and no loop may be cut by the timer.
proc check_constraints {} {
  if {![check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    error "check_setup found unconstrained or unclocked logic"
  }
}

# FLOW CONSTRAINTS
# The functional SDC holds scan_en at 0, which hides its net from repair_design and the shift paths from hold
# repair. From placement on, the flow reads that SDC with scan_en free, so that the enable gets a buffer tree and
# the scan inputs get hold buffers. Its setup is left untimed here: func holds it at 0, and sign-off times it in
# shift, where it has 7 ns. At the top, a 1 ns budget turned its 4,500 loads into a chain 380 ps too slow.
proc read_flow_constraints {} {
  global block
  read_constraints constraints/$block.func.sdc
  set scan_enable [get_ports scan_en]
  set reference [at_mean_arrival clk]
  unset_case_analysis $scan_enable
  set_input_delay {*}$reference -max 500 $scan_enable
  set_input_delay {*}$reference -min 0 $scan_enable
  set_false_path -setup -from $scan_enable
  # scan_mode is held in every mode, so under case analysis its net is constant and repair_design passes it by: at the
  # top's second pass its port buffer drove the staging buffers' enables at 678 ps of slew. The flow frees it and
  # times none of its paths; sign-off holds it in both modes.
  set static [get_ports -quiet scan_mode]
  if {[llength $static] > 0} {
    unset_case_analysis $static
    set_input_delay {*}$reference 0 $static
    set_false_path -from $static
  }
  # A block may cap the fanout that repair_design leaves (setup.tcl, max_fanout). The limit is the flow's own:
  # sign-off judges fanout against the SDC, which sets none.
  if {[info exists ::max_fanout]} {
    set_max_fanout $::max_fanout [current_design]
  }
  # A block may ask for more hold margin at the data inputs of some memories (setup.tcl, memory_hold_margin and
  # memory_hold_masters), as a minimum delay to those pins: OpenSTA then requires the library hold time, the
  # capture clock's latency and the uncertainty plus this delay, so hold repair buffers those paths alone further.
  # Setup and sign-off are not affected.
  if {[info exists ::memory_hold_margin]} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] in $::memory_hold_masters} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
          if {[get_property $pin lib_pin_name] ne "clk"} {
            lappend pins $pin
          }
        }
      }
    }
    if {[llength $pins] == 0} {
      error "memory_hold_masters matches no memory input"
    }
    set_min_delay $::memory_hold_margin -to $pins
  }
}
