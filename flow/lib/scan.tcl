namespace eval flow {}

proc flow::scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc flow::driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc flow::loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lappend found $iterm
    }
  }
  return $found
}

proc flow::is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

# the port that a clock pin hangs from, through buffers, clock gates and the functional side of muxes
proc flow::clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [flow::driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set net "NULL"
    foreach pin {CLK A0 A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set net [$input getNet]
        break
      }
    }
  }
  return ""
}

# the net that a port's logic sees, behind the input buffer that the flow put at the port
proc flow::input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads [flow::loads $net]
  if {[llength $loads] == 1 && [flow::is_buffer [[lindex $loads 0] getInst]]} {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

# a scan output is tied low in the RTL: the pin that takes the tie, found through the output buffers
proc flow::tied_output_sink {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set sink $bterm
  while {1} {
    set driver [flow::driver $net]
    if {$driver eq ""} {
      error "scan output $port has no driver"
    }
    set inst [$driver getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      return $sink
    }
    if {![flow::is_buffer $inst]} {
      error "scan output $port is driven by [$inst getName], not by a tie cell"
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
}

proc flow::q_net {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $q connect $net
  }
  return $net
}

# flops in stitching order: a flop whose output feeds only the next flop's data pin, as in a
# synchronizer, is followed by that flop, so that no chain ends on a first stage
proc flow::scan_units {flops} {
  set member [dict create]
  foreach flop $flops {
    dict set member [$flop getName] $flop
  }
  set next [dict create]
  set has_previous [dict create]
  foreach flop $flops {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads [flow::loads $net]
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set name [[$load getInst] getName]
    if {[[$load getMTerm] getName] eq "D" && [dict exists $member $name] && $name ne [$flop getName]} {
      dict set next [$flop getName] $name
      dict set has_previous $name 1
    }
  }
  set units {}
  set visited [dict create]
  foreach pass {heads rest} {
    foreach flop $flops {
      set name [$flop getName]
      if {[dict exists $visited $name] || ($pass eq "heads" && [dict exists $has_previous $name])} {
        continue
      }
      set unit {}
      while {![dict exists $visited $name]} {
        dict set visited $name 1
        lappend unit [dict get $member $name]
        if {![dict exists $next $name]} {
          break
        }
        set name [dict get $next $name]
      }
      lappend units $unit
    }
  }
  return $units
}

# serpentine over horizontal bands, so that neighbours in a chain are neighbours on the die
proc flow::order_units {units band} {
  set keyed {}
  set pitch [flow::dbu $band]
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set row [expr {$y / $pitch}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $unit]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# cut the ordered units into chains of nearly equal length
proc flow::split_chains {units count} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set chains {}
  set chain {}
  set done 0
  foreach unit $units {
    lappend chain {*}$unit
    incr done [llength $unit]
    if {$done >= $total * ([llength $chains] + 1) / $count && [llength $chains] < $count - 1} {
      lappend chains $chain
      set chain {}
    }
  }
  lappend chains $chain
  return $chains
}

# a buffer beside a scan port that synthesis left unread or tied, which the flow's port buffering
# passed over; returns the net on the inner side
proc flow::port_buffer {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set outer [$bterm getNet]
  set name [string map {[ _ ] {}} $port]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "${name}_buffer"]
  set inner [odb::dbNet_create $block "${name}_inner"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$outer getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
  } else {
    odb::dbNet_destroy $inner
    set inner $outer
    set outer [odb::dbNet_create $block "${name}_outer"]
    $bterm disconnect
    $bterm connect $outer
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $outer
  }
  set core [$block getCoreArea]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $inner
}

proc flow::stitch_chain {flops scan_in scan_out enable_net} {
  set previous [flow::input_net $scan_in]
  if {[llength [$previous getBTerms]]} {
    set previous [flow::port_buffer $scan_in]
  }
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    [$flop findITerm SCE] connect $enable_net
    set previous [flow::q_net $flop]
  }
  set sink [flow::tied_output_sink $scan_out]
  set tie_net [$sink getNet]
  $sink disconnect
  $sink connect $previous
  if {$sink eq [[ord::get_db_block] findBTerm $scan_out]} {
    flow::port_buffer $scan_out
  }
  if {![llength [flow::loads $tie_net]] && ![llength [$tie_net getBTerms]]} {
    set tie [[flow::driver $tie_net] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# domains: {clock_port {chain index ...}}; each domain's flops go on its own chains
proc flow::stitch_scan {domains band report} {
  set by_root [dict create]
  foreach flop [flow::scan_flops] {
    dict lappend by_root [flow::clock_root [$flop findITerm CLK]] $flop
  }
  foreach root [dict keys $by_root] {
    if {![dict exists $domains $root]} {
      error "[llength [dict get $by_root $root]] scan flops hang from '$root', which has no chains"
    }
  }
  set enable_net [flow::input_net scan_en]
  set file [open $report w]
  dict for {root indices} $domains {
    set units [flow::order_units [flow::scan_units [dict get $by_root $root]] $band]
    set chains [flow::split_chains $units [llength $indices]]
    foreach index $indices flops $chains {
      flow::stitch_chain $flops "scan_in\[$index\]" "scan_out\[$index\]" $enable_net
      puts $file [format "chain %d clock %s flops %d first %s last %s" \
        $index $root [llength $flops] [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    }
  }
  close $file
  utl::info FLW 901 "scan chains stitched, see $report"
}
