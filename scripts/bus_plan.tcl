proc fail {message} {
  puts "bus_plan: FAIL $message"
  exit 1
}

# INPUTS
foreach name {TOP_DB SLICE_DB FLAT_DIR TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set top_db $::env(TOP_DB)
set slice_db $::env(SLICE_DB)
set flat_dir $::env(FLAT_DIR)
set top_netlist [file rootname $top_db].v
set slice_netlist [file rootname $slice_db].v
set inputs [list $top_db $slice_db $top_netlist $slice_netlist]
foreach mode {func shift} {
  foreach corner {SS FF} {
    lappend inputs $flat_dir/${mode}_$corner.log $flat_dir/${mode}_$corner.rpt
  }
}
foreach file $inputs {
  if {![file exists $file]} {
    fail "$file is missing"
  }
}

# DATABASES
# The slice is read into a database of its own, so that a feedthrough can be followed across its interior.
read_db $top_db
set top [ord::get_db_block]
set slice_database [odb::dbDatabase_create]
odb::read_db $slice_database $slice_db
set slice [[$slice_database getChip] getBlock]
if {[$top getName] ne "bluster_vpu" || [$slice getName] ne "vpu_slice"} {
  fail "expected bluster_vpu and vpu_slice, read [$top getName] and [$slice getName]"
}
foreach inst {u_slice0 u_slice1 u_slice2 u_slice3} {
  if {[$top findInst $inst] eq "NULL"} {
    fail "$inst is not in $top_db"
  }
}
set microns [expr {double([[$top getDb] getDbuPerMicron])}]

# CELL KINDS
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq "vpu_slice"} {
    return slice
  }
  if {[$master getType] eq "BLOCK"} {
    return macro
  }
  if {[regexp {^(BUF|HB[0-9]|INV|CKINV)} $name]} {
    return repeater
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} $name]} {
    return register
  }
  if {[regexp {^TIE} $name]} {
    return tie
  }
  return logic
}

proc signal_pins {inst direction} {
  set pins {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin getIoType] eq $direction && [$net getSigType] ni {POWER GROUND}} {
      lappend pins $pin
    }
  }
  return $pins
}

# WIRES
# Routed length by layer from the segment end points of each wire path, in um.
proc wire_layers {level net} {
  set key $level/[$net getName]
  if {[info exists ::wire_cache($key)]} {
    return $::wire_cache($key)
  }
  set lengths {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set walker [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $walker begin $wire
    while {[$walker getNextPath $path]} {
      set point [$path cget -point]
      set x [$point getX]
      set y [$point getY]
      while {[$walker getNextShape $piece]} {
        set point [$piece cget -point]
        set next_x [$point getX]
        set next_y [$point getY]
        if {[[$piece cget -shape] isSegment]} {
          set length [expr {(abs($next_x - $x) + abs($next_y - $y)) / $::microns}]
          set layer [[$piece cget -layer] getName]
          dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
        }
        set x $next_x
        set y $next_y
      }
    }
  }
  set ::wire_cache($key) $lengths
  return $lengths
}

# TRACING
# A trace follows one bit through buffers and inverters to the first register, macro or port on each side. It
# crosses a slice only on a feedthrough. Through other logic it looks a few levels further for the registers
# (resets, enables), but the wire and repeaters of that logic are not counted.
set logic_levels 4

proc slice_net {ctx pin_name} {
  set port [$::slice findBTerm $pin_name]
  if {$port eq "NULL"} {
    fail "vpu_slice has no port $pin_name (from $ctx)"
  }
  return [$port getNet]
}

proc note {level category net depth} {
  if {$depth == 0} {
    lappend ::bit(nets,$category) [list $level [$net getName]]
  }
}

proc station {side level ctx inst pin depth} {
  set name [$inst getName]
  if {$level eq "slice"} {
    set name $ctx/$name
  }
  lappend ::bit($side) [list $name [[$inst getMaster] getName] $pin $depth]
}

proc forward {level ctx category net depth} {
  set key $level/$ctx/[$net getName]
  if {[info exists ::bit(seen,$key)] || [$net getSigType] in {POWER GROUND}} {
    return
  }
  set ::bit(seen,$key) 1
  note $level $category $net $depth
  set block [expr {$level eq "top" ? $::top : $::slice}]
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "INPUT"} {
      continue
    }
    set inst [$pin getInst]
    set pin_name [[$pin getMTerm] getName]
    switch [cell_kind $inst] {
      repeater {
        if {$depth == 0} {
          lappend ::bit(repeaters,$category) [[$inst getMaster] getName]
        }
        foreach out [signal_pins $inst OUTPUT] {
          forward $level $ctx $category [$out getNet] $depth
        }
      }
      register - macro {
        station end $level $ctx $inst $pin_name $depth
      }
      slice {
        set target [$inst getName]
        if {[string match ft_* $pin_name]} {
          lappend ::bit(feedthroughs) $target/$pin_name
          forward slice $target ft [slice_net $target $pin_name] $depth
        } else {
          lappend ::bit(pins) $target/$pin_name
          if {$::bit(inside)} {
            forward slice $target own [slice_net $target $pin_name] $depth
          } else {
            lappend ::bit(end) [list $target/$pin_name vpu_slice $pin_name $depth]
          }
        }
      }
      logic {
        if {$depth < $::logic_levels} {
          foreach out [signal_pins $inst OUTPUT] {
            forward $level $ctx $category [$out getNet] [expr {$depth + 1}]
          }
        }
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] ne "OUTPUT"} {
      continue
    }
    set port_name [$port getName]
    if {$level eq "top"} {
      lappend ::bit(end) [list $port_name port $port_name $depth]
    } elseif {$category eq "ft"} {
      set top_net [[[$::top findInst $ctx] findITerm $port_name] getNet]
      if {$top_net ne "NULL"} {
        forward top {} top $top_net $depth
      }
    }
  }
}

proc backward {level ctx category net depth} {
  set key $level/$ctx/[$net getName]
  if {[info exists ::bit(seen,$key)] || [$net getSigType] in {POWER GROUND}} {
    return
  }
  set ::bit(seen,$key) 1
  note $level $category $net $depth
  foreach pin [$net getITerms] {
    if {[$pin getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$pin getInst]
    set pin_name [[$pin getMTerm] getName]
    switch [cell_kind $inst] {
      repeater {
        if {$depth == 0} {
          lappend ::bit(repeaters,$category) [[$inst getMaster] getName]
        }
        foreach input [signal_pins $inst INPUT] {
          backward $level $ctx $category [$input getNet] $depth
        }
      }
      register - macro {
        station start $level $ctx $inst $pin_name $depth
      }
      tie {
        station start $level $ctx $inst $pin_name $depth
      }
      slice {
        set source [$inst getName]
        if {[string match ft_* $pin_name]} {
          lappend ::bit(feedthroughs) $source/$pin_name
          backward slice $source ft [slice_net $source $pin_name] $depth
        } else {
          lappend ::bit(pins) $source/$pin_name
          if {$::bit(inside)} {
            backward slice $source own [slice_net $source $pin_name] $depth
          } else {
            lappend ::bit(start) [list $source/$pin_name vpu_slice $pin_name $depth]
          }
        }
      }
      logic {
        if {$depth < $::logic_levels} {
          foreach input [signal_pins $inst INPUT] {
            backward $level $ctx $category [$input getNet] [expr {$depth + 1}]
          }
        }
      }
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] ne "INPUT"} {
      continue
    }
    set port_name [$port getName]
    if {$level eq "top"} {
      lappend ::bit(start) [list $port_name port $port_name $depth]
    } elseif {$category eq "ft"} {
      set top_net [[[$::top findInst $ctx] findITerm $port_name] getNet]
      if {$top_net ne "NULL"} {
        backward top {} top $top_net $depth
      }
    }
  }
}

# One bit of a crossing, given as a top port, a slice pin at the top, or a feedthrough inside the slice.
proc trace_bit {kind object} {
  array unset ::bit
  foreach name {start end pins feedthroughs nets,top nets,ft nets,own repeaters,top repeaters,ft repeaters,own} {
    set ::bit($name) {}
  }
  set ::bit(inside) 1
  set ::bit(unloaded) 0
  lassign $object inst_name pin_name
  switch $kind {
    port_in {
      set net [[$::top findBTerm $inst_name] getNet]
      set ::bit(start) [list [list $inst_name port $inst_name 0]]
      set ::bit(unloaded) [expr {[llength [$net getITerms]] == 0}]
      forward top {} top $net 0
    }
    port_out {
      set ::bit(end) [list [list $inst_name port $inst_name 0]]
      backward top {} top [[$::top findBTerm $inst_name] getNet] 0
    }
    pin_in {
      lappend ::bit(pins) $inst_name/$pin_name
      backward top {} top [[[$::top findInst $inst_name] findITerm $pin_name] getNet] 0
      forward slice $inst_name own [slice_net $inst_name $pin_name] 0
    }
    pin_out {
      lappend ::bit(pins) $inst_name/$pin_name
      forward top {} top [[[$::top findInst $inst_name] findITerm $pin_name] getNet] 0
      backward slice $inst_name own [slice_net $inst_name $pin_name] 0
    }
    clock_pin {
      set ::bit(inside) 0
      lappend ::bit(end) [list $inst_name/$pin_name vpu_slice $pin_name 0]
      backward top {} top [[[$::top findInst $inst_name] findITerm $pin_name] getNet] 0
    }
    feedthrough {
      lappend ::bit(feedthroughs) $inst_name/$pin_name
      backward top {} top [[[$::top findInst $inst_name] findITerm $pin_name] getNet] 0
      forward slice $inst_name ft [slice_net $inst_name $pin_name] 0
    }
  }
  return [array get ::bit]
}

# CROSSINGS
# Each row is a list of port groups, and each group a list of bits with the way to trace them.
proc slice_pins {inst bus kind} {
  set bits {}
  foreach pin [[$::top findInst $inst] getITerms] {
    set name [[$pin getMTerm] getName]
    if {[regexp {^(.*)\[[0-9]+\]$} $name -> base] && $base eq $bus} {
      lappend bits [list $kind [list $inst $name]]
    }
  }
  return $bits
}

proc top_ports {patterns} {
  set groups {}
  foreach port [$::top getBTerms] {
    set name [$port getName]
    if {[$port getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set kind [expr {[$port getIoType] eq "INPUT" ? "port_in" : "port_out"}]
        dict lappend groups [regsub {\[[0-9]+\]$} $name ""] [list $kind [list $name]]
        break
      }
    }
  }
  return $groups
}

set rows {}
foreach k {0 1 2 3} {
  set groups {}
  foreach bus {ctl_in opd_in wr_in} {
    dict set groups $bus [slice_pins u_slice$k $bus pin_in]
  }
  lappend rows "spine to S$k" $groups
}
foreach k {0 1 2 3} {
  set groups {}
  foreach bus {src_out res_out} {
    dict set groups $bus [slice_pins u_slice$k $bus pin_out]
  }
  lappend rows "S$k to spine" $groups
}
foreach {name buses} {
  "S2 feedthroughs, spine to S3" {ft_ctl_in ft_opd_in ft_wr_in}
  "S2 feedthroughs, S3 to spine" {ft_src_in ft_res_in}
} {
  set groups {}
  foreach bus $buses {
    dict set groups $bus [slice_pins u_slice2 $bus feedthrough]
  }
  lappend rows $name $groups
}
lappend rows "command and response" [top_ports {cmd_* rsp_*}]
lappend rows "AXI4" [top_ports {m_axi_*}]
lappend rows "AXI4-Lite" [top_ports {s_axil_* ctrl_rst_n}]
lappend rows "scan" [top_ports {scan_*}]
set clock_groups {}
foreach k {0 1 2 3} {
  dict lappend clock_groups clk [list clock_pin [list u_slice$k clk]]
}
lappend rows "clock" [dict merge $clock_groups [top_ports ctrl_clk_en]]
set reset_groups [top_ports rst_n]
foreach k {0 1 2 3} {
  dict lappend reset_groups "slice rst_n" [list pin_in [list u_slice$k rst_n]]
}
lappend rows "core reset" $reset_groups

foreach {name groups} $rows {
  dict for {group bits} $groups {
    if {[llength $bits] == 0} {
      fail "$name has no $group bit"
    }
  }
}

# PIPELINE STATIONS
# Registers on the vector pipeline, by instance name, with the stage and the edge at which they load. Edge 0
# samples the command, and the issue register loads at edge 1. Every register that a slice crossing reaches must
# be in this list.
set pipeline {
  {^(u_seq\.)?(g_)?iss_}                       IS 1
  {^u_spine\.raw_[ab]\[}                     RI 5
  {^opd_out\[}                               RO 6
  {^u_spine\.wi_res\[}                       WI 9
  {^u_spine\.g_wr_out\[}                     WO 10
  {^u_slice[0-3]/ctl\[}                      SA 2
  {^u_slice[0-3]/src_out\[}                  SO 4
  {^u_slice[0-3]/opd_[ab]\[}                 OP 7
  {^u_slice[0-3]/res_out\[}                  EX {8, MUL and DOT 10}
  {^u_slice[0-3]/u_bank_[ab][01]\.u_macro$}  WR 11
  {^u_cmd_queue\.cp_}                        CP 0
}

proc short_name {name} {
  regsub -all {\[[0-9]+\]} [string map {\\ ""} $name] {[*]}
}

proc stage_of {name} {
  foreach {pattern stage edge} $::pipeline {
    if {[regexp $pattern $name]} {
      return [list $stage $edge]
    }
  }
  return {}
}

# The nearest registers of one bit: those reached through the fewest logic levels.
proc nearest {records} {
  set depth ""
  foreach record $records {
    set level [lindex $record 3]
    if {$depth eq "" || $level < $depth} {
      set depth $level
    }
  }
  return [lmap record $records {expr {[lindex $record 3] == $depth ? $record : [continue]}}]
}


proc names_text {names} {
  set names [lsort -unique [lmap name $names {format ``%s`` [regsub {_reg$} $name ""]}]]
  if {[llength $names] > 2} {
    return "[join [lrange $names 0 1] {, }] and [expr {[llength $names] - 2}] more"
  }
  return [join $names ", "]
}

# Station records are {name master pin depth}. On a slice crossing every register must be a pipeline station.
# The scan row counts the pins that its bits reach, and the reset row counts the registers in each slice.
proc station_text {records style row} {
  set labelled {}
  set counted {}
  foreach record $records {
    lassign $record name master pin depth
    set short [short_name $name]
    set stage [stage_of $short]
    if {$style eq "pins" && $master ne "port"} {
      dict incr counted "[regsub {\[.*} $pin ""] pin" 1
    } elseif {$style eq "slices" && [regexp {^(u_slice[0-3])/} $short -> inst]} {
      dict incr counted "register after logic in $inst" 1
    } elseif {$stage ne ""} {
      dict lappend labelled "[lindex $stage 0] (edge [lindex $stage 1])" $short
    } elseif {$style eq "pipeline"} {
      fail "$row reaches [string map {\\ ""} $name], which is not a pipeline station"
    } elseif {$master eq "port"} {
      dict lappend labelled port $short
    } elseif {$master eq "vpu_slice"} {
      dict lappend labelled "slice pin" [regsub {^u_slice[0-3]/} $short "u_slice*/"]
    } elseif {[string match TIE* $master]} {
      dict incr counted "tie cell" 1
    } elseif {$depth > 0} {
      dict incr counted "register after logic ``[regsub {_reg$} $short ""]``" 1
    } else {
      dict incr counted "register ``[regsub {_reg$} $short ""]``" 1
    }
  }
  set text {}
  dict for {label names} $labelled {
    lappend text "$label [names_text $names]"
  }
  set counted [lsort -stride 2 -index 1 -integer -decreasing $counted]
  foreach {label count} [lrange $counted 0 7] {
    lappend text "$count x $label"
  }
  if {[llength $counted] > 8} {
    lappend text "[expr {[llength $counted] / 2 - 4}] more"
  }
  if {[llength $text] == 0} {
    return "nothing"
  }
  return [join $text ", "]
}

proc repeater_text {masters} {
  if {[llength $masters] == 0} {
    return "none"
  }
  set kinds {}
  foreach master $masters {
    dict incr kinds [string map {_ASAP7_75t_ _} $master]
  }
  set kinds [lsort -stride 2 -index 1 -integer -decreasing $kinds]
  return "[llength $masters] ([join [lmap {kind count} $kinds {format "%d %s" $count $kind}] {, }])"
}

proc layer_text {lengths} {
  if {[dict size $lengths] == 0} {
    return "no routed wire"
  }
  set text {}
  foreach layer [lsort -dictionary [dict keys $lengths]] {
    if {[dict get $lengths $layer] < 0.5} {
      continue
    }
    lappend text [format "%s %.0f" $layer [dict get $lengths $layer]]
  }
  return [join $text ", "]
}

# TRACE EVERY CROSSING
# Feedthrough rows count the wire and repeaters inside S2 only. Every other row counts the top's wire, and the
# wire inside S2 for S3's bits. Wire shared by several bits of a row is counted once. A bit that reaches more
# than eight cells through buffers alone (scan_en) is a tree, whose wire is in the layer total but not in the
# longest bit.
set styles {"command and response" ports AXI4 ports AXI4-Lite ports scan pins clock ports "core reset" slices}
set summary {}
foreach {row groups} $rows {
  set feedthrough_row [string match "S2 feedthroughs*" $row]
  set categories [expr {$feedthrough_row ? {ft} : {top ft}}]
  set style [expr {[dict exists $styles $row] ? [dict get $styles $row] : "pipeline"}]
  set lengths {}
  set counted_nets {}
  set path_repeaters {}
  set slice_repeaters {}
  set longest 0.0
  set longest_bit ""
  set most_repeaters 0
  set trees {}
  set widths {}
  set station_lines {}
  set outputs {}
  set inputs {}
  set feedthrough_pins {}
  set unloaded {}
  set bit_count 0
  dict for {group bits} $groups {
    set starts {}
    set ends {}
    foreach signal $bits {
      set trace [trace_bit {*}$signal]
      set name [join [lindex $signal 1] /]
      incr bit_count
      set bit_length 0.0
      foreach category $categories {
        foreach entry [dict get $trace nets,$category] {
          lassign $entry level net_name
          set block [expr {$level eq "top" ? $top : $slice}]
          dict for {layer length} [wire_layers $level [$block findNet $net_name]] {
            set bit_length [expr {$bit_length + $length}]
            if {![dict exists $counted_nets $level/$net_name]} {
              set sum [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
              dict set lengths $layer $sum
            }
          }
          dict set counted_nets $level/$net_name 1
        }
      }
      set repeaters {}
      foreach category $categories {
        lappend repeaters {*}[dict get $trace repeaters,$category]
      }
      lappend path_repeaters {*}$repeaters
      set direct_loads [lsort -unique [lmap record [dict get $trace end] {
        expr {[lindex $record 3] == 0 ? [lindex $record 0] : [continue]}
      }]]
      if {[llength $direct_loads] > 8} {
        lappend trees [format "%s tree %.0f um, %d repeaters" $name $bit_length [llength $repeaters]]
      } else {
        if {$bit_length > $longest} {
          set longest $bit_length
          set longest_bit $name
        }
        set most_repeaters [expr {max($most_repeaters, [llength $repeaters])}]
      }
      if {!$feedthrough_row} {
        lappend slice_repeaters {*}[dict get $trace repeaters,own]
      }
      lappend feedthrough_pins {*}[lmap pin [dict get $trace feedthroughs] {regsub {\[[0-9]+\]$} $pin ""}]
      if {[dict get $trace unloaded]} {
        lappend unloaded [short_name $name]
      }
      set first_starts [nearest [dict get $trace start]]
      set first_ends [nearest [dict get $trace end]]
      lappend starts {*}$first_starts
      lappend ends {*}$first_ends
      switch [lindex $signal 0] {
        port_in {
          lappend inputs {*}$first_ends
        }
        port_out {
          lappend outputs {*}$first_starts
        }
      }
    }
    lappend widths "$group [llength $bits]"
    if {$style in {pipeline slices} || $row eq "clock"} {
      lappend station_lines "$group: [station_text $starts $style $row] to [station_text $ends $style $row]"
    }
  }
  if {$style in {ports pins} && $row ne "clock"} {
    lappend station_lines "outputs from [station_text $outputs $style $row]" "inputs to [station_text $inputs $style $row]"
  }
  if {[llength $unloaded] > 0} {
    lappend station_lines "no load: [join [lsort -unique $unloaded] {, }]"
  }
  set feedthrough_pins [lsort -unique $feedthrough_pins]
  set longest_text [expr {$longest > 0 ? [format "%.1f (%s)" $longest $longest_bit] : "no routed wire"}]
  set repeater_text [repeater_text $path_repeaters]
  if {[llength $path_repeaters] > 0} {
    append repeater_text ", at most $most_repeaters a bit"
  }
  if {[llength $trees] > 0} {
    append longest_text "; [join $trees {; }]"
  }
  dict set summary $row [dict create \
    ports [join $widths ", "] \
    bits $bit_count \
    layers [layer_text $lengths] \
    longest $longest_text \
    repeaters $repeater_text \
    slice_repeaters [expr {$feedthrough_row ? "counted in S3's rows" : [repeater_text $slice_repeaters]}] \
    stations $station_lines \
    feedthroughs [expr {[llength $feedthrough_pins] ? [join $feedthrough_pins ", "] : "none"}]]
  puts "bus_plan: traced $row, $bit_count bits"
}

# NETLISTS
# Every station must be in the final netlist of its level with the same cell, so that the table and the
# netlists describe one design.
proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

foreach {level file} [list top $top_netlist slice $slice_netlist] {
  set cells($level) {}
  foreach line [split [read_text $file] \n] {
    if {[regexp {^ +([A-Za-z][A-Za-z0-9_]*) +\\?(\S+) +\(} $line -> master instance]} {
      dict set cells($level) $instance $master
    }
  }
  if {[dict size $cells($level)] == 0} {
    fail "$file has no cell instances"
  }
}
set checked 0
foreach {row groups} $rows {
  dict for {group bits} $groups {
    foreach signal [list [lindex $bits 0] [lindex $bits end]] {
      set trace [trace_bit {*}$signal]
      foreach record [concat [dict get $trace start] [dict get $trace end]] {
        lassign $record name master
        if {$master in {port vpu_slice}} {
          continue
        }
        set name [string map {\\ ""} $name]
        set level top
        if {[regexp {^u_slice[0-3]/(.*)$} $name -> name]} {
          set level slice
        }
        if {![dict exists $cells($level) $name] || [dict get $cells($level) $name] ne $master} {
          fail "$name ($master) of $row is not in the $level netlist"
        }
        incr checked
      }
    }
  }
}
puts "bus_plan: $checked stations found in $top_netlist and $slice_netlist"

# FLAT TIMING
# The log gives each crossing's worst setup and hold slack, and the report must show the same figures in its
# worst paths. A missing crossing, an unparsed line or a report cut short stops the script.
set flat_crossings {
  "S0 to spine" "spine to S0" "S1 to spine" "spine to S1" "S2 to spine" "spine to S2" "S3 to spine"
  "spine to S3" "through S2 feedthroughs" "command and response ports" "AXI4 ports" "AXI4-Lite ports" "scan ports"
}
set slack_pattern {-?[0-9]+\.[0-9]|untimed}
foreach mode {func shift} {
  foreach corner {SS FF} {
    set log $flat_dir/${mode}_$corner.log
    set lines [split [read_text $log] \n]
    # The header names the mode and corner; lines before it name the port delays' reference pins.
    set first [lsearch -regexp $lines {^flat_timing: \S+ at \S+ with }]
    if {$first < 0 || ![regexp {^flat_timing: (\S+) at (\S+) with (.*)$} [lindex $lines $first] -> got_mode got_corner source]} {
      fail "$log has no flat_timing header line"
    }
    if {$got_mode ne $mode || $got_corner ne $corner} {
      fail "$log is for $got_mode at $got_corner"
    }
    set flat_source($mode,$corner) $source
    if {[lindex $lines $first+1] ne [format "%-28s %10s %10s  %s" crossing "setup (ps)" "hold (ps)" "worst setup endpoint"]} {
      fail "$log: unexpected column header '[lindex $lines $first+1]'"
    }
    set verdict ""
    foreach line [lrange $lines $first+2 end] {
      if {[regexp {^flat_timing: } $line]} {
        set verdict $line
        break
      }
      if {$line eq ""} {
        continue
      }
      if {[regexp "^(.+?) +($slack_pattern) +($slack_pattern)  (\\S+)\$" $line -> crossing setup hold endpoint]} {
        set flat($mode,$corner,$crossing) [list $setup $hold $endpoint]
      } elseif {[regexp {^FAIL (.*): no pin matches$} $line -> crossing]} {
        set flat($mode,$corner,$crossing) [list "no pin" "no pin" ""]
      } else {
        fail "$log: cannot parse '$line'"
      }
    }
    if {$verdict eq ""} {
      fail "$log ends before its verdict line"
    }
    foreach crossing $flat_crossings {
      if {![info exists flat($mode,$corner,$crossing)]} {
        fail "$log has no line for '$crossing'"
      }
    }

    set report $flat_dir/${mode}_$corner.rpt
    set crossing ""
    set path_type ""
    array unset worst
    foreach line [split [read_text $report] \n] {
      if {[regexp {^CROSSING (.*)$} $line -> crossing]} {
        set path_type ""
      } elseif {[regexp {^Path Type: (min|max)$} $line -> path_type]} {
        if {$crossing eq ""} {
          fail "$report: path before the first CROSSING line"
        }
      } elseif {[regexp {^ +(-?[0-9]+\.[0-9]+) +slack \((MET|VIOLATED)\)$} $line -> slack]} {
        if {$path_type eq ""} {
          fail "$report: slack without a path type in '$crossing'"
        }
        set key $crossing,$path_type
        if {![info exists worst($key)] || $slack < $worst($key)} {
          set worst($key) $slack
        }
        set path_type ""
      }
    }
    foreach crossing $flat_crossings {
      lassign $flat($mode,$corner,$crossing) setup hold
      foreach {type figure} [list max $setup min $hold] {
        if {$figure in {untimed "no pin"}} {
          continue
        }
        if {![info exists worst($crossing,$type)]} {
          fail "$report has no $type path for '$crossing'"
        }
        # Both figures are rounded to 0.1 ps on their own (9212.8 against 9212.9 in the third pass), so they may
        # differ by one step.
        if {abs($worst($crossing,$type) - $figure) > 0.101} {
          fail "$report gives $worst($crossing,$type) ps for the $type path of '$crossing', the log $figure ps"
        }
      }
    }
  }
}

# Each direction through S2 is exactly S3's crossing in that direction, since S3's ports meet only S2's
# feedthroughs. The report's combined figure must be the worse of the two.
foreach mode {func shift} {
  foreach corner {SS FF} {
    foreach index {0 1} {
      set pair [list [lindex $flat($mode,$corner,spine to S3) $index] [lindex $flat($mode,$corner,S3 to spine) $index]]
      set combined [lindex $flat($mode,$corner,through S2 feedthroughs) $index]
      if {![string is double $combined] || abs([tcl::mathfunc::min {*}$pair] - $combined) > 0.051} {
        fail "${mode}_$corner: through S2 feedthroughs gives $combined ps, S3's crossings $pair"
      }
    }
  }
}

# TABLE
set flat_row {
  "S2 feedthroughs, spine to S3" "spine to S3"
  "S2 feedthroughs, S3 to spine" "S3 to spine"
  "command and response" "command and response ports"
  AXI4 "AXI4 ports"
  AXI4-Lite "AXI4-Lite ports"
  scan "scan ports"
  "core reset" "resets and clock enable"
}
set lines {}
lappend lines ".. Generated by scripts/bus_plan.tcl (make bus-plan) from $top_db, $slice_db, their netlists and the\
flat timing reports in $flat_dir. Do not edit."
lappend lines ""
lappend lines ".. list-table:: Routing, repeaters and stations" "   :header-rows: 1" ""
foreach heading {Crossing "Ports and bits" "Routed wire by layer (um)" "Longest bit (um)" \
    "Repeaters between the registers" "Repeaters in the slice" "Stations" "Feedthroughs"} {
  lappend lines [expr {$heading eq "Crossing" ? "   * - $heading" : "     - $heading"}]
}
dict for {row figures} $summary {
  lappend lines "   * - $row"
  lappend lines "     - [dict get $figures ports] ([dict get $figures bits])"
  foreach key {layers longest repeaters slice_repeaters} {
    lappend lines "     - [dict get $figures $key]"
  }
  set stations [dict get $figures stations]
  lappend lines "     - * [lindex $stations 0]"
  foreach station [lrange $stations 1 end] {
    lappend lines "       * $station"
  }
  lappend lines "     - [dict get $figures feedthroughs]"
}

lappend lines "" ".. list-table:: Worst flat slack, setup / hold (ps)" "   :header-rows: 1" ""
lappend lines "   * - Crossing" "     - Flat crossing"
foreach mode {func shift} {
  foreach corner {SS FF} {
    lappend lines "     - $mode $corner"
  }
}
dict for {row figures} $summary {
  set crossing [expr {[dict exists $flat_row $row] ? [dict get $flat_row $row] : $row}]
  lappend lines "   * - $row"
  if {![info exists flat(func,SS,$crossing)]} {
    lappend lines "     - none in scripts/flat_timing.tcl"
    foreach mode {func shift} {
      foreach corner {SS FF} {
        lappend lines "     - not timed"
      }
    }
    continue
  }
  lappend lines "     - $crossing"
  foreach mode {func shift} {
    foreach corner {SS FF} {
      lassign $flat($mode,$corner,$crossing) setup hold
      lappend lines "     - $setup / $hold"
    }
  }
}

set sources {}
foreach mode {func shift} {
  foreach corner {SS FF} {
    dict lappend sources $flat_source($mode,$corner) "$mode $corner"
  }
}
lappend lines ""
dict for {source runs} $sources {
  lappend lines "Flat timing of [join $runs {, }] used $source."
}

set temporary $::env(TABLE).part
set channel [open $temporary w]
puts $channel [join $lines \n]
close $channel
file rename -force $temporary $::env(TABLE)
puts "bus_plan: wrote $::env(TABLE), [dict size $summary] crossings"
