namespace eval flow {}

# clock pins of every memory, taken off their nets: {instance pin net}
proc flow::detach_memory_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "CLOCK" || [string match *_CLK [$mterm getName]]} {
        lappend detached [list [$inst getName] [$mterm getName] [[$iterm getNet] getName]]
        $iterm disconnect
      }
    }
  }
  utl::info FLW 920 "[llength $detached] memory clock pins detached for the tree build"
  return $detached
}

proc flow::is_sequential {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}]
}

# registers that an instance's outputs reach through logic
proc flow::capture_registers {inst pattern} {
  set found {}
  set seen [dict create]
  set frontier {}
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      lappend frontier $iterm
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [flow::loads $net] {
        set cell [$load getInst]
        if {[dict exists $seen [$cell getName]]} {
          continue
        }
        dict set seen [$cell getName] 1
        if {[flow::is_sequential $cell]} {
          lappend found $cell
          continue
        }
        foreach output [$cell getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT"} {
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc flow::pin_arrival {iterm side} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_${side}_rise]
}

# each memory gets a clock buffer of its own, fed from the latest net of the
# built tree whose late arrival leads the earliest register capturing the read data by lead ns,
# and whose early arrival is no later than that register's
proc flow::attach_memory_clocks {detached lead cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set by_inst [dict create]
  foreach entry $detached {
    lassign $entry inst_name pin_name net_name
    dict lappend by_inst $inst_name $pin_name
  }
  set index 0
  dict for {inst_name pin_names} $by_inst {
    set inst [$block findInst $inst_name]
    set clock_pin [$inst findITerm [lindex $pin_names 0]]
    lassign [$clock_pin getAvgXY] found x y

    # earliest capture, and the capture register nearest the memory's clock pin
    set earliest [dict create min 1e9 max 1e9]
    set nearest ""
    set distance 1e12
    foreach register [flow::capture_registers $inst A_DOUT*] {
      set clock [$register findITerm CLK]
      foreach side {min max} {
        dict set earliest $side [expr {min([dict get $earliest $side], [flow::pin_arrival $clock $side])}]
      }
      lassign [$clock getAvgXY] found rx ry
      set d [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$d < $distance} {
        set distance $d
        set nearest $clock
      }
    }
    if {$nearest eq ""} {
      error "$inst_name: no register captures its read data"
    }

    # up the tree from the nearest capture register's leaf
    set net [$nearest getNet]
    while {1} {
      set driver [flow::driver $net]
      if {$driver eq ""} {
        break
      }
      if {[flow::pin_arrival $driver max] <= [dict get $earliest max] - $lead
          && [flow::pin_arrival $driver min] <= [dict get $earliest min]
          && [llength [flow::loads $net]] < 8} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        error "$inst_name: the tree above [$nearest getName] has no net early enough"
      }
      set net [$input getNet]
    }

    # the buffer beside the tree's driver, so that the tree net, which carries a wide rule, gains
    # only a stub, and the buffer's own net runs to the memory
    set source [flow::driver $net]
    if {$source eq ""} {
      lassign [list [expr {round($x)}] [expr {round($y)}]] buffer_x buffer_y
    } else {
      lassign [[$source getInst] getLocation] buffer_x buffer_y
    }
    set buffer [odb::dbInst_create $block $master "clkbuf_memory_$index"]
    set memory_net [odb::dbNet_create $block "clknet_memory_$index"]
    $memory_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $memory_net
    foreach pin_name $pin_names {
      [$inst findITerm $pin_name] connect $memory_net
    }
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    utl::info FLW 921 "$inst_name clocked from [$net getName] through [$buffer getName]"
    incr index
  }
}

proc flow::is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  set output [$inst findITerm X]
  return [expr {[string match sg13g2_buf_* $master] && $output ne "NULL" && [$output getNet] ne "NULL"}]
}

# nets of the tree below a net, through buffers only: {net ...}
proc flow::tree_below {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      lappend found $current
      foreach load [flow::loads $current] {
        if {[flow::is_clock_buffer [$load getInst]]} {
          lappend next [[[$load getInst] findITerm X] getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# a register that the tree builder hung straight from a branch, beside its buffers, sees the
# branch's long wire, so it moves to the nearest leaf below that branch
proc flow::sinks_to_leaves {clock_port} {
  set block [ord::get_db_block]
  set moved 0
  set nets {}
  set roots [list [[$block findBTerm $clock_port] getNet]]
  while {[llength $roots]} {
    set root [lindex $roots 0]
    set roots [lrange $roots 1 end]
    foreach net [flow::tree_below $root] {
      lappend nets $net
      foreach load [flow::loads $net] {
        set gated [[$load getInst] findITerm GCLK]
        if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
          lappend roots [$gated getNet]
        }
      }
    }
  }
  foreach net $nets {
    set strays {}
    set branch 0
    foreach load [flow::loads $net] {
      set inst [$load getInst]
      if {[flow::is_clock_buffer $inst]} {
        set branch 1
      } elseif {[[$load getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] eq "NULL"} {
        lappend strays $load
      }
    }
    if {!$branch || ![llength $strays]} {
      continue
    }
    set leaves {}
    foreach below [lrange [flow::tree_below $net] 1 end] {
      set leaf 1
      foreach load [flow::loads $below] {
        if {[flow::is_clock_buffer [$load getInst]]} {
          set leaf 0
        }
      }
      if {$leaf} {
        lappend leaves $below
      }
    }
    foreach stray $strays {
      lassign [$stray getAvgXY] found x y
      set best ""
      set distance 1e12
      foreach leaf $leaves {
        if {[llength [flow::loads $leaf]] >= 8} {
          continue
        }
        lassign [[[flow::driver $leaf] getInst] getLocation] lx ly
        set d [expr {abs($lx - $x) + abs($ly - $y)}]
        if {$d < $distance} {
          set distance $d
          set best $leaf
        }
      }
      if {$best ne ""} {
        $stray disconnect
        $stray connect $best
        incr moved
      }
    }
  }
  utl::info FLW 922 "$moved registers moved from branches of the tree to its leaves"
}

# a clock buffer at x y on net, driving a new clock net; returns that net
proc flow::clock_buffer {net master x y name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_$name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $buffer setLocation [flow::dbu $x] [flow::dbu $y]
  $buffer setPlacementStatus PLACED
  return $output
}

# buffers in equal steps along a path of points, the last one at its end; returns the net it drives
proc flow::buffer_run {net points master spacing name} {
  set index 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x1 y1
    lassign $to x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    set steps [expr {max(1, int(ceil($length / $spacing - 1e-6)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set fraction [expr {double($step) / $steps}]
      incr index
      set net [flow::clock_buffer $net $master [expr {$x1 + ($x2 - $x1) * $fraction}] \
        [expr {$y1 + ($y2 - $y1) * $fraction}] ${name}_$index]
    }
  }
  return $net
}

# register clock pins below a net, through buffers, delay cells, inverters, muxes and clock gates
proc flow::registers_below {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach load [flow::loads $current] {
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
          set output [$inst findITerm GCLK]
        } elseif {[regexp {^sg13g2_(buf|dlygate|inv|mux2)} $master]} {
          set output [$inst findITerm X]
          if {$output eq "NULL"} {
            set output [$inst findITerm Y]
          }
        } elseif {[[$load getMTerm] getName] eq "CLK"} {
          lappend found $load
          continue
        } else {
          continue
        }
        if {[$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}

proc flow::mean_arrival {iterms side} {
  set total 0.0
  foreach iterm $iterms {
    set total [expr {$total + [flow::pin_arrival $iterm $side]}]
  }
  return [expr {$total / max(1, [llength $iterms])}]
}

# delay cell for a shortfall in ns at the slow corner, or none once it is within a small cell's delay
proc flow::padding_cell {missing} {
  if {$missing > 0.45} {
    return sg13g2_dlygate4sd3_1
  } elseif {$missing > 0.18} {
    return sg13g2_dlygate4sd1_1
  } elseif {$missing > 0.07} {
    return sg13g2_buf_2
  }
  return ""
}

# one more delay cell ahead of a group's root buffer, beside it
proc flow::pad_root {root index master} {
  set block [ord::get_db_block]
  set group [string map {clkbuf_ {}} [$root getName]]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkpad_${group}_$index]
  set padded [odb::dbNet_create $block clknet_pad_${group}_$index]
  $padded setSigType CLOCK
  set input [$root findITerm A]
  set net [$input getNet]
  $input disconnect
  $input connect $padded
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $padded
  $cell setLocation {*}[$root getLocation]
  $cell setPlacementStatus PLACED
}

# delay cells ahead of each root buffer until its registers' mean late arrival is within a small
# cell's delay of target; roots is a list of {root_name target}; returns the cells added per root
proc flow::pad_to_targets {roots} {
  set block [ord::get_db_block]
  set padding [dict create]
  set pending $roots
  for {set round 0} {$round < 16 && [llength $pending]} {incr round} {
    estimate_parasitics -placement
    set next {}
    foreach entry $pending {
      lassign $entry root_name target
      set root [$block findInst $root_name]
      set registers [flow::registers_below [[$root findITerm X] getNet]]
      set master [flow::padding_cell [expr {$target - [flow::mean_arrival $registers max]}]]
      if {$master eq ""} {
        continue
      }
      dict incr padding $root_name
      flow::pad_root $root [dict get $padding $root_name] $master
      lappend next $entry
    }
    set pending $next
  }
  estimate_parasitics -placement
  return $padding
}

# the clock gates on a tree net and below it, through buffers
proc flow::gates_below {net} {
  set gates {}
  foreach tree_net [flow::tree_below $net] {
    foreach load [flow::loads $tree_net] {
      if {[[$load getInst] findITerm GCLK] ne "NULL"} {
        lappend gates [$load getInst]
      }
    }
  }
  return $gates
}

# every clock gate gets a root buffer of its own for padding. A gate whose registers come later than
# target is fed from the tree net nearest the root that is early enough, with its buffer beside that
# net's driver; the tree builder balances the gates themselves, not the trees below them. Returns
# {root_name target} for each gate.
proc flow::gate_roots {clock_net target} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster sg13g2_buf_16]
  set roots {}
  set index 0
  estimate_parasitics -placement
  foreach gate [flow::gates_below $clock_net] {
    set clock_pin [$gate findITerm CLK]
    set registers [flow::registers_below [[$gate findITerm GCLK] getNet]]
    if {![llength $registers]} {
      continue
    }
    set below [expr {[flow::mean_arrival $registers max] - [flow::pin_arrival $clock_pin max]}]
    set net [$clock_pin getNet]
    set location [$gate getLocation]
    # up the tree while the gate would still be late, allowing for its new buffer and wire
    while {[flow::pin_arrival [flow::driver $net] max] + 0.25 + $below > $target} {
      set driver [flow::driver $net]
      if {$driver eq ""} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL" || [flow::driver [$input getNet]] eq ""} {
        break
      }
      set net [$input getNet]
      set location [[$driver getInst] getLocation]
    }
    set buffer [odb::dbInst_create $block $strong clkbuf_gate_$index]
    set root_net [odb::dbNet_create $block clknet_gate_$index]
    $root_net setSigType CLOCK
    $clock_pin disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $root_net
    $clock_pin connect $root_net
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    lappend roots [list [$buffer getName] $target]
    incr index
  }
  return $roots
}
