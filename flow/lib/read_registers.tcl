namespace eval flow {}

# registers that a memory's read data reaches through buffers only: {register pin} pairs
proc flow::read_registers {memory} {
  set found {}
  set frontier {}
  foreach iterm [$memory getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [list $iterm [$iterm getNet]]
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry pin net
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set cell [$load getInst]
        if {[string match sg13g2_buf_* [[$cell getMaster] getName]]} {
          lappend next [list $pin [[$cell findITerm X] getNet]]
        } elseif {[$cell findITerm CLK] ne "NULL" && [[$load getMTerm] getName] eq "D"} {
          lappend found [list $cell $pin]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# the read path leaves about 1 ns after the memory's 6.5 ns access, so the global placer's spot for a
# read register, drawn towards its loads, can cost the whole margin: a register further than reach
# from its pin goes just beyond the halo there, and the legalizer finds it a site. Those already near
# stay, since packing every one at the pins crowds the band between facing memories.
proc flow::place_read_registers {halo reach} {
  set block [ord::get_db_block]
  set moved 0
  foreach memory [$block getInsts] {
    if {![[$memory getMaster] isBlock]} {
      continue
    }
    set box [$memory getBBox]
    foreach entry [flow::read_registers $memory] {
      lassign $entry register pin
      lassign [$pin getAvgXY] found x y
      lassign [$register getLocation] register_x register_y
      if {abs($register_x - $x) + abs($register_y - $y) <= [flow::dbu $reach]} {
        continue
      }
      set height [[$register getMaster] getHeight]
      if {[$memory getOrient] eq "MX"} {
        set y [expr {[$box yMax] + [flow::dbu $halo]}]
      } else {
        set y [expr {[$box yMin] - [flow::dbu $halo] - $height}]
      }
      $register setLocation [expr {$x - [[$register getMaster] getWidth] / 2}] $y
      incr moved
    }
  }
  utl::info FLW 940 "$moved read registers moved to their memories' pins"
}
