set block $::env(BLOCK)
set database $::env(DATABASE)
set out_dir build/checks/$block
file mkdir $out_dir
if {![file exists $database]} {
  puts "scan_shift: $database is missing"
  exit 1
}
read_db $database
set design [ord::get_db_block]
set failures 0

proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

# SLICE CHAINS
# The top walks through each slice instance with the lengths that the slice's own run found.
set slice_chains {}
if {$block eq "bluster_vpu"} {
  set slice_file build/checks/vpu_slice/chains.txt
  if {![file exists $slice_file]} {
    puts "scan_shift: $slice_file is missing, run the slice first"
    exit 1
  }
  set channel [open $slice_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\d+) (\d+) ([01])$} $line -> chain length inverted]} {
      dict set slice_chains $chain [list $length $inverted]
    } elseif {$line ne ""} {
      puts "scan_shift: unreadable line in $slice_file: $line"
      exit 1
    }
  }
  close $channel
}

# CHAIN WALK
# Buffers and inverters that repair put on a chain are followed, and each inverter flips the chain's polarity.
proc next_stops {net inverted} {
  set stops {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend stops [list port [$bterm getName] $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend stops [list flop $inst $inverted]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin]} {
      lappend stops [list block $iterm $inverted]
    } elseif {[regexp {^(BUF|HB|INV)} $master -> kind]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend stops {*}[next_stops [$output getNet] [expr {$inverted ^ ($kind eq "INV")}]]
        }
      }
    }
  }
  return $stops
}

# CHAINS
set scan_flops 0
foreach inst [$design getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
    fail "[$inst getName] ([[$inst getMaster] getName]) is not a scan flop"
  }
}
set chain_count 0
while {[$design findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  puts "scan_shift: $database has no scan_in port"
  exit 1
}

set chained {}
set lines {}
set order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$design findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inverted 0
  set path {}
  set end ""
  while {$end eq ""} {
    if {$net eq "NULL"} {
      set end "an unconnected pin"
      break
    }
    set stops [next_stops $net 0]
    if {[llength $stops] != 1} {
      set end "[llength $stops] loads at net [$net getName]"
      break
    }
    lassign [lindex $stops 0] kind object flip
    set inverted [expr {$inverted ^ $flip}]
    switch $kind {
      port {
        set end $object
      }
      flop {
        if {[dict exists $chained [$object getName]]} {
          set end "a loop at [$object getName]"
          break
        }
        dict set chained [$object getName] $chain
        lappend path [$object getName]
        incr length
        set inverted [expr {!$inverted}]
        set net [[$object findITerm QN] getNet]
      }
      block {
        regexp {\[(\d+)\]} [[$object getMTerm] getName] -> slice_chain
        set slice [$object getInst]
        if {![dict exists $slice_chains $slice_chain]} {
          set end "[$slice getName] chain $slice_chain, which the slice run did not find"
          break
        }
        lassign [dict get $slice_chains $slice_chain] slice_length slice_inverted
        incr length $slice_length
        set inverted [expr {$inverted ^ $slice_inverted}]
        lappend path "[$slice getName]/$slice_chain"
        set net [[$slice findITerm "scan_out\[$slice_chain\]"] getNet]
      }
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain ends after $length flops on $end"
  } elseif {$length > 1000} {
    fail "chain $chain holds $length flops, more than 1000"
  } else {
    puts [format "chain %2d  %4d flops  %s" $chain $length [expr {$inverted ? "inverting" : "same polarity"}]]
  }
  lappend lines "$chain $length $inverted"
  lappend order "chain $chain" {*}$path
}
if {[dict size $chained] != $scan_flops} {
  fail "chains hold [dict size $chained] of $scan_flops scan flops"
} else {
  puts "all $scan_flops scan flops of $block are on a chain"
}

# CLOCK ROOTS
# A chain may not end on a synchronizer's first stage. Every flop is clocked from port clk through buffers and
# clock gates, so the design holds no synchronizer.
proc clock_root {net} {
  if {[dict exists $::roots $net]} {
    return [dict get $::roots $net]
  }
  set root "undriven net [$net getName]"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set root [clock_root [[$inst findITerm A] getNet]]
    } elseif {[string match ICG* $master]} {
      set root [clock_root [[$inst findITerm CLK] getNet]]
    } else {
      set root "[$inst getName] ($master)"
    }
  }
  dict set ::roots $net $root
  return $root
}

set roots {}
set clocked 0
set unclocked 0
foreach inst [$design getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    set clock_pin [$inst findITerm CLK]
  } elseif {[$master isBlock] && [$master getName] eq "vpu_slice"} {
    set clock_pin [$inst findITerm clk]
  } else {
    continue
  }
  set root [expr {[$clock_pin getNet] eq "NULL" ? "nothing" : [clock_root [$clock_pin getNet]]}]
  if {$root eq "clk"} {
    incr clocked
  } elseif {[incr unclocked] <= 5} {
    fail "[$inst getName] is clocked from $root"
  }
}
if {$unclocked > 0} {
  fail "$unclocked flops or slices are not clocked from port clk"
} else {
  puts "clock roots: $clocked flops and slices clocked from port clk, so no chain ends on a synchronizer"
}

# CHAIN FILES
set channel [open $out_dir/chains.txt w]
puts $channel [join $lines \n]
close $channel
set channel [open $out_dir/chain_order.txt w]
puts $channel [join $order \n]
close $channel
if {$failures > 0} {
  puts "scan_shift: $block has $failures failures"
  exit 1
}
puts "scan_shift: $block has $chain_count chains"
