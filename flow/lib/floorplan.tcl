namespace eval flow {}

proc flow::dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc flow::microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc flow::snap {value pitch} {
  return [expr {ceil($value / $pitch - 1e-9) * $pitch}]
}

# macro instance whose name matches the pattern, which must match exactly one
proc flow::find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# standard cells and macros, in um2
proc flow::instance_area {} {
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[flow::microns [$master getWidth]] * [flow::microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
      incr count
    }
  }
  return [list $count $cells $macros]
}

# lower left corner at x y, fixed, with its keep-out, if any, recorded as the instance halo
proc flow::place_block {inst x y orient halo} {
  $inst setOrient $orient
  $inst setLocation [flow::dbu $x] [flow::dbu $y]
  $inst setPlacementStatus FIRM
  if {$halo > 0} {
    set margin [flow::dbu $halo]
    odb::dbBox_create $inst $margin $margin $margin $margin
  }
  utl::info FLW 912 [format "%s at %.2f %.2f %s" [$inst getName] $x $y $orient]
}

# pins in a row along an edge, one track pair apart, from the given offset
proc flow::place_pin_row {pins edge start pitch layer} {
  set die [[ord::get_db_block] getDieArea]
  set position $start
  foreach pin $pins {
    switch $edge {
      north { set location [list $position [flow::microns [$die yMax]]] }
      south { set location [list $position [flow::microns [$die yMin]]] }
      west { set location [list [flow::microns [$die xMin]] $position] }
      east { set location [list [flow::microns [$die xMax]] $position] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# ports of the named buses and scalars, bits in order
proc flow::ports {args} {
  set names {}
  foreach base $args {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $base || [regexp [format {^%s\[(\d+)\]$} $base] $name -> index]} {
        lappend bits [list [expr {$name eq $base ? 0 : $index}] $name]
      }
    }
    if {![llength $bits]} {
      error "no port named $base"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# supply shapes on one layer
proc flow::supply_box {net layer x1 y1 x2 y2} {
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer [flow::dbu $x1] [flow::dbu $y1] [flow::dbu $x2] [flow::dbu $y2] STRIPE
}

# an array of one via over the overlap of two supply shapes, at the via's pitch
proc flow::supply_vias {net via_name x1 y1 x2 y2 pitch} {
  set via [[[ord::get_db] getTech] findVia $via_name]
  set size [flow::microns [[$via getBBox] getDX]]
  set swire [odb::dbSWire_create $net ROUTED]
  for {set x [expr {$x1 + $size / 2}]} {$x + $size / 2 <= $x2 + 1e-6} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$y1 + $size / 2}]} {$y + $size / 2 <= $y2 + 1e-6} {set y [expr {$y + $pitch}]} {
      odb::dbSBox_create $swire $via [flow::dbu $x] [flow::dbu $y] STRIPE
    }
  }
}

# one port per supply, with a pin at each tap
proc flow::supply_pin {net layer x1 y1 x2 y2} {
  set bterm [[ord::get_db_block] findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [flow::dbu $x1] [flow::dbu $y1] [flow::dbu $x2] [flow::dbu $y2]
  $bpin setPlacementStatus FIRM
}

# stripes and vias of a net on a layer, as {sbox swire} pairs
proc flow::net_shapes {net layer_name} {
  set found {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        if {$layer_name eq "via"} {
          lappend found [list $sbox $swire]
        }
      } elseif {[[$sbox getTechLayer] getName] eq $layer_name} {
        lappend found [list $sbox $swire]
      }
    }
  }
  return $found
}

# bounding box of the rows, which is where the level's cells can go
proc flow::rows_box {} {
  set rows [[ord::get_db_block] getRows]
  set box [[lindex $rows 0] getBBox]
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  foreach row $rows {
    set box [$row getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  return [odb::new_Rect $x1 $y1 $x2 $y2]
}
