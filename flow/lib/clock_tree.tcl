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
