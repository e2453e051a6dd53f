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
foreach lib $lib_files($corner) {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
foreach lib $block_libs {
  read_liberty [string map [list CORNER $corner] $lib]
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
